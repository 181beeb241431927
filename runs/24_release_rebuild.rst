.. ----------------------------------------------------------------------------
.. 24_release_rebuild.rst : run 24, release 1.2 from an empty build folder
.. ----------------------------------------------------------------------------

======================================================
Run 24: release 1.2 from an empty build folder
======================================================

1. Run
------

Run 24 is commit 0739840, whose flow is that of commit 5154242 (release
1.2: the clock trunks, the repair stages that route only the nets they
broke, and the closing stages eco_skew and eco_size). It was built with
`make signoff SIGNOFF_FLAGS=--record` in a clean clone with an empty build
folder at the default thread counts (four for synthesis, placement and the
checks, eight for the back end) on the 15-core build machine. For its first
26 minutes (synthesis into global route) a second job shared the machine:
the closing stages of commit 0739840 on run 22's threshold-stage database
at six threads (section 4), then `make eco-skew-case` at two.

The one make ran every stage from synthesis to GDS, the sign-off command
and the own checks, with no `-o` and nothing copied in. It ends with
SIGNOFF PASS, and every own check passes but the clock report, which fails
only on the split of the insertion budget (pending, clock_tree).

2. Stage times
--------------

The following table gives each stage's time from the dates of its output
files, 01:01:04 to 03:47:08 on the run's day.

========================  ============  ============
Stage                     Run 24 (min)  Run 21 (min)
========================  ============  ============
synthesis                 1.1           1.2
floorplan                 0.2           0.2
global placement          5.4           5.1
placement                 3.9           3.9
clock trees with trunks   2.0           2.0
clock-tree repair         3.2           3.1
global route with repair  22.9          21.5
detailed route            23.9          24.0
first repair              19.1          27.5
fix stage                 15.5          27.3
threshold stage           4.6           4.6
eco_skew                  2.3           -
eco_size                  12.8          -
finish and GDS            2.4           1.8
sign-off command          36.4          45.5
own checks                10.5          10.0
total                     166.1         177.3
========================  ============  ============

The whole flow took 2 h 46 min, within the four hours that it is given.
The two repair stages, which now route only what they broke, took 34.6
minutes against 54.8 for run 21's full reroutes, and the closing stages
added 15.1.

3. Repair and closing stages
----------------------------

Up to the detailed route the stage figures equal run 21's (setup +4.6 ps at
SS at the end of global route, hold +5.0 ps at FF). From the first repair on
they equal run 22's, which ran the same repair code on a copy of run 21's
routed database, and the closing stages made the same swap as on run 22's
database (section 4). The following table gives setup at SS and hold at FF
on each stage's extraction, from the stage logs.

===============  ==========================================  ============  ===========  ============
Stage            Change                                      Setup SS      Hold FF      Routed
                                                             (ps)          (ps)
===============  ==========================================  ============  ===========  ============
detailed route   -                                           -18.5         -18.8        all, 1,389 s
first repair     repair_timing, estimate +0.5 / +12.0        -18.6         -3.3         5,400 nets, 887 s
fix stage        repair_timing, estimate +10.0 / +12.0       -54.9         +11.4        441 nets, 682 s
threshold        43 flavour swaps                            -25.7         +11.4        nothing
eco_skew         clkbuf_leaf_24 RVT to SLVT                  -6.1          +9.1         nothing
eco_size         wire15317 BUFx2 to BUFx3 (SLVT)             +10.2         +9.1         168 nets, 641 s
===============  ==========================================  ============  ===========  ============

Every route ended in one attempt with 0 router violations. The fix stage's
estimate is 65 ps better than its extraction, as in run 22: the resizer
estimates the nets that it touches from placement and misses a long routed
wire on the path from gen_stream[0].u_col_buffer.read_data[2]_reg. The
threshold stage and the two closing stages, which judge their changes on
the extraction, win it back. The sized buffer is wire15317 here, where run
23's was wire15338 on run 21's fully rerouted database.

4. Forecast on run 22's database
--------------------------------

