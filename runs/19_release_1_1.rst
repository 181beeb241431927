.. ----------------------------------------------------------------------------
.. 19_release_1_1.rst : run 19, release 1.1 from an empty build folder
.. ----------------------------------------------------------------------------

======================================================
Run 19: release 1.1 from an empty build folder
======================================================

1. Run
------

Run 19 is the first run since release 1.0 to start from an empty build
folder. `make route` ran in a clean clone of commit 7edc7f0 (the pinned
thread counts: four threads for synthesis and placement, eight for the
back end) from synthesis to the first detailed route. The clone then moved
to the later commits, whose changes lie in the repair stages, the own checks
and the documents. make's fingerprints, which hash the content of every
stage's inputs, showed every stage up to the detailed route unchanged, and
it ran none of them again.

The repair stages first ran with only the broken routes taken off
(section 3). They failed, so the release run took a copy of the build
folder at route.odb and ran `make signoff ECO_REROUTE=all
SIGNOFF_FLAGS=--record` at commit a6367b9, which routes the whole block
again in each repair stage as release 1.0 did. That make was started
without `SIGNOFF_FLAGS`, and was stopped and started again with it as it
reached the sign-off command, with every stage up to date. Release 1.1 is
commit a6367b9 with that command and this run's database.

2. Shift timing through the clock gates
---------------------------------------

In run 18's sign-off the 1,671 core registers below the correlator's clock
gate and its 56 copies had no clock in shift, so neither sign-off nor the
clock script timed them there. The smallest case (tests/cases/icg_shift: one
launch register, one ICGx1 whose test enable is scan_en, one SDFHx1 behind
it) gives the following rising clock arrival at the gated register and hold
slack of the path into it, in OpenSTA with the kit's SS and FF Liberty.

=======================================  =============  ==============  =============  ==============
Setting                                  Arrival SS     Hold SS (ps)    Arrival FF     Hold FF (ps)
                                         (ps)                           (ps)
=======================================  =============  ==============  =============  ==============
test enable held at 1 (shift SDC)        none           none            none           none
functional enable held at 1              none           none            none           none
both enables free                        15.5           33.2            7.9            15.5
test enable held at 0                    15.5           33.2            7.9            15.5
scan_en held at 1 on the register and    15.5           33.2            7.9            15.5
the mux logic, gate's test enable free
=======================================  =============  ==============  =============  ==============

`report_edges -from u_gate/CLK -to u_gate/GCLK` with the test enable held
at 1 shows why. The cell has three arcs from CLK to GCLK: an unconditional
one with a rising and a falling edge, and two conditional ones, for
`ENA + !ENA*SE` and `!ENA*!SE`, with a falling edge only. When case analysis
makes one condition true, the timer takes that arc and disables the
unconditional one ("Disabled by constant"), so only the falling edge passes
and a rising-edge register behind the gate is unclocked. The constraints and
the netlist are as the design needs them, since the gate must be open in
shift and scan_en must be 1 there. The cause lies in the kit's model of the
gate, whose conditional arcs carry the falling edge alone, and in the
timer's rule that a true condition disables the unconditional arc. It is
listed in signoff/pending under shift_timing, with a reason that starts
with 'tool:'.

The project's stand-in is `make shift-timing` (flow/shift_timing.tcl), which
`make signoff` runs after the sign-off command. For SS and FF in turn it
reads the final database, sign-off's extraction of that corner and
constraints/shift.sdc, counts the register and macro clock pins without a
rising clock arrival, then moves the case analysis of scan_en from the port
to the pins that it reaches through buffers and inverters
(constraints/shift_gate_enables.tcl: every scan enable and the clock-mux
select logic, 11,617 pins), leaves the 57 gates' test enables free, and
times every path. It fails on a register without a clock, a negative
setup or hold slack, or a missing input. `make shift-timing-case` keeps the
case analysis on the gates and must fail. The clock script now measures
shift in the same way, counts all 7,727 core sinks there, and fails on a
sink without a clock (`make clock-report-case` keeps the case on the gates
and must fail; on run 19's tree database it reported 1,671 core sinks
without a clock at SS and at FF).

On run 19's final database and sign-off extraction, `make shift-timing`
gives the following figures. With the shift SDC as sign-off reads it,
1,671 of the 11,718 register and macro clock pins have no rising clock
arrival (the first u_core_path.job_done_reg/CLK). With the gates' test
enables free, none is left without a clock.

