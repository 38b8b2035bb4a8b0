014: top power grid over the west strip
=======================================

Sign-off's static IR check on the routed top of run 013 read 3.95% on VDD
(27.7 mV, at the descriptor SRAM) and 2.65% on VSS (18.6 mV, at the
completion SRAM), against the top's share of 2.0%. This run finds the cause,
changes the top's grid and bumps, and takes the top through the flow again.

Cause
-----

We ran sign-off's own analysis again on run 013's layout, with the same
instance powers, resistances and feed points, and kept the voltage and
current maps. It read VDD 4.00% (28.0 mV) and VSS 2.69% (18.8 mV). All of
the drop is in the west strip, which draws the whole 15.5 mW of the top's
analysis (the partitions count 0 W there):

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
   * - two 256x64 SRAMs, from the SRAM's Liberty
     - 8.4 (4.19 each)
   * - the strip's logic
     - 6.9, at least 2.4 of it between y = 400 and 550 um
   * - the east column
     - 0.2

The strip had one M9 strap of each net (VSS at x = 15 um, VDD at x = 40 um)
and an M8 strap of each net every 50 um. The current of the strip's middle
therefore went through three M8 straps, at y = 413.7, 463.7 and 513.7 um,
which each carried 5.4 mA west from the VDD M9 strap, and then along the
strip's M7 straps (0.544 um wide, 0.4 ohm a square) for up to 25 um to the
loads. Each SRAM had only the strip's one M7 pair over it, so its current ran
up to 9 um more along the 0.288 um M6 straps. The cells beside the partitions
(x = 39 to 46.4 um) hang on one side of the last M5 pair, at x = 39 um. In the
map the worst VDD cell in that band, at (45.8, 434.4) um, dropped 24.4 mV.

Note that sign-off gives each SRAM 4.19 mW from its Liberty, while the plan
assumes 1.2 mW for a 256x64 macro. The grid is designed here for sign-off's
figure.

Fix
---

.. list-table::
   :header-rows: 1

   * - Item
     - Run 013
     - Now
   * - M8 straps (``TOP_STRAP_M8``)
     - 1.6 um, one of each net every 50 um
     - 2.0 um, one of each net every 10 um
   * - M9 straps (``TOP_STRAP_M9``)
     - 1.6 um
     - 2.0 um, the widest that the kit allows on M9
   * - over each SRAM (``TOP_SRAM_STRAP_M7``)
     - M5 straps only
     - M7 pairs every 4 um as well, joined to M6 and M8
   * - bumps on the strip's two columns (x = 15 and 40 um)
     - every 50 um, 126 VDD and 144 VSS in all
     - every 25 um, 144 VDD and 162 VSS in all

M8 and M9 carry no signals, so the denser M8 costs no routing track. The
strip bumps keep 25 um between centres, as between the two columns already,
which leaves 9 um between 16 um pads. The power sources of the sign-off
configuration were copied again from the floorplan's ``power_sources.toml``.

Each step was judged first on run 013's placement, with the top's grid
ripped up and built again by the new script and the same analysis as above:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - run 013
     - 4.00% (28.0 mV)
     - 2.69% (18.8 mV)
   * - M8 every 10 um, 2.0 um M9, M7 over the SRAMs
     - 1.75% (12.3 mV)
     - 1.53% (10.7 mV)
   * - and the strip bumps every 25 um (committed)
     - 1.55% (10.8 mV)
     - 1.44% (10.1 mV)
   * - and one more M5 pair at x = 44 um, beside the partitions (dropped)
     - 1.45% (10.2 mV)
     - 1.26% (8.8 mV)

The cells beside the partitions remain the worst point with the committed
grid, because their rows hang on one side of the M5 pair at x = 39 um. The
SRAMs read 9.0 and 8.1 mV on VDD. A further M5 pair in that band took 0.1%
off VDD in the estimate, but it lies in the strip's most crowded routing, and
the layout built with it (below) grew by 2,250 cells and ran short of tracks
on 4 gcell edges, so it was dropped.

Layout
------

