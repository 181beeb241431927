.. ----------------------------------------------------------------------------
.. integration.rst : integration notes for the chip team
.. ----------------------------------------------------------------------------

==================================
Rocroi-FFD integration notes
==================================

1. Design
=========

Rocroi-FFD is the frozen- and stuck-frame detector of the four-camera
deserializer hub. It is one flat hard block, rocroi_ffd, in ASAP7, with 22
SRAM macros and four asynchronous clocks (core_clk, rx_clk, pclk and
scan_clk). Its long south edge abuts the link aggregator, which delivers one
32-bit ingress word per rx_clk cycle. The event port, which faces the
vision processor's input, and the APB slave leave on the north edge, and
the scan and test ports sit on the west edge.

The hand-over is the GDS, the netlist, the constraints of the three modes
(func, shift and capture) and the RTL of the clock controllers. The abstract,
the timing models and the parasitics are handed over with them, so that the
block can be placed and timed at the chip level. Port protocols, registers
and the event word are specified in the interface document, and the block's
behaviour in the specification.

The hand-off views are written from the routed database of run 24, release
1.2 built by one make from an empty build folder, which has the clock trunks
and meets the insertion limit. The pin
positions of section 2 are those of its placement, the same as in runs 16 to
19 but for scan_clk, which moved to the controllers' row (y = 49.02 um) with
the trunks. The clock figures of section 3 are those of run 24, and the
other figures name their run. The sign-off verdict and the pending list of
the release are in the README and signoff/pending.

2. Outline and pins
===================

2.1 Outline
-----------

The die is 392.958 x 99.900 um with its origin at the lower left corner,
and the pin positions below are given in that frame (R0). Routing inside
the block uses M1 to M7, supplies included. The abstract blocks M1 to M7
over the whole outline, so chip-level routes may cross the block on M8 and
M9 only. All signal pins are on the outline, on M5
on the north and south edges and on M4 on the west edge. The east edge has
no pins.

Every signal pin is a 0.024 x 0.084 um shape (0.084 um deep into the die)
on a 0.096 um track pitch. Pins are placed by the flow's pin placer within
a region per edge (the free span between the macros), so the order of the
pins within an edge follows that run's placement. The pins are placed at
the floorplan and again after a first global placement, and that second
placement is final, because neither detailed placement nor routing moves a
pin. The positions below are read from the placement of runs 16 to 18
(commit 0a28c22), which share one floorplan and placement, and their routed
databases hold the same 242 positions, as does the abstract of section 8.
The order can change in a later placement, so the positions must be taken
from the LEF of each release.

2.2 South edge, abutment with the aggregator
--------------------------------------------

The 39 ingress pins lie between x = 191.484 and 201.468 um, in two groups
of 37 and 2 pins with a gap of 6.432 um. The following table lists them
from west to east, with the centre of each pin.

=====  ============  ==============  =====  ============  ==============
Index  Pin           x (um)          Index  Pin           x (um)
=====  ============  ==============  =====  ============  ==============
1      rx_data[12]   191.484         21     rx_data[16]   193.404
2      rx_data[8]    191.580         22     rx_stream[0]  193.500
3      rx_data[31]   191.676         23     rx_data[21]   193.596
4      rx_data[20]   191.772         24     rx_data[24]   193.692
5      rx_valid      191.868         25     rx_data[27]   193.788
6      rx_data[6]    191.964         26     rx_data[2]    193.884
7      rx_data[26]   192.060         27     rx_data[3]    193.980
8      rx_data[23]   192.156         28     rx_data[7]    194.076
9      rx_data[18]   192.252         29     rx_sof        194.172
10     rx_data[4]    192.348         30     rx_data[11]   194.268
11     rx_data[29]   192.444         31     rx_data[15]   194.364
12     rx_data[30]   192.540         32     rx_data[19]   194.460
13     rx_eol        192.636         33     rx_data[22]   194.556
14     rx_data[5]    192.732         34     rx_data[9]    194.652
15     rx_data[1]    192.828         35     rx_data[17]   194.748
16     rx_data[14]   192.924         36     rx_data[28]   194.844
17     rx_data[25]   193.020         37     rx_data[0]    194.940
18     rx_stream[1]  193.116         38     rx_clk        201.372
19     rx_data[10]   193.212         39     rx_rst_n      201.468
20     rx_data[13]   193.308
=====  ============  ==============  =====  ============  ==============

