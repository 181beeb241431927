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

The hand-off views of release 1.7 are written from the final database of
run 32, which the flow built from rtl/ from an empty build folder at commit
0193966 (the RTL and flow of 4d83a6d) and which repeats run 31 figure for
figure. Its pins stand at the positions that the floorplan computes in a
fixed order (section 2), and its clock trees meet the insertion and skew
limits (project clock report of run 32). The figures of sections 3, 7 and 8
are those of run 32, and the other figures name their run; run 33 built
the same layout again and repeats every stage figure. Release 1.7 is not
signed off: the sign-off's rtl check fails in whole runs on this database
and passes alone on it (section 9). The last signed-off release is 1.6
(run 30). The sign-off verdict of each release is in the README.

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
centred on a routing track of its layer, on every second track (a pitch of
0.096 um). The floorplan places each pin at a position computed from the
free span of its edge between the macros and from the track grid, in a
fixed order, so the positions are the same in every run. Neither placement
nor routing moves a pin. The floorplan check fails on a pin that is out of
its group's order or off the pitch. Section 2.5 lists every signal pin.

2.2 South edge, abutment with the aggregator
--------------------------------------------

The 39 ingress pins lie on M5 from x = 194.700 to 198.348 um (pin centres),
at the middle of the free span between the middle column-buffer files
(191.482 to 201.524 um). The following table gives their order from west
to east. rx_clk stands at the middle of the group, above the rx clock
controller, so that the farthest data pin is 19 pitches from it.

=====  ===========================  ===================
Order  Pins                         x (um)
=====  ===========================  ===================
1      rx_data[0] to rx_data[18]    194.700 to 196.428
2      rx_clk                       196.524
3      rx_data[19] to rx_data[31]   196.620 to 197.772
4      rx_stream[0], rx_stream[1]   197.868, 197.964
5      rx_sof, rx_eol, rx_valid     198.060 to 198.252
6      rx_rst_n                     198.348
=====  ===========================  ===================

An aggregator that abuts without a routing channel presents its outputs in
this order, on M5 at the same positions.

2.3 North edge, event port and APB
----------------------------------

The 151 north pins lie on M5 from x = 185.052 to 199.644 um, in the mid-north
gap between the projection RAMs (175.800 to 217.158 um). The event group is
centred on the middle of the gap with core_clk at its middle, above clock
controller A. The APB group lies west of it, with two free pin positions
between the groups. The following table gives the order from west to east.

=====  ===========================================  ===================
Order  Pins                                         x (um)
=====  ===========================================  ===================
1      apb_paddr[0] to apb_paddr[11]                185.052 to 186.108
2      apb_pwdata[0] to apb_pwdata[28]              186.204 to 188.892
3      pclk                                         188.988
4      apb_pwdata[29] to apb_pwdata[31]             189.084 to 189.276
5      apb_psel, apb_penable, apb_pwrite            189.372 to 189.564
6      apb_prdata[0] to apb_prdata[31]              189.660 to 192.636
7      apb_pready, apb_pslverr, presetn             192.732 to 192.924
8      evt_data[0] to evt_data[33]                  193.212 to 196.380
9      core_clk                                     196.476
10     evt_data[34] to evt_data[63]                 196.572 to 199.356
11     evt_valid, evt_ready, core_rst_n             199.452 to 199.644
=====  ===========================================  ===================

2.4 West edge, scan and test
----------------------------

The 51 scan and test pins lie on M4 from y = 26.556 to 31.356 um, at the
middle of the free west span below the history banks (2.080 to 55.784 um),
in the order test_trigger, test_mode, scan_en, scan_in[0] to scan_in[23] and
scan_out[0] to scan_out[23] from south to north. scan_clk stands apart at
y = 49.932 um, level with the clock controllers at the middle of the core,
so that its feed to their muxes runs along one row.

2.5 Pin table
-------------

