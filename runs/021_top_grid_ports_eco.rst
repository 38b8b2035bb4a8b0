021: top grid on the middle line, port hold margins and the ECO stage
=====================================================================

Run 020 signed off both levels, but the top's IR drop read VSS 1.998% and
VDD 1.91% against 2.0%, and its setup +10.2 ps at SS (flat timing +6.5 ps).
This run worked on the top alone, on the partition of run 020 with one ECO
change (below), in a build folder of its own. The figures are the flow's own
unless marked as sign-off.

IR drop
-------

The sign-off analysis draws each partition's 124.1 mW from its M6 pins on the
partitions' middle line (x = 225.6 um). In run 020 the nearest M9 straps
stood 12.5 um either side of that line, so the current ran 12.5 um along the
M8 straps first. We first tried grids on a copy of run 020's routed database
with the sign-off's own analysis script and each grid's bump points (an
estimate: it read 1.89% / 1.92% where sign-off read 1.91% / 1.998%):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - worst point
   * - run 020
     - 1.89%
     - 1.92%
     - partitions' middle line; strip at (45, 424) on VDD
   * - M9 pair 3.5 um off the line, bumps on it
     - 1.89%
     - 1.63%
     - the strip's clock root buffers at (45, 402 to 424)
   * - the same, M5 straps every 5.4 um
     - 1.30%
     - 1.26%
     - middle line
   * - M5 every 5.4 um alone
     - 1.86%
     - 1.92%
     - middle line
   * - bump columns in pairs on the line, 50 um apart, M5 every 5.4 um
     - 1.43%
     - 1.18%
     - middle line

