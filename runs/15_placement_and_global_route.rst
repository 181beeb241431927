.. ----------------------------------------------------------------------------
.. 15_placement_and_global_route.rst : runs 14 to 16, placement and global route
.. ----------------------------------------------------------------------------

==========================================
Runs 14 to 16: placement and global route
==========================================

Run 14 was the first run of the whole flow on the RTL of commit 467e5d0
(the correlator reads its word count from the vector length register), from
synthesis, at 4 threads. It stopped at global route. Run 15 took its clock
tree database through the global route stage again to find out why, and run
16 is the whole flow again with the fix in global placement. Figures are at
SS with the flow's derates unless they say otherwise.

1 Reproducibility
=================

A clean clone of commit 194e3d9 rebuilt run 14's synthesis netlist and its
floorplan, global placement, placement and clock tree databases byte for
byte (`make cts THREADS=4 BACKEND_THREADS=4`, compared with cmp). The
stages that followed therefore started from run 14's clock tree database.

2 Run 15: the global route stage on run 14's tree
=================================================

The global route itself had no overflow, but it needed 30 extra congestion
iterations and 1,182 s, against 160 s in run 12, and it laid 838,208 um of
wire against 702,738 um. Before any repair, setup read -329.3 ps at SS (run
12: -64.0 ps), mostly from slew on long nets, and repair_design buffered 285
of them.

The legalizer then failed on two of those buffers (DPL-0036), which the
failure branch of flow/global_route.tcl now names with their places:

.. code-block:: text

   NOTE global_route_first_repair: wire14431 (BUFx6f_ASAP7_75t_L) outside the core at (92.610, 98.820) um
   NOTE global_route_first_repair: wire14432 (BUFx6f_ASAP7_75t_L) outside the core at (91.098, 98.820) um

repair_design had put them on the core's north edge, over the second
stream's history banks, which reach y = 98.784 um, and the legalizer's
default search found no free site for them. A second search four times as wide placed them
46.0 um away. Repair buffers that join the rx port register group are also
taken out of it before each legalization (none did in these runs).

Each incremental reroute after a repair then undid most of the repair. The
following table gives the worst slack at each step of commit daae38d's
stage, which repairs up to three times.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - full global route, before repair
     - -329.3
     - -44.7
   * - first repair (own estimate)
     - +5.3
     - +1.9
   * - after its incremental reroute
     - -174.6
     - -74.1
   * - after the second repair and reroute
     - -203.1
     - -5.3
   * - after the third repair and reroute
     - -85.4 (TNS -5,508)
     - +0.5

The stage stopped at its floor of -15 ps. The worst paths run from the
column buffers' read data on the south edge to the projection builder's
partial sums in the north middle. After a reroute a single buffer on such a
net read 302.1 ps (wire14232, a BUFx3), and a first-level rx_clk tree
buffer 119.1 ps against about 30 ps for its neighbours, so the reroute
detoured data and clock nets alike through the crowded middle of the die.
Run 15's first attempt, with a hold cap of 1% in the second round, had
stopped there on RSZ-0060 with -42.8 ps of hold at the rx port register of
rx_eol. A trial that replaced the first incremental reroute with a whole new
global route (1,294 s at 4 threads) read -240.2 ps before the second round,
so the router's incremental mode was not the cause. The stage now runs up to
three rounds and notes a reached hold cap instead of stopping, but the
placement was the cause.

3 Cause in global placement
===========================

Both passes of run 14's global placement diverged and fell back to an
earlier snapshot: the first pass to 24.9% overflow (GPL-0323), the
timing-driven pass to 18.5% (GPL-0324, wire length up 29% in one step). The
placer raises its density penalty at full rate unless a step lengthens the
wires by more than a reference, and the default reference, 446e6 database
units, is about the design's whole wire length, so the brake never acted.
Near 15% overflow the density force overwhelmed the wire force and cells
leapt. Run 12's second pass had fallen back the same way, to 18.2%.

flow/global_place.tcl now gives both passes a reference of 250 um. The
following table compares the settings tried on run 14's netlist and
floorplan at 4 threads. The probe route is flow/route_probe.tcl on each
placed database, with ideal clocks and no repair, so it compares with run
14's own probe (801,547 um), not with its routed 838,208 um after the tree.

.. list-table::
   :header-rows: 1

   * - Setting
     - Passes diverged
     - Placed HPWL (um)
     - Placed instances
     - Probe route (um)
     - Probe setup WNS / TNS at SS
   * - run 14 (default reference)
     - both
     - 542,100
     - 65,345
     - 801,547
     - -128.4 ps / -24.6 ns
   * - reference 4,000 um
     - second
     - 506,400
     - 64,971
     - 738,588
     - -169.1 ps / -6.4 ns
   * - reference 1,000 um
     - none
     - 500,200
     - 64,976
     - 750,915
     - -218.7 ps / -15.2 ns
   * - reference 250 um (committed)
     - none
     - 460,500
     - 64,539
     - 691,444
     - -97.6 ps / -3.9 ns

With the 250 um reference, each pass ends at 10% overflow, the
routability-driven pass needs one round without inflation (run 14: 15
rounds, +4.1% of cell area), and global placement takes 480 s at 4 threads
instead of about 27 minutes. Each setting ran once, and none below 250 um
was tried.

4 Run 16: the whole flow with the new placement
===============================================

