.. ----------------------------------------------------------------------------
.. 18_slew_repair.rst : run 18, slew on the extraction and the clock leaf repeater
.. ----------------------------------------------------------------------------

============================================================
Run 18: slew mended on the extraction, a clock leaf repeater
============================================================

1. Run
------

Run 18 is `make signoff THREADS=4 BACKEND_THREADS=8 SIGNOFF_FLAGS=--record`
in a clean clone of commit ed719f0. Its build folder is a copy of run 17's:
the stage fingerprints are taken over the content of each stage's inputs,
and the inputs of every stage up to the repair stage are the same in both
commits, so make starts at the fix stage (flow/eco_fix.tcl) from run 17's
repair-stage database. The changes against run 17 are the fix stage and the
threshold stage (flow/eco_vt.tcl, with its corrected swaps of commit
3269026).

2. Diagnosis
------------

Run 17's sign-off failed electrical on two pins and clocks on six register
clock pins (section 8 of run 17's record). Each was traced on run 17's
databases with the flow's own extraction, which gives the same slews as
sign-off to 0.1 ps (fanout7785/A 375.7 ps at SS, the six clock pins 75.2 to
75.8 ps at TT):

* fanout7785/A is the far load of net5060: a BUFx5 in LVT at (148, 9) um
  drives a near buffer and, 92 um away, fanout7785 at (240, 5) um, through
  43.4 fF of wire. The driver's output is at 108 ps and the far pin at
  375.7 ps at SS, so the wire sets the slew. The pin was already at 348.2 ps
  on the repair stage's extraction, before the fix stage. The fix stage's
  slew repair (`repair_design -slew_margin 20`) found 38 violations there
  but judges each net by wire load models (EST-0027: no estimated
  parasitics on a routed database), so it saw no slew on this net and left
  it.
* gen_stream[1].u_col_buffer.commit_reg/D is the only load of a NOR2x1 in
  RVT, 25 um away through 19 fF of wire. The driver's output is at 313.5 ps
  and the pin at 321.6 ps, so the driver sets the slew. It read 317.5 ps on
  the repair stage's extraction, and the fix stage's reroute added 4 ps.
* The six clock pins are rx registers at (151, 27) um on clock_split_5_net,
  25 um from the net's BUFx16f driver, whose other nine registers lie beside
  it at 20 ps. The branch to the six is routed on M2 to M4. The driver's
  output is at 14.6 ps at TT, so the wire sets the slew, and the balance's
  swap of the driver to its slow twin (BUFx16f in LVT) did not cause it: a
  faster twin would not bring the pins under 60 ps. The pins were at 76.3 ps
  at SS on the repair stage's extraction already.

The SRAM clock pins read up to 102 ps at TT in the same listing. Sign-off's
clock slew limit counts register clock pins; the SRAM views set no limit
there, and sign-off electrical passed them.

3. Fix
------

Commit ed719f0 changes two stages.

The fix stage mends slew by its cause on the extraction it reads, before its
own repair:

* Register clock pins over 58 ps at SS (CLOCK_REPEATER_SLEW_PS) get one
  BUFx16f in SLVT on their net, at their centre, which drives them alone.
  On run 17's leaves 58 ps at SS is 54 to 56 ps at TT. The stage fails if it
  reads no register clock pin at all.
* A signal pin over 80% of the 320 ps limit whose slew is more than 100 ps
  above its driver's output gets a BUFx4f in SLVT halfway between the driver
  and the slow loads, which drives those loads. Where the driver's own
  output is over 80% of the limit, the driver takes its SLVT flavour.

The threshold stage, which routes nothing, then swaps the driver of any pin
still over 310 ps to its SLVT flavour where the driver's output is within
50 ps of the pin, that is, where the driver sets the slew.

On run 17's repair-stage database the fix stage's new steps (a trial session
that stops before the reroute) gave one clock leaf repeater, for the six
registers of clock_split_5_net at 76.3 ps at SS, seven wire splits (net5060
at 348.2 ps among them) and nine driver swaps (commit_reg/D's NOR2x1 at
309.0 ps among them), and the following slew repair found 22 violations
against 38 before. On run 17's fix-stage database the threshold stage's new
step swapped commit_reg/D's driver and left one pin over the limit of two,
fanout7785/A, whose wire only the fix stage can split.

4. Fix and threshold stages of run 18
-------------------------------------

The following table gives each stage's own extraction (stage logs), with
run 17's figures for the same stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Pins over the slew limit
     - Notes
   * - repair stage (run 17's database)
     - -18.0 ps
     - -2.5 ps
     - 1
     - the fix stage's starting point in both runs
   * - fix stage, after its reroute
     - -24.0 ps (run 17: -23.5 ps)
     - +8.2 ps (run 17: +8.7 ps)
     - 0 (run 17: 2)
     - one raw clock repeater, one clock leaf repeater (six registers), 7 wire splits, 9 driver swaps, 22 nets repaired for slew (39 buffers; run 17: 38 nets, 50 buffers), 26 cells sized, 269 hold buffers, 350 instances changed, reroute 4,396 s, 0 router violations
   * - threshold stage
     - +1.7 ps (run 17: +2.1 ps)
     - +4.3 ps (run 17: +5.2 ps)
     - 0 (run 17: 2)
     - 60 swaps, 6 of them capture registers, no slew swap needed, no net without its wire

5. Sign-off
-----------

Finish took the threshold stage's database to the filled, streamed layout
(404,316 fill cells), and the sign-off command ran from there with
`--record`. Its verdict (report lines, 4,194 s):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 560 s
   PASS  parasitics   3 of 3 items passed, 1908 s
   PASS  electrical   19 of 19 items passed, 1908 s
   PASS  slack        63 of 63 items passed, 1913 s
   PASS  power        5 of 5 items passed, 2325 s
   PASS  clocks       27 of 27 items passed, 3285 s
   PASS  gatesim      14 of 14 items passed, 3561 s
   PASS  drc          3 of 3 items passed, 3602 s
   PASS  ir           2 of 2 items passed, 3622 s
   PASS  routing      6 of 6 items passed, 3666 s
   PASS  rtl          6 of 6 items passed, 3990 s
   PASS  mutants      2 of 2 items passed, 4194 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rocroi_ffd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table gives the items that the closure was about.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 18
     - Run 17
   * - setup, func and capture at SS
     - +1.7 ps (expected_column[0]_reg of history 3 to pop_record[26]_reg)
     - not valid (173 open nets)
   * - hold at FF, every mode
     - +5.1 ps (pop_record[35]_reg to a history record register's scan input)
     - not valid
   * - slew, worst pin
     - 266.9 ps at SS (place4504/A), 0 pins over
     - 375.6 ps, 2 pins over
   * - clock slew at TT
     - 50.6 ps (a history write-data register), 0 of 11,680 pins over
     - 75.8 ps, 6 pins over
   * - port-register skew at SS
     - core 14.7 ps (limit 44.4 ps), rx 2.3 ps (limit 83.3 ps)
     - 
   * - IR drop, static
     - VDD 1.26% (8.82 mV), VSS 1.17% (8.16 mV)
     - not run
   * - power on run test=workload at TT
     - 126.3 mW
     - 

The setup figure equals the threshold stage's own (+1.7 ps), and hold at
FF reads 0.8 ps better than the stage's +4.3 ps. The bench runs took 68 s
in all (the sign-off note), against the 40 s aim of the pending list.

6. Own checks
-------------

`make signoff` runs the project's own checks after the sign-off command.
On run 18 they gave:

* Floorplan check: it stopped with a Tcl error, which its recipe sent to
  /dev/null, so `make` showed no reason. Run again, it read "couldn't open
  build/rocroi_ffd/synth_stat.txt": the build folder copied from run 17
  lacked synthesis's statistics file, which the check reads for the
  synthesized area. The file was taken from run 16's build, whose synthesis
  netlist and placement database are byte for byte those of run 18 (equal
  MD5 sums), and `make check-floorplan check-place count xcheck` then
  passed: 51.7% utilization at start, 55.1% placed, 24 chains with all
  11,616 scan flops. The recipe now keeps the standard output and shows its
  error lines on a failure; with the file removed it printed the line above
  and failed.
* Placement check: pass (no unconstrained endpoint, 22 macros, supplies and
  power grid connected). Count: 64,539 placed instances, 6.0% SLVT placed;
  on the final database 74,170 instances (fill apart) and 6.5% SLVT.
* Four-state reset check on the RTL and on the final netlist: pass.
* Pulse check without delays on the final netlist: pass.
* Clock script: fails on 11 items at SS (the insertion delay of the pending
  list; section 9.7 of the specification gives the figures).
* Scan shift simulation on the final netlist: pass, 24 chains, 6,864 bits
  compared.
* Delayed pulse check (SDF of the sign-off extraction at SS and FF): pass in
  436 s. The narrowest core_clk pulses are 408.1 ps high and 358.3 ps low
  at SS against the 355.2 ps runt limit, with spacing of one period, where
  run 16 failed at 353.3 ps low.

7. Views
--------

`make views -j 3` ran on run 18's final database in the same clone while the
sign-off command ran, and every view passed its load check: the GDS in
KLayout, the abstract with each of the seven timing models in a small top
(port slacks within 0.42 ps of the block's), the netlist with the SPEF of
each corner in OpenSTA, and the physical netlist in OpenROAD (0 supply pins
open). The integration notes, section 8, list them.

8. What is open
---------------

The sign-off command passes on run 18. The clock script still finds the
core insertion delay at SS over 350 ps (355.1 ps in func, 398.3 ps in
shift), which stays on the pending list. The setup margin at SS is +1.7 ps.
The run's build folder reused run 17's stages up to the repair stage, so no
sign-off has run from an empty build folder on this commit.