All 39 pins are on M5. The rx_data bits are not in bit order, and rx_valid,
rx_sof, rx_eol and rx_stream sit among them, because the pin placer put each
pin near the register that it feeds. rx_clk and rx_rst_n form the east
group. An aggregator that abuts without a routing channel must present its
outputs in this order.

2.3 North edge, event port and APB
----------------------------------

The 151 north pins lie between x = 175.836 and 217.116 um on M5, at the
mid-north gap between the projection RAMs. The eleven constant outputs
(evt_data[53:48], [59:58] and [63:62], and apb_pready) take the west end of
the span, from 175.836 to 176.796 um. The other 140 pins lie from 203.772
to 217.116 um, after a gap of 26.976 um. The event port (evt_valid,
evt_data, evt_ready), the APB slave and the core_clk, pclk, core_rst_n and
presetn pins share this span and interleave.

2.4 West edge, scan and test
----------------------------

The 52 scan and test pins lie between y = 15.036 and 43.932 um on M4:
test_trigger at 15.036 um, scan_clk at 15.612 um and test_mode at
16.668 um at the south end, and the 24 scan_in pins from 41.244 to
43.740 um, with scan_en at 43.068 um and two scan_out pins among them. The
24 scan_out pins are spread from 28.380 to 43.932 um.

3. Clocks
=========

3.1 Clock pins
--------------

The following table gives the clock pins of runs 16 to 18, as read from
run 17's final database, and the root of each tree. Each tree starts at its
pin, goes through a clock mux and, for core_clk and rx_clk, a root clock
gate in the clock controller (section 6).

========  =====  =============  ========  ===============================================
Pin       Edge   Position (um)  Period    Drives
========  =====  =============  ========  ===============================================
core_clk  north  x = 212.796    888 ps    controller A, core domain in func and capture
rx_clk    south  x = 201.372    1666 ps   controller B, rx domain in func and capture
pclk      north  x = 206.844    10 ns     APB mux, apb domain in func
scan_clk  west   y = 49.020     10 ns     both controllers and the APB mux in shift,
                                          and the apb domain in capture
========  =====  =============  ========  ===============================================

3.2 Insertion delay and skew
----------------------------

The specification gives each domain at most 350 ps of insertion delay from
its pin to a flop or macro and 80 ps of skew, in every mode at SS and FF, so
that the aggregator's tree and the chip's trees can be matched to the block.
Release 1.2 (run 24) meets both limits in every domain, mode and corner. The
core domain is fed by two trunks with six taps under the history banks
(specification, section 9.3). The following table gives the figures from
the project's clock report (make clock-report on the final database of run
24, extracted parasitics), with OCV applied, from the pin of the clock that
drives the domain in that mode to the earliest and latest sink.

=======  =======  ========  ==================  ==================  ===========
Domain   Mode     Source    Insertion SS (ps)   Insertion FF (ps)   Skew SS/FF
=======  =======  ========  ==================  ==================  ===========
rx       func     rx_clk    279.5 to 329.9      169.6 to 234.6      50.4/65.0
core     func     core_clk  255.2 to 308.8      163.5 to 211.2      53.7/47.6
apb      func     pclk      196.5 to 219.9      130.7 to 145.1      23.4/14.5
rx       shift    scan_clk  293.6 to 344.0      190.6 to 255.6      50.4/65.0
core     shift    scan_clk  283.6 to 337.2      188.0 to 235.6      53.7/47.6
apb      shift    scan_clk  246.2 to 269.6      170.0 to 184.5      23.4/14.5
=======  =======  ========  ==================  ==================  ===========

Capture gives the func figures for rx and core, and the shift figures for
apb. In shift the script moves the case analysis off the clock gates' test
enables, so the core figures cover all 7,727 sinks (the specification,
section 2.3). The SRAM
clock pins lead the registers by design (each has its own buffer that is
tapped earlier from the tree), so the registers alone have less skew in
core: 38.0 ps at SS and 35.6 ps at FF. In rx the registers alone have
50.4 ps at SS and 58.5 ps at FF. The clock controllers' own flops are not
sinks of the trees and are not counted.

