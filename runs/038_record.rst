038: release 1.3, sign-off of run 037's layouts, recorded
=========================================================

``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=038 SIGNOFF_JOBS=7`` in a
clean clone of ``bb9b60c``, with ``build`` linked to the build folder of run
037's 4 ps set (the flow's own partition, and the top laid out again at
``5482f89``, whose flow files equal ``d44c0c4``'s, giving the same final
reports byte for byte), with an empty HOME and no environment but PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE. No synthesis or layout stage ran again;
the views, the hand-off and every check did. For its first hour a release
run at the same commit ran beside it on the other cores (run 039's first
attempt), hence seven cores for the command. The sign-off lines::

   hand-off digests: PASS
   SIGNOFF PASS psb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PARTIAL psb_partition_feed (not signed off): 1 passed (ir), the DR-10 configuration
   SIGNOFF PASS laumontite_psb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: PASS      clock report: PASS      checks: PASS

The command wrote the top's figures to ``runs/signoff.csv`` (setup
+34.82 ps, hold +7.24 ps, 13,203 synthesized cells, 3,687.6 um2 of cells,
514.16 mW); the partition's rows are run 035's, as its layout is the same.
The rows of the ECO configurations (run 030) stay for release 1.2.1. The
scan shift (12 and 64 chains) and X-propagation checks (rtl_top,
rtl_partition, netlist_partition) passed after the top's sign-off, and make's
exit status was 0, 128 minutes after the start (04:56 to 07:04).

.. list-table:: Release 1.2.1 (run 030) beside release 1.3 (this run)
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
     - +34.8 ps
     - +32.4 ps (corrected)
     - +45.6 ps
   * - hold at FF
     - +5.9 ps (est.)
     - +6.6 ps (est.)
     - +7.0 ps
     - +7.2 ps
     - +5.8 ps (est.)
     - +6.6 ps (est.)
   * - shift setup at SS
     - +5,573.4 ps
     - +5,579.5 ps
     - +139.8 ps
     - +150.8 ps
     - +136.0 ps
     - +145.6 ps
   * - insertion at SS (make clock-report)
     - 345.4 ps
     - 351.3 ps
     - 564.0 ps
     - 583.5 ps
     - 564.0 ps
     - 583.5 ps
   * - skew at SS; FF (make clock-report)
     - 36.4 ps
     - 33.8; 26.8 ps
     - 47.2 ps
     - 52.8; 27.0 ps
     - 47.2 ps
     - 89.0; 55.5 ps
   * - hold cells, share of cell area
     - 9.67%
     - 5.78%
     - 5.28%
     - 7.58%
     - 8.39%
     - 6.32%
   * - cell area; synthesized cells
     - 2,214 um2; 7,662
     - 2,143 um2; 7,662
     - 3,666 um2; 13,542
     - 3,688 um2; 13,203
     -
     -
   * - spare cells
     - none
     - 153 in 9 clusters
     - none
     - 272 in 16 clusters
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
     - 514.16 mW
     -
     -
   * - mutants
     - 96.7%
     - 96.7%
     - 93.3%
     - 93.3%
     -
     -
   * - router violations, DRC, LVS
     - 0, clean, traced
     - 0, clean (137 of 684 windows), traced
     - 0, clean, traced
     - 0, clean (706 of 3,526 windows), traced
     -
     -
   * - LEF
     - release 1.1's
     - equal to release 1.2.1's
     - release 1.1's
     - equal to release 1.2.1's
     -
     -

The band of each instance, flat (``make clock-report``): early, late and mean
midpoint of each group's registers, and each partition's mean against the
top's.

.. list-table::
   :header-rows: 1

   * - group
     - SS early; late; mean
     - SS offset
     - FF early; late; mean
     - FF offset
   * - top (5,342 registers)
     - 455.2; 556.8; 502.9 ps
     -
     - 283.7; 344.4; 313.3 ps
     -
   * - ``u_partition0`` (2,725)
     - 445.5; 560.2; 491.4 ps
     - -11.5 ps
     - 277.7; 349.3; 307.1 ps
     - -6.2 ps
   * - ``u_partition1``
     - 438.8; 552.5; 484.2 ps
     - -18.7 ps
     - 270.0; 340.5; 298.8 ps
     - -14.5 ps
   * - ``u_partition2``
     - 426.9; 538.8; 471.4 ps
     - -31.5 ps
     - 260.5; 329.8; 288.7 ps
     - -24.6 ps
   * - ``u_partition3``
     - 446.3; 560.6; 492.1 ps
     - -10.9 ps
     - 277.8; 349.3; 307.1 ps
     - -6.2 ps

Flat FF hold on all 1,948 boundary paths held by +53.9 ps or more, and flat
setup at SS on them by +98.0 ps or more. The three stability sets are run
037's; the spare cells by cluster are in ``doc/integration.rst`` (Spare
cells), placed by the same script as in run 035.

Not run: DRC on the windows that the command does not draw; LVS beyond the
command's trace, as ASAP7 has no deck.
