.. ----------------------------------------------------------------------------
.. runs.rst : table of implementation runs of rocroi_ffd
.. ----------------------------------------------------------------------------

==========
Flow runs
==========

Each row is one run of the flow on the full-size design. Timing is at SS with
5% OCV on cells and nets, 10% on the SRAMs and ideal clocks before the tree.
SRAM timing rests on typical-only Liberty, so every slack involving an SRAM
is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - LANES
     - Cells placed
     - core_clk WNS / TNS (ps)
     - rx_clk WNS (ps)
     - Hold
     - Overflow
     - DRC
     - Die (um)
   * - 01
     - detailed placement
     - 8
     - 66,299
     - -209.9 / -4,397
     - +404.2
     - not run
     - not read
     - not run
     - 395.0 x 100.4
   * - 02a
     - detailed placement
     - 4
     - 63,860
     - +8.5 / 0
     - not read
     - not run
     - not read
     - not run
     - 392.2 x 99.6
   * - 02b
     - detailed placement
     - 8
     - 65,085
     - +1.4 / 0
     - not read
     - not run
     - not read
     - not run
     - not read
   * - 02c
     - detailed placement
     - 16
     - 70,322
     - -44.3 / not read
     - not read
     - not run
     - not read
     - not run
     - not read
   * - 02d
     - detailed placement, global route estimate
     - 4
     - 63,311
     - +32.5 / 0
     - +531.4
     - not run
     - 0 (estimate)
     - not run
     - 392.15 x 99.63
   * - 03
     - detailed placement
     - 4
     - 65,249
     - +28.0 / 0
     - +499.8
     - not run
     - not read
     - not run
     - 392.96 x 99.90
   * - 04
     - detailed route, fill, GDS (run-01 placement)
     - 8
     - 66,299 before the tree, 5,821 hold buffers added
     - -45.5 / -2,256 at global route
     - not read
     - +4.8 ps at global route
     - 0
     - 28
     - 395.0 x 100.4
   * - 05
     - clock tree and global route (run-02d placement)
     - 4
     - 63,311 before the tree, 4,582 hold buffers added
     - -36.8 / -1,430 at global route
     - not read
     - -63.6 ps at global route
     - 0
     - not run
     - 392.15 x 99.63
   * - 06
     - clock tree, stopped in hold repair (run-03 placement)
     - 4
     - 65,249 before the tree, 6,599 hold buffers at the cap
     - not read
     - not read
     - -59.6 ps at SS after the cap
     - not run
     - not run
     - 392.96 x 99.90
   * - 07
     - detailed route, fill, GDS, full sign-off (run-03 placement)
     - 4
     - 65,249 before the tree, 4,183 hold buffers after it
     - -151.5 / -15,010 (sign-off)
     - met
     - -45.1 ps in func, -78.3 ps in shift, at FF
     - 0
     - 0
     - 392.96 x 99.90
   * - 08
     - run 07 repaired on the routed database, fill, GDS, full sign-off
     - 4
     - 71,569 as routed
     - -107.7 / -6,016 (sign-off)
     - met
     - -4.2 ps at FF (sign-off)
     - 0
     - 0 from the router; 35,264 in sign-off (patches dropped)
     - 392.96 x 99.90
   * - 09
     - run 08's repair with the database written first, full layout sign-off
     - 4
     - 71,569 as routed
     - -107.7 / -6,016 (sign-off)
     - met
     - -4.2 ps at FF (sign-off)
     - 0
     - 0, and 0 in sign-off
     - 392.96 x 99.90
   * - 10
     - wire RC fitted to run 09's extraction (analysis, no database)
     - 4
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 11
     - frozen RTL through the closure flow's placement, tree and global route, stopped at the floor
     - 4
     - 65,629 placed, 71,480 with the tree and 5,050 hold cells
     - -9.2 placed (ideal clocks); -406.4 / -44,890 after the global-route repair
     - +499.6 placed
     - +5.0 ps at FF after the tree
     - 0
     - not run
     - 392.96 x 99.90
   * - 12
     - RTL of row T1 through the closure flow, full sign-off
     - 4
     - 63,815 placed, 72,200 routed
     - +31.1 placed (ideal clocks), +5.5 at global route, +12.6 after the repair on the routed database (flow); +4.5 / 0 (sign-off, func at SS)
     - met
     - +0.3 ps at FF (flow); -15.7 ps at FF in shift, 21 rx input-port endpoints (sign-off); func and capture met
     - 0
     - 0 from the router; 0 in sign-off routing, DRC pass (80 of 400 windows)
     - 392.96 x 99.90
   * - 13
     - run 12's routed database through the reworked repair and a first finish, full sign-off
     - 4
     - 72,279 routed
     - +3.3 after the repair on the routed database (flow); -7.9 / -13.2 (sign-off, func at SS)
     - met
     - +4.6 ps at FF (flow); -14.7 ps at FF and -4.8 ps at TT in shift, 5 scan_in endpoints (sign-off); func and capture met
     - 0
     - 0 from the router; 0 in sign-off routing, DRC pass (80 of 400 windows)
     - 392.96 x 99.90
   * - 13, fix stage
     - the fix stage on run 13's repaired database, finish, full sign-off
     - 4
     - 72,439 routed
     - +1.8 after the fix stage (flow); +5.6 / 0 (sign-off, func at SS)
     - met
     - +8.5 ps at FF (flow); +7.6 ps at FF in every mode (sign-off)
     - 0
     - 0 from the router; 0 in sign-off routing, DRC pass (80 of 400 windows)
     - 392.96 x 99.90
   * - 14
     - RTL of commit 467e5d0 from synthesis, stopped at global route (DPL-0036)
     - 4
     - 65,345 placed
     - +23.4 placed (ideal clocks), +11.5 after the tree, -329.3 at global route before repair
     - met
     - -5.6 ps at FF after the tree
     - 0
     - not run
     - 392.96 x 99.90
   * - 15
     - run 14's tree database through the global route stage of commits 194e3d9 and daae38d, stopped at its floor
     - 4
     - 65,345 placed
     - -329.3 before repair, -174.6 after the first reroute, -85.4 / -5,508 at the end of the stage
     - met
     - +0.5 ps at FF at the end of the stage
     - 0
     - not run
     - 392.96 x 99.90
   * - 16
     - RTL of commit 467e5d0 from synthesis in a clean clone of commit 0a28c22, to sign-off (`make signoff`, SIGNOFF FAIL on slack, electrical and clocks)
     - 4
     - 64,539 placed
     - +29.3 placed (ideal clocks), +7.5 after the tree, -164.7 at global route before repair, +5.9 at the end of the stage; -21.3 routed, -33.5 after the repair, -18.4 after the fix stage and in sign-off
     - met
     - -0.3 ps at FF after the tree, +5.0 ps at the end of the global route stage, +7.0 ps after the fix stage
     - 0
     - 0 from the router; sign-off DRC passes
     - 392.96 x 99.90
   * - 17
     - run 16's stages to placement, then the clock balance fix (commit edfb990) and the repair, fix and threshold stages to sign-off (`make signoff`, clean clone, commit b1e38a2): SIGNOFF FAIL on LVS and parasitics (173 nets left without wires by the threshold stage, fixed in commit 3269026 and checked on the fix-stage database) and on two slew pins and six clock pins at 75.8 ps of slew at TT; stopped after power
     - 4
     - 64,539 placed
     - +7.5 after the tree, +5.0 at the end of the global route stage, -14.8 routed, -18.0 after the repair, -23.5 after the fix stage, +2.1 after the threshold stage
     - met
     - +4.9 ps at FF at global route, -2.5 ps after the repair, +8.7 ps after the fix stage, +5.2 ps after the threshold stage
     - 0
     - 0 from the router; sign-off LVS finds 173 open nets
     - 392.96 x 99.90
   * - 18
     - run 17's stages to the repair on the routed database, then the fix stage with clock leaf repeaters, wire splits and driver swaps on the extraction, and the threshold stage with its driver swaps (clean clone of commit ed719f0) to sign-off (`make signoff SIGNOFF_FLAGS=--record`): SIGNOFF PASS
     - 4
     - 64,539 placed, 74,170 in the final database
     - -18.0 after the repair (run 17's database), -24.0 after the fix stage, +1.7 after the threshold stage and in sign-off
     - met
     - +8.2 ps at FF after the fix stage, +4.3 ps after the threshold stage, +5.1 ps in sign-off
     - 0
     - 0 from the router; sign-off DRC, LVS and routing pass
     - 392.96 x 99.90
   * - 19
     - clean clone, empty build folder: `make route` at commit 7edc7f0 (threads pinned at four and eight), then the repair stages at commit a6367b9, whose fingerprints leave every earlier stage as it was; the repairs with only the broken routes taken off stopped (a crash, then DRT-1231), and the release run took the build folder at route.odb through `make signoff ECO_REROUTE=all SIGNOFF_FLAGS=--record`: SIGNOFF PASS, release 1.1; `signoff run --release` on the same folder also passes
     - 4
     - 64,539 placed, 74,167 in the final database
     - +29.3 placed (ideal clocks), +7.5 after the tree, -182.0 at global route before repair, +5.0 at the end of the stage; -14.8 routed, -20.5 after the repair, -12.0 after the fix stage, +10.3 after the threshold stage, +10.3 in sign-off
     - met
     - +2.8 ps at FF after the tree, +4.9 ps at the end of the global route stage, -1.9 ps after the repair, +5.4 ps after the fix stage, +3.1 ps after the threshold stage, +5.2 ps in sign-off
     - 0
     - 0 from the router in each route; sign-off DRC, LVS and routing pass
     - 392.96 x 99.90
   * - 20
     - clock trunks ahead of the tree builder (flow/clock_trunks.tcl), judged at the tree stage and global route only: 20a on run 19's placement (commit cfd1b6d), 20b from synthesis with the scan_clk pin level with the controllers (commit cd29d5d), 20c BUFx12f trunk drivers and roots (commit bb35e8f); every domain within 350 ps and 80 ps in every mode at SS and FF on placement parasitics (core 326.2 ps func, 349.2 ps shift)
     - 4
     - 20b's placement
     - +0.5 after the tree (20c), -168.5 at global route before repair, +4.6 at the end of the stage
     - met
     - +4.9 ps at FF after the tree, +5.0 ps at the end of the global route stage
     - 0
     - not run
     - 392.96 x 99.90
   * - 21
     - clean clone, empty build folder, commit f52313a (the trunks of run 20), `make signoff SIGNOFF_FLAGS=--record` at the default thread counts, every repair with a full reroute: SIGNOFF FAIL on setup at SS (4 endpoints from one register, -23.5 ps), in 177 minutes with the own checks; every domain within 350 ps and 80 ps in every mode at SS and FF after routing
     - 4
     - 64,534 placed
     - +0.5 after the tree, +4.6 at the end of the global route stage; -18.5 routed, -17.7 after the repair, -26.6 after the fix stage, -23.5 after the threshold stage and in sign-off
     - met
     - +4.9 ps at FF after the tree, +5.0 ps at global route, -2.9 ps after the repair, +8.4 ps after the fix stage and the threshold stage, +8.9 ps in sign-off
     - 0
     - 0 from the router in each route; sign-off DRC, LVS and routing pass
     - 392.96 x 99.90
   * - 22
     - run 21's build folder at route.odb through the repair stages of commit e2d730f, which route only the broken nets, each route in a session of its own: 0 violations in each route, stopped in the finish stage
     - 4
     - 64,534 placed
     - -18.6 after the repair, -54.9 after the fix stage (its estimate +10.0), -25.7 after the threshold stage
     - met
     - -3.3 ps at FF after the repair, +11.4 ps after the fix stage
     - 0
     - 0 from the router in each route; sign-off DRC, LVS and routing pass
     - 392.96 x 99.90
   * - 23
     - run 21's threshold-stage database through the closing stages of commit 5154242 (eco_skew, eco_size), then `make -o build/rocroi_ffd/eco_size.odb signoff SIGNOFF_FLAGS=--record` in a clone of that commit: SIGNOFF PASS, release 1.2; the own checks' sub-makes, which do not take `-o`, began to rebuild the repair stages and were stopped, and the four checks after them ran as targets of their own
     - 4
     - 64,534 placed, 69,987 placed cells in the final database
     - -23.5 before, -3.6 after the leaf swap, +10.1 after the buffer size and its reroute, +10.1 in sign-off
     - met
     - +5.2 ps at FF after the closing stages, +5.5 ps in sign-off
     - 0
     - 0 from the router; sign-off DRC, LVS and routing pass
     - 392.96 x 99.90
   * - 24
     - clean clone, empty build folder, commit 0739840 (release 1.2: trunks, repair stages that route only what they broke, closing stages), `make signoff SIGNOFF_FLAGS=--record` at the default thread counts: SIGNOFF PASS in one make, 166 minutes with the own checks, every own check passing but the clock report's split of the budget; `signoff run --release` on the same folder (runs/24_release_rebuild.rst)
     - 4
     - 64,534 placed
     - +4.6 at the end of the global route stage; -18.5 routed, -18.6 after the repair, -54.9 after the fix stage, -25.7 after the threshold stage, -6.1 after eco_skew, +10.2 after eco_size; +4.3 in sign-off (evt_ready input path)
     - met
     - +5.0 ps at FF at global route, -3.3 ps after the repair, +11.4 ps after the fix stage, +9.1 ps after the closing stages, +8.9 ps in sign-off
     - 0
     - 0 from the router in each route; sign-off DRC, LVS and routing pass
     - 392.96 x 99.90
   * - trial
     - commit 17fc545 without its constraint reading (pins at computed positions in a fixed order), to global route: placement +31.2 ps, global route 69 s and its repair 298 s against 373 s and 930 s in run 24 (runs/26_release_1_3.rst, section 2)
     - 4
     - 64,384 placed
     - +2.0 at the end of the global route stage
     - met
     - +4.7 ps at FF at global route
     - 0
     - not routed
     - 392.96 x 99.90
   * - 25
     - clean clone, empty build folder, commit 17fc545 taken to 3bd998a during global placement (ordered pins, constraints read after the parasitics, clock script on the specification's limits), `make signoff SIGNOFF_FLAGS=--record`: SIGNOFF PASS, but the clock report fails core in shift at SS, 358.1 ps against 350 ps (runs/26_release_1_3.rst, section 4)
     - 4
     - 64,384 placed
     - +5.1 at the end of the global route stage; -7.8 routed, -0.2 after the repair, +7.4 after the fix stage, +10.1 after the threshold stage and in sign-off
     - met
     - -0.2 ps at FF at global route, +1.0 ps after the repair, +10.9 ps after the fix stage, +5.9 ps in sign-off
     - 0
     - 0 from the router in each route; sign-off DRC, LVS and routing pass
     - 392.96 x 99.90
   * - 26
     - clean clone, empty build folder, commit ea0bb56 (release 1.3: run 25 with the gate copies driving their registers without a tree), `make signoff SIGNOFF_FLAGS=--record`: SIGNOFF PASS and every own check passing, clock report included (core 339.0 ps in shift at SS), 133 minutes; views of commit 90c071a; `signoff run --release` on the same folder (runs/26_release_1_3.rst)
     - 4
     - 64,384 placed
     - +5.5 at the end of the global route stage; -11.7 routed, +1.2 after the repair, +10.8 after the fix stage and the closing stages, which changed nothing; +10.8 in sign-off
     - met
     - +4.2 ps at FF at global route, -3.3 ps after the repair, +6.4 ps after the fix stage, +3.3 ps in sign-off
     - 0
     - 0 from the router in each route; sign-off DRC, LVS and routing pass
     - 392.96 x 99.90
   * - 27
     - development build folder, commit 0e47684: release 1.3's final database rebuilt at ea0bb56 (identical to run 28's), the ECO's stages one by one, equivalence on the patched database, sign-off stopped after its layout and timing checks had passed (runs/27_release_1_4.rst)
     - 4
     - 64,384 placed and 4 ECO cells
     - +10.8 in the ECO's repair stage, as in the start; touched paths +89.0
     - met
     - +3.3 ps at FF in the ECO's repair stage (SPEF read per corner), equal to sign-off; touched paths +57.9 ps
     - 0
     - 0 from the router
     - 392.96 x 99.90
   * - 28
     - clean clone, build folder empty at the start, release 1.3's final database rebuilt at ea0bb56, then `make eco-signoff SIGNOFF_FLAGS=--record` at commit 0e47684: functional ECO of four cells, 17 nets routed again, no start cell moved, 23 minutes from the start database to the GDS (runs/27_release_1_4.rst)
     - 4
     - 64,384 placed and 4 ECO cells
     - +10.8 in sign-off (func and capture at SS), +370.3 in shift
     - met
     - +3.3 ps at FF, +13.3 ps at TT, +27.9 ps at SS in sign-off
     - 0
     - 0 from the router; sign-off DRC, LVS and routing pass
     - 392.96 x 99.90
   * - 29
     - clean clone, empty build folder, commit 6e72828 (release 1.5: fixed RTL, SLVT check on the final database), `make signoff SIGNOFF_FLAGS=--record`: final database and GDS; the run was stopped while the sign-off command ran its mutants. `make signoff SIGNOFF_FLAGS=--record` again in the same build folder at commit 71f40e2 (same RTL, constraints and flow, two more bench checks), every stage found up to date: SIGNOFF PASS (28 passed) and every own check passing, then `make views` (runs/29_release_1_5.rst)
     - 4
     - 64,085 placed; 70,606 in the final database
     - +5.1 at global route, +0.4 after the repair, +11.2 after the fix and closing stages; +11.2 in sign-off (func and capture at SS), +378.2 in shift
     - met
     - +5.2 ps at FF at global route, +1.5 ps after the fix stage (flow, SPEF read once); +2.1 ps at FF, +11.9 ps at TT, +20.4 ps at SS in sign-off
     - 0
     - 0 from the router in each route; sign-off DRC, LVS and routing pass
     - 392.96 x 99.90
   * - 30
     - clean clone, empty build folder, commit a7f9b35 (release 1.6: INCOMPLETE once across an rx reset), `make signoff SIGNOFF_FLAGS=--record`: SIGNOFF PASS (28 passed) and every own check passing, in one make; then `make views` (runs/30_release_1_6.rst)
     - 4
     - 64,194 placed; 70,574 in the final database
     - +6.5 at global route, -18.0 after the repair, -4.0 after the fix stage, +10.2 after the threshold stage; +10.2 in sign-off (func and capture at SS), +396.9 in shift
     - met
     - +5.0 ps at FF at global route, +5.5 ps after the fix stage (flow, SPEF read once); +6.2 ps at FF, +14.9 ps at TT, +22.9 ps at SS in sign-off
     - 0
     - 0 from the router in each route; sign-off DRC, LVS and routing pass
     - 392.96 x 99.90
   * - 31
     - clean clone, empty build folder, commit 4d83a6d (release 1.7: error flags kept through a reset, INCOMPLETE once for each stream that an rx reset cuts), `make finish THREADS=8 BACKEND_THREADS=12`; then at 989d44e `make signoff SIGNOFF_FLAGS=--record` (SIGNOFF FAIL: rtl, 27 passed; every own check passing) beside `signoff run --release` (SIGNOFF FAIL: record, 28 passed), and `make views` (runs/31_release_1_7.rst)
     - 4
     - 64,360 placed; 68,648 placed cells in sign-off
     - +5.0 at global route, -3.1 after the repair, +10.8 after the fix stage, +11.1 after the closing stages; +11.1 in sign-off (func and capture at SS), +378.9 in shift
     - met
     - +4.9 ps at FF at global route, +6.3 ps after the fix stage (flow, SPEF read once); +3.8 ps at FF, +12.2 ps at TT, +26.5 ps at SS in sign-off
     - 0
     - 0 from the router in each route; sign-off DRC, LVS and routing pass
     - 392.96 x 99.90
   * - 32
     - clean clone, empty build folder, commit 0193966 (release 1.7, RTL and flow of run 31), `make finish THREADS=8 BACKEND_THREADS=12`, repeating run 31 figure for figure; then `make signoff SIGNOFF_FLAGS=--record BACKEND_THREADS=14` alone (SIGNOFF FAIL: rtl, 27 passed; every own check passing; the rtl check passes alone on the same database), then `signoff run --release -j 12` (SIGNOFF FAIL: rtl, 28 passed, record 18 of 18; the same 114 registers without a partner), and `make views` (runs/32_release_1_7.rst)
     - 4
     - 64,360 placed; 68,648 placed cells in sign-off
     - +5.0 at global route, -3.1 after the repair, +10.8 after the fix stage, +11.1 after the closing stages; +11.1 in sign-off (func and capture at SS), +378.9 in shift
     - met
     - +4.9 ps at FF at global route, +6.3 ps after the fix stage (flow, SPEF read once); +3.8 ps at FF, +12.2 ps at TT, +26.5 ps at SS in sign-off
     - 0
     - 0 from the router in each route; sign-off DRC, LVS and routing pass
     - 392.96 x 99.90
   * - 33
     - clean clone, empty build folder, commit 4a3966b (release 1.7, RTL and flow of runs 31 and 32), `make finish THREADS=8 BACKEND_THREADS=12`, repeating run 32 figure for figure; six single-check runs of the rtl check on copies of its floorplan database beside the flow (passes alone, fails beside the bench, mutant and gate-level simulations, with a patience of 4 and of 12); then `make signoff SIGNOFF_FLAGS=--record` at `-j 8`: rtl FAIL (1,110 registers, 25 checks passed, gatesim 22 of 22), stopped by the end of a session before its verdict line, the rtl check's solver calls taking 4 to 11 minutes each beside the simulations (runs/33_release_1_7.rst)
     - 4
     - 64,360 placed
     - +5.0 at global route, -3.1 after the repair, +10.8 after the fix stage, +11.1 after the closing stages
     - met
     - +4.9 ps at FF at global route, +6.3 ps after the fix stage (flow, SPEF read once)
     - 0
     - 0 from the router in each route; sign-off DRC, LVS and routing pass
     - 392.96 x 99.90