Run 16 is `make signoff THREADS=4 BACKEND_THREADS=8` in a clean clone of
commit 0a28c22, in which global placement uses the 250 um reference. Its
synthesis and floorplan equal run 14's, and its global placement took the
same steps as the trial in section 3 (both passes converged, at steps 1,075
and 1,225). The following table compares it with run 14 up to global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 and 15
     - Run 16
   * - placed instances
     - 65,345
     - 64,539
   * - placed WNS, core_clk / rx_clk (ideal clocks)
     - +23.4 / +252.5 ps
     - +29.3 / +449.6 ps
   * - after the tree and its repair: setup at SS / hold at FF
     - +11.5 / -5.6 ps
     - +7.5 / -0.3 ps
   * - global route: wire, usage, time
     - 838,208 um, 27.8%, 1,182 s
     - 715,987 um, 23.6%, 259 s
   * - setup at SS before repair
     - -329.3 ps
     - -164.7 ps
   * - setup at SS after the first repair's reroute
     - -174.6 ps
     - -157.9 ps
   * - setup at SS after the second repair's reroute
     - -203.1 ps
     - -18.2 ps
   * - end of stage: setup at SS / hold at FF
     - -85.4 / +0.5 ps (stopped)
     - +5.9 / +5.0 ps
   * - legalization retries
     - 1 (two wire buffers)
     - 0

The first reroute still costs about 150 ps, but the later rounds now
converge, and the stage passes its floor with three rounds in 881 s.

The detailed route took 3,503 s at 8 threads and left no router violation,
with 593,104 um of wire. The router kept only about four of its threads busy
(load average 3.8 on an otherwise idle machine). Before its repair, the
stage on the routed database (flow/eco.tcl) read -21.3 ps of setup at SS
and -19.1 ps of hold at FF in its own extraction (run 12's routed database:
-21.0 and -41.9 ps). It split 86 nets of 24 to 32 loads whose extracted
slew passed 256 ps (171 buffers), repaired 115 nets for slew, sized 6 cells
for setup (+1.8 ps on its estimate) and added 61 hold buffers (+11.6 ps at
FF), 3,044 instances changed in all. Its reroute (3,695 s) left no router
violation, but its extraction read -33.5 ps of setup at SS, where the repair
had estimated +1.8 ps, and -2.6 ps of hold at FF. The fix stage sized 29
cells (+4.7 ps on its estimate against its 10 ps margin) and added 262 hold
buffers, and after its own reroute (3,909 s) it read -18.4 ps of setup at SS
and +7.0 ps of hold at FF, with one pin over the slew limit.

The sign-off command then ran on the final database of run 16, through
`make signoff` in the clean clone, which was moved from commit 0a28c22 to
commit 6731b87 (documents only) before the repair stage resumed. Its verdict is SIGNOFF FAIL, on three checks. The
following lines are from its report.

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 1 pins over; worst _079684_/A 0.3477 ns (at most 0.32)
   FAIL  slack        61 of 63 items passed
           fail setup/func/SS: -0.018437 ns (at least 0), u_core_path.gen_stream[3].u_history.fetch_needed_reg/QN
           to pop_record[29]_reg/D; 45 of 24909 endpoints miss, by 0.339 ns in all
   FAIL  clocks       24 of 27 items passed
           fail slew/func/TT: 66.299 ps (at most 60), u_core_ctrl.trigger_sync_reg/CLK; 5 of 11680 pins over

The sign-off setup slack equals the fix stage's own figure. Every other
check that ran passed, among them routing, DRC, LVS, rtl, equiv, crossings,
gatesim, IR drop and power. The causes and the flow changes that answer
them are in the record of run 17: the reroutes of the two repair stages,
the slew pin that the fix stage did not repair, and the controller flops on
the raw core_clk net, 64.6 um from the pin buffer that drives it, since
the pin placer put the core_clk pin at x = 212.8 um (run 12: 194.9 um).

The clock script ran on run 16's routed database before that repair
(flow/clock_report.tcl with CLOCK_DB set to route.odb). The following table compares its
func-mode figures at SS with run 13's final database.

.. list-table::
   :header-rows: 1

   * - Domain
     - Skew, run 13 / run 16 (ps)
     - Insertion, run 13 / run 16 (ps)
     - Insertion in shift, run 13 / run 16 (ps)
   * - core
     - 73.3 / 89.3
     - 381.2 / 374.9
     - 425.6 / 412.2
   * - rx
     - 53.3 / 51.7
     - 354.1 / 316.7
     - 376.4 / 349.8

The rx tree now meets 350 ps in every mode, but the core registers' skew at
SS is 89.3 ps against 80 ps (74.1 ps at FF), a miss that run 13 did not
have. The subtree balancing runs on placement parasitics, before global
route, and the script lists 17 items over their limits, as in run 13.

5 Trial: clock wires kept in a reroute
======================================

The fix stage destroys every signal wire and routes again, and each such
reroute has moved the clock wires (core skew 65.1, 69.3 and 73.3 ps over run
12 and run 13's two reroutes). A trial kept the wires of the 851 clock nets
in run 13's fix stage (same repair, 162 instances changed, 4 threads). The
route took 2,311 s without a violation, its own extraction read +6.0 ps of
setup at SS and +8.2 ps of hold at FF, and the clock script read 72.3 ps of
core skew and 380.2 ps of core insertion at SS, against 73.3 and 381.2 ps
with every wire destroyed. The router moves the kept clock wires too, so
the gain is about 1 ps, and the flow is unchanged.