The following table gives every signal pin of the abstract with its edge,
layer and the centre of its shape along the edge (x on the north and south
edges, y on the west edge). It is written by flow/pin_table.py from the
abstract of the release (make pin-table).

.. include:: pin_table.rst

3. Clocks
=========

3.1 Clock pins
--------------

The following table gives the clock pins of release 1.5, whose positions
the floorplan computes (section 2), and the root of each tree. Each tree
starts at its pin, goes through a clock mux and, for core_clk and rx_clk, a
root clock gate in the clock controller (section 6).

========  =====  =============  ========  ===============================================
Pin       Edge   Position (um)  Period    Drives
========  =====  =============  ========  ===============================================
core_clk  north  x = 196.476    888 ps    controller A, core domain in func and capture
rx_clk    south  x = 196.524    1666 ps   controller B, rx domain in func and capture
pclk      north  x = 188.988    10 ns     APB mux, apb domain in func
scan_clk  west   y = 49.932     10 ns     both controllers and the APB mux in shift,
                                          and the apb domain in capture
========  =====  =============  ========  ===============================================

3.2 Insertion delay and skew
----------------------------

The specification gives each domain at most 350 ps of insertion delay from
its pin to a flop or macro and 80 ps of skew, in every mode at SS and FF, so
that the aggregator's tree and the chip's trees can be matched to the block.
Release 1.7 (run 32) meets both limits in every domain, mode and corner. The
core domain is fed by two trunks with six taps under the history banks
(specification, section 9.3). The following table gives the figures from
the project's clock report (make clock-report on the final database of run
32, extracted parasitics), with OCV applied, from the pin of the clock that
drives the domain in that mode to the earliest and latest sink.

=======  =======  ========  ==================  ==================  ===========
Domain   Mode     Source    Insertion SS (ps)   Insertion FF (ps)   Skew SS/FF
=======  =======  ========  ==================  ==================  ===========
rx       func     rx_clk    272.4 to 322.2      169.2 to 218.3      49.8/49.1
core     func     core_clk  248.1 to 310.3      158.2 to 214.3      62.2/56.1
apb      func     pclk      169.0 to 181.0      105.7 to 123.0      12.0/17.2
rx       shift    scan_clk  274.2 to 324.0      181.0 to 230.1      49.8/49.1
core     shift    scan_clk  273.0 to 335.2      178.2 to 234.3      62.2/56.1
apb      shift    scan_clk  210.0 to 222.0      137.0 to 154.2      12.0/17.2
=======  =======  ========  ==================  ==================  ===========

Capture gives the func figures for rx and core, and the shift figures for
apb. In shift the script moves the case analysis off the clock gates' test
enables, so the core figures cover all 7,748 sinks of run 32 (the
specification, section 2.3). The SRAM clock pins lead the registers by
design (each has its own buffer that is tapped earlier from the tree), so
the registers alone have less skew in core: 39.4 ps at SS and 40.2 ps at
FF. In rx the registers alone have 46.9 ps at SS and 49.1 ps at FF. The
clock controllers' own flops are not sinks of the trees and are not
counted.

The port budgets of section 4 count from the clock arrival at the register
nearest the mean arrival of the domain's registers. The following table
gives that arrival in func mode, as the sign-off clocks check of run 32
reports it.

========  ============  ============  ============
Clock     SS (ps)       TT (ps)       FF (ps)
========  ============  ============  ============
rx_clk    270.4         208.7         177.0
core_clk  259.8         202.7         173.0
pclk      161.4         124.7         105.4
========  ============  ============  ============

The aggregator's tree must match the rx_clk arrival at its corner, 270.4 ps
at SS and 177.0 ps at FF, so that its launch and the block's capture see the
same clock. The rx sinks arrive within 49.8 ps at SS (272.4 to 322.2 ps
with OCV) and 49.1 ps at FF (169.2 to 218.3 ps), which is the spread the
aggregator should expect. The skew among the 37 rx port registers is a check
of the sign-off: 7.4 ps at SS, 4.3 ps at TT and 3.1 ps at FF in run 32,
against 83.3 ps.

