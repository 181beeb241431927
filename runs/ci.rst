.. ----------------------------------------------------------------------------
.. ci.rst : run times of the continuous-integration checks
.. ----------------------------------------------------------------------------

===================
CI run times
===================

Every landing runs `bash .ci/run` in a clean checkout. The script takes the
flow through global placement, checks global_place.odb and its netlist, and
runs the function group of the sign-off command beside the flow. Since
commit 8894c9d it also runs the sign-off command's faults check as a part
of its own (707 s in that commit's run), beside the flow. CI aims at 20
minutes.

1. Parts of one run
===================

The following table lists the parts with their times in one run from a
clean clone. That run used `CI_THREADS=6` on six cores while other jobs
loaded the machine (load average 15 to 22 on 15 cores), and took 29.4
minutes.

================================== ============================================================ ==============
Part                               Runs                                                         Time (s)
================================== ============================================================ ==============
function                           `signoff run --only lock,design,bench,coverage,mutants`       1,760
                                   (mutants 1,759 s)
model                              reference-model tests                                        1
xcheck, pulse-check,               four-state reset check, pulse check on synth.v, both         1, 15, 26
own-check-cases                    checks on their spoiled inputs
synth, floorplan,                  the flow to global_place.odb and its netlist                 126, 32,
global_place, netlist                                                                           606, 2
check-place, check-place-cases     unconstrained endpoints, constraint names that match         104, 188
                                   nothing, illegal macros, unconnected supplies
check-floorplan,                   utilization, outline, keep-outs, pin sides, macro            53, 169
check-floorplan-cases              orientation, routing layers, scan chains
count                              instance count and SLVT share before repair                  4
scan-shift, scan-shift-cases       scan shift simulation of the global-placement netlist and    366, 368
                                   of its two spoiled copies
early                              `signoff run --early` on global_place.odb                    469
================================== ============================================================ ==============

The mutant check is the longest path, and the flow with its checks ended
after 20.6 minutes. Run alone on the same six cores, the function group took
18.5 minutes, and most of the difference comes from the flow and the mutant
check sharing six cores. The mutant check repeats the bench runs for each
mutant, so its time follows the bench's run time (44 s for all runs in that
run, against a budget of 40 s).

2. Later runs
=============

Each of the following runs was from a clean clone with an empty HOME, and
passed all 17 parts.

========= ================================================ ============ ==========================================
Commit    Change                                           Time (s)     Threads and load
========= ================================================ ============ ==========================================
3d9024a                                                    1,278        `CI_THREADS=6`, a 12-thread detailed route beside it
4da802f                                                    1,219        `CI_THREADS=4`, run 12's sign-off beside it
ee3ae60   correlator word count, single-pass placement      1,857        `CI_THREADS=3`, a repair of 8 threads and a flow of 4
0a28c22   placement density reference                      1,589        `CI_THREADS=4`, a flow of 8 threads and a global route of 4
25dd364   clock balance, threshold stage                   1,499        `CI_THREADS=4`, two flow runs of 8 threads
ed719f0   run 18's flow                                    1,745        `CI_THREADS=4`, run 18's fix stage of 8 threads
5a9cb70   floorplan check's error output                   1,007        eight threads, no other job
494e299   release 1.0 documents                            996          the landing's own CI run
06cec53   thread counts out of the fingerprints            933          `CI_THREADS=4`, run 19's sign-off beside it
96a80a4   run 19's documents                               899          `CI_THREADS=4`, the release run beside it
d22bf96   release 1.2 documents                            514          `CI_THREADS=8`, no other job
7ff8394   run 24's documents, eco-skew-case                547          `CI_THREADS=8`, no other job
6093054   release 1.3 flow, views and documents            628          `CI_THREADS=8`, run 26's release run beside it
0e47684   release 1.4 ECO, fixed RTL's function group      1,125        `CI_THREADS=6`, run 28's sign-off beside it
c43e5ee   release 1.5 RTL, bench and checks                2,481        `CI_THREADS=4`, run 29's closing stages beside it
71f40e2   bench checks for mutants 15 and 100              2,543        `CI_THREADS=4`, run 29's sign-off and views beside it
566ec92   run 29's documents, final count's database       2,458        `CI_THREADS=4`, run 29's release run beside it
2884901   release 1.5 documents                            1,598        `CI_THREADS=8`, no other job
a7f9b35   release 1.6 RTL, bench run error_rx_reset        2,566        `CI_THREADS=4`, run 30's flow beside it
b7fab32   release 1.7 RTL and bench, bench-release-1.6     3,764        `CI_THREADS=4`, run 31's closing stages beside it
0660220   CTRL written with reserved bits, own fault cases 2,271        `CI_THREADS=8`, no other job (24 parts)
8894c9d   sign-off faults check as a CI part               2,301        `CI_THREADS=8`, no other job (23 parts)
========= ================================================ ============ ==========================================

Commit 270ce78 failed one part of 17 (1,449 s): its stage fingerprints
held the thread count, so the five checks that CI starts with `THREADS=1`
rebuilt the floorplan and global placement side by side in one build
folder, and scan-shift-cases failed on the global placement that they left.
Commit 06cec53 takes the counts out of the fingerprints.

Commit 8e0afbd failed one part of 17 (543 s): check-floorplan-cases runs
every script in tests/cases/ as a spoiled floorplan, and took the new
spoiling script of eco-skew-case, which needs a routed database and stopped
at once. Commit 7ff8394 moves that script to tests/cases/eco/.

From commit 7edc7f0 on, the flow parts of CI run at the flow's pinned thread
counts (four for synthesis and placement), and `CI_THREADS` sets only the
sign-off command's jobs.
