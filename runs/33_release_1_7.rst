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
folder (12:12 to 16:12, 4 h 0 min). Commit 4a3966b has the RTL and flow
of 4d83a6d, the commit of runs 31 and 32. The flow took 76 minutes longer
than run 32's, since the single-check runs of section 2 ran beside its
placement and routing (detailed route 4,721 s against 2,129 s).

Run 33 repeats run 32 in every stage figure:

=========================  ====================  ====================
Stage                      Run 32                Run 33
=========================  ====================  ====================
cells after synthesis      62,112                62,112
placed instances           64,360                64,360
SLVT share, placed         6.13%                 6.13%
global route, SS / FF      +5.0 / +4.9 ps        +5.0 / +4.9 ps
first repair               -3.1 / -6.5 ps        -3.1 / -6.5 ps
fix stage                  +10.8 / +6.3 ps       +10.8 / +6.3 ps
closing stages             +11.1 / +6.3 ps       +11.1 / +6.3 ps
router violations          0 in every route      0 in every route
=========================  ====================  ====================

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

3. The --record run
-------------------

`make signoff SIGNOFF_FLAGS=--record` ran in the clone of the flow at commit
3bbd550 (the flow and RTL of 4a3966b, the pending list empty) from 16:12,
at make's default of eight jobs (`-j 8`) and with no other run on the
machine. Every stage was up to date, so make went straight to the
sign-off command. By 17:54 it had passed 25 checks, among them equiv
(163 s), lvs, grid, parasitics, slack (63 of 63), clocks, power, ir, drc,
routing, bench (17 of 17), coverage and gatesim (22 of 22, so the bench
passes on the final netlist with test=config as it now stands), and it had
failed the rtl check as run 32's whole runs did:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 6078 s
           fail registers: 1110 of 11797 registers' next states differ from the RTL: u_core_path.cut_q[0], u_core_path.cut_q[2], u_core_path.cut_q[3], u_core_status.flag_collect[0], u_core_status.flag_collect[2] and 1105 more
           fail macros: 16 of 2072 macro inputs differ from the RTL: u_rx_path.u_tile_state.gen_half[1].u_file.u_macro/raddr_in[0], ...
           note: 75 registers of the RTL have no partner: u_core_path.u_decision.shift_valid[2], ... and 70 more
           note: 39 registers of the final netlist have no partner: gen_stream[1].u_col_buffer.rd_bin[0], ... and 34 more

Its list of points not proved holds the same 114 registers without a
partner as run 32's, 286 undecided and 11 that differ. So `-j 8` fails the
check on this release as `-j 12` and `-j 14` did.

A poll of the rtl check's folder every 2 s shows how slowly the check's
solver calls go. Each call's input (abc.aig and its command, with a
conflict limit of 100) is written when the call starts, and its result
(abc.log, abc.cases) minutes later. From 16:35 to 17:31 the calls took 4
to 11 minutes each (started at 16:35, 16:40, 16:46, 16:53, 17:01, 17:05,
17:11 and 17:23), where alone the whole series of calls takes under 4
minutes, and their inputs (9,214 to 20,034 bytes) already differ from the
series that run c of section 2 made. That is the pattern of runs e and f
of section 2, which failed. A sample of the machine's processes every 15 s
from 16:38 to 16:48 never found the solver running, while 3 to 8 bench
simulations of the gatesim and mutants checks ran, and each of the two
results that came in that time appeared within 11 s of a bench or grid
process ending: the calls seem to wait for one of the run's job slots.

With rtl failed the run cannot pass. Its mutants, faults, goals and record
checks were still running when the session's time ran out, and it was
stopped with it before its verdict line. The own checks of make signoff,
the release run and `make views` were not run on run 33's database.

4. Open
-------

* Release 1.7 is not signed off. The rtl check fails whenever the sign-off
  command runs it beside its own simulations at a high enough load (run
  31's --record run, run 32's two whole runs, runs e and f, and run 33's
  --record run at `-j 8`, the thread count of the whole runs that passed
  it up to release 1.6), and passes alone on the same database. A patience
  of 12 did not change that. The check stands in signoff/pending.
* A synthesis that keeps each register's RTL name and encoding, so that
  the check needs no search to pair them (the sign-off's guide names
  splitnets and rename before dfflibmap; flow/synth.tcl already runs both,
  and the registers left without a partner are, going by their names, ones
  that synthesis re-encoded or merged), was not tried. It needs a new
  layout.
* The pending row's reason starts with 'tool:', since the check's verdict
  on one database depends on what its run does beside it. No check of the
  project's own stands in; the stand-in is the same check run alone on the
  same database, which passed on run 32's final database (runs/32_release_1_7.rst,
  section 3) and on run 33's floorplan database (section 2).