4. Port timing
==============

Every budget counts from the clock arrival at the register nearest the
domain's mean (section 3.2). Every port is driven by BUFx2_ASAP7_75t_R and loaded with 4 fF in the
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
register of the rx or core domain while that domain is in reset, and in
the first 6 or 7 pclk cycles after presetn rises (interface, section 4.1),
completes with apb_pslverr. Software can poll
RESET_STATUS (0x018) before it writes the configuration. A domain that
leaves reset takes the whole configuration again and stays idle until its
next frame start, so ingress traffic may run through every reset.

An rx reset also drops every frame that waits at the decision for its
shift, because it discards the column lines that the shift needs. A frame
cut so has sent its stuck event, and its class event is lost.

The error flags that rx raises in the cycles before its reset, and the
INCOMPLETE of the frames that it holds open when the reset comes, reach
ERROR only after the rx domain leaves reset, within about 20 pclk cycles.
The same holds for the core's flags at a core reset. Software that counts
the frames cut by a reset should therefore read ERROR once RESET_STATUS
shows the domain out of reset.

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
   chains (scan_in to scan_out). Run 30 has 24 chains of 315 to 514 flops,
   11,656 flops in all, each within one domain.
3. Stop scan_clk low and set scan_en to 0. The gates are closed, so no
   functional pulse leaves.
4. Raise test_trigger. Each controller passes two pulses of its functional
   clock, one period apart (888 ps for core, 1666 ps for rx). test_trigger
   must stay high until both synchronizers have sampled it, which takes
   more than one rx_clk period, and low as long before the next trigger.
   The pulse check on the final netlist of run 30 holds it high for 40 ns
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

The strap positions above are those of run 32's abstract, the same as in
run 12. Static IR drop was checked in the sign-off of run 32, with ideal
supplies at the M7 pins, 1.5 mW for each 256 x 64 RAM and 1.0 mW for each
128 x 64 macro. It read 1.26% (8.83 mV) on VDD and 1.17% (8.17 mV) on VSS
against the specification's 3% per rail, both at the register file of
column buffer 1, and power on the sustained workload was 125.8 mW at TT.
The drop of the chip grid up to the M7 pins adds to these figures, so the
chip's share of its own budget must allow for them.

8. Views
========

The views are written by make views from the final database and named by
the block. Each timing model and each SDC is written in an OpenROAD session
of its own, with one corner loaded. The command then loads every view in the
tool that reads it: the GDS in KLayout, the abstract with each pair of
timing models as a macro in a small top in OpenROAD, the netlists with the
SPEF of each corner and that corner's SDCs in OpenSTA and OpenROAD. It stops
at the first view that fails. The following table lists the views written
from run 32's final database, release 1.7 (`make views` at commit 0193966
in the build folder of run 32), and the result of their load check.

