016: top grid over the partitions, DR-10, and the top's layout of record
========================================================================

Run 014 left the top's IR drop open: with each partition's own power counted
(123.8 mW from its whole run), the estimate on run 014's grid was VDD 6.74%
and VSS 5.92% against the top's 2.0%. This run finds where that drop lies,
changes the grid over the partitions, runs the partition's IR check fed only
under the top's M7 straps (DR-10), and builds the top again with two fixes
from run 014's sign-off (``scan_en`` slew) and from this run's first layout
(a scan-out port buffer).

Cause
-----

We ran sign-off's own IR analysis on run 013's placement with the grid
rebuilt by each candidate script, as in run 014, and read the current map.
The analysis draws a partition's current from each of its M6 supply pins at
one point, the partition's middle line (x = 206.4 um): on the committed grid
each of the 39 VDD pins carried about 4.4 mA from the nearest M7 strap, 4.8 um
away, along the 0.288 um pin. From there the current of all four partitions
came over M8 (2.0 um every 10 um a net, about 0.2 ohm/um) from the M9 straps
under the bump columns at x = 190 and 240 um (VDD), 16 and 34 um from the
middle line. With M6 to M9 all near 0.4 ohm a square in sign-off's
resistances, both runs are long for some 500 mW.

Whether the single line of injection stands for a hardened block whose
current in fact spreads over 316 x 213 um is the analysis's model, not ours;
the grid below meets the top's 2.0% under that model, so no item for the
sign-off command was needed.

Candidates
----------

Each row adds to the committed grid of run 014 (M7 pairs every 40 um, M8
2.0 um every 10 um, M9 2.0 um under each bump column, bumps on 50 um grids),
on run 013's placement with the partitions at 123.8 mW each:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop (mV)
     - VSS drop (mV)
   * - run 014's grid
     - 47.1
     - 41.4
   * - a VDD and a VSS M7 strap beside the middle line
     - 26.4
     - 17.0
   * - a VDD M7 strap on the middle line, VSS 0.8 um either side
     - 23.8
     - 17.6
   * - and M8 2.0 um every 5 um a net
     - 14.3
     - 11.5
   * - and the bump grid 4 um east (VDD and VSS columns 12.4 and 12.6 um either side of the middle line)
     - 13.3
     - 13.4
   * - and a bump every 25 um on those two columns
     - 10.4
     - 10.4
   * - the same with M8 every 6 um a net, 1.0 um apart (committed)
     - 12.0
     - 11.7
   * - committed, without the extra bumps
     - 14.8
     - 14.8
   * - committed, with the M7 set every 20 um
     - 11.4
     - 11.6
   * - committed, with two more columns at 25 um
     - 11.7
     - 11.4
   * - committed, with every column at 25 um
     - 11.6
     - 11.4
   * - bump shift and M8 every 5 um, without the middle-line straps
     - 37.8
     - 38.1
   * - five middle-line straps (VDD, VSS, VDD, VSS, VDD) in place of three, M8 every 5 um, bump shift
     - 12.5
     - 13.4

M8 every 5 um leaves 0.5 um between the straps, and the kit's deck asks for
1.0 um between M8 edges over 1 um long (M8.S.8); the committed grid keeps
that spacing at 6 um a net. Denser bumps beyond the two middle columns and a
denser M7 set gained under 0.6 mV each and were left out.

The committed grid (``flow/laumontite_psb/pdn.tcl``, ``bumps.tcl``,
``TOP_STRAP_M8 = 2.0 1.0 6``):

- over the partitions, a VDD M7 strap on their shared middle line and a VSS
  strap 0.8 um either side, besides the 40 um set;
- M8 straps 2.0 um wide, one of each net every 6 um;
- VDD bump columns at x = 44 + 50k um and VSS at 19 + 50k um, each net's rows
  50 um apart; the columns at x = 19, 44 (west strip), 194 and 219 um (beside
  the middle line) get a bump every 25 um: 162 VDD and 180 VSS bumps.

DR-10: the partition fed under the top's M7 straps
--------------------------------------------------

``make partition-feed`` reads the top's floorplan and writes
``signoff/psb_partition_feed.toml``: the partition's configuration with its
power sources at the 351 VDD and 390 VSS points where the top's M7 straps (9
of VDD, 10 of VSS) cross its M6 pins. Sign-off's ir check on the partition's
layout of record (run 012) with these sources::

   PASS  ir           2 of 2 items passed, 802 s
   note: static, with ideal supplies: VDD at the 351 points of power.sources; VSS at the 390 points of power.sources
   ir_drop_pct 0.777, ir_drop_mv 5.44

against 0.30% fed at every M6 pin, and within the partition's 1.0%.

Layout
------

``make layout-top`` with the new grid, then again with BUFx4 scan-out port
buffers. Both layouts route with no router violation; global routing ends one
track short on one gcell edge, as in run 014.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS SS (ps)
     - Setup WNS FF (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
     - Hold cells
     - Flow's slew check
   * - run 014
     - +29.4
     - +215.8
     - +22.4
     - +8.3
     - 2,789
     - clean (sign-off: one ``scan_en`` pin at 374 ps)
   * - new grid, test-port repair on extracted wires
     - +53.5
     - +217.0
     - +24.5
     - +8.0
     - 2,958
     - ``scan_out_buffer_0/Y`` 326 ps against 320 ps
   * - and BUFx4 scan-out buffers (layout of record)
     - +69.4
     - +228.6
     - +22.7
     - +7.3
     - 2,773
     - clean

The layout of record has 5.2% hold cells (192.3 um2 of 3,727.4 um2 of
standard cells), clock insertion 450.6 to 465.7 ps at the top's registers,
500.6 to 503.3 ps at its SRAMs and 444.0 to 452.7 ps at the partitions'
clock pins (SS), and 58.2 ps of skew over all groups in the flow's report.
The same ``make layout-top`` run twice gave the same DEF (MD5
5299c067c4da34d61bb2158f5f27095c).

Sign-off on the new layouts
---------------------------

``signoff run --only`` with the committed configuration, on the first new
layout (``ir,grid,routing,slack,clocks,electrical``) and on the layout of
record (``slack,electrical,clocks,routing``, from a copy of the
configuration pointing at its build folder)::

   first layout:     PASS grid 7 of 7; PASS slack 42 of 42; PASS routing 6 of 6;
                     electrical and ir passed every item of their own, and failed only on
                     the item that asked to remove their pending rows (since removed);
                     ir VDD 12.2 mV (1.74%), VSS 11.8 mV (1.69%)
   layout of record: PASS electrical 13 of 13; PASS slack 42 of 42; PASS clocks 16 of 16;
                     PASS routing 6 of 6; setup_slack_ns=0.066982 hold_slack_ns=0.006212

A drc run on the first layout was stopped after 19 of its 692 windows to
free the cores; in those windows, with markers outside each window's own
10 um square left out as the command does, only the classes that stock
blocks break were found. The whole run of the layout of record is run 017.
