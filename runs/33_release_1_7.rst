.. ----------------------------------------------------------------------------
.. 33_release_1_7.rst : run 33, release 1.7 rebuilt, and the rtl check under load
.. ----------------------------------------------------------------------------

==========================================
Run 33: release 1.7 and the rtl check
==========================================

1. Run
------

Run 32's build folder was on a build machine that has since been replaced,
so release 1.7 was built again. Run 33 is `make finish THREADS=8
BACKEND_THREADS=12` in a clean clone at commit 4a3966b with an empty build
folder, started at 12:12. Commit 4a3966b has the RTL and flow of 4d83a6d,
the commit of runs 31 and 32.

2. The rtl check under load
---------------------------

Run 32's record (section 3) left open why the sign-off's rtl check fails in
whole runs and passes alone on the same final database. Six runs of the
check on copies of run 33's floorplan database and synthesised netlist
(a build folder of copies, given by `-D build=`) now show the cause: the
check's result depends on the load of the machine, and the sign-off's
patience does not change it. Every run ran under `nice -n 19` beside run
33's flow, which kept 8 to 12 threads busy (global placement to detailed
routing):

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 47

   * - Run
     - Command (`signoff run signoff/rocroi_ffd.toml ...`)
     - patience
     - rtl
   * - a
     - `--only equiv,rtl -j 4`
     - 4
     - PASS, 7 of 7, 621 s
   * - b
     - `--only equiv,rtl -j 4`, beside a
     - 12
     - PASS, 7 of 7, 625 s
   * - c
     - `--only rtl -j 14`
     - 4
     - PASS, 7 of 7, 639 s
   * - d
     - `--only rtl -j 14`, beside c
     - 12
     - PASS, 7 of 7, 641 s
   * - e
     - `--only rtl,bench,mutants,gatesim -j 6`
     - 4
     - FAIL, 4 of 6, 5,061 s: 1,143 of 11,798 registers and 16 of 2,072
       macro inputs differ; 73 registers of the RTL and 37 of the netlist
       without a partner, 292 undecided
   * - f
     - `--only rtl,bench,mutants,gatesim -j 6`, beside e
     - 12
     - FAIL, 4 of 6, 5,172 s: 1,146 of 11,798 registers and the same 16
       macro inputs differ; the same 73 and 37 registers without a
       partner, 290 undecided

The passing runs prove all but the same two points as run 32's single-check
runs (push_record[53] and u_rx_path.gen_stream[0].u_stream_acc.current[51],
which pass 64 random runs of 20,000 cycles). The failing runs e and f name
the same first registers and macro inputs as run 32's whole runs
(cut_q, flag_collect, the tile state file's raddr_in), and leave the same
kinds of registers without a partner (u_decision.shift_valid, the column
buffers' rd_bin and the rest that synthesis re-encoded or merged). So the
failure of the whole runs is reproduced on a database that passes alone,
by load alone, and a patience of 12 fails it as a patience of 4 does.

A poll of the check's folder every 2 s shows where the runs part. Runs c and
d make the same series of ABC calls with a conflict limit of 100, the last
on a 1.59 MB AIG, and then one call with a limit of 3,000 on a 78 KB AIG,
within 4 minutes. Under load in runs e and f the calls take up to 5.5
minutes each, the series departs from c's after its tenth call (an AIG of
11,709 bytes where c had 14,343), runs for 75 minutes, and ends with its
limit-3,000 call on a 79 KB AIG and the failure.

In runs e and f the gatesim item final/test=config failed too ("evt_valid
or evt_data changed 1 times in shift mode with evt_ready low"). That is
an effect of the floorplan database, not of the netlist: its scan flops are
swapped but not yet stitched, so the bench finds no chains at scan_out,
takes it for the RTL and expects the event port to hold still in shift
mode. The whole runs below judge the final database, whose chains are
stitched. Runs e and f were stopped after the rtl check.

The earlier whole runs agree with this reading. Those that passed the rtl
check ran at `-j 8` (the --record runs of runs 24, 26, 29 and 30,
from make signoff's default thread count) or `-j 6` and `-j 8` (the
release runs of runs 24, 26 and 29), and run 31's release run passed at `-j 7` beside its
--record run, which failed at `-j 7`. Those that failed ran at `-j 14`
and `-j 12` (run 32) or beside another whole run (run 31).

The check is the sign-off command's own. It is not edited, wrapped,
skipped, waived or narrowed here, and its patience stays at 4, since 12
changed nothing. The whole runs of this release are run at `-j 8`, with no
other run on the machine.