==============================  ========  ======  =======  ============  ================
File                            View      Corner  Mode     Size (bytes)  Load check
==============================  ========  ======  =======  ============  ================
rocroi_ffd.gds                  GDS       -       -        121,645,840   KLayout, ok
rocroi_ffd.lef                  abstract  -       -        41,087        OpenROAD, ok
rocroi_ffd.v                    netlist   -       -        8,968,675     OpenSTA, ok
rocroi_ffd_physical.v           netlist   -       -        37,477,268    OpenROAD, ok
rocroi_ffd_func_SS.lib          Liberty   SS      func     158,563       OpenROAD, ok
rocroi_ffd_func_SS_min.lib      Liberty   SS      func     158,567       OpenROAD, ok
rocroi_ffd_func_TT.lib          Liberty   TT      func     158,418       OpenROAD, ok
rocroi_ffd_func_TT_min.lib      Liberty   TT      func     158,422       OpenROAD, ok
rocroi_ffd_func_FF.lib          Liberty   FF      func     158,251       OpenROAD, ok
rocroi_ffd_func_FF_min.lib      Liberty   FF      func     158,255       OpenROAD, ok
rocroi_ffd_shift_SS.lib         Liberty   SS      shift    190,436       OpenROAD, ok
rocroi_ffd_shift_SS_min.lib     Liberty   SS      shift    190,440       OpenROAD, ok
rocroi_ffd_shift_FF.lib         Liberty   FF      shift    190,015       OpenROAD, ok
rocroi_ffd_shift_FF_min.lib     Liberty   FF      shift    190,019       OpenROAD, ok
rocroi_ffd_capture_SS.lib       Liberty   SS      capture  191,638       OpenROAD, ok
rocroi_ffd_capture_SS_min.lib   Liberty   SS      capture  191,642       OpenROAD, ok
rocroi_ffd_capture_FF.lib       Liberty   FF      capture  191,203       OpenROAD, ok
rocroi_ffd_capture_FF_min.lib   Liberty   FF      capture  191,207       OpenROAD, ok
rocroi_ffd_SS.spef              SPEF      SS      -        125,017,876   OpenSTA, ok
rocroi_ffd_TT.spef              SPEF      TT      -        125,017,876   OpenSTA, ok
rocroi_ffd_FF.spef              SPEF      FF      -        125,017,876   OpenSTA, ok
rocroi_ffd_func_SS.sdc          SDC       SS      func     6,631         OpenSTA, ok
rocroi_ffd_func_TT.sdc          SDC       TT      func     6,640         OpenSTA, ok
rocroi_ffd_func_FF.sdc          SDC       FF      func     6,631         OpenSTA, ok
rocroi_ffd_shift_SS.sdc         SDC       SS      shift    4,311         OpenSTA, ok
rocroi_ffd_shift_TT.sdc         SDC       TT      shift    4,298         OpenSTA, ok
rocroi_ffd_shift_FF.sdc         SDC       FF      shift    4,281         OpenSTA, ok
rocroi_ffd_capture_SS.sdc       SDC       SS      capture  7,597         OpenSTA, ok
rocroi_ffd_capture_TT.sdc       SDC       TT      capture  7,602         OpenSTA, ok
rocroi_ffd_capture_FF.sdc       SDC       FF      capture  7,592         OpenSTA, ok
==============================  ========  ======  =======  ============  ================

Every view of run 32 passes its load check. The abstract loads with its 242
signal pins, 36 VDD and 36 VSS straps and blockages on M1 to M7. Each SPEF
annotates every driver that has a load, and the physical netlist links with
no supply pin open. The SDCs of each corner load in OpenSTA with the netlist
and that corner's SPEF, in a session that refuses to source any file.

SS is 0.63 V and 100 C, TT 0.70 V and 25 C, FF 0.77 V and 0 C. The GDS is
the filled, streamed layout that the sign-off DRC and LVS read. The netlist
rocroi_ffd.v leaves out the fill and tap cells and is the one for simulation
and timing. rocroi_ffd_physical.v keeps them, with the supply connections,
for LVS. ASAP7 has one extraction rule set, so the three SPEF files hold the
same parasitics. SRAM timing rests on typical-only Liberty, so every figure
that involves an SRAM is an estimate.

8.1 Constraints
---------------

There is one SDC for each mode and corner. Each is the block's sign-off
constraint of that mode with every port budget resolved on the final
database, so it sources no file and needs no command beyond SDC and Tcl.
The sign-off constraints set each budget against the register whose clock
arrival is nearest the mean of its domain at the corner being timed. The
hand-off SDC names that register's clock pin as the -reference_pin of the
budget, and its clocks are always propagated. Within one SDC all budgets of
a clock count from one register, and that register differs between the
corners, as the following table shows (mean of the early and late arrival
at the pin).