======  ==================  ==========  =========  ==================  =================
Corner  Unclocked (port     Unclocked   Setup      Hold (ps)           Hold into the
        case / gates free)              (ps)                           gated registers
                                                                       (ps)
======  ==================  ==========  =========  ==================  =================
SS      1,671               0           +250.1     +23.7               +23.7
FF      1,671               0           +469.9     +5.2                +11.1
======  ==================  ==========  =========  ==================  =================

The worst hold into the gated registers at FF is the scan path from
u_core_path.u_proj_build.gen_stream[0].u_ram.read_data[50]_reg to
u_core_path.u_correlator.u_old_feed.word[124]_reg/SI. The worst shift hold
over the block at FF (+5.2 ps) equals sign-off's own shift figure, so the
gated registers add no worse path. `make shift-timing-case` on the same
database fails as it must: with the case analysis left on the gates, the
registers behind them have no clock. Its message counted each of them
twice (3,342 for 1,671 registers), since a register without a clock was
added again when none of its paths was found; the count is now taken over
distinct pins. `make clock-report-case` fails on 1,671 core sinks without a
clock at SS and at FF.

3. Routing only what a repair changed
-------------------------------------

Up to run 18 each repair stage on the routed database took off every
signal wire and routed the block again, because routing only the changed
nets had stopped the router in run 07 on a broken connection of apb_psel,
whose pins were unchanged. A route breaks without a change of the net's pins
when one of its instances moves, turns or takes a master of another
footprint: the wire stays where the old pin was. Taking off only the nets
whose pins changed leaves those routes broken. Run 07's database is not
kept, so the instance on apb_psel that changed then cannot be shown. In
run 19 apb_psel's only load, the port buffer input5222, was not changed by
the repair, and its guides after the incremental global route are those of
the first route.

flow/eco_routes.tcl now compares the block before and after each repair and
takes off the routes of new nets, of nets whose pins changed, and of nets on
an instance that is new, moved, turned or resized. A threshold swap keeps its
footprint, and its nets keep their routes. On run 19's first repair
(3,006 changed instances) that is 5,864 of 72,326 nets: 2,961 new, 2,788 with
changed pins, 83 on a changed instance and 32 that the repair had left
without a wire. The incremental global route left the guides of 292 of them
as they were (74 on a changed instance, 186 with changed pins, 32 without a
wire), since it reroutes a net only where a pin moves to another gcell.
Those nets need their wires taken off as much as the others.

The detailed router then failed twice on the kept routes:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router
     - Cause
   * - extraction in the stage's session, all guides kept (8 threads)
     - 856,464 violations at 30% of the first pass, then a crash (signal 11)
     - the extraction drops the router's patches from every wire in memory
   * - extraction apart, kept nets' guides cleared (8 threads)
     - 24,351 vertical track wires (328,235 when every net has guides), 9,797
       violations after the first pass and 737 after the second, then DRT-1231
     - a kept net that the router rips up in a repair pass has no guides:
       DRT-1231 at apb_core_status[25]_reg/D and
       gen_stream[2].u_col_buffer.read_data[42]_reg/D
   * - extraction apart, all guides kept (4 threads)
     - every net in track assignment, 8,540 violations after the first pass
       and 689 after the second, then DRT-1231 after 1,448 s
     - the same two pins

The first repair stage now extracts its input in a session of its own
(flow/extract.tcl), and every net keeps its guides. A route that stops on
DRT-1231 has that net's wire taken off and runs again, up to three times.
The router's error names no pin and the log file is not yet written out when
it stops, so the stage keeps the router's own lines in a string
(`utl::teeStringBegin`) and reads the pins there. A fourth attempt at 8
threads on the same database took off _034022_ and _013248_ after the first
route (698 s) and routed again (862 s), but the second route kept 689
violations from its first repair pass to its 64th (329 shorts, 137
end-of-line keep-outs, 77 metal spacing, 76 rechecks and others), with no
net left without a wire. Its extraction read setup -13.7 ps at SS and hold
-3.2 ps at FF, against -20.5 and -1.9 ps after the full reroute. So the
router does not yet finish such a route, and the mode is not used. Every
net still went through track assignment, and the two routes took 1,560 s
together against 1,513 s for the full reroute. The stage does not stop on
router violations, which sign-off's routing check reads.

The release run therefore routed the whole block again in both
repair stages (ECO_REROUTE=all, now the default). The following table gives
its figures, with the repair's own estimate before the reroute (extracted
parasitics on the nets that it left, its estimates on the rest).

