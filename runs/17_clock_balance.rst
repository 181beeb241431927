.. ----------------------------------------------------------------------------
.. 17_clock_balance.rst : run 17, registers on branch nets in the clock balance
.. ----------------------------------------------------------------------------

=====================================================
Run 17: a register on a branch net, and the core skew
=====================================================

1. Run
------

Run 17 is `make signoff THREADS=4 BACKEND_THREADS=8` in a clean clone of
commit edfb990. Its build folder took run 16's stages up to placement: the
stage fingerprints are taken over the content of each stage's inputs, and
those inputs are the same in both commits, so make starts at the clock
trees. The only change against run 16 is the clock balance
(flow/clock_balance.tcl).

2. Diagnosis
------------

The clock script on run 16's routed database reads 89.3 ps of core skew at
SS in every mode, over the 80 ps target (run 13: 73.3 ps). Every core sink
was listed with its arrival and the chain of buffers above it (func, SS,
the clock script's extraction):

* The earliest sink is the history register
  `u_core_path.gen_stream[0].u_history.gen_bank[0].u_bank.write_data_q[59]_reg`
  at 285.7 ps. The next are the SRAM clock pins at 315.8 to 319.9 ps, which
  lead their registers by design, and then the registers from 321.5 ps. The
  latest is 374.9 ps, so without this one register the core skew would be
  59.1 ps.
* The register hangs on `clknet_4_1__leaf_core_domain_clk_regs`, a branch
  net one level above the leaves, which drives nine leaf buffers, one dummy
  load of the builder and this register. It is therefore two stages early.
* The same holds at placement: on run 16's tree database the register
  reads 292.3 ps and the next sink 322.8 ps.

The balance measures each net by the latest sink below it and delays a whole
net that is early by at least a stage. The branch net's latest sink sits at
the late edge, so the balance went down into its leaves and never saw the
register beside them. In rounds 2 to 4 of run 16 the core's earliest sink
stayed at 293.3 ps.

3. Fix
------

Each round now also lists the registers that hang on a net which drives
other clock cells as well, and that are early by at least one stage. Each of
them gets one balance buffer a stage between it and its net, placed beside
it. From then on it stands on a leaf net of its own, which the later rounds
measure and delay like any other. A subtree that is early as a whole is
delayed as one, and its registers are not listed.

4. Result at the tree stage
---------------------------

The following table compares the two tree databases with the clock script
(func mode, placement estimate; `CLOCK_DB` set to each run's cts.odb).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - Registers on branch nets given buffers
     - none (no such step)
     - 1 (2 buffers)
   * - Core earliest sink after balance round 4 (balance note)
     - 293.3 ps
     - 335.0 ps
   * - Core skew at SS, all sinks
     - 72.2 ps
     - 41.6 ps
   * - Core skew at SS, registers only
     - 72.2 ps
     - 30.8 ps
   * - Core skew at FF, all sinks
     - 51.3 ps
     - 42.5 ps
   * - Core insertion at SS
     - 364.4 ps
     - 364.4 ps
   * - rx skew at SS
     - 31.2 ps
     - 31.2 ps
   * - Setup and hold after the tree's repair (SS, FF)
     - +7.5 ps, -0.3 ps
     - +7.5 ps, +2.8 ps

The insertion is not changed, since the late edge is not touched.

5. Global route
---------------

The global route stage ends with setup and hold met, as in run 16.

.. list-table::
   :header-rows: 1

   * - Figure (global route stage log)
     - Run 16
     - Run 17
   * - Global route time, overflow
     - 259 s, 0
     - 339 s, 0
   * - Setup at SS before the first repair
     - -164.7 ps
     - -182.0 ps
   * - Setup at SS before the second and third rounds
     - -157.9 ps, -18.2 ps
     - -111.5 ps, +5.0 ps (no third round)
   * - Setup at SS, hold at FF at the end of the stage
     - +5.9 ps, +5.0 ps
     - +5.0 ps, +4.9 ps
   * - Repair time
     - 881 s
     - 800 s

6. Threshold swaps on the routed database
-----------------------------------------

Run 16's repair on the routed database (eco.tcl, run 16) read -21.3 ps of
setup at SS on its extraction before the repair. The repair estimated +1.8 ps
after its sizing and hold buffers, and the full reroute then gave -33.5 ps.
The worst path runs from a history register to the pop record register
through 26 cells, one of them a hold buffer that the repair put in with
10 ps of setup margin.

A full reroute after each repair makes each repair a guess. The three
threshold flavours of an ASAP7 cell share one abstract: the kit's LEFs
differ only in the implant layer of the blockage (RVTN and RVTP against
SLVTN and SLVTP, for instance). A threshold swap therefore leaves every
wire valid, and the extraction of the last reroute still holds after it.
flow/eco_vt.tcl is a stage between the fix stage and finish that repairs
setup by threshold swaps only (`repair_timing -sequence vt_swap`, margin
10 ps), routes nothing, and reads the extraction again for its figures.
It stops, and writes no database, if any change is not a swap within one
footprint.

The following table gives the stage on run 16's repaired database
(eco.odb and its extraction), run by hand in place of the fix stage.

.. list-table::
   :header-rows: 1

   * - Figure (stage log)
     - Before
     - After
   * - Setup at SS
     - -33.5 ps
     - -5.9 ps
   * - Hold at FF
     - -2.6 ps
     - -2.6 ps
   * - Swaps, time
     - 
     - 93 swaps, 63 s
   * - Pins over the slew limit (flow extraction)
     - 1
     - 1

The remaining -5.9 ps ends at a correlator register whose path has no cell
left to swap. `make eco-vt-case` runs the stage with size-ups allowed
(`ECO_VT_SEQUENCE=sizeup,vt_swap`). On the same database, the stage then
stopped on its footprint check (for example, fanout5461 changed from
BUFx3_ASAP7_75t_SL to BUFx4f_ASAP7_75t_SL) and wrote no database.

Run 16's fix stage then ended at -18.4 ps, and the stage took that database
to -10.5 ps with 70 swaps. The path left over runs from a column buffer's
read data register to the projection builder's partial sum, through an
AND4x2 with 233.5 ps of delay behind a pin at 348 ps of slew. Its capture
register was SDFHx1_ASAP7_75t_L, whose setup time is 17.2 ps at SS against
12.9 ps for the SLVT flavour, and the resizer swaps only the cells along a
path. The stage now also gives the capture registers of the endpoints still
inside its margin the SLVT flavour, and undoes those swaps if hold at FF gets
worse below zero. On the same database it then ended at -6.3 ps, with 13
register swaps and hold at FF at +3.9 ps.

7. Fix stage after run 16's sign-off
------------------------------------

Run 16's sign-off found two more misses that the fix stage can reach before
its reroute.

* One pin over the slew limit (_079684_/A, 347.7 ps at SS). The first repair
  leaves each net within 80% of the limit, but its reroute moved this one
  over, and the fix stage did not repair slew. It now repairs slew and
  capacitance with the first repair's 20% margin ahead of its setup repair.
* Clock slew of 66.3 ps at TT on five core controller flops, against 60 ps.
  The controller flops sit on the raw clock, on the net of the core_clk pin
  buffer, which stands at the pin (x = 212.8 um on the north edge) 64.6 um
  from the controller. The fix stage now gives the registers of a pin
  buffer's net a repeater of their own beside them when they stand more
  than 20 um from it. The root gate stays on the pin net, so the insertion
  of the tree does not change.

On run 17's repaired database the repeater step placed one BUFx16f beside
the five core controller flops (trial session on eco.odb) and none on the
rx and APB pin nets.
