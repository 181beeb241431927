.. ----------------------------------------------------------------------------
.. 21_trunk_flow.rst : runs 21 to 23, the trunk flow routed and signed off
.. ----------------------------------------------------------------------------

===================================================
Runs 21 to 23: the trunk flow to sign-off
===================================================

1. Runs
-------

Run 21 is commit f52313a, the flow with the clock trunks of run 20, built
with `make signoff SIGNOFF_FLAGS=--record` in a clean clone with an empty
build folder at the default thread counts (four for synthesis, placement and
the checks, eight for the back end). Its repair stages take every signal
wire off and route the block again (ECO_REROUTE=all at that commit).

Run 22 takes run 21's build folder at route.odb through the repair stages of
commit e2d730f, which route only the nets that a repair broke, each route in
a session of its own (section 3).

Run 23 takes run 21's threshold-stage database through the two closing
stages of commit 5154242 (section 4), then `make -o
build/rocroi_ffd/eco_size.odb signoff SIGNOFF_FLAGS=--record` in a clone of
that commit, which runs the finish stage, the GDS, the sign-off command and
the own checks. The `-o` keeps make from rebuilding the repair stages, whose
fingerprints changed with the routing code of run 22.

2. Run 21
---------

The following table gives each stage's time from the dates of its output
files, 19:35:50 to 22:33:10 on the run's day.

==============================  ===========
Stage                           Time (min)
==============================  ===========
synthesis                       1.2
floorplan                       0.2
global placement                5.1
placement                       3.9
clock trees with trunks         2.0
clock-tree repair               3.1
global route with repair        21.5
detailed route                  24.0
first repair, full reroute      27.5
fix stage, full reroute         27.3
threshold stage                 4.6
finish and GDS                  1.8
sign-off command                45.5
own checks                      10.0
total                           177.3
==============================  ===========

The whole flow from an empty build folder to the verdict and the own checks
took just under three hours, within the four hours that the flow is given.
The three detailed routes took 1,396 s, 1,414 s and 1,412 s, each without a
violation. The stage figures of the tree and global route stages equal run
20c's (setup +0.5 ps after the tree, +4.6 ps at the end of global route,
hold +5.0 ps at FF).

The sign-off command ends with SIGNOFF FAIL on one check:

.. code-block:: text

   FAIL  slack        61 of 63 items passed, 815 s
           fail setup/func/SS: -0.023467 ns (at least 0), gen_stream[0].u_col_buffer.read_data[2]_reg/QN
           to u_core_path.u_proj_build.partial_sum[10]_reg/D; 4 of 24908 endpoints miss, by 0.07772 ns in all
   SIGNOFF FAIL rocroi_ffd (not signed off): 27 passed; failed: slack

All four misses start at one register. Its clock comes from tap 2 of the
west trunk through a balance buffer and a leaf buffer of 62.8 ps
(clkbuf_leaf_24, BUFx16f in RVT) at 290.9 ps, while the capture registers
sit on tap 3 of the east trunk at 228.4 ps, so the path loses 62.5 ps to
skew. A wire buffer (wire15338, BUFx2) then drives 90 ps of routed wire. The
repair stages lost setup in each full reroute against their own estimate:
+0.5 ps repaired and -17.7 ps routed in the first, +6.0 and -26.6 ps in the
fix stage, and the threshold stage recovered 3.1 ps with 59 swaps (-23.5 ps).

Every own check passed but the clock script, which lists only the split of
the insertion budget (section 5). The pulse check with delays gives the
narrowest core_clk low pulse as 373.6 ps at SS against the 355.2 ps runt
limit (359.0 ps in run 19).

3. Run 22: routing only what the repairs broke
-----------------------------------------------

