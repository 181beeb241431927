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

![Run 26 by unit, with the clock tree](doc/images/units_run26.png)

Standard cells are coloured by unit and the SRAM macros hatched in their
unit's colour; the clock tree's cells are black and its routed wires red,
the two core_clk trunks running east and west under the history banks
(`make unit-image UNIT_IMAGE_DB=build/rocroi_ffd/eco_size.odb` on run 26's
database before fill).

Release 1.3 is signed off from one `make signoff SIGNOFF_FLAGS=--record` in
a clean clone with an empty build folder (run 26, commit ea0bb56, views of
commit 90c071a): the pins stand at computed positions in a fixed order, the
flow reads its constraints once the parasitics are loaded, and the gate
copies of the correlator drive their registers without a tree of their
own. It ends with **SIGNOFF PASS rocroi_ffd** (28 checks passed, frozen,
antenna, rebuilt, levels, faults and record not applicable) in 2 h 13 min
with the own checks, and every own check passes, the clock report
included. Setup and hold are met in every mode and corner, and every
domain meets 350 ps of clock insertion and 80 ps of skew in every mode at
SS and FF. The hand-off views load without the sign-off tool. Releases 1.0
to 1.3 stay buildable.

Release 1.4 mends a fault found after release 1.3 was signed off: an rx
reset that discarded the last column line of a frame with tag 1 let that
frame take the shift of the first frame after the reset (specification,
section 3.3). The fix is a patch of the RTL in eco/, applied by make to a
copy of rtl/, so that rtl/ and the flow stay those of release 1.3. It is
carried into release 1.3's routed layout by a scripted functional ECO of four
cells: `make eco-signoff SIGNOFF_FLAGS=--record` rebuilds release 1.3's
final database with its own make at commit ea0bb56 from the repository's
history, patches, places, routes and checks it, and runs the sign-off command
on the ECO's configuration (signoff/rocroi_ffd_eco.toml, with [frozen]) and
the own checks (run 28, runs/27_release_1_4.rst). It ends with **SIGNOFF PASS rocroi_ffd_eco**
(29 checks passed, frozen and equiv among them; antenna, rebuilt, levels,
faults and record not applicable), and every own check passes on the ECO's
layout and the fixed RTL. No start cell moved; the ECO added four cells and
rerouted 22 nets, and took 23 minutes from the start database to its GDS.
Setup (+10.8 ps at SS) and hold (+3.3 ps at FF) equal release 1.3's.

## Targets and results

