035: release 1.3, sign-off of the working layouts, recorded
==========================================================

``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=035`` in a clean clone of
``677041c``, with ``build`` linked to the working build folder that held run
033's layouts (trial C), so no synthesis or layout stage ran again; the
views, the hand-off and every check did. It passed in 81 minutes, make's
exit status 0::

   hand-off digests: PASS (both LEF files equal to release 1.2.1's: eb2d9ad52248, 11e9b973281b)
   SIGNOFF PASS psb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PARTIAL psb_partition_feed (not signed off): 1 passed (ir), the DR-10 configuration
   SIGNOFF PASS laumontite_psb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: PASS      clock report: PASS      checks: PASS
   scan shift: 12 and 64 chains pass      xprop: rtl_top, rtl_partition, netlist_partition PASS

The command wrote its figures to ``runs/signoff.csv`` (15 for the partition,
16 for the top), replacing run 026's rows for the base configurations; the
rows of the ECO configurations (run 030) stay for release 1.2.1. This is not
a release run: release 1.3 has the open items of runs 033 and 034.

.. list-table:: Release 1.2.1 (run 030) beside release 1.3's working layouts (this run)
   :header-rows: 1

   * - figure
     - 1.2.1 partition
     - 1.3 partition
     - 1.2.1 top
     - 1.3 top
     - 1.2.1 flat
     - 1.3 flat
   * - setup at SS
     - +44.4 ps
     - +77.5 ps
     - +41.4 ps
     - +41.5 ps
     - +32.4 ps (corrected)
     - +48.3 ps
   * - hold at FF
     - +5.9 ps (est.)
     - +6.6 ps (est.)
     - +7.0 ps
     - +7.0 ps
     - +5.8 ps (est.)
     - +6.6 ps (est.)
   * - insertion at SS
     - 345.4 ps
     - 351.3 ps
     - 564.0 ps
     - 558.2 ps
     - 564.0 ps
     - 572.2 ps
   * - skew at SS (make clock-report)
     - 36.4 ps
     - 33.8 ps
     - 47.2 ps
     - 25.5 ps
     - 47.2 ps
     - 56.2 ps
   * - hold cells, share of cell area
     - 9.67%
     - 5.78%
     - 5.28%
     - 6.65%
     - 8.39%
     - 6.05%
   * - cell area
     - 2,214 um2
     - 2,143 um2
     - 3,666 um2
     - 3,956 um2
     -
     -
   * - spare cells
     - none
     - 153
     - none
     - 272
     -
     - 884
   * - static IR drop (est.)
     - 0.34%; 0.78% fed under M7 (DR-10)
     - 0.33%; 0.78% (DR-10)
     - 1.34%
     - 1.34%
     -
     -
   * - power on the workload (est.)
     - 124.33 mW
     - 124.46 mW
     - 513.69 mW
     - 514.99 mW
     -
     -
   * - mutants
     - 96.7%
     - 96.7%
     - 93.3%
     - 93.3%
     -
     -
   * - DRC, LVS
     - clean, traced
     - clean (137 of 684 windows), traced
     - clean, traced
     - clean (706 of 3,526 windows), traced
     -
     -

The top's synthesis ran again on the new partition view and gave 13,537
cells against 13,542. The top's own setup is set by a different path than
in release 1.2.1; the host path into ``u_ingress.budget[9]`` now has +89.2 ps
alone and +97.2 ps flat (``make path-split``).

The band of every instance is run 033's (``make clock-report`` gave the same
figures here): at SS the partitions' means sit 2.4 to 15.0 ps before the
top's, and at FF 4.5 to 8.4 ps. Flat FF hold on all 1,948 boundary paths
held by +51.8 ps or more.

Not run: DRC on the windows that the command does not draw; LVS beyond the
command's trace, as ASAP7 has no deck. The stability of these figures
against the partition's views is run 034's finding and is not fixed.
