.. ----------------------------------------------------------------------------
.. pulse_delay.rst : clock pulse check with SDF delays on run 09
.. ----------------------------------------------------------------------------

=====================================
Pulse check with SDF delays on run 09
=====================================

The zero-delay pulse check (`make pulse-check`) runs both clock controllers
on a netlist without cell or wire delays, so it cannot show a runt or a
notch made at the root gates, the scan muxes or in the trees. The delayed
check (`make pulse-delay-check`) runs the same controllers on the routed
netlist with SDF delays at SS and at FF and measures every pulse at the
controller outputs and at clock leaves of the core, rx and APB domains.
It ran on the run-09 database (final.odb and final.v of commit a01e1d9) with
the sign-off extraction of that database (SS and FF SPEF, which are the same
file), taken as make variables.

Method
======

One OpenROAD session per corner reads the corner's Liberty, the database,
constraints/flow.sdc, the OCV derates of the flow and the SPEF, and writes
the SDF with `write_sdf`. The same session picks the earliest and latest
register and macro clock pins of each domain by the rising edge's arrival
(test_mode held at 0), which gives 13 leaves over both corners. OpenSTA
leaves the derates out of the SDF: written with and without them, the SS
file was byte for byte the same. They are therefore applied when the SDF is
converted for the simulator, in two variants per corner. In the high
variant every rising output transition takes the late value times 1.05 and
every falling one the early value times 0.95, which gives the narrowest high
pulse behind the tree's non-inverting cells (buffers, clock gates, AO22
muxes); the low variant is the reverse. This is the pessimism that STA
applies to a minimum pulse width check.

The kit's Verilog models run with their specify blocks in Icarus 13. Three
properties of Icarus shaped the conversion.

* Icarus ignores the SDF's TIMESCALE and reads delays in the cell's time
  unit, so the timed models are generated at 1 ps (10 fs precision).
* It splits an SDF path at every dot, escaped or not, so the flat netlist's
  dotted instance names are rewritten (`.` `[` `]` become `$d` `$l` `$r`)
  in the netlist and in the SDF alike. COND entries do not parse, so each
  arc keeps OpenSTA's unconditional entry, and the header triples get their
  typical value.
* Each SDF path is found by a linear search of the flat scope. With the
  whole SDF (137,064 cells, 176,250 interconnects) the annotation read
  6.4 MB of 26 MB in 30 minutes. The check therefore annotates the clock
  network alone: 739 tree cells from the four clock ports to the register
  and macro clock pins, 75 cells in the fan-in of the controllers' enable
  and select pins and the 13 probed leaves, 826 cells and 1,473
  interconnects in all. Every other cell runs at zero delay.

The testbench holds all resets and goes through func, entry into test mode,
capture without a trigger, three capture triggers at different phases of
core_clk, one scan_clk capture pulse for the APB domain, entry into shift,
15 shift cycles, exit from shift, a capture after shift and the return to
func. test_mode moves only while pclk and scan_clk are low at the APB mux,
and scan_en only while scan_clk is low and the gates are closed, as the
tester does. A high or low pulse under 40% of the period of the clock that
the mux selects is a runt (355.2 ps for core_clk, 666.4 ps for rx_clk,
4,000 ps for pclk and scan_clk). Two rising edges closer than 1.5 periods
must be one period apart within the setup uncertainty of constraints/flow.sdc
(27 ps, 50 ps, 300 ps). Pulse counts are exact in capture and shift (two a
trigger at the gate, the mux and the leaves, none at the gate in shift) and
at least one per period less one in func. Any unknown clock level, SDF
message, missing verdict, or high-variant leaf latency that differs from
its STA arrival by more than 3 ps plus 2% fails the check. The last rule
catches an SDF that was not annotated as written.

Results
=======

Every run passed (`PULSE DELAY CHECK PASS`). The following table gives the
narrowest pulses and the spacing over all probes of each domain, from the
func, capture and shift phases, with the largest latency from the clock port
to a probed leaf.

