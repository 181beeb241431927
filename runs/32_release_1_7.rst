.. ----------------------------------------------------------------------------
.. 32_release_1_7.rst : run 32, release 1.7 rebuilt, and its rtl check
.. ----------------------------------------------------------------------------

==========================================
Run 32: release 1.7 rebuilt
==========================================

1. Run
------

Run 31's build folder, with its sign-off folders and their logs, was on a
build machine that has since been replaced, so release 1.7 was built again.
Run 32 is `make finish THREADS=8 BACKEND_THREADS=12` in a clean clone at
commit 0193966 with an empty build folder (22:41 to 01:25, 2 h 44 min).
Commit 0193966 has the RTL and flow of 4d83a6d, the commit of run 31, and
the bench of 989d44e. The machine ran nothing else but the single-check
runs of section 3.

Run 32 repeats run 31. Every stage figure that run 31's record gives is the
same, the unit picture (`make unit-image UNIT_IMAGE_DB=build/rocroi_ffd/eco_size.odb`)
is the same file byte for byte, and the --record sign-off run rewrote
runs/signoff.csv with the same figures to the last digit (git diff empty).

=========================  ====================  ====================
Stage                      Run 31                Run 32
=========================  ====================  ====================
cells after synthesis      62,112                62,112
placed instances           64,360                64,360
SLVT share, placed         6.13%                 6.13%
global route, SS / FF      +5.0 / +4.9 ps        +5.0 / +4.9 ps
first repair               -3.1 / -6.5 ps        -3.1 / -6.5 ps
fix stage                  +10.8 / +6.3 ps       +10.8 / +6.3 ps
closing stages             +11.1 / +6.3 ps       +11.1 / +6.3 ps
router violations          0 in every route      0 in every route
detailed route             2,507 s               2,129 s
=========================  ====================  ====================

2. Sign-off
-----------