The following table compares each target of the specification with its
measured value in run 26, release 1.3, unless a row names another run.
runs/26_release_1_3.rst holds its record, with that of run 25.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Ingress throughput | at least 1.2 Gpixel/s | 1.2005 Gpixel/s | bench run test=workload |
| Stuck event latency (FIFO pop to port) | 8 core cycles | held by an RTL assertion in every bench run | RTL, core path |
| Correlation, four streams | about 1,900 cycles at 8 lanes | 2,610 cycles at 4 lanes on a 30 x 2 grid | bench run test=workload |
| Instances | measured count at LANES = 4 (replaces the estimate of 50,000) | 64,384 placed; 61,955 cells after synthesis | make count, sign-off size |
| Setup, every mode | no negative slack | worst +10.8 ps (func and capture at SS, inside the correlator; evt_ready input +13.4 ps); shift +369.6 ps at SS; +137.4 ps at TT, +199.0 ps at FF | sign-off slack |
| Hold, every mode | no negative slack | worst +3.3 ps at FF, +13.3 ps at TT, +27.9 ps at SS | sign-off slack |
| Shift timing of the 1,671 gated registers | no negative slack | clocked and timed by sign-off in shift; within the rows above | sign-off slack |
| Slew, capacitance | 320 ps, 23.04 fF | 0 pins over; worst 256.4 ps and 18.3 fF | sign-off electrical |
| Clock slew, port-register skew | 60 ps at TT; 44.4 ps core, 83.3 ps rx | 46.7 ps; 9.9 ps core, 13.7 ps rx at SS (14.0 ps core at FF) | sign-off clocks |
| Clock skew per domain | 80 ps, every mode, SS and FF | core 65.3 / 56.6 ps, rx 33.8 / 31.7 ps, apb 37.7 / 30.0 ps at SS / FF | make clock-report |
| Clock insertion per domain | 350 ps, every mode, SS and FF | core 312.1 ps in func and capture, 339.0 ps in shift at SS; rx 309.4 / 322.3 ps, apb 205.8 / 251.2 ps; all within at FF | make clock-report |
| Utilization, outline | 52% at start; 4:1 | 51.7% at start, 55.0% placed; 392.96 x 99.90 um | make check-floorplan |
| Pin order | fixed, ingress in bit order on the south edge | every signal pin at a computed position, in its group's order (doc/pin_table.rst) | make check-floorplan |
| SLVT share | at most 28% | 5.6% placed | make count |
| Scan chains | at most 700 flops, one domain | 24 chains of 311 to 513 flops; shift simulation passes on the final netlist | make scan-shift |
| Clock pulses per trigger | two, one period apart, no runt | pass without delays; with SDF delays narrowest core pulse 372.3 ps low against 355.2 ps | make pulse-check, pulse-delay-check |
| Four-state reset | no unknown output after reset | pass on RTL and final netlist | make xcheck, xcheck-netlist |
| Static IR drop, power | 3% per rail | 1.26% VDD, 1.17% VSS; 125.8 mW at TT on the workload | sign-off ir, power |
| DRC, LVS, routing | clean | pass (DRC on 80 of 400 windows) | sign-off |
| Coverage, mutants | 90%; 85% and 70% | 99.2% lines, 97.8% branches; 28 of 30, 20 of 20 | sign-off |
| Bench run time | under 40 s | 36.8 s in run 26's sign-off | sign-off bench |
| Views | load as handed over | 9 SDCs without source, max and min models per mode and corner, port slacks within 0.37 ps, output hold within 0.36 ps | make views |

Run 28, release 1.4, gives the same figures as run 26 in every row but
these: setup in shift +370.3 ps and at FF +199.2 ps, wire length 570,268 um,
coverage 99.17% of lines (1,191 of 1,201) with the new test, 61,984 cells
after synthesis, and bench runs of 56.0 s (runs/27_release_1_4.rst,
section 8).

SRAM timing rests on typical-only Liberty, so every slack that involves an
SRAM is an estimate.

## Closed

- Specification, interface, design-review record, reference model and its
  tests; the full-size RTL, frozen at commit fe7836a with reasoned changes
  since; the self-checking testbench with coverage and mutants over their
  bars; the sign-off SDCs of func, shift and capture.
- The flow from RTL to GDS, one script per stage, thread counts pinned
  where make sets them, and each stage rebuilt when its inputs' content
  changes. From an empty build folder to the verdict and the own checks it
  takes 2 h 13 min on the 15-core build machine (run 26).
- Pin order: every signal pin at a position computed from the track grid
  and the free edge spans, in a fixed order per group; the floorplan check
  fails on a pin out of order (tests/cases/swapped_rx_pins.tcl). The pin
  table of the integration notes is generated from the abstract.
- Port budgets: the flow reads its constraints once the parasitics are
  annotated, so its port budgets count from the same arrivals as
  sign-off's (evt_ready path +4.70 ps in the flow against +4.31 ps in
  sign-off on run 24's database; +13.3 against +13.4 ps in run 26).
- Clock insertion and skew: every domain within 350 ps and 80 ps in every
  mode at SS and FF on the routed database (run 26). The clock script fails
  only on those limits and prints the split of the insertion delay as
  figures (make clock-report-case shows it failing on a spoiled rx root).
- Hand-off views of release 1.3 written from run 26 and their load checks:
  SDCs with every port budget resolved, which source nothing; min models
  for hold, output hold within 0.36 ps of the block; shift models with the
  gated registers clocked; integration notes on release 1.3.
- Release 1.3: one make from an empty build folder gives SIGNOFF PASS with
  setup, hold, slew, capacitance, clock slew and port skew met, 0 routing
  and DRC violations, LVS, IR drop and power within limits, and every own
  check passing (run 26). `signoff run --release` on the same build
  folder also passes (29 passed, record 18 of 18), with no open item
  named.