=======  ======  =============  ============  ============  ============
Corner   Domain  High min (ps)  Low min (ps)  Spacing (ps)  Latency (ps)
=======  ======  =============  ============  ============  ============
SS high  core    387.2          453.3         888.0         491.1
SS low   core    464.7          360.4         888.0         420.6
FF high  core    406.9          451.2         888.0         309.4
FF low   core    453.8          396.9         888.0         268.1
SS high  rx      778.7          844.3         1666.0        518.6
SS low   rx      852.3          713.9         1666.0        434.9
FF high  rx      800.2          840.3         1666.0        368.9
FF low   rx      842.3          737.1         1666.0        308.6
SS high  apb     4966.6         5011.6        10000.0       267.2
SS low   apb     5013.4         4957.4        10000.0       229.5
FF high  apb     4983.1         5004.4        10000.0       168.5
FF low   apb     5007.7         4970.4        10000.0       146.0
=======  ======  =============  ============  ============  ============

In shift every domain showed 4,942.8 ps or more high and 4,867.3 ps or more
low at SS, with spacing of exactly 10,000 ps, and no pulse at either root
gate. Entering and leaving shift gave no extra edge. Each capture trigger
gave exactly two pulses, 888.0 ps (core) and 1,666.0 ps (rx) apart, at the
gate, the mux and every leaf, and the scan_clk capture pulse reached the APB
leaves alone. Spacing is exact because both pulses of a pair take the same
path. The high-variant latencies equal the STA arrivals of the leaves
(491.1 ps at the latest core register at SS in both).

The smallest margin is the low phase of core_clk at SS: 360.4 ps at the
latest core register against the 355.2 ps limit, 5.2 ps. The tree's cells
rise more slowly than they fall at SS, and the OCV derate adds 5% to each
edge in the opposite sense. A tree that grows by more than about 50 ps of
insertion, or a duty cycle at the core_clk pin below 50%, would fail here.

The run took 353 s with two threads: two SDF sessions of about
85 s side by side, then four simulations of about 95 s, two at a time.

Rejection
=========

`make pulse-delay-cases` replaces the core root gate (ICGx2) with an AND2
in the netlist and in both SDFs (tests/cases/pulse_runt_gate.sh), so the
enable register's output reaches the clock while it is high. The check
rejected it in 275 s (SDF taken from the run above). These are the first
lines at SS, low variant:

::

  FAIL 177707.2 ps capture, core gate: runt high pulse of 60.5 ps
  FAIL 177762.2 ps capture, core mux: runt high pulse of 69.6 ps
  FAIL 178104.2 ps capture, core latest register SS, latest register FF: runt high pulse of 123.4 ps
  FAIL 178130.5 ps capture, core gate: rising edges apart by 483.8 ps
  PULSE CHECK FAIL: 112 failures

At FF both variants failed as well (152 failures each, first a 239 ps to
267 ps pulse at the gate when test mode was entered). The SS high variant
passed this case: there the enable register's clock leads the gate's clock
by more than its clock-to-output delay and the inverter behind it, so the
enable changed while the gate's clock was still low. A single corner and
variant would have missed the fault, which is why all four run.

Four-state check of the final netlist
=====================================

`make xcheck-netlist` runs the four-state reset check of tests/xcheck on
the final netlist, with fill and taps dropped, the scan flops, clock trees
and controllers on the kit's cell models and the SRAMs on the project's
models. On the run-09 netlist it passed: 200 samples of evt_valid,
apb_pready, apb_pslverr and scan_out were known after reset, in
103 s. `make xcheck-netlist-cases` feeds the evt_valid flop's
QN back to its D (tests/cases/xcheck_netlist_unreset.sh), and the check
rejected it in 118 s (`X CHECK FAIL: 200 of 200 samples unknown`,
with evt_valid at x).

Not covered
===========

* Data paths outside the clock network run at zero delay, and Icarus does
  not simulate timing checks, so setup and hold of the enable registers are
  left to STA.
* The unit clock gates' enable and scan_en paths are not annotated. Their
  gates and the tree below them are.
* 13 of the 11,701 register and macro clock pins are probed, the extremes of
  each domain at each corner.
* SRAM models carry no timing, and crosstalk is not modelled.
* The `signoff` target of flow/backend.mk does not yet call the new
  targets, and CI does not run them. By default they read
  $(BUILD_DIR)/eco_after.spef, the flow's own extraction of the database
  before fill, for both corners. This record used the sign-off extraction.
* The switch between func and test mode is made with pclk low. The plan
  treats test_mode as static, and a switch with pclk high is not checked.