=====  ======  ========  ===============================================================================  ============
Mode   Corner  Clock     Reference pin                                                                    Arrival (ps)
=====  ======  ========  ===============================================================================  ============
func   SS      core_clk  u_core_path.u_correlator.u_cur_feed.word[38]_reg/CLK                             259.80
func   SS      rx_clk    u_rx_path.gen_stream[3].u_stream_acc.prefetched[13]_reg/CLK                      270.36
func   SS      pclk      u_rx_config.held_data[8]_reg/CLK                                                 161.37
func   TT      core_clk  u_core_path.gen_stream[2].u_history.compare_difference[0]_reg/CLK                202.74
func   TT      rx_clk    u_rx_path.gen_stream[3].u_stream_acc.prefetched[73]_reg/CLK                      208.66
func   TT      pclk      apb_core_status[153]_reg/CLK                                                     124.65
func   FF      core_clk  u_core_path.gen_stream[3].u_history.compare_crc[2]_reg/CLK                       173.05
func   FF      rx_clk    u_rx_path.gen_stream[0].u_stream_acc.word_data[29]_reg/CLK                       176.99
func   FF      pclk      apb_core_status[70]_reg/CLK                                                      105.44
shift  SS      scan_clk  u_core_path.gen_stream[0].u_history.gen_bank[1].u_bank.write_data_q[30]_reg/CLK  276.52
shift  TT      scan_clk  u_core_path.u_proj_build.gen_stream[3].u_ram.read_data[59]_reg/CLK               218.66
shift  FF      scan_clk  u_core_path.u_decision.picked_y_spread[3]_reg/CLK                                188.40
=====  ======  ========  ===============================================================================  ============

In capture, core_clk and rx_clk count from the same registers as in func,
and scan_clk from the register that func uses for pclk. In shift the
registers behind the clock gates are among scan_clk's sinks, as in
sign-off. The reference pins of all nine SDCs equal those of the sign-off
run of the same database, and each SDC sets the same port delays as the
sign-off constraint with the helper (368 in func, 466 in shift, 468 in
capture). The budgets themselves are those of section 4 at every corner.

The reference pins name registers inside the block, so the SDCs apply to the
netlist with its SPEF, and they must be written again for every release. A
top that uses the timing models instead must leave out the -reference_pin
options, which the models' arcs already allow for. In shift, scan_en is held
at 1 on its port. OpenSTA then passes no rising edge through the ASAP7 clock
gate (ICGx*), so the 1,671 registers behind the correlator's 55 gates (the
gate and its 54 copies in run 32) have no clock in OpenSTA. A chip team that
times the netlist in shift with OpenSTA must move the case analysis off the
gates' test enables, as constraints/shift_gate_enables.tcl does.

8.2 Timing models
-----------------

Each mode and corner has two models. rocroi_ffd_MODE_CORNER.lib takes its
clock-to-output tables from the latest paths and serves the max (setup)
analysis. rocroi_ffd_MODE_CORNER_min.lib is the same model with each
clock-to-output table moved to the earliest path of its clock edge and
output edge, and serves the min (hold) analysis. Both define the cell
rocroi_ffd and are read as a pair (in OpenSTA, read_liberty -max and
read_liberty -min). The models are written from the hand-off SDC without
its driving cell, because the model would otherwise count the clock port's
driver into every arc. Their arcs carry no on-chip variation, so the chip's
constraints must derate the block's instance. The test modes are modelled
at the corners where they are signed off, because their port timing differs
from the func mode (every port against scan_clk in shift, the APB ports
against scan_clk in capture).

In shift the models are written with the clock gates' test enables left
free, so that the registers behind the gates are clocked. Four scan chains
start at a register behind a gate, and core_rst_n reaches 112 such
registers, as the following table shows (the block's paths to the gated
registers in run 32, in ps).