Ahead of the result, the closing stages of commit 0739840 were run on run
22's threshold-stage database (`make -o build/rocroi_ffd/eco_vt.odb eco-size
BACKEND_THREADS=6`). They made the same two changes and gave the same
figures (-6.1 ps after eco_skew, +10.2 ps after eco_size and its reroute of
168 nets in 820 s at six threads, hold +9.1 ps at FF) as run 24's own
closing stages did later, and run 24's repair stages repeat run 22's
exactly. The same
database served `make eco-skew-case`: with one routed net's wire taken off
(_000011_), the repair stages' route check names that net, and eco_skew
stops on it without writing a database (110 s).

5. Sign-off
-----------

The sign-off command ended with SIGNOFF PASS:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 356 s
   PASS  clocks       27 of 27 items passed, 950 s
   PASS  mutants      2 of 2 items passed, 2182 s
   SIGNOFF PASS rocroi_ffd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record flag wrote its 16 figures to runs/signoff.csv, which now holds
run 24's. The following table gives the main figures of run 24 against run
23, which signed off the same flow on a copy of run 21's build folder.

=======================================  ==================  ==================
Figure                                   Run 23              Run 24
=======================================  ==================  ==================
setup, func and capture SS (ps)          +10.1               +4.3
setup, shift SS (ps)                     +331.1              +341.5
setup TT / FF (ps)                       +137.3 / +201.2     +133.1 / +202.8
hold FF / TT / SS (ps)                   +5.5, +11.1, +18.6  +8.9, +17.3, +27.2
worst slew, capacitance                  267.1 ps, 17.0 fF   265.1 ps, 16.5 fF
clock slew TT (ps)                       54.2                50.5
port-register skew SS, core / rx (ps)    4.6 / 9.4           6.2 / 8.8
IR drop VDD / VSS (%)                    1.46 / 1.17         1.46 / 1.17
power TT (mW)                            126.2               126.2
routing, DRC, LVS                        pass                pass, 0 of 70,965 nets open
coverage, lines / branches (%)           99.2 / 97.8         99.2 / 97.8
mutants, all / control                   28 of 30, 20 of 20  28 of 30, 20 of 20
bench runs (s)                           45                  36.5
=======================================  ==================  ==================

The worst setup path at SS is no longer inside the block but from the
evt_ready input to evt_data[29]_reg, +4.3 ps:

.. code-block:: text

   Startpoint: evt_ready (input port clocked by core_clk)
   Endpoint: evt_data[29]_reg (rising edge-triggered flip-flop clocked by core_clk)
        0.2865 ^ u_core_path.gen_stream[3].u_history.bank_read_data[97]_reg/CLK (SDFHx1_ASAP7_75t_L)
        0.6865 ^ input external delay
        1.0726 ^ evt_data[29]_reg/D (SDFHx1_ASAP7_75t_L)
        1.1300 ^ evt_data[29]_reg/CLK (SDFHx1_ASAP7_75t_L)
        0.0043   slack (MET)

The port budget of 400 ps counts from the clock arrival at a register near
the mean of the core domain, 286.5 ps late at SS with the derate, and the
capture register's clock comes 43.5 ps earlier through tap 3 and a balance
buffer. The flow's own timing of eco_size's database and extraction reads
the same path at +11.6 ps (report_checks -to evt_data[29]_reg/D after the
run). Its data arrival is the same, but its budget counts from another
register, core_status[143]_reg at 279.3 ps, 7.2 ps earlier. Both SDCs take
the reference from the sign-off tool's clock-arrival helper, which picks the
register nearest the mean arrival when the SDC is read. Sign-off reads the
SDC with the extraction loaded, whereas flow/open_corners.tcl reads the
flow's SDC before any parasitics, so the flow's reference comes from
arrivals without wires. Every core_clk input budget in the repair stages is
therefore about 7 ps optimistic. Reading the SDC again after the extraction
would cure it, and is left for the next release. The bench runs
took 36.5 s together (Verilator's wall time of the seven runs), and the
sign-off printed no note on their time.

6. Own checks
-------------

The own checks ran from `make signoff` itself, in the same build folder.

================================  ========  =================================================
Check                             Result    Figure
================================  ========  =================================================
floorplan                         pass      51.7% at start, 55.1% placed, 24 chains
placement                         pass      22 macros, supplies connected
count                             pass      64,534 placed, 6.0% SLVT
four-state reset, RTL             pass      200 samples known
pulse check                       pass      two pulses a trigger, one period apart
clock report                      fail      split of the budget (section 7)
scan shift, final netlist         pass      24 chains, 11,616 flops, 6,864 bits compared
four-state reset, final netlist   pass      200 samples known
pulse check with delays           pass      narrowest core_clk low pulse 373.8 ps at SS
================================  ========  =================================================

7. Clock trees
--------------

The following table gives the clock script's figures on run 24's final
database (make clock-report, extracted parasitics), in ps at SS / FF.

======  =======  ================  ================  ===============
Domain  Mode     Run 23            Run 24            Skew run 24
======  =======  ================  ================  ===============
core    func     309.6 / 211.7     308.8 / 211.2     53.7 / 47.6
core    shift    338.5 / 236.6     337.2 / 235.6     53.7 / 47.6
rx      func     330.7 / 235.0     329.9 / 234.6     50.4 / 65.0
rx      shift    344.9 / 256.0     344.0 / 255.6     50.4 / 65.0
apb     func     219.4 / 145.5     219.9 / 145.1     23.4 / 14.5
apb     shift    269.0 / 184.7     269.6 / 184.5     23.4 / 14.5
======  =======  ================  ================  ===============

Every domain meets 350 ps and 80 ps in every mode at SS and FF. The script
fails the same eight items of the budget's split at SS:

.. code-block:: text

   SPLIT   core     shift   SS          85.1           33.3        218.9     OVER
   SPLIT   rx       shift   SS          85.1           26.7        232.1     OVER
   CLOCK REPORT FAILED: 8 items over their limit

8. Release run and views
------------------------

`signoff run signoff/rocroi_ffd.toml --release -j 6` on the same build
folder, with its own output folder, also ends with SIGNOFF PASS and names no
open item:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 192 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rocroi_ffd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views were written from run 24's final database (`make -o
build/rocroi_ffd/final.odb -o build/rocroi_ffd/final.gds views` in the same
clone, while the release run ran). Every view loads. The port slacks of the
seven timing models in a small top read the block's within 0.47 ps (336
ports in func and capture, 424 in shift), and output hold reads up to
33.11 ps more slack at the top in the shift SS model (28.49 ps in func SS).
The pins are those of run 23.

9. What is open
---------------

* The split of the insertion budget at SS stays pending (section 7).
* Setup at SS has 4.3 ps of margin, on an input path that the flow's own
  timing read at +11.6 ps, because the flow picks its port budgets'
  reference register before any parasitics are loaded (section 5).
* The fix stage's estimate is 65 ps optimistic on one path (section 3).
* eco_size has no spoiled case of its own. Its only checks are the repair
  stages' route checks, which `make eco-skew-case` shows failing.
* The bench time depends on the machine's load: 36.5 s here, 45 s in run
  23's sign-off, when other runs shared the machine.