- The repair stages take off and route again only the nets that they broke,
  each route in a session of its own, with 0 router violations (runs 22,
  24 and 26).
- Shift timing of the registers behind the clock gates: sign-off clocks and
  times them in shift. The smallest case of the flow timer's behaviour is in
  tests/cases/icg_shift, and the clock script counts every sink in shift and
  fails on an unclocked one.
- CI from a clean clone (runs/ci.rst).
- Release 1.4's fix: the bench test reset_cut fails on release 1.3's RTL in
  the tag 1 case alone (make eco-bench-release-1.3, in CI) and passes on the
  fixed RTL, with the whole bench, coverage, mutants, the four-state check
  and the reset sweep passing there (runs/27_release_1_4.rst, section 3).
- The ECO: release 1.3's layout rebuilt from its commit equals run 26's
  (two rebuilds with identical DEFs), the patch of four cells is proved by
  sign-off's equivalence check before routing, no start cell moves, 17 nets
  are routed again, and the ECO takes 23 minutes from the start database to
  its GDS.
- Hold correlation: the flow read its SPEF once for both corners, which put
  the FF corner on SS pin loads. The ECO's stages read it once per corner,
  and their worst hold at FF equals sign-off's (+3.3 ps).

## Open

- Core in shift at SS has 11.0 ps of insertion margin (339.0 ps), and the
  core skew is 65.3 ps at SS, because the registers behind the gate copies
  come out early on the routed database, for a reason not traced yet.
- Hold at FF has 3.3 ps of margin in sign-off.
- The flow's stages of release 1.3 read the SPEF once for both corners, so
  their hold at FF reads up to 3.1 ps optimistic, and their reference
  register for the port budgets is picked on early FF arrivals. They are
  frozen with release 1.3; the ECO's stages read it per corner. A
  two-corner session still picks one reference register for both corners,
  where sign-off picks one per corner (at most 0.47 ps).
- Release 1.4 was not built by one make command from an empty build
  folder: run 28's start was built by the commands of make eco-start
  before they were committed, and make eco-signoff then found it up to
  date (runs/27_release_1_4.rst, section 1).
- `signoff run --release` on release 1.4's build folder has not been run
  to its end (runs/27_release_1_4.rst, section 12).
- The bench takes over 40 s with the reset-cut test (54 to 66 s under
  load in runs 27 and 28), which slows gate simulation and mutants.
- Four start cells that drove the patched D pins drive nothing since the
  ECO, and stay in place so that no start cell is removed.
- eco_size reroutes the nets left split on a gcell line in a pin even when
  it changes nothing (9 minutes in run 26), and has no spoiled case of its
  own.
- The bench run time depends on the machine's load (36.8 s in run 26's
  sign-off, 45 s in run 23's on a shared machine).
- The pin order has not been agreed with the aggregator.

The known weaknesses of the design and its flow are listed one by one in
the integration notes (doc/integration.rst, section 9).

## Releases

