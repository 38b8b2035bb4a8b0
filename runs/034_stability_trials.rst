034: release 1.3, stability of the top against the partition's views
=====================================================================

Review row RL-05 asks for the top laid out against three sets of partition
views from the main flow that differ by a small, named change. The change
is the partition's hold margin (``HOLD_MARGIN``), 3, 4 and 5 ps, the change
that once moved the top's setup from +41.7 to +2.1 ps. Each set was made by
``make layout-top flat-timing clock-report path-split HOLD_MARGIN=N`` in a
worktree of its own at the same commit, so the partition, its views and the
top were all built afresh; 4 ps is the flow's own value (run 033's layouts).

First round: the tree with the partition pins as sinks
------------------------------------------------------

At ``fb41474`` (trial C of run 033): the tree builder takes the partition
clock pins as sinks with their Liberty's insertion delay, and the balance
step then delays the top's own subtrees.

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - hold margin 3 ps
     - 4 ps
     - 5 ps
   * - partition hold cells
     - 5.42%
     - 5.78%
     - 6.13%
   * - offset after the tree builder, SS and FF (estimate)
     - +16.5, +6.6 ps
     - +29.1, +13.1 ps
     - +49.6, +34.1 ps
   * - balance step
     - 1 round, 1 x BUFx6f
     - 1 round, 20 x BUFx4
     - 3 rounds, 16 x (BUFx2, BUFx4, BUFx6f)
   * - top setup, hold at FF (flow)
     - +36.3, +7.3 ps
     - +39.9, +7.0 ps
     - +15.4, +7.7 ps
   * - flat setup, hold at FF
     - +37.6, +7.0 ps
     - +48.3, +6.6 ps
     - +26.0, +6.6 ps
   * - insertion, flat skew
     - 572.5, 56.6 ps
     - 572.2, 56.2 ps
     - 587.4, 104.5 ps
   * - top skew alone
     - 55.1 ps
     - 25.5 ps
     - 95.4 ps
   * - band offsets of the four partitions, SS
     - -14.8 to -17.6 ps
     - -2.4 to -15.0 ps
     - -19.0 to -34.5 ps
   * - band offsets, FF
     - -7.7 to -12.4 ps
     - -4.5 to -8.4 ps
     - -1.7 to -14.9 ps

The spread is far more than a few ps: flat setup moves over 22 ps and the
top's own over 24 ps, and with a margin of 5 ps the top's skew (95.4 ps)
and the flat skew (104.5 ps) break their limits of 80 and 100 ps. The
cause is the tree builder, not the balance step. With the partition pins
among its sinks it balances their Liberty insertion delay within its 40 ps
bound, and the tree that it builds depends on the views: the offset that it
leaves between the partitions' registers and the top's own was +16.5, +29.1
and +49.6 ps at SS for the three margins. The balance step then had one,
twenty and forty-eight buffers to make up, and three levels of them spread
the top's own registers. The tree's input moves too: timing-driven placement
reads the partitions' arcs, and 19,216 and 19,622 of the top's 34,257 placed
cells stand elsewhere in the 3 and 5 ps layouts than in the 4 ps one.

A fix tried: the partition pins off the tree (trial D, not kept)
---------------------------------------------------------------

The partition clock pins were taken off the net before the tree was built,
as the SRAMs' are, so that the tree covered the top's registers alone and no
view could move it. The pins were then fed from the clock port through a
root buffer and one long trunk net to a buffer beside each pin, and the
top's tree was pushed later by a chain of BUFx4 at its root. The tree alone
reached the top's registers at 236 ps (SS), so the chain took 14 links to
meet the partitions at 544 ps, and then::

   delay chain of 13: slow top 555.8, partitions 544.9, offset -10.9 ps; fast top 329.0, partitions 368.5, offset +39.5 ps
   kept 14 chain buffers, the last BUFx2_ASAP7_75t_L
   u_partition1: kept BUFx24_ASAP7_75t_L, offset -64.0 ps
   u_partition3: kept BUFx12f_ASAP7_75t_L, offset +44.0 ps

A chain of small buffers scales from SS to FF by 0.58 and the partitions'
path by 0.68, so no chain length meets both corners (RL-02's failing case,
50 ps apart here), and one trunk net over 600 um left the four pins 108 ps
apart. The stage was stopped at the tree and the flow went back to trial C.
A trunk for the partitions that scales like their own trees needs the tree
builder on those four pins and a delay on the top's side built of the same
clock buffers; that was not done in this session.

The layout of record for release 1.3 is therefore trial C's flow, and RL-05
stays open: the top's figures swing by more than 20 ps with the partition's
hold margin, and a margin of 5 ps breaks the skew limits.
