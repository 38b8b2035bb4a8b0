015: partition, whole sign-off run
==================================

The sign-off command was run whole on the partition, on the layout of run 012,
after the internal assertions had moved into bound checkers and the bench had
gained the cases that catch the surviving mutants. It gave SIGNOFF PASS, with
``--record`` writing ``runs/signoff.csv``. The first whole run (run 012's
record) had failed gatesim, because the top's RTL assertions sampled random
state before the reset reached them, and mutants, at 25 of 30.

.. list-table::
   :header-rows: 1

   * - figure
     - run 012's whole run
     - this run
   * - gatesim
     - failed at the first clock edge
     - 24 of 24 runs pass
   * - mutants (all / control)
     - 83.3% / 95%
     - 96.7% / 95%
   * - setup WNS, func, SS
     - +98.7 ps
     - +98.7 ps
   * - hold WNS, func, FF
     - +8.2 ps
     - +8.2 ps
   * - clock latency, skew
     - 234 ps, 23 ps
     - 234 ps, 23 ps
   * - static IR drop (estimate, fed at every M6 pin)
     - 0.30%
     - 0.30%

Excerpt of the run's log::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 84 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  grid         7 of 7 items passed, 248 s
   PASS  crossings    2 of 2 items passed, 249 s
   PASS  rtl          6 of 6 items passed, 291 s
   PASS  lvs          7 of 7 items passed, 346 s
   PASS  equiv        6 of 6 items passed, 458 s
   PASS  macros       7 of 7 items passed, 643 s
   PASS  routing      6 of 6 items passed, 738 s
   PASS  electrical   13 of 13 items passed, 839 s
   PASS  parasitics   3 of 3 items passed, 841 s
   PASS  corners      11 of 11 items passed, 842 s
   PASS  slack        36 of 36 items passed, 842 s
   PASS  coverage     3 of 3 items passed, 1084 s
   PASS  bench        15 of 15 items passed, 1086 s
   PASS  power        3 of 3 items passed, 1264 s
   PASS  exceptions   3 of 3 items passed, 1348 s
   PASS  clocks       10 of 10 items passed, 1349 s
   PASS  constrained  19 of 19 items passed, 1349 s
   PASS  sdc          20 of 20 items passed, 1352 s
   PASS  gatesim      24 of 24 items passed, 1614 s
   PASS  ir           2 of 2 items passed, 1637 s
   PASS  mutants      2 of 2 items passed, 2124 s
   PASS  drc          3 of 3 items passed, 2313 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS psb_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