The port budgets of section 4 count from the mean clock arrival at the
domain's port registers. The following table gives that mean in func mode,
as the sign-off clocks check of run 24 reports it.

========  ============  ============  ============
Clock     SS (ps)       TT (ps)       FF (ps)
========  ============  ============  ============
rx_clk    274.7         212.6         180.4
core_clk  263.0         205.8         176.1
pclk      190.3         149.9         128.8
========  ============  ============  ============

The aggregator's tree must match the rx_clk arrival at its corner, 274.7 ps
at SS and 180.4 ps at FF, so that its launch and the block's capture see the
same clock. The rx sinks arrive within 50.4 ps at SS (279.5 to 329.9 ps
with OCV) and 65.0 ps at FF (169.6 to 234.6 ps), which is the spread the
aggregator should expect. The skew among the 37 rx port registers is a check
of the sign-off: 8.8 ps at SS, 7.7 ps at TT and 7.7 ps at FF in run 24,
against 83.3 ps.

4. Port timing
==============

Every budget counts from the mean clock arrival at the registers (section
3.2). Every port is driven by BUFx2_ASAP7_75t_R and loaded with 4 fF in the
block's constraints. The following table gives the budgets of the func mode.

==================================  ========  ==================================
Ports                               Clock     Budget
==================================  ========  ==================================
rx_valid, rx_data, rx_stream,       rx_clk    valid from 670 ps after the
rx_sof, rx_eol                                clock, held 40 ps after the
                                              next edge
evt_valid, evt_data                 core_clk  445 ps outside the block
evt_ready                           core_clk  arrives 400 ps after the clock
apb_psel, apb_penable, apb_pwrite,  pclk      arrive 5.0 ns after the clock
apb_paddr, apb_pwdata
apb_prdata, apb_pready,             pclk      5.5 ns outside the block
apb_pslverr
scan_in, scan_en, test_trigger,     scan_clk  half the scan_clk period
scan_out (shift and capture)
==================================  ========  ==================================

In shift every data port is timed against scan_clk at half its period, and
in capture the APB ports count from scan_clk. evt_ready is not registered.
It drives the load enable of the event output register directly.

The resets and test_trigger are asynchronous. Each enters a two-flop
synchronizer on its own domain clock, and the constraints bound only its
delay to the first stage (one period of the receiving clock). test_mode is
a static select, held for the whole of a test.

5. Reset
========

Each domain has its own reset port, synchronizer and minimum length. A reset
port must be held low for at least 8 pclk periods (80 ns) with all three
functional clocks running, which is long enough for every handshake that a
reset must clear. The following table gives that length in each domain's
own cycles.

==========  ========  ==============  ==========================================
Reset       Domain    Minimum length  While asserted
==========  ========  ==============  ==========================================
rx_rst_n    rx        48 rx_clk       ingress words are dropped
core_rst_n  core      90 core_clk     evt_valid is low
presetn     apb       8 pclk          registers return to their reset values
==========  ========  ==============  ==========================================

The resets need no order. Each may be asserted and released alone or
together with the others, in mid-traffic, and the specification (section
3.3) gives what each does. At power-up all three must be asserted together,
because the crossing state (FIFO pointers, line pointers, handshake toggles)
is cleared only while both of its domains are in reset. An APB access to a
register of the rx or core domain while that domain is in reset, and for a
few pclk cycles after presetn rises, completes with apb_pslverr. Software can poll
RESET_STATUS (0x018) before it writes the configuration. A domain that
leaves reset takes the whole configuration again and stays idle until its
next frame start, so ingress traffic may run through every reset.

In test mode the synchronizers are bypassed to the ports, and the tester
holds the resets during capture.

6. Test mode
============

6.1 Clock controllers
---------------------

