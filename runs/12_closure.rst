.. ----------------------------------------------------------------------------
.. 12_closure.rst : closure run on the RTL of design-review row T1
.. ----------------------------------------------------------------------------

=========================================
Run 12: closure run of the RTL of row T1
=========================================

Run 12 takes the RTL of design-review row T1 (merge commit d04c540) through
the closure flow of commit 62c1df5 and later (the flow files are unchanged
since, up to the record's commit) at 12 threads: `make finish THREADS=12
BACKEND_THREADS=12 ROUTE_SETUP_FLOOR_PS=-15`, then the sign-off command and
the project's own checks. Figures are at SS with the flow's derates unless
they say otherwise.

1 Stages
========

The following table gives the figures of each stage as the flow printed
them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells added
     - Note
   * - placement (ideal clocks)
     - +31.1
     - not timed
     - 63,815 instances, SLVT 4.7%
     - start utilization 51.7% of the fixed core
   * - clock tree and repair
     - +8.9
     - +4.7
     - 1,143 tree cells, 4,078 hold buffers
     - 54 copies of the correlator's gate, 96 balance buffers, 584 swaps
   * - global route, before repair
     - -64.0
     - -33.8
     -
     - no overflow
   * - global route, after the first repair and reroute
     - -4.5
     -
     - 91 slew buffers, 306 hold buffers
     -
   * - global route, after the second repair
     - +5.5
     - +5.0
     - 5 slew buffers, 52 hold buffers
     - routed on
   * - detailed route
     - -21.0 (extracted)
     - -41.9 (extracted)
     -
     - 0 router violations, 1,331 s
   * - repair on the routed database and reroute
     - +12.6 (extracted)
     - +0.3 (extracted)
     - 2,648 hold buffers, 2,656 cells changed
     - 0 router violations, 1,167 s

2 Diagnosis and fixes
=====================

Setup at global route read -64.0 ps before repair, against -185.9 ps for
the frozen RTL in run 11, because row T1 takes the stream select and the
correlator's vector length off the long cross-stream wires. The first repair
ended at -4.5 ps after legalization and the incremental reroute, and the
second repair on the rerouted nets at +5.5 ps, so the run went on to
detailed routing within the floor of -15 ps. Extracted after detailed
routing, setup read -21.0 ps at SS and hold -41.9 ps at FF.

The repair on the routed database first stopped the stage: the hold repair
reached its cap of 2% of the instances with 2,310 endpoints to repair, and
RSZ-0060 ends the session. With a cap of 5% it inserted 2,648 hold buffers
and ended at +12.0 ps of hold on its own parasitics, and setup was repaired
by sizing to +5.2 ps. After the full reroute and extraction, the flow read
+12.6 ps of setup at SS and +0.3 ps of hold at FF.

Hold cells: 4,078 after the tree (run 07: 4,183), 358 at global route and
2,648 on the routed database.

3 Clock trees on the routed database
====================================

The following table gives the project's clock script on run 12's routed
database, extracted (`make clock-report`), func mode unless it says
otherwise. The skew includes the SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - Domain
     - SS min to max (ps)
     - SS skew (ps)
     - FF min to max (ps)
     - FF skew (ps)
   * - core
     - 308.4 to 373.6
     - 65.1 (registers alone 59.6)
     - 208.0 to 260.9
     - 52.9
   * - core, shift
     - 352.3 to 417.4
     - 65.1
     - 242.3 to 295.2
     - 52.9
   * - rx
     - 299.5 to 352.3
     - 52.7 (registers alone 50.7)
     - 186.8 to 241.5
     - 54.7
   * - rx, shift
     - 321.5 to 374.2
     - 52.7
     - 214.4 to 269.1
     - 54.7
   * - apb
     - 177.2 to 197.4
     - 20.2
     - 113.9 to 130.7
     - 16.8

Against run 09 (core 491.1 ps and 172.9 ps, rx 518.6 and 156.2 ps at SS),
skew is within 80 ps in every domain, mode and corner, and every figure
meets its limit at FF. At SS the insertion stays over 350 ps in the core
domain (373.6 ps in func and capture, 417.4 ps in shift) and in rx (352.3
and 374.2 ps). The split at SS in shift is 99.9 ps of scan_clk feed, 24.9
ps of mux and 292.6 ps of tree (core) or 249.4 ps (rx), against the plan's
80, 60 and 210 ps. The script lists these 14 items over their limits, all
at SS. In shift, the registers behind the correlator's gate copies show no
clock arrival, because the timer passes no edge through an ASAP7 clock
gate whose enable is held at 1, so the core figures in shift cover 6,056 of
7,727 sinks.

4 Own checks on the final netlist
=================================

The resizer names inserted buffers and their nets from one counter, and 95
nets of the first final database had an instance's name. Yosys refused its
netlist, so the sign-off checks that read the netlist (rtl, structure,
crossings, equiv) stopped with an error, and Icarus refused it too.
finish.tcl now renames such nets. It was run again on the repaired
database into a second build folder (the fill is the same, 417,744 cells,
and 95 nets were renamed), the GDS was streamed again from it, and every
check below and the sign-off run read that database or its netlist.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation (make scan-shift)
     - pass: 24 chains, 11,616 flops, 6,864 bits compared
   * - pulse check without delays (make pulse-check)
     - pass
   * - pulse check with SDF delays at SS and FF (make pulse-delay-check)
     - pass, 307 s; narrowest core pulse 406.9 ps high and 357.4 ps low at
       SS against the runt limit of 355.2 ps, spacing 888.0 ps
   * - four-state check of the final netlist (make xcheck-netlist)
     - pass: 200 samples known
   * - floorplan, placement and count checks on place.odb
     - pass: start utilization 51.7%, placed 54.3%, 24 chains
   * - count by unit (make count-units on the final database)
     - 72,200 instances: 56,552 in the units, 2,558 taps, 1,143 tree
       cells, 7,084 hold buffers, 4,863 repair buffers; 417,744 fill cells
       apart
   * - clock script (make clock-report)
     - fail: 14 items over their limits, all at SS (section 3)

The scan shift, pulse and four-state checks ran on a netlist written from
the first final database with the same renaming (flow/write_netlist.tcl),
which is byte for byte the netlist of the renamed database.

5 Sign-off
==========

The sign-off command ran on the renamed database with `--record` on commit
2fc2ab6 (runs/signoff.csv). Its verdict is SIGNOFF FAIL: 24 checks pass,
slack and electrical are open, and rtl and clocks fail. The following
table gives the checks that decide the verdict.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - open, 61 of 63 items: setup met everywhere (worst +4.5 ps in func at
       SS); hold met in func and capture (worst +7.3 ps at FF); in shift
       -6.4 ps at TT (6 endpoints) and -15.7 ps at FF (21), from rx_eol and
       the other rx inputs to the rx port registers' D pins
   * - electrical
     - open, 10 of 19 items: slew over 320 ps on 3 pins at SS (351 ps), 20
       at TT (331 ps) and 27 at FF (356 ps)
   * - clocks
     - fail on one item only: the pending row of run 09 had nothing left
       under it. Every measured item passes: rx port-register skew 9.3 ps
       (limit 83 ps), core 22.5 ps (limit 44.4 ps), clock slew 59.0 ps at TT
       (limit 60 ps) over 11,680 pins
   * - rtl
     - fail: 1,415 of 11,745 registers' next states and 16 inputs of one
       tile-state file differ from the RTL, with 89 registers of the RTL and
       48 of the netlist left without a partner. The cause is not found.
       Run 08 passed this check on the frozen RTL, and run 12 passes equiv
       (synthesis to final netlist) and gatesim
   * - equiv, crossings, structure, gatesim, bench, coverage, mutants
     - pass (gatesim 14 of 14 items)
   * - routing, drc, lvs, grid, ir, power, placement, parasitics, corners
     - pass: IR drop 1.26%, power 126.2 mW at TT, DRC on 80 of 400 windows

The pending row of clocks was removed after the run, and `signoff run
--only clocks` on the same database then passed all 27 items.

The rtl check failed on a register merge. Row T1 gave the correlator two
registers loaded in SETUP with the same value, vector_length (7 bits) and
words, which equals vector_length[6:2]. Neither has a reset, and both hold
until the next SETUP, so synthesis merged words into vector_length[6:2] and
dropped vector_length[1:0], which only ever loads 0. The check found no
register of the netlist for words, and every register whose next state reads
it (cur_requested, old_requested, flight_valid, flight_old, prefer_old and the
projection RAMs' address registers) was left without a partner, which spread
through the results of the correlator to the decision and status registers.
A Yosys equivalence of the RTL against run 12's synthesized netlist, with the
flops named after their registers and the projection builder's one-hot state
mapped back to its code, proves these registers' next states as soon as the
RTL reads words from vector_length[6:2], and no register of the netlist
differs from the RTL in function.

The correlator now reads words from vector_length[6:2] (commit 467e5d0), and
no cycle changes. The check was repeated on run 12's final netlist against
that RTL, as the following table gives.

.. list-table::
   :header-rows: 1

   * - Item
     - RTL of row T1
     - RTL of commit 467e5d0
   * - registers
     - 1,415 of 11,745 differ or have no partner
     - 11,809 of 11,810 proved, 1 on random runs
   * - macros
     - 16 of 2,072 inputs differ
     - 2,072 of 2,072 proved
   * - random runs
     - not reached
     - 0 differences in 64 runs of 20,000 cycles

The remaining register (u_rx_path.gen_stream[1].u_stream_acc.current[52])
rests on the random runs, as the check's note says. With the row of rtl
removed from signoff/pending, `signoff run --only rtl` passes 7 of 7 items.

On the new RTL the bench passes 13 of 13 items with 2,610 correlation and 14
stuck latency cycles as before, coverage is 99.2% of lines and 97.8% of
branches, mutants catch 28 of 30 and 20 of 20 with survivors 19 and 29 as
before, and `make formal` proves both equivalent. A new synthesis of this RTL
has the same flip-flops by name as run 12 and 71 more cells (19,495.2 against
19,485.1 um2), so run 12's layout was not rebuilt from it.

6 Not run
=========

`make signoff` was not run from a clean checkout, which takes a rebuild of
about 2.5 hours from synthesis. The views were written from run 12's
final database (`make views`); the three SS Liberty models missed the load
check's 2 ps tolerance by up to 0.86 ps at four apb_prdata outputs, and
every other view loaded. Section 7 gives the cause and the fix.

7 Port slack of the timing models
=================================

The SS models read four apb_prdata outputs (bits 17, 19, 22 and 25) 2.01 to
2.87 ps less setup slack in the small top than in the block, over the 2 ps
tolerance at all four in func and shift and at three in capture. The
models were not at fault. Timed again in a fresh session with the mode's
SDC and the SS SPEF and no derates, the block gives 3901.78 ps at
apb_prdata[17] (arrival 462.18 ps), 0.24 ps below the top, while the block
figure handed to the check was 3904.03 ps.

That figure was taken in the same session as the model, after
write_timing_model. The model writer takes the output loads (4 fF) off
while it times the block, and the parasitics it reduces in that pass keep
no load at the ports once the loads are put back. A fresh session that
times the block first with no output load and then with 4 fF reproduces
the handed-over figures exactly (3904.035 ps at apb_prdata[17], 3906.001 ps
at apb_prdata[19]), and reading the SPEF again brings them back to 3901.781
and 3902.741 ps. The error in the block's figure was largest at SS (3.26
ps), and the TT and FF models passed only because it was smaller there (2.24
and 1.67 ps). The other suspects were ruled out. The clock port's driving
cell is left out on both sides, each model holds one corner, the top's 4 fF
lies inside the load axis of the tables (1.44 to 92.16 fF), and no STA-1652
warning was logged. The models are byte for byte the same before and after
the fix.

flow/views_liberty.tcl now reads the SPEF again after the model and before
it takes the block's port slack. The following table gives the load check
of every model before and after, from `make views` on run 12's final
database with VIEWS_THREADS=2. `make views-cases` still sees each check
reject its spoiled copy.

.. list-table::
   :header-rows: 1

   * - Model
     - Largest gap before (ps)
     - Largest gap after (ps)
     - Output hold gap after (ps)
   * - func SS
     - 2.86, failed
     - 0.40
     - 34.68
   * - func TT
     - 1.86
     - 0.38
     - 25.44
   * - func FF
     - 1.28
     - 0.39
     - 21.28
   * - shift SS
     - 2.87, failed
     - 0.39
     - 34.68
   * - shift FF
     - 1.29
     - 0.38
     - 21.34
   * - capture SS
     - 2.86, failed
     - 0.40
     - 34.68
   * - capture FF
     - 1.29
     - 0.38
     - 21.28

Block setup slack at the outputs moved down by up to 3.26 ps at SS, 2.24 ps
at TT and 1.67 ps at FF, and block output hold slack up by up to 2.74 ps at
SS. The reference clock arrivals did not change.