The 689 markers that the incremental reroute kept in run 19 were never in
the routed database. The router keeps its design and its markers from one
detailed_route to the next in a session, so the retry after DRT-1231 began
with the first attempt's 689 markers and reported them to its 64th pass
(9,229 violations after its first pass, the first attempt's 8,540 plus 689).
A drt::check_drc of run 19's written eco.odb finds none of them. Each route
of a repair stage now runs in an OpenROAD session of its own
(flow/eco_route.tcl), which reads the stage's database with the broken
routes taken off and writes the routed one.

DRT-1231 itself came from kept wires that the first route had split exactly
on a gcell line inside an M2 flop pin (_034022_ and _013248_, D pins of
SDFHx1). A later router whose worker edge falls on that line finds the pin
through the split point but none of its access points. Such nets are now
taken off with the broken ones (eco_wire_split_in_pin, 185 nets in run
22's first repair). On run 19's route.odb at six threads the first repair
then took off 6,053 nets and routed them in one attempt, 1,145 s and six
passes to 0 violations, against 1,734 s for the full reroute of the same
database. The router moved 588 of the 66,276 kept nets by local jogs.

The following table compares the repair stages of runs 21 and 22 (setup at
SS and hold at FF on each stage's extraction, in ps).

=============================  ==================  ==================
Figure                         Run 21 (all wires)  Run 22 (broken)
=============================  ==================  ==================
first repair: nets rerouted    70,720              5,400
first repair: route time (s)   1,414               1,422
first repair: setup / hold     -17.7 / -2.9        -18.6 / -3.3
fix stage: nets rerouted       71,022              441
fix stage: route time (s)      1,412               692
fix stage: estimate            +6.0                +10.0
fix stage: setup / hold        -26.6 / +8.4        -54.9 / +11.4
threshold stage: setup         -23.5               -25.7
=============================  ==================  ==================

Run 22 ran beside run 21's sign-off and the closing-stage trials, about 20
threads on 15 cores, so its route times are upper figures. Both modes lose
about 18 ps in the first repair's reroute, so the loss comes from the
rerouted nets themselves, not from the kept ones. In the fix stage of run 22
the resizer's estimate read +10.0 ps and the extraction -54.9 ps on the same
path as in run 21, where the wire buffer (wire15317 there, BUFx2 in LVT)
drives the long wire: the resizer estimates the nets that it touches from
placement, which misses a routed wire of that length. Run 22 was stopped in
its finish stage.

4. Run 23: closing stages on the extraction
-------------------------------------------

Two stages now follow the threshold stage. Both judge each change on the
extraction of the last reroute, which the change keeps, and both stop when
setup at SS reaches +5 ps, hold at SS or FF would fall below 5 ps, or no
change helps.

* eco_skew (flow/eco_skew.tcl) takes the worst setup path at SS and tries a
  faster threshold flavour for the launch register's clock leaf buffer and a
  slower one for the capture register's. The flavours share one abstract, so
  nothing is routed again. A leaf's clock slew must stay under 58 ps at SS.
* eco_size (flow/eco_size.tcl) then sizes up the buffers and inverters of
  the worst path whose stage takes more than 40 ps, by up to three sizes of
  the same flavour, legalizes only the sized cells, and routes the nets that
  this broke, in a session of its own. The stage's extraction gives its
  figures.

On run 21's threshold-stage database the stages made the following changes.

=========  ==============================  ==================  ===================  ====================
Stage      Change                          Setup SS (ps)       Hold SS / FF (ps)    Routed
=========  ==============================  ==================  ===================  ====================
eco_skew   clkbuf_leaf_24 RVT to SLVT      -23.5 to -3.6       18.6 / 5.2           nothing
eco_skew   clkbuf_leaf_13 RVT to LVT       -12.7, not kept     18.6 / 5.2           nothing
eco_size   wire15338 BUFx2 to BUFx3        +10.1 estimated     18.6 / 5.2           200 nets, 650 s
eco_size   after the reroute               +10.1               18.6 / 5.2           0 violations
=========  ==============================  ==================  ===================  ====================

The 200 rerouted nets are the two nets of the sized buffer and 198 kept nets
split on a gcell line in a pin (section 3).

5. Clock trees after routing
----------------------------

The trunks of run 20 hold after routing. The following table gives the
clock script's figures on run 23's final database (make clock-report,
extracted parasitics), which equal run 21's within 0.1 ps, against run 19,
which had no trunks. Insertion is the latest sink, in ps at SS / FF.

======  =======  ================  ================  ===============
Domain  Mode     Run 19            Run 23            Skew run 23
======  =======  ================  ================  ===============
core    func     354.4 / 254.5     309.6 / 211.7     54.5 / 48.2
core    shift    397.6 / 287.6     338.5 / 236.6     54.5 / 48.2
rx      func     314.2 / 212.9     330.7 / 235.0     50.8 / 65.8
rx      shift    343.9 / 244.9     344.9 / 256.0     50.8 / 65.8
apb     func     227.1 / 160.9     219.4 / 145.5     22.5 / 14.5
apb     shift    293.2 / 211.6     269.0 / 184.7     22.5 / 14.5
======  =======  ================  ================  ===============

Every domain meets 350 ps and 80 ps in every mode at SS and FF. The script
still fails eight items of the budget's split at SS, which the pending list
carries (clock_tree):

.. code-block:: text

   SPLIT   core     shift   SS          85.0           33.3        220.3     OVER
   SPLIT   rx       shift   SS          85.0           27.0        232.8     OVER
   CLOCK REPORT FAILED: 8 items over their limit

Routing took 14 ps off the core shift insertion of the tree stage (349.2 ps
on placement parasitics in run 20c), and the rx shift insertion moved from
342.5 to 344.9 ps. Clock slew in sign-off is 54.2 ps at TT against 60 ps,
and port-register skew 4.6 ps in core and 9.4 ps in rx at SS.

6. Sign-off of run 23
---------------------

`make signoff` ended the sign-off command with SIGNOFF PASS:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 412 s
   SIGNOFF PASS rocroi_ffd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table gives the main figures of runs 21 and 23 in sign-off.

=======================================  ==================  ==================
Figure                                   Run 21              Run 23
=======================================  ==================  ==================
setup, func and capture SS (ps)          -23.5               +10.1
setup, shift SS (ps)                     +332.7              +331.1
setup TT / FF (ps)                       +137.5 / +201.6     +137.3 / +201.2
hold FF / TT / SS (ps)                   +8.9, +17.6, +27.0  +5.5, +11.1, +18.6
worst slew, capacitance                  267.0 ps, 17.0 fF   267.1 ps, 17.0 fF
clock slew TT (ps)                       54.2                54.2
IR drop VDD / VSS (%)                    1.46 / 1.17         1.46 / 1.17
power TT (mW)                            126.2               126.2
bench runs (s)                           under 40            45
=======================================  ==================  ==================

`signoff run signoff/rocroi_ffd.toml --release` on the same build folder,
with its own output folder, also ends with SIGNOFF PASS:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rocroi_ffd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The leaf swap moves the launch of clkbuf_leaf_24's registers about 20 ps
earlier, which costs hold on the paths that they launch (8.9 to 5.5 ps at
FF). The bench runs took 45 s in run 23's sign-off against the 40 s aim,
which the pending list carries again (bench_run_time).

The own checks of `make signoff` ran as far as the pulse check (floorplan,
placement, count, four-state and pulse checks pass). The clock report's
target then began to rebuild the repair stages: `-o` does not reach the
sub-makes that the signoff target starts, and the repair stages'
fingerprints differ at commit 5154242. That make was stopped in its first
repair stage, which had written eco.inputs and eco_unrouted.odb and removed
eco.odb in the release folder; the final database, GDS and sign-off folder
were not touched. The four remaining checks then ran as targets of their own
(`make -o build/rocroi_ffd/final.odb clock-report`, `make -o
build/rocroi_ffd/final.v scan-shift`, `make xcheck-netlist`, `make
pulse-delay-check` with sign-off's SPEF files). The following table gives
the own checks of run 23.

================================  ========  =================================================
Check                             Result    Figure
================================  ========  =================================================
floorplan                         pass      51.7% at start, 55.1% placed, 24 chains
placement                         pass      22 macros, supplies connected
count                             pass      64,534 placed, 6.0% SLVT
four-state reset, RTL             pass      200 samples known
pulse check                       pass      two pulses a trigger, one period apart
clock report                      fail      split of the budget (section 5)
scan shift, final netlist         pass      24 chains, 11,616 flops, 6,864 bits compared
four-state reset, final netlist   pass      200 samples known
pulse check with delays           pass      narrowest core_clk low pulse 373.6 ps at SS
================================  ========  =================================================

7. What is open
---------------

* Release 1.2 was not built by one make from an empty build folder: run 21
  built it to the threshold stage at commit f52313a, and run 23 added the
  closing stages and sign-off at commit 5154242 on a copy of that folder.
* HEAD's repair stages route only the broken nets (run 22). Their routes are
  clean, but in run 22's fix stage the resizer's estimate was 65 ps
  optimistic on the long wire of section 2, and the flow with both the
  incremental repairs and the closing stages has not been run through.
* eco_skew and eco_size have no case on a spoiled input of their own.
  eco_skew's footprint check is written as the threshold stage's, which
  `make eco-vt-case` shows failing, and eco_size's check for nets without a
  wire is the repair stages' (flow/eco_route.tcl), which no case exercises.
* The split of the insertion budget and the bench run time stay pending.

8. Views
--------

The views of release 1.2 were written from run 23's final database with
`make -o build/rocroi_ffd/final.odb -o build/rocroi_ffd/final.gds views`,
whose load check (views-check) has no prerequisites. Every view loads: the
port slacks of the seven timing models in a small top read the block's
within 0.47 ps (336 ports in func and capture, 424 in shift), and output
hold reads up to 33.51 ps more slack at the top in the SS models. The GDS
holds 479,437 instances and 242 port labels, and the physical netlist links
with no supply pin open.