| Release | Commit | Command (clean clone) | Verdict | Pending |
|---|---|---|---|---|
| 1.0 | ed719f0 (documents to 494e299) | `make signoff THREADS=4 BACKEND_THREADS=8 SIGNOFF_FLAGS=--record` | SIGNOFF PASS (run 18, on a copy of run 17's build folder) | clock insertion at SS, bench run time |
| 1.1 | a6367b9 | `make signoff ECO_REROUTE=all SIGNOFF_FLAGS=--record` | SIGNOFF PASS (run 19, from an empty build folder to the detailed route at 7edc7f0), and under `signoff run --release` | clock insertion at SS, shift timing of the gated registers (a 'tool:' row, withdrawn since: sign-off times them) |
| 1.2 | 0739840 (flow of 5154242) | `make signoff SIGNOFF_FLAGS=--record` from an empty build folder | SIGNOFF PASS (run 24, one make), and under `signoff run --release` (29 passed, record 18 of 18) | split of the clock insertion budget, bench run time (met in run 24) |
| 1.3 | ea0bb56 (views of 90c071a) | `make signoff SIGNOFF_FLAGS=--record` from an empty build folder, then `make views` | SIGNOFF PASS (run 26, one make, every own check passing), and under `signoff run --release` (29 passed, record 18 of 18) | none |
| 1.4 | 0e47684 (views target and goals of the following commit) (ECO of release 1.3 at ea0bb56) | `make eco-signoff SIGNOFF_FLAGS=--record`, then `make eco-views` | SIGNOFF PASS rocroi_ffd_eco (run 28, every own check passing); `signoff run --release` not run to its end | none |

Release 1.2 was first signed off at commit 5154242 on a copy of run 21's
build folder (run 23, runs/21_trunk_flow.rst). Run 24 then built commit
0739840, whose flow files equal 5154242's, with the one make of the table
in a clean clone, and the views were written from its build folder.
Release 1.3's make ran at commit ea0bb56. Commit 90c071a changes only the
view scripts, and the views were written with them from run 26's build
folder.

Release 1.4's layout is built only by the ECO. The full flow from the
fixed RTL would run the flow's stages on the ECO's design file
(`make eco-source`, then `make finish DESIGN_JSON=build/eco/src/design.json
BUILD_DIR=build/fixed`), and its sign-off would need a configuration of its
own. Neither has been run or written.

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
| `make cts route eco eco-fix eco-vt eco-skew eco-size finish` | clock trees, global and detailed route, repair on the routed database, the fix stage, threshold swaps without a reroute, clock leaf flavours and buffer sizes for the last setup misses, fill, GDS and picture |
| `make signoff`, `make views` | the whole flow, sign-off and own checks on the final database; hand-off views and their load checks |
| `make pin-table PIN_TABLE_RUN=N` | the pin table of the integration notes from the abstract of the views |
| `make check-floorplan`, `make check-place`, `make count` | floorplan, scan, constraint, macro, supply and size checks of the placed design |
| `make clock-report` | clock skew and insertion per domain and mode |
| `make scan-shift`, `make xcheck`, `make xcheck-netlist`, `make pulse-check`, `make pulse-delay-check` | scan shift simulation, four-state reset check, clock pulse check without and with delays |
| `make reset-sweep`, `make formal` | minimum-length resets at every cycle of the crossing transfers, equivalence proofs of the surviving mutants |
| `make own-check-cases`, `make check-floorplan-cases`, `make check-place-cases`, `make scan-shift-cases`, `make clock-report-case`, `make eco-vt-case`, `make eco-skew-case`, `make views-cases` | each own check on a spoiled input, which it must reject |
| `make eco-signoff`, `make eco-views` | release 1.4: release 1.3's layout rebuilt at ea0bb56 (`make eco-start`), the fixed RTL's copy and synthesis (`make eco-source eco-synth`), patch, route, repair check and finish (`make eco-patch eco-route eco-repair eco-finish`), the sign-off command on signoff/rocroi_ffd_eco.toml and the own checks; hand-off views of the ECO's layout |
| `make eco-equiv`, `make eco-bench-release-1.3`, `make eco-reset-sweep` | the equivalence check on the patched database before routing; the reset-cut test on release 1.3's RTL, which must fail; the reset sweep on the fixed RTL |
| `python3 -m pytest -q tests` | reference-model tests |
| `bash .ci/run` | the continuous-integration checks (runs/ci.rst) |

## Contents

| Folder | Holds |
|---|---|
| doc/ | specification, interface, design-review record, integration notes |
| rtl/ | SystemVerilog RTL of release 1.3, one module per file |
| eco/ | release 1.4's ECO: the RTL and bench patches, the netlist patch generator, the ECO's stage scripts and make rules |
| sim/ | simulation models of the three SRAM macros |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model |
| constraints/ | sign-off SDCs by mode and the flow's own SDC |
| flow/ | one Tcl script per stage, settings, checks |
| signoff/ | sign-off configurations of the flow and of the ECO, locked limits, pending items |
| runs/ | table of runs, a record of each run that decided something, CI run times |
| tests/ | model tests, the own checks and their spoiled inputs |
