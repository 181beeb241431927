# Rocroi-FFD

Rocroi-FFD is the frozen- and stuck-frame detector of a four-camera
surround-view deserializer hub. It cuts each 1920 x 1536, 60 fps stream into
64 x 64-pixel tiles, keeps a CRC-32 and four luma means of every tile, and
compares them with the previous frame. Column and row projections and a
correlator give each stream's global shift, which tells a frozen sensor from
a parked vehicle. Results leave on a 64-bit valid/ready event port and over
APB. The block is one flat level, `rocroi_ffd`, in ASAP7 at a 1.125 GHz core
clock with 22 SRAM macros and four clocks, signed off in three modes (func,
shift, capture) at SS and FF, and implemented with the project's own Yosys
and OpenROAD scripts.

![Run 19 by unit, with the clock tree](doc/images/units_run19.png)

Standard cells are coloured by unit and the SRAM macros hatched in their
unit's colour; the clock tree's cells are black and its routed wires red
(`make unit-image` on run 19's eco_vt.odb, before fill).

Release 1.1 is signed off: `make signoff ECO_REROUTE=all
SIGNOFF_FLAGS=--record` on commit a6367b9 ends with **SIGNOFF PASS
rocroi_ffd** (run 19; 28 checks passed, frozen, antenna, rebuilt, levels,
faults and record not applicable). Setup and hold are met in every mode and
corner, and every own check passes but the clock script, which finds the
core insertion delay over 350 ps at SS (pending). The run started from an
empty build folder (section on releases), and the flow takes about three
hours from synthesis to the verdict and the own checks. The head of the repository adds clock trunks (run 20), which
meet the insertion limit at the tree stage but have not yet been routed or
signed off.

## Targets and results

The following table compares each target of the specification with its
measured value in run 19, release 1.1, unless a row names another run.
runs/19_release_1_1.rst holds the run's record.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Ingress throughput | at least 1.2 Gpixel/s | 1.2005 Gpixel/s | bench run test=workload |
| Stuck event latency (FIFO pop to port) | 8 core cycles | held by an RTL assertion in every bench run | RTL, core path |
| Correlation, four streams | about 1,900 cycles at 8 lanes | 2,610 cycles at 4 lanes on a 30 x 2 grid | bench run test=workload |
| Instances | measured count at LANES = 4 (replaces the estimate of 50,000) | 64,539 placed, 74,167 in the final database (fill apart) | make count, count-units |
| Setup, every mode | no negative slack | worst +10.3 ps (func and capture at SS); shift +266.4 ps at SS; +138.4 ps at TT, +206.3 ps at FF | sign-off slack |
| Hold, every mode | no negative slack | worst +5.2 ps at FF (shift), +16.0 ps at TT, +20.1 ps at SS | sign-off slack |
| Shift timing of the 1,671 gated registers | no negative slack | clocked and timed by sign-off in shift (every one of the 11,680 registers has a scan_clk arrival at SS, TT and FF); within the setup and hold rows above | sign-off slack (run 19's database, timing checks again under signoff 1.6d) |
| Slew, capacitance | 320 ps, 23.04 fF | 0 pins over; worst 267.7 ps and 17.5 fF | sign-off electrical |
| Clock slew, port-register skew | 60 ps at TT; 44.4 ps core, 83.3 ps rx | 50.9 ps; 14.4 ps core, 2.6 ps rx at SS | sign-off clocks |
| Clock skew per domain | 80 ps, every mode, SS and FF | core 51.7 / 55.2 ps, rx 47.2 / 40.4 ps, apb 17.8 / 19.4 ps at SS / FF | make clock-report |
| Clock insertion per domain | 350 ps, every mode, SS and FF | core 354.4 ps in func and 397.6 ps in shift at SS (over); rx 314.2 / 343.9 ps, apb 227.1 / 293.2 ps; all within at FF. Run 20 (trunks, tree stage): core 326.2 / 349.2 ps | make clock-report; signoff/pending |
| Utilization, outline | 52% at start; 4:1 | 51.7% at start, 55.1% placed; 392.96 x 99.90 um | make check-floorplan |
| SLVT share | at most 28% | 6.0% placed, 6.5% of the 74,167 final instances | make count |
| Scan chains | at most 700 flops, one domain | 24 chains of 311 to 513 flops; shift simulation passes on the final netlist | make scan-shift |
| Clock pulses per trigger | two, one period apart, no runt | pass without delays; with SDF delays narrowest core pulse 359.0 ps low against 355.2 ps | make pulse-check, pulse-delay-check |
| Four-state reset | no unknown output after reset | pass on RTL and final netlist | make xcheck, xcheck-netlist |
| Static IR drop, power | 3% per rail | 1.26% VDD, 1.17% VSS; 126.4 mW at TT on the workload | sign-off ir, power |
| DRC, LVS, routing | clean | pass (DRC on 80 of 400 windows) | sign-off |
| Coverage, mutants | 90%; 85% and 70% | 99.2% lines, 97.8% branches; 28 of 30, 20 of 20 | sign-off |
| Bench run time | under 40 s | 38.0 s in run 19's sign-off (68 s in run 18's) | sign-off bench |

SRAM timing rests on typical-only Liberty, so every slack that involves an
SRAM is an estimate.

## Closed

- Specification, interface, design-review record, reference model and its
  tests; the full-size RTL, frozen at commit fe7836a with reasoned changes
  since; the self-checking testbench with coverage and mutants over their
  bars; the sign-off SDCs of func, shift and capture.
- The flow from RTL to GDS, one script per stage, thread counts pinned
  where make sets them, and each stage rebuilt when its inputs' content
  changes.
- Release 1.1 from an empty build folder: SIGNOFF PASS with setup, hold,
  slew, capacitance, clock slew and port skew met, 0 routing and DRC
  violations, LVS, IR drop and power within limits (runs/19_release_1_1.rst).
- Shift timing of the registers behind the clock gates: sign-off clocks
  and times them in shift. The smallest case of the flow timer's behaviour
  is in tests/cases/icg_shift, and the clock script counts every sink in
  shift and fails on an unclocked one.
- `signoff run --release` on release 1.1's build folder: SIGNOFF PASS, no
  open item named.
- Hand-off views of release 1.1 and their load checks; integration notes.
- CI from a clean clone (runs/ci.rst).

## Open

- Core insertion delay at SS: 354.4 ps in func and 397.6 ps in shift in
  release 1.1 (signoff/pending, clock_tree). The trunks of run 20 bring it
  to 326.2 and 349.2 ps at the tree stage; they have still to be routed and
  signed off.
- The repair stages route the whole block again. Routing only the broken
  routes (ECO_REROUTE=changed) keeps the other routes intact, but the router
  stops on DRT-1231 at two kept nets, and after the stage's retry it kept 689
  violations (runs/19_release_1_1.rst, section 3).
- Setup at SS has 10.3 ps of margin; each full reroute costs about 21 ps
  against the repair's estimate, which the threshold stage wins back.
- The south pin order is the pin placer's, not agreed with the aggregator.

The known weaknesses of the design and its flow are listed one by one in
the integration notes (doc/integration.rst, section 9).

## Releases

| Release | Commit | Command (clean clone) | Verdict | Pending |
|---|---|---|---|---|
| 1.0 | ed719f0 (documents to 494e299) | `make signoff THREADS=4 BACKEND_THREADS=8 SIGNOFF_FLAGS=--record` | SIGNOFF PASS (run 18, on a copy of run 17's build folder) | clock insertion at SS, bench run time |
| 1.1 | a6367b9 | `make signoff ECO_REROUTE=all SIGNOFF_FLAGS=--record` | SIGNOFF PASS (run 19, from an empty build folder), and under `signoff run --release` | clock insertion at SS, shift timing of the gated registers (a 'tool:' row, withdrawn since: sign-off times them) |

Run 19 built the stages up to the detailed route at commit 7edc7f0 in its
empty build folder, and make's fingerprints show them unchanged at a6367b9,
where the repair stages, the sign-off command and the own checks ran. Its
database gives the views of release 1.1. The commits after a6367b9 change
the default of ECO_REROUTE to `all`, take the thread counts out of the
stage fingerprints, count the shift timing check's unclocked registers once,
and add the trunks of run 20, which change every stage from the floorplan
on. Their flow has not been run to sign-off.

## Building

The tools are those installed on the build machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
The sign-off command `signoff` is the project's sign-off tool and is not
part of this repository.

`make signoff` builds everything from synthesis to GDS and runs the sign-off
command and the project's own checks. Thread counts are pinned where make
sets them (`THREADS=4` for synthesis, placement and the checks,
`BACKEND_THREADS=8` for the clock trees, routing, repairs and sign-off),
since a stage repeats exactly only at the same count. A stage is rebuilt
when the content of its inputs changes.

| Command | Does |
|---|---|
| `make global_place`, `make place` | synthesis, floorplan, power grid, scan swap, global placement and scan stitching; repair and detailed placement |
| `make cts route eco eco-fix eco-vt finish` | clock trees, global and detailed route, repair on the routed database, the fix stage, threshold swaps without a reroute, fill, GDS and picture |
| `make signoff`, `make views` | the whole flow, sign-off and own checks on the final database; hand-off views and their load checks |
| `make check-floorplan`, `make check-place`, `make count` | floorplan, scan, constraint, macro, supply and size checks of the placed design |
| `make clock-report` | clock skew and insertion per domain and mode |
| `make scan-shift`, `make xcheck`, `make xcheck-netlist`, `make pulse-check`, `make pulse-delay-check` | scan shift simulation, four-state reset check, clock pulse check without and with delays |
| `make reset-sweep`, `make formal` | minimum-length resets at every cycle of the crossing transfers, equivalence proofs of the surviving mutants |
| `make own-check-cases`, `make check-floorplan-cases`, `make check-place-cases`, `make scan-shift-cases`, `make clock-report-case`, `make eco-vt-case`, `make views-cases` | each own check on a spoiled input, which it must reject |
| `python3 -m pytest -q tests` | reference-model tests |
| `bash .ci/run` | the continuous-integration checks (runs/ci.rst) |

## Contents

| Folder | Holds |
|---|---|
| doc/ | specification, interface, design-review record, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | simulation models of the three SRAM macros |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model |
| constraints/ | sign-off SDCs by mode and the flow's own SDC |
| flow/ | one Tcl script per stage, settings, checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | table of runs, a record of each run that decided something, CI run times |
| tests/ | model tests, the own checks and their spoiled inputs |