The top was built again from the same netlist with ``make finish-top gds-top``
into separate build folders, on the partition's current views. The
functional constraints had changed since run 013 was built, so the layouts
differ in more than the grid. The first build still had the extra M5 pair.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS SS (ps)
     - Setup WNS FF (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
     - Hold cells
     - Cells without taps
   * - run 013
     - +85.6
     - +234.0
     - +21.2
     - +8.0
     - 2,864
     - 21,934
   * - new grid with the extra M5 pair
     - +74.6
     - +225.2
     - +21.9
     - +7.8
     - 3,244
     - 24,083
   * - committed grid
     - +29.4
     - +215.8
     - +22.4
     - +8.3
     - 2,789
     - 21,835

Both new layouts routed with no router violation. With the extra M5 pair the
global route ended 4 tracks short on 4 gcell edges and 1.1% of the die asked
for more than the detailed router fills with ease; with the committed grid
it was 1 track and 0.5% (tightest gcell at 41.0, 510.7 um, 118%). The
committed layout has 3,890 um2 of standard cells with taps (run 013: 3,886).
Its setup slack at SS is 56 ps below run 013's, with placement at -21.8 ps
(run 013: -23.7) and the tree stage at +37.9 ps.

Sign-off
--------

``signoff run --only ir,grid,routing,slack,clocks,electrical`` ran on both new
layouts, with a copy of the configuration that points at their build
folders.

On the layout with the extra M5 pair, grid and slack passed (42 of 42) and
electrical failed on two buffers of the ``scan_en`` net, which repair had
placed 128 um apart along the strip's east edge, where the router took a
detour::

   fail slew/func/SS: 2 pins over; worst load_slew9334/A 0.3975 ns (at most 0.32), load_slew9337/A 0.3294 ns (at most 0.32)

That run was stopped before its ir, routing and clocks checks, to give the
cores to the run on the committed layout.

On the committed layout grid, slack (42 of 42, every mode and corner) and
clocks (16 of 16) passed, and electrical failed on one pin of the same net.
Repair had put the two buffers 150 um apart, its bound on wire, at
x = 38.6 um::

   fail slew/func/SS: 1 pins over; worst load_slew9050/A 0.3744 ns (at most 0.32)

The flow's own check of the final layout found no pin over the limit. The
ir and routing checks were stopped unfinished (ir had just begun, after the
workload's netlist simulation and the power check), so the committed layout's sign-off IR figure is the estimate
under Open below. Sign-off's input to that ir check gives each partition
123.8 mW, as the estimate does. The layout of run 013 stays the top's layout of record.

Open
----

The top's sign-off now counts the partition's own recorded power, 123.8 mW
for each of the four (run 013 counted 0 W). We ran sign-off's analysis
ourselves on the committed layout (sign-off's export of it, with the powers
of the first layout's sign-off run):

.. list-table::
   :header-rows: 1

   * - Where
     - VDD drop
   * - worst point, a partition (injected at its centre)
     - 6.74% (47.2 mV)
   * - worst point outside the partitions (beside the completion SRAM)
     - 1.61% (11.3 mV)
   * - SRAMs
     - 9.0 and 8.1 mV

On run 013's layout and grid the same loads give VDD 15.86% (111 mV), so the
denser M8 already takes most of it away. As the current map shows, the
analysis draws each partition's current from every M6 supply pin of the
partition at one point, the partition's centre (x = 206.4 um), 4.8 um from
the nearest M7 strap. With 40 VDD pins of 0.288 um, that short length of pin
alone comes to about 25 mV, and it is the partition's own M6, which the plan
counts in the partition's 1.0%. The rest, about 22 mV (3.1%), is the top's
grid under some 500 mW, and it breaks the top's 2.0% too. The next step is
the grid over the partitions (M7 pitch, M8 and M9 width and the bump pitch
there), and whether the analysis's single point of injection stands for a
hardened block is for the sign-off command's owner.

The drc check was not run on the new grid. M8 and M9 keep within the kit's
widest shape (2.0 um), and the new M6 to M7 vias over the SRAMs use the core
grid's cut pitch.