=====================  ========  ========  ========  ========  =========  =========
Stage                  Nets      Router    Setup SS  Setup SS  Setup SS   Hold FF
                       rerouted  (s)       input     repaired  after      after
                                           (ps)      (ps)      (ps)       (ps)
=====================  ========  ========  ========  ========  =========  =========
first repair (eco)     72,326    1,513     -14.8     +0.2      -20.5      -1.9
fix stage (eco_fix)    72,640    1,503     -20.5     +10.5     -12.0      +5.4
threshold stage        none      none      -12.0     +10.3     +10.3      +3.1
=====================  ========  ========  ========  ========  =========  =========

Both reroutes ended with no router violation and no net without a wire. As
in runs 16 to 18, each moved setup at SS by about 21 ps against the
repair's estimate (-20.7 and -22.5 ps), and the threshold stage won it
back with 74 swaps (6 of them registers).

4. Stage times
--------------

The following table gives each stage's time from the dates of its output
files, at four threads for synthesis and placement and eight for the rest.
The stages up to the detailed route come from the run in the empty build
folder, the rest from the release run on the copy of that folder. The
failed attempts of section 3 (16:05 to 16:59 of the run's day, one repair
stage each) are not counted.

==============================  ===========
Stage                           Time (min)
==============================  ===========
synthesis                       1.7
floorplan                       0.3
global placement                8.6
placement                       5.3
clock trees                     3.2
clock-tree repair               6.4
global route with repair        16.6
detailed route                  26.8
first repair, full reroute      30.2
fix stage, full reroute         29.5
threshold stage                 4.5
finish and GDS                  1.8
sign-off command                44.0
own checks                      6.5
total                           185.4
==============================  ===========

The whole flow from an empty build folder to the sign-off verdict and the
own checks takes about three hours at the pinned thread counts. Most of the
gain is in the three detailed routes, 27 to 30 minutes each at eight
threads. Release 1.0's command gave `THREADS=4` on the command line, which
make let override the back end's own count, so its stage scripts ran at four
threads, and its fix stage's route took 4,396 s in run 18. The sign-off command ran
while CI ran beside it (load average about 20 on
15 cores), so its time is an upper figure.

5. Sign-off
-----------

`make signoff ECO_REROUTE=all SIGNOFF_FLAGS=--record` ends with
**SIGNOFF PASS rocroi_ffd** (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable, the last because `--record` wrote
runs/signoff.csv). The following table gives its figures against run 18's.

=======================================  =====================  =====================
Figure                                   Run 18                 Run 19
=======================================  =====================  =====================
setup, worst (func and capture, SS)      +1.7 ps                +10.3 ps
setup in shift at SS, at TT, at FF       +264.2, +136.9,        +266.4, +138.4,
                                         +206.8 ps              +206.3 ps
hold, worst (FF)                         +5.1 ps                +5.2 ps (shift),
                                                                +5.7 ps (func)
hold at TT, at SS                        +11.8, +19.2 ps        +16.0, +20.1 ps
slew, worst (SS, TT, FF)                 266.9, 250.6,          267.7, 243.8,
                                         257.0 ps               233.6 ps
capacitance, worst (SS, FF)              16.1, 23.0 fF limit    15.8, 17.5 fF
clock slew at TT                         50.6 ps                50.9 ps
port-register skew, core and rx (SS)     14.7, 2.3 ps           14.4, 2.6 ps
static IR drop, VDD and VSS              1.26%, 1.17%           1.26%, 1.17%
power on test=workload at TT             126.3 mW               126.4 mW
cell area                                10,403.3 um2           10,405.0 um2
bench runs on the RTL                    68 s                   38.0 s
coverage, lines and branches             99.2%, 97.8%           99.2%, 97.8%
mutants, all and control                 28 of 30, 20 of 20     28 of 30, 20 of 20
DRC, LVS, routing                        pass                   pass (DRC on 80 of
                                                                400 windows)
=======================================  =====================  =====================

Setup at SS has 10.3 ps of margin, against 1.7 ps in run 18, since the
threshold stage started from -12.0 ps where run 18's started from
-24.0 ps. The bench runs took 38.0 s in all, within the 40 s aim, while CI
ran beside the sign-off command; they took 68 s in run 18's sign-off.