Controllers A (core_clk) and B (rx_clk) are the same module. Each has a
root clock gate with a registered enable and a mux to scan_clk that is
selected when test_mode and scan_en are both 1. In func mode the gate is
open. In capture mode a rising edge of test_trigger, synchronized by two
flops on the raw functional clock, opens the gate for exactly two
functional cycles, and the gate's latch keeps both pulses whole. The apb
domain's clock is a mux of pclk and scan_clk, selected by test_mode alone,
so in test mode the apb domain runs on scan_clk in shift and in capture.

6.2 Sequence
------------

The tester drives the following sequence. core_clk and rx_clk must run
throughout, because the capture pulses are cut from them, and pclk is not
used.

1. Set test_mode to 1 with scan_en at 0, and hold it there. The trigger
   synchronizers are held in reset while test_mode is 0.
2. With scan_clk low, set scan_en to 1, then run scan_clk to shift the 24
   chains (scan_in to scan_out). Run 19 has 24 chains of 311 to 513 flops,
   11,616 flops in all, each within one domain.
3. Stop scan_clk low and set scan_en to 0. The gates are closed, so no
   functional pulse leaves.
4. Raise test_trigger. Each controller passes two pulses of its functional
   clock, one period apart (888 ps for core, 1666 ps for rx). test_trigger
   must stay high until both synchronizers have sampled it, which takes
   more than one rx_clk period, and low as long before the next trigger.
   The pulse check on the final netlist of run 19 holds it high for 40 ns
   and low for at least 20 ns between triggers.
5. Pulse scan_clk once to capture the apb domain, if it is to be tested.
6. With scan_clk low, set scan_en to 1 and shift the result out while the
   next pattern shifts in.

scan_en must change only while scan_clk is low and the root gates are
closed, so that no runt pulse enters or leaves shift. Paths between domains
are not captured at speed, so the pattern generator must mask them. scan_out
is low whenever test_mode is 0.

6.3 Controllers' RTL
--------------------

The following RTL is handed over with the block, so that the chip's test
controller and its pattern generator can model the clocking.

=====================  ===========================================================
File                   Contents
=====================  ===========================================================
rtl/ffd_clk_ctrl.sv    controller: trigger synchronizer, two-pulse enable, root
                       gate and scan mux
rtl/ffd_clk_mux.sv     clock mux on a kit AO22 cell and an inverter
rtl/ffd_icg.sv         clock gate wrapper on the kit's ICG cell
rtl/ffd_sync.sv        two-flop synchronizer wrapper
rtl/ffd_reset_sync.sv  reset synchronizer on DFFASRHQN flops, bypassed in test
                       mode
=====================  ===========================================================

7. Supplies
===========

The block has one supply, VDD, and one ground, VSS. Both are pins on M7,
as 36 vertical straps each, 0.544 um wide at a 10.8 um pitch, from
y = 1.071 um to 98.829 um (VDD) and 98.937 um (VSS). The first VSS strap
starts at x = 2.808 um and the first VDD strap at 3.896 um. The IR-drop
figure below holds every strap at the ideal supply, so the chip grid must
connect to all of them from M8.

The strap positions above are those of run 19's abstract, the same as in
run 12. Static IR drop was checked in the sign-off of run 19, with ideal
supplies at the M7 pins, 1.5 mW for each 256 x 64 RAM and 1.0 mW for each
128 x 64 macro. It read 1.26% (8.82 mV) on VDD and 1.17% (8.16 mV) on VSS
against the specification's 3% per rail, both at the register file of
column buffer 1, and power on the sustained workload was 126.4 mW at TT. The drop of the chip grid up to the
M7 pins adds to these figures, so the chip's share of its own budget must
allow for them.

8. Views
========

The views are written by make views from the final database and named by
the block. The command then loads every view in the tool that reads it: the
GDS in KLayout, the abstract with each timing model as a macro in a small
top in OpenROAD, and the netlists with the SPEF of each corner and the mode
SDCs in OpenSTA and OpenROAD. It stops at the first view that fails. The
following table lists the views written from run 24's final database,
release 1.2 (`make -o build/rocroi_ffd/final.odb -o build/rocroi_ffd/final.gds
views` at commit 0739840, in the build folder of the release run), and the
result of their load check.