===========  =========  ==================================================  ===================  ===================
Port         Registers  First register                                      SS setup / hold      FF setup / hold
===========  =========  ==================================================  ===================  ===================
scan_in[11]  1          u_core_path.u_correlator.sum[134]_reg               4437.40 / 183.11     4520.13 / 124.89
scan_in[12]  1          u_core_path.u_correlator.multiplier[10]_reg         4445.67 / 178.17     4535.43 / 110.68
scan_in[13]  1          u_core_path.u_correlator.product_quarter[32]_reg    4426.95 / 196.21     4519.86 / 125.88
scan_in[14]  1          u_core_path.u_correlator.product_quarter[84]_reg    4374.29 / 247.82     4488.65 / 158.14
core_rst_n   112        u_core_path.job_done_reg                            9456.10 / -          9678.54 / -
===========  =========  ==================================================  ===================  ===================

No scan chain ends behind a gate, and no other port has a path to or from
one of the gated registers. At the top the models give scan_in[11] to
scan_in[14] the block's slack within 0.01 ps. core_rst_n is bounded by its
exception (set_max_delay of one scan_clk period, no removal check) and
keeps its arc in the model.

In the load check each pair of models is placed as a macro in a small top
and timed there against the block's own budgets. Setup and hold at every
input and output read the block's slack within the following figures,
against the check's tolerance of 2 ps.

==========  ========  ===========  ===================
Models      Compared  Largest gap  Output hold, top
                      (ps)         less block (ps)
==========  ========  ===========  ===================
func SS     336       0.29         -0.28
func TT     336       0.28         -0.26
func FF     336       0.29         -0.29
shift SS    432       0.33         -0.33
shift FF    432       0.33         -0.33
capture SS  336       0.29         -0.28
capture FF  336       0.30         -0.30
==========  ========  ===========  ===================

With the max model alone in both analyses, as in release 1.2, hold at the
outputs reads up to 30.31 ps more slack at the top than in the block in
shift at SS, and the check fails on it (make views-cases). Ports bounded by
exceptions rather than budgets (the resets, test_trigger, scan_in, and
scan_out in capture) are not compared by slack. In shift the check also
requires that every register behind the gates is clocked in the model's
session and that every port with a path to one of them keeps its arc.

9. Known weaknesses and open items
==================================

Release 1.7 is not signed off (README). The following weaknesses are
known, each with the run or probe that showed it.

Interface and function

* The pin order is fixed by the floorplan (section 2) but has not been
  agreed with the aggregator.
* At LANES = 4 the worst-case correlation bound fails for the grids that
  the specification lists (section 7.1), where a frame can overrun if one
  stream sends at the full link rate right after all four end their frames
  together (design-review finding T1b).
* An rx reset that cuts two frames of one stream, one that rx has taken
  whole and the core still holds and the next one, open at rx, raises
  INCOMPLETE once for both (specification, section 3.3). This follows from
  the RTL, and no bench run reaches it.
* A frame that the core has marked incomplete for missed tile records, and
  that an rx reset then cuts, raises INCOMPLETE a second time. A probe
  bench showed it with core_clk stopped, outside the specified clock, which
  is the only way to lose records.

Verification

* Two of the 30 mutants survive the bench (the correlator clock-gate enable
  and a lane-valid term that LANES = 4 never reaches). Each is proven
  equivalent to the RTL, but the sign-off command still counts them.
* A record lost at a full tile FIFO is reached only by stopping core_clk for
  about one line (test=error_incomplete), because the specified clocks never
  fill the FIFO. The run is the only check of that cause of INCOMPLETE.
* Every cycle of five crossing transfers is stepped only by the reset sweep
  (make reset-sweep), outside CI and for one seed, and resets that overlap
  with different edges are not swept.
* The scan shift simulation has no cell delays, so shift timing rests on STA
  in shift mode.
