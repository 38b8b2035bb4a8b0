033: release 1.3, first layouts of both levels
==============================================

The first layouts of release 1.3, built by ``make layout-top`` in the
working build from the merged RTL (``a7a7143``), the pin files, the spare
cells, the west-edge hold budget of -15 ps and the top's balance step. Three
trials of the top ran on the same partition; the partition and the top's
synthesis were built once. Each trial was judged by ``make flat-timing
clock-report path-split`` on its final databases. No sign-off command ran on
these layouts yet, so the level figures below are the flow's own reports
(``reports/6_final_slack.rpt``), read with the extraction that sign-off uses.

The split before the change (RL-04)
-----------------------------------

``make path-split`` on release 1.2's layouts (the ECO folders of the working
build), for ``host_wr_valid`` into ``u_ingress.budget[9]`` at SS::

   part                                  top alone       flat     change
   launch reference clock (ps)               521.3      530.3       +9.0
   input delay (ps)                          500.0      500.0       +0.0
   data path from the port (ps)              277.7      277.7       +0.0
   capture clock at the register (ps)        448.6      448.6       +0.0
   uncertainty and setup (ps)                -49.2      -49.2       +0.0
   slack (ps)                                 41.4       32.4       -9.0

The first split, with the sessions reading the SDC before the parasitics as
all the project's timing checks did, gave 40.9 and 10.6 ps, the launch
reference at 521.7 and 552.1 ps: the reference register is chosen when the
SDC is read, and flat timing then timed it on an unextracted clock. With the
SDC read after the parasitics (``7242f2e``) the top alone equals the sign-off
command's +41.4 ps, and release 1.2's flat figures become +32.4 ps of setup
at SS and +5.8 ps (est.) of hold at FF. The whole remaining 9.0 ps is the
launch reference: the mean midpoint moves from 486.7 to 497.2 ps once the
partitions' registers count, since they came 14 to 18 ps after the top's at
SS. That is the part that balancing can take back.

The partition
-------------

The merged RTL, the pins from ``pins/psb_partition.csv``, 153 spare cells in
9 clusters, and the west budget of -15 ps. The hold cells fell from 3,239
(9.67% of the cell area) to 1,822 (5.78%), and setup at SS rose from +44.9 to
+75.9 ps, since the inputs no longer carry hold delay for a top flop 30 ps
early::

   slow   setup WNS     75.9 TNS        0.0   hold WNS     24.0 TNS        0.0
   fast   setup WNS    222.2 TNS        0.0   hold WNS      6.6 TNS        0.0

Insertion 351.3 ps and skew 33.8 ps at SS (345.4 and 36.4 in release 1.2).
The LEF equals release 1.2's (``eb2d9ad52248``). On the placed partition the
sign-off command's ``structure``, ``equiv`` and ``rtl`` checks and the
equivalence proof passed with the spares in, and ``--early`` passed.

The top: three trials of the balance step
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - release 1.2
     - A: three rounds
     - B: one round
     - C: SRAMs left alone
   * - balance offsets after the stage (SS, FF; estimate)
     - none
     - +2.5, -2.5 ps
     - +3.6, -1.7 ps
     - +0.4, -3.1 ps
   * - top setup, hold at FF (flow)
     - +41.4, +7.0 ps
     - +45.5, +7.0 ps
     - +44.6, +6.9 ps
     - +39.9, +7.0 ps
   * - flat setup, hold at FF
     - +32.4, +5.8 ps
     - +37.6, +6.6 ps
     - +47.0, +6.6 ps
     - +48.3, +6.6 ps
   * - insertion
     - 564.0 ps
     - 603.9 ps
     - 587.7 ps
     - 572.2 ps
   * - skew, top alone and flat
     - 47.2, 47.2 ps
     - 51.4, 68.3 ps
     - 53.0, 66.9 ps
     - 25.5, 56.2 ps
   * - hold cells, top and flat
     - 5.28%, 8.39%
     - 6.86%, 6.10%
     - 6.23%, 5.92%
     - 6.65%, 6.05%