=========================  ========  ======  =======  ============  ================
File                       View      Corner  Mode     Size (bytes)  Load check
=========================  ========  ======  =======  ============  ================
rocroi_ffd.gds             GDS       -       -        125,562,322   KLayout, ok
rocroi_ffd.lef             abstract  -       -        41,098        OpenROAD, ok
rocroi_ffd.v               netlist   -       -        9,148,337     OpenSTA, ok
rocroi_ffd_physical.v      netlist   -       -        37,273,584    OpenROAD, ok
rocroi_ffd_func_SS.lib     Liberty   SS      func     158,590       OpenROAD, ok
rocroi_ffd_func_TT.lib     Liberty   TT      func     158,451       OpenROAD, ok
rocroi_ffd_func_FF.lib     Liberty   FF      func     158,247       OpenROAD, ok
rocroi_ffd_shift_SS.lib    Liberty   SS      shift    188,079       OpenROAD, ok
rocroi_ffd_shift_FF.lib    Liberty   FF      shift    187,654       OpenROAD, ok
rocroi_ffd_capture_SS.lib  Liberty   SS      capture  191,698       OpenROAD, ok
rocroi_ffd_capture_FF.lib  Liberty   FF      capture  191,243       OpenROAD, ok
rocroi_ffd_SS.spef         SPEF      SS      -        132,288,239   OpenSTA, ok
rocroi_ffd_TT.spef         SPEF      TT      -        132,288,239   OpenSTA, ok
rocroi_ffd_FF.spef         SPEF      FF      -        132,288,239   OpenSTA, ok
rocroi_ffd_func.sdc        SDC       SS, FF  func     6,287         OpenSTA, ok
rocroi_ffd_shift.sdc       SDC       SS, FF  shift    4,079         OpenSTA, ok
rocroi_ffd_capture.sdc     SDC       SS, FF  capture  7,196         OpenSTA, ok
=========================  ========  ======  =======  ============  ================

Every view of run 24 passes its load check. The abstract loads with its 242
signal pins, 36 VDD and 36 VSS straps and blockages on M1 to M7. With the
abstract and a timing model in the small top, the port slacks (336 in func
and capture, 424 in shift) read the block's within 0.47 ps in every model,
against the check's tolerance of 2 ps. Each SPEF annotates every driver
that has a load, and the physical netlist links with no supply pin open.

SS is 0.63 V and 100 C, TT 0.70 V and 25 C, FF 0.77 V and 0 C. The GDS is
the filled, streamed layout that the sign-off DRC and LVS read. The netlist
rocroi_ffd.v leaves out the fill and tap cells and is the one for
simulation and timing. rocroi_ffd_physical.v keeps them, with the supply
connections, for LVS. The test modes are modelled at the corners where they
are signed off, because their port timing differs from the func mode (every
port against scan_clk in shift, the APB ports against scan_clk in capture).

The timing models are written in one session per corner from the mode's
SDC without its driving cell, because the model would otherwise count the
clock port's driver into every arc. Their arcs carry no on-chip variation,
so the chip's constraints must derate the block's instance. In the load
check each model is placed as a macro in a small top and timed there
against the block's own budgets. Setup and hold at every input and setup
at every output read the block's slack within the figure given above. A
model holds one clock-to-output table, taken from the latest path, so hold
at an output reads more slack at the top than in the block, up to 33.11 ps
in the SS models of run 24 (run 23: 33.51 ps). The chip's output hold
checks at this block must allow for that. Ports
bounded by exceptions rather than budgets (the resets, test_trigger,
scan_in, and scan_out in capture) are not compared. SRAM timing rests on
typical-only Liberty, so every figure that involves an SRAM is an estimate.
ASAP7 has one extraction rule set, so the three SPEF files hold the same
parasitics.

The SDCs are the sign-off constraints as they stand. They source the
sign-off tool's clock-arrival helper (/opt/signoff/sdc.tcl), which sets each
port budget against the mean arrival at the registers on the routed
database.

9. Known weaknesses and open items
==================================

The open items of the release, each with its figure, are in the pending
list (signoff/pending). The following weaknesses are known besides, each
with the run that showed it.

Interface and function

* The south pin order is the pin placer's, not a fixed order agreed with the
  aggregator, and it can change between runs.