* The sign-off's rtl check passes on run 32's final database when it runs
  alone or with the equiv check, and failed in three of four whole runs
  (run 31's --record run, run 32's --record and release runs). There it
  leaves 114 registers that synthesis re-encoded or merged without a
  partner, and reports about 1,110 registers that read them as differing
  (runs/32_release_1_7.rst, section 3). On run 33's floorplan database the
  check passes alone and fails beside the sign-off's bench, mutant and
  gate-level simulations, with a patience of 4 and of 12 alike, and beside
  them its solver calls take minutes each; run 33's --record run at `-j 8`
  failed it too (runs/33_release_1_7.rst, sections 2 and 3). It stands in the pending list with a 'tool:' reason.
* In the sign-off runs so far, DRC ran on 80 of the die's 400 windows.
* The bench runs take 126 s in all in run 32's sign-off, against the
  40 s that keeps gate simulation and mutants short, and their time depends
  on the machine's load (157 s in run 31's, beside a second sign-off run).
* The reset-cut test finds its windows by simulation (5 to 26 ns for the
  last column line, 1.0 to 4.5 ns for the last tile record at seed 1). A
  change of latency that moves a window makes the test fail, not pass.

Timing and clocks

* Core in shift at SS has 14.8 ps of insertion margin (335.2 ps in run
  32), and its skew is 62.2 ps at SS. The registers behind the gate copies come out early on the routed
  database, for a reason not traced. With a tree of its own below each
  gate copy, run 25 read 358.1 ps, over the limit.
* The controller flops sit on the raw clock beside their gate and need the
  fix stage's repeater for their clock slew (runs 16 to 18, and run 26).
* The narrowest core_clk low pulse of the delayed pulse check has 16.9 ps
  to spare at SS in run 32 (372.1 ps against the 355.2 ps runt limit), and
  run 16's deeper tree failed it at 353.3 ps.
* The timing models carry no on-chip variation. The min models take each
  clock-to-output table from the latest path's shape, moved by the
  difference between the earliest and the latest arrival at the block's
  own output load of 4 fF, so at other loads the offset is that of 4 fF.
* A port bounded by an exception (core_rst_n in shift) is compared in the
  models only by the presence of its arc, since the model folds the clock
  latency into the arc and the exception's bound ignores it.
* The hand-off SDCs name registers of this database as reference pins, so
  they hold for this netlist only. At a top with the models the reference
  pins must be left out (section 8.1).
* In shift, OpenSTA leaves the registers behind the correlator's clock gates
  unclocked under the hand-off SDC as it stands (section 8.1).
* The flow's stages read the SPEF once for both corners, so the FF corner
  keeps the SS pin loads. Their hold at FF read +6.3 ps where sign-off read
  +3.8 ps (run 32), and the clock-arrival helper picks its reference
  register on FF arrivals. A two-corner session still picks one reference
  register for both corners, where sign-off picks one per corner (at most
  0.47 ps, for pclk).
* Hold at FF has 3.8 ps of margin in sign-off (runs 31 and 32).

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
  failing. It reroutes the nets that the router left split on a gcell line
  in a pin even when it changes nothing (166 nets, 9 minutes in run 26).
* The full reroutes (runs 16 to 21) moved setup by 5 to 35 ps against the repair's own estimate
  and moved the clock wires too (core skew at SS from 65.1 to 73.3 ps over
  run 13's two reroutes). Keeping the clock nets' wires then gained only
  1 ps, since the router moved them anyway.
* The sign-off setup slack read up to 11 ps below the repair's own extracted
  figure in run 13, and equal to it in runs 16, 18, 23 and 26. Up to run 24
  the flow read its SDC before any parasitics, so its core_clk input
  budgets were about 7 ps optimistic. It now reads the SDC once the
  parasitics are annotated.
* At global route, the legalizer's moves after the first repair and the
  incremental reroute cost about 150 ps of setup on run 16's placement,
  which two more repair rounds win back.