`signoff run signoff/rocroi_ffd.toml --release -j 8` on the same build
folder, with an output folder of its own, ends with **SIGNOFF PASS
rocroi_ffd** under the release bars (29 checks passed; frozen, antenna,
rebuilt, levels and faults not applicable). It names no open item. Its record
check compares 18 figures with those that the first run wrote to
runs/signoff.csv, and all 18 pass. The project's own rows of the pending
list (clock_tree, shift_timing) are not the command's to judge.

6. Own checks
-------------

Every own check of `make signoff` passes but the clock script:

================================  ========  =================================================
Check                             Result    Figure
================================  ========  =================================================
floorplan (make check-floorplan)  pass      51.7% at start, 55.1% placed
placement (make check-place)      pass
count                             pass      64,539 placed, SLVT 6.0%; 74,167 in the final
                                            database
four-state reset (RTL, netlist)   pass      200 samples known after reset
pulse check without delays        pass      two pulses, no runt
pulse check with SDF delays       pass      narrowest core_clk low pulse 359.0 ps at SS
                                            against 355.2 ps, high 405.4 ps
scan shift on the final netlist   pass      24 chains, 11,616 flops, 6,864 bits compared
shift timing (make shift-timing)  pass      section 2
clock script (make clock-report)  fail      11 items at SS (section 7)
================================  ========  =================================================

The clock script's figures on the final database:

======  =======  =====  ===============  ========  ===============  ========
Domain  Mode     Sinks  Insertion SS     Skew SS   Insertion FF     Skew FF
                        (ps)             (ps)      (ps)             (ps)
======  =======  =====  ===============  ========  ===============  ========
core    func     7,727  354.4            51.7      254.5            55.2
core    shift    7,727  397.6            51.7      287.6            55.2
rx      func     3,340  314.2            47.2      212.9            40.4
rx      shift    3,340  343.9            47.2      244.9            40.4
apb     func     631    227.1            17.8      160.9            19.4
apb     shift    631    293.2            17.8      211.6            19.4
======  =======  =====  ===============  ========  ===============  ========

At SS the core feed, mux and gate, and tree are 103.2, 25.3 and 269.1 ps in
shift (40.7 ps of mux and gate in func), and the rx tree is 215.1 ps. Core
shift now counts all 7,727 sinks, the 1,671 behind the gates included.

`make views` wrote every view from run 19's final database and checked it
in its consuming tool: the GDS in KLayout, the abstract (242 signal pins,
36 VDD and 36 VSS straps) with each of the seven timing models in a small
top, where the port slacks read the block's within 0.47 ps, and the
netlists with the SPEF and the mode SDCs. Output hold reads up to 33.93 ps
more slack at the top than in the block in the SS models.

7. What is open
---------------

* The core insertion delay at SS (354.4 ps in func and capture, 397.6 ps
  in shift) stays in the pending list. The trunks of run 20 meet it at the
  tree stage but have not been routed.
* The repair stages route the whole block again. Routing only the broken
  routes stops on DRT-1231 in the router's repair passes, and after the
  retry the router kept 689 violations (section 3).
* The sign-off command was taken not to time the gated registers in shift
  (section 2). It does time them (section 8).
* The run started from an empty build folder at commit 7edc7f0, and the
  repair stages ran at commit a6367b9 on a copy of its build folder at
  route.odb. No single make from an empty build folder has run at a6367b9.

8. Correction: sign-off times the gated registers in shift
-----------------------------------------------------------

Section 2 took the flow timer's behaviour for sign-off's. The timing checks
of the sign-off command (signoff 1.6d, the version of run 19's sign-off) were
run again on run 19's build folder with `signoff run signoff/rocroi_ffd.toml
--only timing -j 4` into a folder of their own, and their shift mode clocks
every register. Its timer lists 11,702 clock pins in shift at SS, TT and FF
(11,680 registers and 22 SRAM clock pins), each with a scan_clk arrival,
among them the 64 lane_old registers behind the correlator's gate copies
(lane_old[35] at 331.8 ps at SS). Its worst shift path at SS runs through
u_cell_copy10/GCLK. The eight timing checks passed with run 19's figures
(shift setup +266.4 ps SS, hold +20.1 ps SS and +5.2 ps FF).

The 'tool:' row shift_timing is therefore withdrawn from the pending list,
and the stand-in check (`make shift-timing`) is taken out of `make signoff`,
since sign-off makes that check itself. The case in tests/cases/icg_shift
stays, because the flow's own timer (the clock script, the repair stages and
the timing models) still needs the gates' test enables free to clock those
registers.