* At LANES = 4 the worst-case correlation bound fails for grids of 8 x 22 to
  8 x 24 and 9 x 24, where a frame can overrun if one stream sends at the
  full link rate while all four end their frames together. With the measured
  overhead of 87 cycles a job, it also fails for 8 x 17 to 8 x 21, 9 x 19 to
  9 x 23, 10 x 22 to 10 x 24 and 11 x 24 (design-review finding T1b).
* An rx reset that discards the last column line of a frame with tag 1 lets
  that frame take the shift of the first frame after the reset.

Verification

* Two of the 30 mutants survive the bench (the correlator clock-gate enable
  and a lane-valid term that LANES = 4 never reaches). Each is proven
  equivalent to the RTL, but the sign-off command still counts them.
* Every cycle of five crossing transfers is stepped only by the reset sweep
  (make reset-sweep), outside CI and for one seed, and resets that overlap
  with different edges are not swept.
* The scan shift simulation has no cell delays, so shift timing rests on STA
  in shift mode.
* In the sign-off runs so far, DRC ran on 80 of the die's 400 windows.
* The bench runs' time depends on the machine's load: 36.5 s in run 24's
  sign-off, 45 s in run 23's, which shared the machine with other runs,
  against the 40 s that keeps gate simulation and mutants short.

Timing and clocks

* In release 1.1 the core insertion delay at SS is over 350 ps. Release
  1.2 meets it with the trunks (core 337.2 ps in shift at SS in run 24), but
  its trees exceed the budget's split at SS (pending list).
* The core_clk pin lies about 65 um from its controller, so the controller
  flops need the fix stage's repeater for their clock slew (runs 16 to 18).
* The narrowest core_clk low pulse of the delayed pulse check has 18 ps to
  spare at SS in run 24 (373.8 ps against the 355.2 ps runt limit; 359.0 ps
  in run 19), and run 16's deeper tree failed it at 353.3 ps.
* The timing models carry no on-chip variation, and their output hold is
  optimistic, by up to 33.1 ps in the SS models of run 24 (section 8).
* The shift-mode timing models are written by the flow's timer from the
  shift SDC, in which the registers behind the clock gates have no clock
  (specification, section 2.3). A port path to or from one of them would be
  missing from those models. Whether any port has such a path has not been
  checked.
* The SDCs source the sign-off tool's clock-arrival helper, so they load
  only where that helper is installed.

Repair on the routed database

* The resizer judges slew on a routed database by wire load models, so the
  fix stage mends pins over 80% of the limit on the extraction by its own
  splits, repeaters and swaps before its reroute. A pin whose wire the
  reroute lengthens can still come out over, and only a driver-limited one
  is then mended by the threshold stage.
* Up to run 21 every repair on the routed database ended with a full
  reroute. The repairs now route only the broken nets (run 22), but the
  resizer estimates the nets that it touches from placement, which in run
  22's fix stage read a path 65 ps better than its extraction (run 24: the
  same). The closing stages judge their changes on the extraction instead
  (runs 23 and 24).
* The closing stage eco_size has no spoiled case of its own. Its only
  checks are the repair stages' route checks, which make eco-skew-case shows
  failing.
* The full reroutes (runs 16 to 21) moved setup by 5 to 35 ps against the repair's own estimate
  and moved the clock wires too (core skew at SS from 65.1 to 73.3 ps over
  run 13's two reroutes). Keeping the clock nets' wires then gained only
  1 ps, since the router moved them anyway.
* The sign-off setup slack read up to 11 ps below the repair's own extracted
  figure in run 13, and equal to it in runs 16, 18 and 23. In run 24 the
  worst path in sign-off (+4.3 ps at SS) is the evt_ready input path, which
  the flow's own timing read at +11.6 ps. The flow reads its SDC before any
  parasitics, so the clock-arrival helper picks a reference register for
  the core_clk port budgets 7.2 ps earlier than sign-off's, and the flow's
  input budgets are that much optimistic.
* At global route, the legalizer's moves after the first repair and the
  incremental reroute cost about 150 ps of setup on run 16's placement,
  which two more repair rounds win back.
