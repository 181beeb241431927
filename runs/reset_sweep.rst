.. ----------------------------------------------------------------------------
.. reset_sweep.rst : minimum-length resets through every crossing cycle
.. ----------------------------------------------------------------------------

=================================================
Reset sweep through the crossings
=================================================

1. What ran
===========

`make reset-sweep` builds tb/ffd_reset_sweep_tb.sv in Verilator around the
self-checking testbench, which it runs as test=reset_sweep, and steps each
reset through every cycle of five transfers between clocks. The run is not
part of CI because it takes about ten minutes on two cores. Each point
places one transfer in mid-traffic, then asserts one reset port, or all
three together, for exactly 80 ns, the minimum length of section 3.2 of the
specification. The assertion is timed so that the synchronized reset of the
chosen domain rises on a chosen clock edge of the transfer, and the edge it
actually rose on is measured afterwards from the design. Bins count those
edges from the transfer's start. Bins below zero fall before it, and a
configuration transfer starts with the APB write that asks for it, so its
bins begin before that write.

The following table gives the transfers, from their start to the return
that closes them, with the lengths measured on a clean transfer at the
start of the run.

============  ============  =================================  ==========================  ========
Transfer      Clocks        Start                              End                         Length
============  ============  =================================  ==========================  ========
fifo          rx to core    tile record pushed                 read pointer back in rx     6.7 ns
cfg_core      apb to core   request toggle, 25 ns after the    acknowledge back in apb     20 ns
                            APB write
cfg_rx        apb to rx     request toggle, 25 ns after the    acknowledge back in apb     20 ns
                            APB write
status_core   core to apb   request toggle                     acknowledge back in core    29.3 ns
status_rx     rx to apb     request toggle                     acknowledge back in rx      28.3 ns
============  ============  =================================  ==========================  ========

A lone reset is stepped on the edges of its own domain. All three resets
together are stepped on the faster clock of the transfer. Every point
starts from a random state: the flops start at random values before the
first reset, and each point draws its stream, scene, configuration value,
event back-pressure, ingress gaps and, for the rx grid and status
transfers, a second stream in flight. The clock phases drift from point to
point because the three periods share no common step.

2. Checks
=========

The following checks run at every point. Those on the design's inside are
made by the sweep top. The rest are the testbench's own scoreboard.

======================================  ==============================================================
Check                                   Rule
======================================  ==============================================================
Gray pointers                           tile FIFO and four column-buffer pointers move one step per
                                        cycle, unless both domains were in reset in the cycle before
Handshake toggles                       a request or acknowledge toggle never moves while its own
                                        domain alone is in reset
Tile records                            every record leaves the FIFO once, intact and in order. One
                                        pushed before an rx or core reset may be dropped, but never
                                        delivered after the reset ports are high again
Idle state                              with the ingress idle, FIFO and column buffers are empty in
                                        both domains, no record is lost, no configuration handshake is
                                        open, rx and core hold the configuration of the registers, and
                                        both status copies in the apb domain are current
In reset                                an APB access to the domain in reset ends with apb_pslverr,
                                        evt_valid stays low (testbench)
Recovery                                the second complete frame after an rx or core reset, and the
                                        third after presetn alone, gives a stuck event (testbench)
Registers                               configuration, status counters, ERROR and EVENTS read as the
                                        reference model expects (testbench)
Coverage                                every bin of every transfer is hit, with up to three more
                                        tries for a bin that a point missed
======================================  ==============================================================

3. Result
=========

The sweep of seed 1 passed at all 510 points, and every bin of every
transfer was hit. It took 592 s of simulation in two processes after a
75 s build. In four points the transfer started one edge away from the
predicted one, and each was counted in the bin where its reset fell. No
bin needed a retry. The following lines of
`make reset-sweep` give each transfer and reset with its bins, points and
coverage.

.. code-block:: text

   SWEEP crossing    reset       edge  bins          points  covered
   SWEEP fifo        rx_rst_n    rx    -2..5      8       8 of 8
   SWEEP fifo        core_rst_n  core  -2..9      12      12 of 12
   SWEEP fifo        presetn     apb   -2..2      5       5 of 5
   SWEEP fifo        all         core  -2..9      12      12 of 12
   SWEEP cfg_rx      rx_rst_n    rx    -18..14    33      33 of 33
   SWEEP cfg_rx      core_rst_n  core  -31..24    56      56 of 56
   SWEEP cfg_rx      presetn     apb   -5..3      9       9 of 9
   SWEEP cfg_rx      all         rx    -18..14    33      33 of 33
   SWEEP status_rx   rx_rst_n    rx    -2..18     21      21 of 21
   SWEEP status_rx   core_rst_n  core  -2..33     36      36 of 36
   SWEEP status_rx   presetn     apb   -2..4      7       7 of 7
   SWEEP status_rx   all         rx    -2..18     21      21 of 21
   SWEEP cfg_core    rx_rst_n    rx    -18..14    33      33 of 33
   SWEEP cfg_core    core_rst_n  core  -31..24    56      56 of 56
   SWEEP cfg_core    presetn     apb   -5..3      9       9 of 9
   SWEEP cfg_core    all         core  -31..24    56      56 of 56
   SWEEP status_core rx_rst_n    rx    -2..19     22      22 of 22
   SWEEP status_core core_rst_n  core  -2..34     37      37 of 37
   SWEEP status_core presetn     apb   -2..4      7       7 of 7
   SWEEP status_core all         core  -2..34     37      37 of 37
   SWEEP 253 points, 1 aimed off their bin and counted where they fell
   SWEEP 257 points, 3 aimed off their bin and counted where they fell
   RESET SWEEP PASS: 510 points in 592 s, seed 1

No RTL failure was found. The first full run failed five points, each
with "reset rose off the clock grid". The sweep converts simulation time
through real nanoseconds, and it read those reset edges one picosecond
early. The bin is now rounded with a tolerance of 2 ps, far below the
shortest period of 888 ps, and the rerun above passed.

4. Spoiled RTL
==============

`make reset-sweep-cases` runs the sweep on two copies of the RTL, each
spoiled by tests/cases/reset_sweep_spoiled.sh, and must see it fail on both.
The following table gives the cases and what rejected them.

==================  ==========================================  =========  =============================================
Case                Change                                      Points     Rejected by
==================  ==========================================  =========  =============================================
lone_fifo_clear     tile FIFO read pointer clears on a core     12 of 12   read pointer jump from 11100 to 00000,
                    reset alone                                 failed     stale records delivered
lone_config_clear   core configuration copy and acknowledge     33 of 56   core configuration acknowledge moved while
                    clear on a core reset alone                 failed     the core alone was in reset
==================  ==========================================  =========  =============================================

In lone_config_clear the core asks for the configuration again, so its
copy is correct once more by the idle check, and only the toggle check
sees the fault. The two cases took about 5.5 min together, builds included.

5. Not covered
==============

The sweep applies each reset alone or all three together, with their
edges at the same instant. Resets that overlap with different start or end
times are not swept. Column-buffer lines are checked through their pointers
and the projections that the recovery frames need, but not line by line
against a scoreboard. The event port and the APB accesses are checked by
the testbench's scoreboard at every point, not stepped as transfers of
their own. Every point uses the 8 x 2 grid (9 x 2 after some rx grid
writes). One seed was run. Verilator gives no metastability, so a
synchronizer always takes its input on the first edge after a change.
