.. ----------------------------------------------------------------------------
.. 04_first_routed_pass.rst : first clock tree, route, GDS and sign-off attempt
.. ----------------------------------------------------------------------------

==========================================
Run 04: first routed pass and run 05 tree
==========================================

Run 04 took the run-01 placement (LANES = 8, older RTL) through the clock
tree, global and detailed routing, fill and GDS, to develop the back-end
scripts. Its netlist does not match the current RTL, so its sign-off
figures describe the flow, not the design as committed.

The tree step moved the 28 SRAM clock pins off the tree builder's separate
macro tree onto the register tree, put a double width and spacing rule on
155 trunk nets, sourced the flow SDC again with the tree built, and
repaired setup and hold at SS and FF, adding 5,821 hold buffers (3.9% of
the area). The stage times are given in the following table.

=================  ===========  =================================================
Stage              Time         Result
=================  ===========  =================================================
clock tree         9 min 43 s   tree 39 s, repair 379 s
global route       62 s         no overflow, setup WNS -45.5 ps, hold +4.8 ps
detailed route     88 min       28 violations after 64 iterations
finish             115 s        fill, supplies connected
GDS                25 s         platform layer map, cells as instances
=================  ===========  =================================================

The 28 routing violations are 18 Rect Only markers on M5 at clock wires
that carry the double-width rule and 10 Recheck markers on M2 and M3. The
rule should stay on M6 and M7, or keep only the spacing on M5.

The clock figures of the routed database, extracted, with 5% derate, are
given in the following table (insertion and skew in ps, against 350 and 80).

======  ==============  ==============  ==============
Domain  Mode            SS              FF
======  ==============  ==============  ==============
core    func, capture   640 / 112       391 / 111
core    shift           617 / 106       400 / 91
rx      func, capture   632 / 194       400 / 166
rx      shift           566 / 194       392 / 166
apb     func            265 / 27        151 / 28
apb     shift, capture  335 / 27        210 / 28
======  ==============  ==============  ==============

At SS the insertion split is 163 ps of scan_clk feed (budget 80), 145 to
170 ps of mux and gate in func (budget 60) and 354 to 368 ps of tree below
the mux (budget 210). The stock tree builder used seven or eight levels
with a fanout of one or two near the root. The planned hand-built trunks
(scan_clk on M7 from the west pin, the core trunk under the history banks)
are not built yet, and they are the next change. The clock script reports
1,860 correlator registers behind the unit clock gate as without a clock
in shift, because OpenSTA passes no edge through a gate whose SE is held at
1, and leaves them out of the shift figures. The script fails on this
database with 49 items over their limits; it passes with loosened limits
and fails again with skew tightened to 120 ps on the tree database.

Timing by mode after the tree, with placement parasitics, showed three
faults of the sign-off SDCs, not of the layout: in shift and capture the
5 ns input delay of test_trigger and scan_in counted inside the 888 ps
bound into core_clk, and in shift the reset ports' minimum input delay of 0
made the reset synchronizers' removal check fail by 127 ps. The bounds are
now the input delay plus one receiving period, and in shift the resets are
asynchronous inputs with a bound and no hold check. apb_prdata missed
output hold in shift by 14 ps, which is left for hold repair.

The sign-off run on this database passed lock, size, placement, design,
coverage, bench, lvs and grid. structure failed on 11 constant outputs and
5 unread inputs that the specification defines (apb_pready, reserved event
bits, word-aligned APB addresses), now listed with their reasons. crossings
failed on 1,874 unlisted crossings in func and 6,317 in capture, now listed
by scheme. Timing, routing, DRC, equivalence, power and IR drop did not
finish before the run was stopped.

Run 05 applied the revised tree script (controller gate and muxes on LVT,
a BUFx12f at each clock pin, each macro on its nearest leaf buffer) to the
run-02d placement. Before routing, core_clk had 531 ps of insertion and
96 ps of skew at SS, rx_clk 403 ps and 50 ps, with 4,582 hold buffers and
setup at +0.9 ps. Global route showed no overflow, setup WNS -36.8 ps and
a hold miss of -63.6 ps from scan_in to the core-domain chain heads, which
route.tcl does not yet repair. Its detailed route was stopped unfinished.

Run 06 applied the same tree script to the run-03 placement of the
committed RTL. Hold repair found 3,765 endpoints with hold misses, reached
its cap of 10% of the instances (6,599 buffers, RSZ-0060) and stopped with
-59.6 ps left at the write data of the tile-state register files
(u_rx_path.u_tile_state.gen_half[0].u_file.u_macro/wdata_in[12]), which
need 50 ps of hold. Run 05 had needed 4,582 buffers on a placement of the
same RTL with the assertion-free netlist. The macro clock pins hang on the
nearest leaf buffer, so a macro clocked later than its pin registers adds
to the hold need; clocking the macros earlier than their pin registers is
the next change, ahead of any higher cap, which would add cells to a count
already over the plan.