The pair 3.5 um off the line puts a VDD pad 16 um wide against the VSS pads
12.5 um east of the line, so that grid cannot be built. The last one can:
each bump column is a VDD and a VSS M9 strap side by side, 2 um wide and
1 um apart, with VDD bumps on one set of rows and VSS bumps on the rows
25 um between them, one column on the middle line, and M5 straps every
5.4 um in the strip and the column. The M9 straps also turned out to stand
1 um west of their bumps, since pdngen's offset places a strap's centre;
they are now centred under them. Sign-off's ``ir`` alone
(``signoff run --only ir``, each partition at its own whole run's power):

.. list-table::
   :header-rows: 1

   * - Sign-off ir
     - run 020
     - run 021
   * - VDD
     - 1.91% (13.4 mV) at u_partition0, (225.6, 709.3)
     - 1.34% (9.4 mV) at u_partition2, (225.6, 305.8)
   * - next VDD points
     - the strip at (45.4, 423.6)
     - u_partition1 1.12%, the strip at (45.8, 342.1) 1.10%
   * - VSS
     - 1.998% (14.0 mV) at u_partition1, (225.6, 507.2)
     - 1.33% (9.3 mV) at u_partition1, (225.6, 507.2)
   * - next VSS points
     - u_partition3 and u_partition2
     - u_partition2 1.29%, u_partition3 1.18%
   * - feed points
     - 528 VDD, 480 VSS
     - 384 VDD, 384 VSS

The M7 straps over the partitions are unchanged, so the partition's feed
configuration (DR-10) stays as it was; with its 0.76% the two levels add up
to 2.10% against 3%. A first ``--only ir`` run counted the partitions at 0 W
(1.09% / 1.02%), because the command takes a partition's power only from a
whole run on the same GDS, and the partition had changed; the run above used
run 020's partition.

Setup at the top and the hold cells on its ports
------------------------------------------------

In run 020 the worst setup paths ran from the host inputs into the ingress
and the queues, each with two to three hold cells. ``host_cpl_ready`` into
``u_completion_queue.second_valid`` at FF, as sign-off times it:

- the port budget starts at the reference register's early arrival, 286.7 ps,
  and the capture register's late arrival is 324.8 ps. Of these 38 ps, about
  29 ps is the 5% derate either way on the 290 ps of tree, which a port path
  gets no reconvergence credit for;
- hold uncertainty adds 10 ps and the cell's hold 5.9 ps, and hold repair adds
  its 5 ps margin and the 20 ps given to every core input since run 017;
- the path from the pin to D takes 45.5 ps of its own, so it needed about
  34 ps of hold cells. It carries 62 ps (HB1, HB2, HB3) and holds +53.4 ps
  against the 25 ps asked. The cells came in two rounds, two at the clock
  tree on estimated wires and one on routed wires, and one cell often serves
  several endpoints;
- those cells are 2.6 to 2.9 times slower at SS than at FF, so the 62 ps cost
  about 190 ps of setup, of which some 80 ps bought nothing.

Two fixes act on this. The ECO stage below steps hold cells down where
setup is short and hold has room. On run 020's routed database it made 128
changes and took setup at SS from +10.0 to +26.4 ps with FF hold unchanged at
+7.3 ps, for example::

   hold9767  u_ingress.stage_tag[4]$_DFF_P_/D  HB2xp67 -> HB1xp67  setup 12.5 -> 36.2  hold 29.0 -> 19.9
   hold7834  u_descriptor_queue.stage_data[24]$_DFF_P_/D  HB4xp67 -> HB3xp67  setup 10.0 -> 38.0  hold 34.4 -> 23.5

(hold slacks here include the 20 ps port margin). Second, the 136 command
bits that the top ties low have no partition pin, and the pin placer had put
them on the west edge among the host write pins (y = 378 to 428 um). They now
leave on the east edge beside their channel, which closes up the host pins.
With the new grid the top's setup at SS went from +34.5 to +55.6 ps in the
flow, and the ECO then had nothing left below its 30 ps target.

Flat timing then found the opposite hold problem to run 017. The tree builder
balances the partitions' clock pins within its 40 ps skew bound, and here it
left the top's registers 30 ps before the partitions' at FF (mean 274.7 ps
against 304.6 ps). Flat timing's mean includes the partitions' registers, so
its reference came 33 ps later than the top's, and the top's own outputs held
flat by 1.1 ps (``scan_out[7]``) to 7.9 ps. A skew bound of 20 ps brought the
top's registers 15 to 23 ps after the partitions' instead and put the SRAM
clock pins at 607 ps against 600, so the bound stays. The routed hold repair
and the ECO now give the top's core-clock outputs 40 ps more margin
(``TOP_OUTPUT_HOLD_MARGIN``) and the inputs 20 ps as before.

.. list-table::
   :header-rows: 1

   * - Top, flow figures
     - run 020
     - run 021
   * - setup at SS (flow)
     - +10.0 ps
     - +54.7 ps
   * - hold at FF (flow)
     - +7.3 ps
     - +8.8 ps
   * - flat timing, setup at SS / hold at FF
     - +6.5 / +7.3 ps
     - +53.6 / +7.9 ps
   * - hold cells
     - 3,840 (6.7%)
     - 3,325 (6.4%)
   * - SRAM clock pins at SS, late
     - 560.3 ps
     - 533.3 ps

ECO stage
---------

``flow/<level>/eco.tcl`` reads the routed database and writes
``5_1_eco.odb``, which the finish stage reads. It steps hold cells down on
setup paths short of its target (30 ps at the top, 40 ps in the partition)
while every hold path through the cell keeps its margin, runs hold repair
just under zero and slew repair only on a miss, legalises the changed cells
with the rest locked and routes their nets again. Its first run showed that
hold repair with a 5 ps margin also pads every endpoint that passes narrowly:
96 cells and 10 ps of setup for two real misses. Its first report of setup
before the changes was also 10 ps off, since the port budgets' reference
register had been chosen before the wires were extracted; the constraints are
now read again after extraction. ``reports/5_1_eco_changes.rpt`` lists each
change with its slacks. On the partition of run 020 it made one change
(``hold11579``, setup 34.4 to 38.0 ps).

Not run here: the whole sign-off of either level, drc and lvs on the new
grid, and the partition's DR-10 feed check (its configuration is unchanged).
