.. ----------------------------------------------------------------------------
.. 11_clock_trees.rst : clock trees of the closure flow, on the frozen RTL
.. ----------------------------------------------------------------------------

=========================================================
Run 11: clock structure and placement of the closure flow
=========================================================

Run 11 takes the frozen RTL of run 03 (commit fe7836a) through the closure
flow's placement, clock trees, repair and global route, to judge the clock
structure and the placement changes before the RTL of design-review row T1
is routed in run 12. Every figure is at SS with the flow's derates and
placement parasitics unless it says otherwise. Tree trials ran cts.tcl alone,
on run 03's placement (trials e and h) or on run 11's (trials r, i and j),
and were read with a trace of each domain's sinks.

1 Causes
========

Run 09's routed tree had 491 ps of insertion and 173 ps of skew in the core
domain and 519 and 156 ps in rx. The trace of its tree showed these causes.

- Every stage was an LVT BUFx16f of 30 to 45 ps at SS, eight to nine stages
  below the mux.
- The builder buffered the nets from the pin buffers to the controllers
  (two stages, 48 ps) and delayed the controllers' own flops by a chain of
  eight buffers to the depth of the tree.
- The rx tree's subtrees were up to 80 ps apart: the builder balances the
  count of sinks between branches, and most rx sinks lie west of the root,
  so clusters 100 um west hung on east branches.
- The builder gathers the sinks left over from clustering into one leaf,
  wherever they stand. One such leaf spanned 160 um and another gave the
  296 ps of clock slew at TT that sign-off found.
- The SRAM clock pins led their registers by 100 to 180 ps on purpose.

2 Trials of the tree
====================

The table gives the latest and earliest sink and the spread in func mode at
SS, macros included.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Change
     - core (ps)
     - rx (ps)
   * - e0
     - run 03
     - run 09's tree (LVT, controller feeds kept)
     - 372.7 to 447.5, 74.7
     - 329.3 to 423.4, 94.1
   * - e1
     - run 03
     - SLVT tree and controller cells
     - 313.5 to 371.9, 58.5
     - 280.8 to 371.3, 90.5
   * - e4
     - run 03
     - clusters of 32 within 30 um, buffers every 60 um
     - 300.9 to 355.3, 54.4
     - 233.3 to 339.4, 106.1
   * - e7
     - run 03
     - unbalance ratio 0.4
     - 301.1 to 479.5, 178.4
     - 266.2 to 402.9, 136.6
   * - h1
     - run 03
     - subtree balancing to each domain's late edge
     - 313.7 to 371.9, 58.2
     - 290.6 to 354.2, 63.6
   * - r11
     - run 11
     - as h1, leaf split; the correlator's gate stood 120 um from the mux
     - 433.7 to 471.7, 38.0
     - not read
   * - r12
     - run 11
     - gate beside the mux, root buffer at each mux
     - 334.6 to 380.6, 46.1
     - 334.3 to 392.4, 58.1
   * - i1
     - run 11
     - unbalance ratio 0.85
     - 352.0 to 391.7, 39.7
     - 314.2 to 359.1, 44.9
   * - j1
     - run 11
     - gate copied for each group of 32 of its registers
     - 315.9 to 361.1, 45.2
     - 314.3 to 359.1, 44.8

With the correlator's gate left where the placer put it, 120 um east of the
mux, the builder balanced its late branch by seven delay buffers after the
core mux, for the whole domain (trial r11). Copies of the gate one level
above their leaves (trial j1) took the core domain's latest sink from 391.7
to 361.1 ps. Each domain now lies within 46 ps, the SRAM clock pins
included. The flow keeps the settings of trial j1.

3 Flow changes
==============

- cts.tcl builds the tree of SLVT buffers (BUFx4 to BUFx16f) with clusters
  of 32 sinks within 30 um, buffers every 60 um and an unbalance ratio of
  0.85, with the controller cells in SLVT.
- The buffers that the builder puts between the pin buffers and the
  controllers are removed, so the controller flops stay on the raw clock.
- scan_clk is fed from its west pin by a line of two repeaters at equal
  steps to the three muxes.
- The correlator's gate is copied once for each group of 32 of its
  registers, and each copy stands at its group.
- A BUFx24 at each mux drives the wire to the root of its tree.
- Leaves wider than two clusters are split into strips, each with a buffer
  of its own on the leaf's parent net.
- Each SRAM clock pin has its own buffer beside it, fed two levels above its
  nearest leaf, and the balancing sets it 30 ps ahead of the domain's late
  edge.
- The balancing measures every subtree against the late edge of its domain
  (the 90% quantile of the leaves, fixed in the first round) and delays the
  highest subtree that is early as a whole by one BUFx16f stage a step, on
  its own net. Leaves early by less than a stage get the LVT or RVT twin of
  their driver.
- global_place.tcl holds the 37 rx port registers in a 26 x 8 um region
  above the south pins.
- place.tcl may size scan flops within SDFH and repairs slew and
  capacitance with a 20% margin. The flow reads the wire RC of run 10.

4 Placement, tree and global route of run 11
============================================

Run 11's placement read -9.2 ps at core_clk with ideal clocks (65,629
instances, SLVT 7.9%), against +28.0 ps in run 03 with the platform's wire
RC. Its worst paths are run 09's: the projection builder's stream select to
the column buffers and back. The tree of trial r12 and the repair after it
left -28.8 ps of setup at SS and +5.0 ps of hold at FF, with 5,050 hold
buffers against the 4,183 of run 07: the SRAM inputs now take their 50 ps of
hold with a lead of 30 ps instead of 60 to 180 ps.

Global route left no overflow. On its parasitics setup read -185.9 ps at SS
and hold -87.7 ps at FF before repair. The repair reached -33.4 ps of setup
and +5.0 ps of hold with 1,235 hold buffers, but after legalization and the
incremental reroute setup read -406.4 ps, with an OA211 on a detoured net at
394 ps, and the stage stopped at its floor. global_route.tcl now repairs a
second time on the rerouted nets.

5 Balancing on global routes, and the controllers
=================================================

The project's clock script, run on run 11's tree with global-route
parasitics, put the core domain at 338.8 to 397.8 ps and the rx domain at
360.9 to 498.0 ps at SS: on the global routes the west rx subtrees of trial
r12 spread to 137 ps, which is where the -87.7 ps of hold came from. A
second balancing on global-route parasitics was tried twice, and both tries
stopped the tool.

- insert_buffer after global route stopped with a floating-point exception
  in the legalizer (pointOffMacro, called from insertBufferPostProcess),
  outside and inside the incremental router's mode.
- Buffers made and wired in the database stopped the incremental router with
  a segmentation fault (addDirtyNet, called from the legalizer).

The balancing therefore runs on placement estimates only, and the flow
relies on the unbalance ratio of trial i1, which kept the rx clusters on
their own side.

Run 12's first placement put the three controllers 80 um west of the middle,
pulled toward the scan_clk pin, and its tree then read 435.6 ps at the core
domain's late edge. cts.tcl now moves the controllers to the middle of the
core before the tree, which took the late edge to 363.2 ps.
