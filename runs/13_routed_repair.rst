.. ----------------------------------------------------------------------------
.. 13_routed_repair.rst : second repair of run 12's routed database
.. ----------------------------------------------------------------------------

======================================
Run 13: repair of the routed database
======================================

Run 13 takes run 12's routed database (route.odb, the netlist of the RTL of
design-review row T1) through the reworked repair stage (flow/eco.tcl of
commit cc98cec), a first finish and sign-off, and then through the new fix
stage and the finish stage again (section 6), all at 8 threads with `make
finish BACKEND_THREADS=8` and the earlier stages taken from run 12. The sign-off
command then ran on the final database, against the RTL of commit 467e5d0,
whose correlator reads its word count from the vector length register. The
rtl check proves the netlist against that RTL, since the netlist of run 12
already held the merged register. Figures are at SS with the flow's
derates unless they say otherwise.

1 Causes and fixes
==================

Run 12's sign-off left two classes open, hold in shift mode at the rx input
ports and signal slew at TT and FF. Both were missed by the repair on the
routed database, not by the earlier stages.

The shift-mode port budgets (constraints/flow_shift_ports.sdc) take their
reference pin from the clock arrivals at the moment they are read. The
repair read them before the extraction, so the reference came from
estimated arrivals, and the paths from rx_eol and the other rx inputs to
the rx port registers looked met. Read on the extracted database, with the
SPEF read again afterwards, the same session shows -19.3 ps at FF on
rx_eol, a little worse than sign-off's -15.7 ps, and the repair fixes it.

The worst slew of run 12 sat on one net, net7226: a BUFx24 driving 94 select
inputs of the correlator's window in a 30 x 10 um area, routed with 9.6 kohm
of wire in 303 segments. It read 314.5 ps at SS in the repair's own
extraction before repair, yet the repair left it, because repair_design
judges slew on global-route estimates of the wire, not on the routed wire.
The FF libraries' larger input pins (55.8 to 80.6 fF on this net, against
46.4 to 67.0 fF at SS) raise it to 356 ps at FF. The fix splits each
net of 24 loads or more whose extracted slew passes 80% of the limit into
groups of 24 loads by position, each behind a BUFx12f at its centre, before
the repair. A fanout limit of 32 on the whole routed database was tried first
and rejected (table below).

Hold buffers now keep 10 ps of setup. Without that margin the repair put a
second buffer on evt_ready, whose path to the event register missed setup
by 1.9 ps after the reroute.

2 Trials and result
===================

The following table compares the trials on run 12's route.odb. Each ran the
whole stage, reroute included, and its figures are the stage's own after
extraction.

.. list-table::
   :header-rows: 1

   * - Repair
     - Cells changed
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Slew misses at SS
   * - run 12 (budgets read before the extraction)
     - 2,656 (2,648 hold buffers)
     - +12.6
     - +0.3
     - 3
   * - budgets read on the extracted database, 20% slew margin
     - 2,711 (73 slew, 2,628 hold buffers)
     - -1.9 (evt_ready)
     - +4.6
     - 31, all on net7226 (360.9 ps)
   * - as above, with a fanout limit of 32
     - 3,416 (776 buffers in 595 nets)
     - -85.6
     - +5.2
     - 217
   * - run 13: slow nets split, hold buffers keep 10 ps of setup
     - 2,722 (18 split, 66 slew, 2,305 hold buffers)
     - +3.3
     - +4.6
     - 0

