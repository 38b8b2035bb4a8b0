036: release 1.3, a per-subtree balance against the stability finding (trial E, not kept)
=========================================================================================

Run 034 found the top's figures swinging with the partition's hold margin.
This trial asked whether the balance step was the cause: it balanced each
top-only subtree of the tree on its own, with up to three delay buffers in a
chain, each sized for that subtree's offset from the partitions' mean over
SS and FF, where trial C puts one size on every root
(``runs/036_subtree_balance_trial.patch`` against ``flow/laumontite_psb/clock.tcl``
of ``677041c``; the flow on ``main`` is unchanged). The top was laid out
against the same three partition view sets as in run 034, each in its own
build folder on four cores, followed by ``make flat-timing clock-report
path-split``.

On the placement estimate every subtree came within about 7 ps of the
partitions' mean, and the means within +2.8 ps (SS) and -1.4 ps (FF) for
margins 3 and 4 ps; with 5 ps, where the tree left +49.6 ps, some subtrees
stopped at three buffers, +6.0 and +10.1 ps.

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - hold margin 3 ps
     - 4 ps
     - 5 ps
   * - top setup, hold at FF (flow)
     - +4.9, +7.3 ps
     - +42.8, +7.3 ps
     - +21.6, +7.7 ps
   * - flat setup, hold at FF
     - +13.7, +7.0 ps
     - +44.3, +6.6 ps
     - +21.9, +6.6 ps
   * - skew, top alone and flat
     - 55.2, 58.2 ps
     - 24.4, 48.8 ps
     - 77.6, 85.5 ps
   * - band offsets of the four partitions, SS; FF
     - -10.9 to -15.0; -7.3 to -13.6 ps
     - +2.3 to -12.7; -2.8 to -6.6 ps
     - -6.1 to -22.3; +5.5 to -8.3 ps

The 4 ps set improves on trial C (flat skew 48.8 against 56.2 ps), and the
5 ps set no longer breaks the skew limits, but the spread over the three
sets is as wide as before: the top's own setup moves from +4.9 to +42.8 ps.
The balance step is not the main cause. The worst top paths of the three
sets are different paths, and 19,000 of the top's 34,000 cells are placed
elsewhere for each set, so the top's timing moves with its placement, which
timing-driven placement takes from the partitions' views. The trial was not
kept. The next step is to hold the top's placement and tree apart from small
changes in the views (placement driven by fixed boundary budgets rather than
the views' arcs), and only then to balance.
