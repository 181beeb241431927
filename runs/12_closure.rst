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