Run 13 split seven nets, net7226 (94 loads, 314.5 ps at SS) among them, and
the correlator gate copies' enable net (55 loads, 303.0 ps). The detailed
route took 1,777 s and left no router violation. The first final database holds
72,279 instances besides 417,471 fill cells, and its routed wires on M2 to
M7 are drawn, after the fix stage, in doc/images/route_run13.png (the finish stage's picture).

3 Clock trees
=============

The reroute moves the clock wires as well. The following table gives the
clock script's figures on the final database (`make clock-report`), func
mode unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - Domain
     - Skew at SS (ps)
     - Insertion at SS (ps)
     - Insertion in shift at SS (ps)
     - Tree at SS / FF (ps)
   * - core
     - 69.3 (registers 54.2)
     - 377.3
     - 421.4 (feed 100.0)
     - 296.5 / 213.4
   * - rx
     - 52.1 (registers 44.1)
     - 352.1
     - 374.2
     - 249.2 / 182.6
   * - apb
     - 17.4
     - 195.3
     - 258.4
     -

Skew stays within 80 ps in every domain, mode and corner. The script lists
17 items over their limits, three more than run 12: the core tree at FF now
reads 213.4 ps against the plan's 210 ps, in each mode.

4 Own checks on the final netlist
=================================

The pulse check, the scan shift simulation (24 chains, 11,616 flops, 6,864
bits compared) and the four-state check of the final netlist pass. The
count by unit ran on the final database.

5 First sign-off
================

The sign-off command ran on the first final database with `--record` on commit
d1f4a49, with the slack and electrical rows taken off the pending list
(runs/signoff.csv). Its verdict is SIGNOFF FAIL: 27 checks pass and slack
fails. The following table gives the checks that decide the verdict.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - fail, 59 of 63 items: setup -7.9 ps in func and capture at SS on 2
       endpoints (evt_ready to evt_data[6]_reg/D, by 13.2 ps in all), met at
       TT (+136.9 ps) and FF; hold met in func and capture (worst +7.0 ps at
       FF); in shift -4.8 ps at TT (scan_in[16] to push_record[27]_reg/SI, 2
       endpoints) and -14.7 ps at FF (scan_in[15] to
       u_tile_fifo.entry[9][39]_reg/SI, 3 endpoints)
   * - electrical
     - pass, 19 of 19 items: worst slew 285.8 ps at SS, 271.7 ps at TT,
       277.8 ps at FF
   * - clocks
     - pass, 27 of 27 items: rx port-register skew 9.7 ps at SS (limit 83
       ps), core 25.8 ps (limit 44.4 ps), clock slew 58.5 ps at TT (limit 60
       ps) over 11,680 pins
   * - rtl
     - pass against the RTL of commit 467e5d0; 1 of 37,379 compare points
       rests on 20,000 random cycles
   * - equiv, crossings, structure, gatesim, bench, coverage, mutants
     - pass (gatesim 14 of 14 items, coverage 99.2% of lines and 97.8% of
       branches, mutants 28 of 30 and 20 of 20)
   * - routing, drc, lvs, grid, ir, power, placement, parasitics, corners
     - pass: IR drop 1.26%, power 126.2 mW at TT, DRC on 80 of 400 windows

The two scan_in paths end at chain heads clocked from the rx tree, 40 ps
later than the register that gives the shift budgets their reference. The
flow's constraints set those budgets before any extraction, so the repair
judged them against estimated arrivals, as it had judged the rx data ports
in run 12. The worst setup reads 11.2 ps worse in sign-off (-7.9 ps) than
in the repair's own extraction (+3.3 ps).

6 Fix stage
===========

The fix stage (flow/eco_fix.tcl, commit fc9f504) starts from the repaired
database and its extraction, reads the port budgets again on the extracted
database (now with the scan ports), sizes for setup with a 10 ps margin,
adds hold buffers with a 12 ps margin and 1% cap, and routes again. It
changed 162 instances, and the final database holds 72,439 instances
besides 417,084 fill cells. The detailed route took 1,658 s and left no router
violation. Its own extraction reads +1.8 ps of setup at SS (+3.3 ps before)
and +8.5 ps of hold at FF, with no slew miss. The finish stage then wrote
the final database from it.

The sign-off command ran on that database with `--record` on commit
613faab (runs/signoff.csv now holds its figures). Its verdict is SIGNOFF
FAIL, and slack is the only failing check: its 63 timing items all pass in
every mode and corner, and it failed on its pending row alone, which had
nothing left under it. With the row removed, `signoff run --only slack` on
the same database passes all 63 items. The following table compares the
worst figures.

.. list-table::
   :header-rows: 1

   * - Item
     - First final database
     - After the fix stage
   * - setup, func and capture at SS
     - -7.9 ps (evt_ready to evt_data[6])
     - +5.6 ps (history bank select)
   * - setup at TT and FF, and in shift
     - met
     - met (+146.8 ps at TT, +312.0 ps in shift at SS)
   * - hold in func and capture
     - +7.0 ps at FF
     - +7.6 ps at FF
   * - hold in shift
     - -4.8 ps at TT, -14.7 ps at FF (5 scan_in endpoints)
     - +15.5 ps at TT (scan_in[2]), +7.6 ps at FF
   * - slew, worst over the corners
     - 285.8 ps
     - 304.3 ps (apb_prdata[8]_reg/SE at SS)
   * - clock slew at TT, rx port-register skew
     - 58.5 ps, 9.7 ps
     - 59.3 ps, 10.1 ps
   * - core clock skew at SS (own clock script)
     - 69.3 ps
     - 73.3 ps (insertion 381.2 ps in func, 425.6 ps in shift)

The remaining checks (rtl, equiv, crossings, structure, gatesim, bench,
coverage, mutants, routing, drc, lvs, grid, ir at 1.26%, power at 126.3 mW,
placement, parasitics, corners, clocks, electrical) pass again, 27 in all,
and the own checks on the final netlist (pulse check, scan shift
simulation, four-state check) pass. The clock script lists 17 items over
their limits, the same as before the fix stage.

Each full reroute moves the clock wires too. The core skew at SS has grown
from 65.1 ps (run 12) to 69.3 ps and 73.3 ps over the two reroutes, and the
clock slew at TT stands at 59.3 ps against 60 ps, so a further repair
should keep the clock nets' wires.

7 Run 14
========

Run 14 took the RTL of commit 467e5d0 through the whole flow of commit
b26bfe2 at 4 threads. Its first attempt, at commit cc0e829, was stopped in
global placement: the second timing-driven pass of the placer, at 20%
overflow, inserted 1,534 buffers, after which the wire length rose from
4.7e5 to 1.3e7 um and the overflow stayed near 0.45 for 2,000 iterations.
With one timing-driven pass, at the start, placement ended at 18.5%
overflow after the placer's own revert, and detailed placement met +23.4 ps
with 65,345 instances (the fanout limit of 32 at placement adds about 1,500
buffers). The tree and its repair met +11.5 ps of setup and -5.6 ps of hold
at FF. Global routing had no overflow but read -329.3 ps of setup at SS
before repair, against -64.0 ps in run 12, and the legalizer then failed on
two of the repair's wire buffers (DPL-0036). The cause is not yet found, and
the run stopped there.