`make signoff SIGNOFF_FLAGS=--record BACKEND_THREADS=14` ran in the clone
of the flow with no other sign-off run on the machine (the command from
01:33 to 02:45, the own checks to 03:06; `make views` ran beside its last
40 minutes, section 5). It gave SIGNOFF FAIL on the rtl check alone, with
every own check passing:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 3860 s
           fail registers: 1107 of 11797 registers' next states differ from the RTL: u_core_path.cut_q[0], u_core_path.cut_q[2], u_core_path.cut_q[3], u_core_status.flag_collect[0], u_core_status.flag_collect[2] and 1102 more
           fail macros: 16 of 2072 macro inputs differ from the RTL: u_rx_path.u_tile_state.gen_half[1].u_file.u_macro/raddr_in[0], ...
           note: 75 registers of the RTL have no partner: u_core_path.u_decision.shift_valid[2], u_core_path.u_decision.shift_valid[1], u_core_path.u_decision.shift_valid[0], gen_stream[3].u_col_buffer.rd_bin[1], gen_stream[3].u_col_buffer.rd_bin[0] and 70 more
           note: 39 registers of the final netlist have no partner: gen_stream[1].u_col_buffer.rd_bin[0], gen_stream[1].u_col_buffer.rd_bin[1], gen_stream[2].u_col_buffer.rd_bin[0], gen_stream[2].u_col_buffer.rd_bin[1], gen_stream[3].u_col_buffer.rd_bin[0] and 34 more
   SIGNOFF FAIL rocroi_ffd (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

`signoff run signoff/rocroi_ffd.toml --release --out build/so_release -j 12`
ran after the --record run's sign-off command, on the same build folder,
with the record that it wrote (02:53 to 04:17; the --record run's own checks
and, to 03:05, the single-check run with equiv of section 3 ran beside its
start). It failed the same check in the same way:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 4365 s
           fail registers: 1113 of 11797 registers' next states differ from the RTL: u_core_path.cut_q[0], u_core_path.cut_q[2], u_core_path.cut_q[3], u_core_status.flag_collect[0], u_core_status.flag_collect[2] and 1108 more
           fail macros: 16 of 2072 macro inputs differ from the RTL: u_rx_path.u_tile_state.gen_half[1].u_file.u_macro/raddr_in[0], ...
           note: 75 registers of the RTL have no partner: u_core_path.u_decision.shift_valid[2], ... and 70 more
           note: 39 registers of the final netlist have no partner: gen_stream[1].u_col_buffer.rd_bin[0], ... and 34 more

Every other check passed, the record 18 of 18 against the figures that
the --record run wrote, and the run ended at 04:17:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rocroi_ffd (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.7 is therefore not signed off.

3. The rtl check
----------------

Run 31's --record run failed the rtl check with 1,109 registers and the
same 16 macro inputs, and its release run, beside it, passed the check on
the same netlist. Its folder and logs are lost with the machine, so what
it read cannot be shown from them. Run 32's --record run, with no other
sign-off run on the machine, gives the same failure from the same inputs,
and shows where it comes from.

The failing check read the committed sources. Its report records a hash of
each of the 35 sources that it read (design.json, rtl/, sim/, constraints/,
signoff/), and each equals the file at commit 0193966. A poll of those files
every 5 s during the run saw no change. The check reads the RTL from rtl/
of the folder where the command runs (its read command is
`cd /work/r32 && yosys -q -s .../rtl/read_slang-written/read.ys`, whose
read_slang line lists rtl/ffd_pkg.sv to rtl/rocroi_ffd.sv).

The final netlist matches the RTL. The same check, run alone on the same
final database (`signoff run signoff/rocroi_ffd.toml --only rtl -j 2`,
with a build folder of copies, md5 of final.odb equal), passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 448 s
           note: not a full proof: 2 of 37514 compare points rest on 20000 random cycles (push_record[53], u_rx_path.gen_stream[0].u_stream_acc.current[51])

Alone it pairs 11,855 registers and proves all but those two, which pass
64 random runs of 20,000 cycles. It passed the same way on the databases
after the floorplan (474 s), the tree (464 s), the detailed route (533 s)
and the first repair (511 s), and together with the equiv check
(`--only equiv,rtl`: equiv 6 of 6 in 92 s, rtl 7 of 7 in 650 s).

In the whole run the check pairs only 11,797 registers. Its list of points
not proved (points.txt) holds 114 registers without a partner (75 of the
RTL, 39 of the netlist), 1,096 registers listed as unmatched, 289
undecided and 11 that differ. The registers without a partner are, going
by their names, ones that synthesis re-encoded or merged: the 16 bits of u_tile_fifo.rd_select
on each side, the state bits of u_proj_build, the binary pointers of the
column buffers and the tile FIFO, the read and write addresses of one tile
state file (hence its 16 macro inputs), and u_decision.shift_valid. The 11
that differ are cut_q[0], [2] and [3] of the core path, flag_collect and
held_flag [0], [2] and [3] of the core status crossing, shift_valid and
correlation_pending. The check passes all of them alone on the same
netlist, so the difference that the whole run finds comes from the
registers that it leaves unpaired, not from the logic. cut_q takes the
history and projection records' INCOMPLETE (engine_incomplete), and
flag_collect and held_flag take the core's INCOMPLETE, which includes it;
the projection builder's state bits are among the unpaired registers.
Whether the whole runs of release 1.6, which passed the check, left
registers unpaired is not known, since their lists are not kept.

A poll of the check's folder every 5 s saw its ABC calls. Alone, the check
made one call with a conflict limit of 3,000 on the whole design. Together
with equiv, and in the whole run, it first made a series of small calls
with a limit of 100 (files of the same sizes in both), then calls with
3,000. Together with equiv the sequence took under 11 minutes and passed.
In the whole run, 14 jobs wide beside the mutant, gate-level and power
simulations, it took 64 minutes, left 289 registers undecided and failed.
So the check's result on this netlist depends on the run that it is part
of: it passes alone and with equiv, and failed in three of the four whole
runs (run 31's --record run, and run 32's --record and release runs),
while run 31's release run passed it. Run 32's two whole runs left the same
75 and 39 registers without a partner, so the miss is not a matter of the
load of one run. Which part of the whole
run starves the pairing is not known. The check is the sign-off command's
own, which the project does not edit or wrap, and it is not skipped,
waived or narrowed here.

No fault was found in the RTL, the netlist or the flow, so none is
changed. Two ways to a whole run that passes are left open: a netlist whose
registers keep their RTL names and encodings, so that the pairing needs no
search (the sign-off's guide names splitnets and rename before dfflibmap;
this changes synthesis and needs a new layout), and a larger patience,
which multiplies the sign-off's time-outs. Neither was run.

4. Own checks
-------------

make signoff ran the project's own checks after the command, and each
passed: floorplan, placement, the placed count (6.13% SLVT, 3,946 cells)
and the final count (6.49% SLVT, 4,620 of 71,206 cells), the four-state
check on the RTL and the final netlist, the pulse check, the clock report
(every domain within 350 ps and 80 ps in every mode and corner), the scan
shift and the delayed pulse check.

5. Views
--------

`make views` ran in run 32's build folder from 02:05 to 02:47, beside the
--record run's last 40 minutes, and wrote every view and passed its load
check. The views read only the final database. The integration notes'
sections 3, 7 and 8 give run 32's figures from these views, the project
clock report and the sign-off's clocks, ir and power checks.

6. Open
-------

* Release 1.7 is not signed off: the rtl check fails in whole sign-off
  runs and passes alone on the same final database (section 3). A run of
  the check with each other check that its whole run holds (bench,
  gatesim, mutants, power) would show which one changes its pairing, and a
  netlist that keeps its registers' names and encodings would need no
  search. Neither was run.
* The views were written beside the --record run, before the release run,
  from the same final database.
* Hold at FF is +3.8 ps in sign-off.
* The bench takes 126 s in the --record run's sign-off, against the 40 s
  aim.