A took three rounds: the second overshot with every size and was kept, and
the third delayed the four partition pins to make up for it, which put the
top's SRAM clock pins at 603.9 ps, over the 600 ps limit. A round now keeps
no buffer when no size helps, and the tolerance went from 3 to 4 ps (B).
B delayed the one subtree that also carries the two queue SRAMs' clock
buffers, so the SRAMs moved from 564 to 588 ps and set the flat skew. C
counts a subtree that reaches an SRAM clock pin like one that reaches a
partition pin, so 20 top-only roots got a BUFx4 each and the SRAMs stayed
at 558 ps. C is the layout kept.

The band of trial C, from ``make clock-report`` (ps)::

   flat_slow   band top           early 435.7 late 572.2 mean 505.1 (5342 registers)
               band u_partition0  early 451.8 late 566.5 mean 497.7, -7.4 ps from the top's
               band u_partition1  early 456.4 late 571.8 mean 502.7, -2.4 ps from the top's
               band u_partition2  early 451.4 late 567.1 mean 497.8, -7.3 ps from the top's
               band u_partition3  early 444.3 late 558.7 mean 490.1, -15.0 ps from the top's
   flat_fast   band top           early 274.4 late 348.4 mean 315.3 (5342 registers)
               band u_partition0  early 281.6 late 353.0 mean 310.9, -4.5 ps from the top's
               band u_partition1  early 279.5 late 350.8 mean 308.7, -6.6 ps from the top's
               band u_partition2  early 280.1 late 352.0 mean 309.6, -5.7 ps from the top's
               band u_partition3  early 277.7 late 349.1 mean 307.0, -8.4 ps from the top's

The estimate had the offsets at +0.4 ps (SS) and -3.1 ps (FF); extracted,
the partitions come 2 to 15 ps before the top at SS and 4 to 8 ps at FF.
Two causes were found. The balance prices every tree wire on M6
(``set_wire_rc -clock``), while the trunks to the partition pins are routed
on M6 and M7, and ``u_partition3``'s pin arrives 7 to 9 ps earlier than
estimated. The partitions' mean internal latency is 306.2 ps at SS, 3 ps
under the midpoint of its Liberty's range (279.9 to 338.7 ps), which the
balance uses. The FF band meets the 5 ps of the hold budget's derivation
only for ``u_partition0``; ``u_partition1`` to ``u_partition3`` are 5.7 to
8.4 ps off, with the top later. For the west inputs that is on the safe
side (a later top launch), and for the outputs it eats into the -15 ps:
flat FF hold on every boundary path held by +51.8 ps or more in all four
placements.

The split after the change, trial C::

   part                                  top alone       flat     change
   launch reference clock (ps)               540.7      532.6       -8.1
   input delay (ps)                          500.0      500.0       +0.0
   data path from the port (ps)              216.1      216.2       +0.1
   capture clock at the register (ps)        465.0      465.0       +0.0
   uncertainty and setup (ps)                -59.9      -59.9       +0.0
   slack (ps)                                 89.2       97.2       +8.0

The host path is no longer the worst. Flat setup at SS is +48.3 ps, above
the top's own +39.9 ps in the flow, the worse of the two levels, which meets
the aim of coming within 10 ps of it. Flat skew is 56.2 ps against the aim of 47.2 ps:
``u_partition3``'s 15 ps offset and the top's own band set it. The top's
skew alone fell from 47.2 to 25.5 ps, since the SRAMs no longer sit 40 ps
after its registers.

The own checks on trial C: ``make checks`` (SLVT 12.1%, 5.5% and 10.1%;
chains with 18 and 104 spare flops tied off; channels; sources), ``make
scan-sim`` (12 and 64 chains) and ``make xprop`` pass, and both hand-off
LEF files equal release 1.2's (``eb2d9ad52248``, ``11e9b973281b``).

Two faults of the own checks were found on the way and fixed: the clock
report stopped on a spare flop's tied clock, and the parasitics count took
the spare cells' open outputs for drivers without parasitics (``c79ba51``).

Not run on these layouts: the sign-off command (their record and release
runs are to come), DRC and LVS.
