Laumontite-PSB integration notes
================================

Laumontite-PSB is delivered as one hard block, ``laumontite_psb``, of
421.3 x 811.4 um. It holds four copies of the partition ``psb_partition``
(354.5 x 189.8 um), stacked north to south with ``u_partition0`` at the
north, between a 48.4 um west strip with the top's own logic and an 18.4 um
east column with the channel-port buffers. Each partition has 12 bank pairs,
that is 24 SRAMs of 256x128, so the block holds 96 of them and two 256x64
SRAMs at the top, 98 in all. Host ports, APB, clocks, resets and scan enter
on the west edge, and each channel's ports leave on the east edge beside the
partition that serves it. The controller uses two of these blocks, each
serving eight of its 16 channels. The outline follows ``BANK_PAIRS``, and the
plan (Laumontite-PSB design plan, Sizes and Floorplan) derives it.

The figures in these notes come from run 040 (``make signoff`` in a clean
checkout of commit 1025288), which signed off the layouts of release 1.4,
unless another run is named. The partition's layout in it is release 1.3's
(run 038): run 040 built the partition again, its clock tree stage gave a
byte-equal database, and its figures are run 038's. Both LEF files are those
of release 1.2.1, byte for byte. The SRAMs are abstract models with one typical
timing view and no real power data, so every figure that rests on them is
marked as an estimate: timing into and out of the SRAMs, power and IR drop.

Release 1.4
-----------

Release 1.4 (tag ``v1.4``, released by run 041, figures of run 040) changes
the top's APB register file and lays the top out again. It replaces release
1.3. For the chip:

* The register file's acknowledge now follows the request alone and is not
  reset, so an APB read that the core answered before a core reset ends with
  that answer (Resets below). An APB access takes one ``core_clk`` cycle
  more, still within the 12 ``apb_clk`` cycles of P8 (Laumontite-PSB
  interface, Timing promises).
* Both LEF files are unchanged from release 1.2.1, so floorplan, bumps, power
  grid and routing to the block need no change. Every other view of the top
  is new (netlist, GDS, database, parasitics, Liberty and constraints). Time
  the chip again with them.
* The partition's views are those of release 1.3.
* The block's port registers are now clocked at a mean of 512.8 ps after the
  ``core_clk`` pin at SS, 386.3 ps at TT and 315.0 ps at FF (Clocks). The
  chip's registers that talk to the block should be clocked there (Port
  budgets).

Release 1.3
-----------

Release 1.3 (tag ``v1.3``, run 039) lays both levels out again from the
RTL, which now holds the write-protect rule of release 1.2. It replaces
release 1.2.1. For the chip:

* Both LEF files stay those of release 1.2.1, byte for byte: every pin comes
  from a committed pin file written from that LEF (``pins/``), and
  ``make check-lef`` compares both hand-off LEF files with release 1.2's
  digests in every ``make signoff``. Floorplan, bumps, power grid and routing
  to the block need no change.
* Every other view is new: netlists, GDS, databases, parasitics and Liberty
  of both levels (``make handoff``, with a manifest; checksums in
  ``runs/release_1.3_handoff.digests``). Time the chip again with them.
* Both levels carry spare cells for later metal-only changes (Spare cells
  below).
* No port, register or completion field changed against release 1.2.1.
* Inside the die the partitions' registers are clocked 6 to 25 ps before the
  top's at FF and 11 to 32 ps at SS (run 038); flat FF hold on every boundary
  path holds by +53.9 ps or more, so nothing is asked of the chip, but a
  chip-level flat analysis should use both levels' netlists and parasitics,
  as ``make flat-timing`` does.
* Flat timing in the project's own check had read the constraints before the
  parasitics, which took the host ports' budget reference from an
  unextracted clock: release 1.2's flat setup at SS is +32.4 ps read in the
  right order, not the +10.6 ps that its record gives (run 033).

Release 1.2
-----------

Release 1.2 adds one rule of the interface specification: a taken status
with WP# (bit 7) at 0 ends the program without a re-issue (see
Write-protected dies below). It went in as an ECO on the routed layouts of
release 1.1 (Laumontite-PSB design plan, Functional ECO), so for the chip:

* The pins, the outlines and the LEF files of both levels are those of
  release 1.1, byte for byte. Floorplan, bumps, power grid and routing to the
  block need no change.
* The top's netlist, placement, clock tree and DEF are those of release 1.1.
  Its GDS changes, because it holds the partitions' new GDS.
* The partition's netlist, GDS, database, parasitics and timing views are
  new: 65 gates of the sequencers' retry and slot-release logic were put in
  and 61 released gates taken out, with 18 buffers added. Replace every view
  of release 1.1 by those of ``build/handoff`` (``make handoff``) and time the
  chip again with them; the block's own Liberty views are new too.
* No port, register or completion field changed. Firmware reads bit 7 of the
  completion's status field to tell a write-protected die from a failed
  program.

With the new views the top's figures are release 1.1's (setup +41.4 ps at
SS, hold +7.0 ps at FF), the partition has +44.4 ps of setup and +5.9 ps
(est.) of hold at FF, and flat timing +10.6 ps of setup at SS and +5.8 ps
(est.) of hold at FF, against +11.7 and +6.5 ps in release 1.1 (run 030).
That flat setup came from a session that read the constraints before the
parasitics; read after them, it is +32.4 ps (run 033).

Release 1.1 stays buildable: ``git checkout v1.1`` and ``make signoff`` rebuild
it from its own files, and ``make check-released`` in release 1.2 compares
release 1.1's views, made again from the frozen design, with the digests of
its hand-off (``runs/release_1.1_handoff.digests``, run 028).

Pins
----

Every signal pin is on M6. The west edge has 589 pins and the east edge all
744 channel pins, 93 for each channel. The table gives each group with the
stretch of the edge that the floorplan gives it, measured from the die's
south edge. The block's LEF has every pin's place. The pins have not moved
since release 1.1, whose layout (run 026) placed the top's pins again, so 430
of them lie up to 48 um from their places in release 1.0.

.. list-table:: Pins of ``laumontite_psb``
   :header-rows: 1
   :widths: 40 10 12 38

   * - pins
     - edge
     - count
     - y (um)
   * - ``host_cpl_*``
     - west
     - 34
     - 345.7 to 375.7
   * - ``host_wr_*``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - west
     - 277
     - 375.7 to 435.7
   * - ``core_clk``
     - west
     - 1
     - 405.6, the die's mid-height (run 020)
   * - ``host_desc_*``
     - west
     - 66
     - 435.7 to 465.7
   * - ``apb_*`` with ``apb_clk`` and ``apb_rst_n``
     - west
     - 83
     - 465.7 to 505.7
   * - ``scan_in``, ``scan_out``
     - west
     - 128
     - 32.3 to 785.7 (run 020)
   * - ``ch0_*`` and ``ch1_*``
     - east
     - 93 + 93
     - 711.4 to 723.1 and 694.5 to 706.2 (run 020)
   * - ``ch2_*`` and ``ch3_*``
     - east
     - 93 + 93
     - 509.6 to 521.3 and 492.7 to 504.4 (run 020)
   * - ``ch4_*`` and ``ch5_*``
     - east
     - 93 + 93
     - 307.8 to 319.6 and 290.9 to 302.7 (run 020)
   * - ``ch6_*`` and ``ch7_*``
     - east
     - 93 + 93
     - 106.0 to 117.8 and 89.1 to 100.9 (run 020)

The channel ranges are those of the 76 pins of each channel that its
partition drives or reads. Each stands level with the partition's own pin
and has one buffer in the east column, so the channel controllers should be
placed against the partition that serves them. These pins have not moved
since run 020. The other 17 pins of each channel are bits of ``ch<N>_cmd``
that are 0 in every command word (the column, bits 35:24, and bits 41, 42,
43, 45 and 46, which 80h, 11h and 10h all leave low). The top drives them
from its own tie cells, and the floorplan places them on the east edge within
10 um of their channel's other pins, at y = 706.4 to 708.4 um (channel 0), 684.5 to 686.5 um (channel 1), 499.7 to 501.7 um (channel 2), 482.8 to 484.8 um (channel 3), 327.5 to 329.6 um (channel 4), 305.6 to 307.7 um (channel 5), 125.6 to 127.7 um (channel 6) and 108.8 to 110.8 um (channel 7) (run 026).
They carry nothing, so the channel controller can tie those bits itself and
these pins can be left open. Up to run 020 they stood on the west edge among
the host pins.

The partitions' scan pins are level with their partition, and the top's own
chains enter and leave at even steps along the west edge, chain 0 in the
south.

Clocks
------

.. list-table:: Clocks in the functional mode, run 040
   :header-rows: 1
   :widths: 12 18 14 28 28

   * - clock
     - period
     - pin
     - mean arrival at the port registers, SS / TT / FF (ps)
     - latest arrival at SS (ps)
   * - ``core_clk``
     - 941 ps
     - west, 405.6 um
     - 512.8 / 386.3 / 315.0
     - 579.1 at the latest register, 570.9 at the latest SRAM clock pin
   * - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk``
     - west, among the APB pins
     - 102.9 / 75.6 / 60.7
     - 118.2

In shift mode every clock runs at 10 ns.

The plan expected about 450 ps from the ``core_clk`` pin to the furthest
register or SRAM clock pin. As built, the latest arrival at a port register
or SRAM clock pin is 579.1 ps at SS against the limit of 600 ps, and
356.9 ps at FF. The partitions' own trees take up to 351.3 ps of it at SS.
Over the port registers and SRAM clock pins, skew is 69.3 ps flat at SS
(limit 100 ps), 35.9 ps within the top and 33.8 ps within a partition
(limit 80 ps), and 42.6, 19.7 and 26.8 ps at FF. The mean arrivals come from
the sign-off runs and the rest from ``make clock-report``. Earlier layouts
are compared at the end of these notes.

The block's Liberty models carry the insertion of both clocks as clock-tree
path arcs on ``core_clk`` and ``apb_clk``, one set for each corner.

Port budgets
------------

Every budget is counted from the mean clock arrival at the block's port
registers, not from the clock pin. That mean is 512.8 ps after the
``core_clk`` pin at SS, 386.3 ps at TT and 315.0 ps at FF (Clocks). The
chip's clock tree should therefore clock the registers that talk to the
block at that mean arrival, or count the difference in its own budget.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - ports
     - input and output delay
     - meaning for the chip
   * - ``host_*``
     - 500 ps
     - The DMA fabric is across the die. Inputs must arrive within 500 ps of the mean clock, and outputs may take up to 500 ps of the cycle outside the block.
   * - ``ch<N>_*``
     - 380 ps
     - The channel controllers abut the east edge, so their wires are short. The controller's ready inputs must arrive within 380 ps, because the block loads its output stages from them in the same cycle.
   * - ``apb_*``
     - 5 ns
     - in ``apb_clk``
   * - ``scan_in``, ``scan_out``
     - 250 ps in the functional mode, 3 ns in shift mode
     - Chain 8 belongs to ``apb_clk`` and the other chains to ``core_clk``.
   * - all of the above
     - minimum 0
     - Inputs must hold until the mean clock edge, and the block's outputs do not change before it.

Inside the block, hold on the ports of ``core_clk`` was repaired with more
than that minimum. The host and channel inputs were repaired as if they could
change 20 ps before the mean clock edge, and the host outputs and the
``scan_out`` bits of the ``core_clk`` chains as if they had to hold 40 ps
after it (``TOP_PORT_HOLD_MARGIN`` and ``TOP_OUTPUT_HOLD_MARGIN``, runs 017
and 021). The hand-off constraints keep the minimum of 0, so these margins
are slack that the chip may use.

Partition boundary
------------------

The partition is signed off on its own, under port budgets that must hold in
all four placements. They count from the mean clock arrival at the
partition's port registers, which is 306.2 ps after its clock pin at SS,
230.1 ps at TT and 187.9 ps at FF (run 040).

.. list-table:: Budgets of ``psb_partition``
   :header-rows: 1
   :widths: 36 14 10 40

   * - pins
     - input and output delay
     - minimum
     - reason
   * - west edge: ``wr_*``, ``prog_*``, ``done_*``, ``free_*``, ``cfg_*``, ``core_rst_n``, ``scan_in``, ``scan_out``
     - 500 ps
     - -15 ps (release 1.3; -30 ps before)
     - flop to flop through the top's wire, which must fit the write bus from the middle of the west strip to ``u_partition0`` or ``u_partition3`` and 50 ps of clock offset between the levels
   * - east edge: ``ch0_*``, ``ch1_*``
     - 420 ps
     - 0
     - the channel budget of 380 ps plus 40 ps for the top's port buffer

The minimum of -15 ps allows a top flop to change a west pin 15 ps before
the partition's mean edge, which the top's tree keeps to by design since
release 1.3 (Laumontite-PSB design plan, Partition boundary); up to release
1.2 it was -30 ps. The partition holds its inputs past that and
fixes boundary hold inside itself, so the top needs few hold buffers on these
paths. Hold cells are 5.78% of the partition's cell area, 7.82% of the
top's and 6.38% flat, against 10% (run 040).

Neither level alone shows that the real clock arrivals keep to these
budgets, because the top is signed off with the partition as its Liberty
model. Flat timing (``make flat-timing``, described in Own checks) closes
that gap. It links both final netlists, reads the top's SPEF and the
partition's once for each copy, and times the top's SDC with propagated
clocks, so every boundary path runs through real cells at the real arrivals
on both sides. Each partition has 487 boundary paths, 401 into it and 86 out
of it, 1,948 in all.

.. list-table:: Worst boundary slack, flat, functional mode, run 040 (ps)
   :header-rows: 1

   * - instance
     - setup into, SS
     - setup out of, SS
     - hold into, FF
     - hold out of, FF
   * - ``u_partition0``
     - +69.8
     - +121.6
     - +128.6
     - +113.0
   * - ``u_partition1``
     - +264.8
     - +347.6
     - +84.1
     - +56.1
   * - ``u_partition2``
     - +163.2
     - +501.2
     - +74.7
     - +54.7
   * - ``u_partition3``
     - +46.7
     - +224.4
     - +99.0
     - +111.6

The end partitions set the setup margin, as the plan expected, and the worst
boundary hold is +54.7 ps, out of ``u_partition2``. Flat, the partitions'
registers are clocked 10.3 to 25.5 ps before the top's at SS and 0.7 to
16.0 ps at FF (``make clock-report``). The mean arrivals of the registers of
both levels thus spread over 25.4 ps at SS and 16.0 ps at FF, within the
50 ps of clock offset that the west budget allows for. Over the whole flat
design the functional mode has +22.6 ps of setup at SS and +6.6 ps of hold
at FF (est.), and shift mode +157.4 ps of setup at SS and +6.6 ps of hold at
FF (est.). Paths that start or end at an SRAM are estimates.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and asserted
asynchronously. The block synchronizes each in its own clock domain, and
each must be held for at least two cycles of its clock with the clock
running. No port accepts or offers a transfer while the logic behind it is
in reset, and the block's handshake outputs change only at clock edges, so
the host fabric does not have to be reset with it.

The channel controllers must be reset with ``core_rst_n``. A core reset
drops every program in flight, possibly in the middle of a page. A
controller that kept running would take the next program's 80h as part of
the dropped page, and it would return the dropped program's status, which
the block would then take for the next program's. The block ignores any
status that arrives before a new program's last confirm, but it cannot
recognise a status from before the reset that arrives late.

An APB access that overlaps a core reset ends with ``apb_pslverr`` and has
no effect, unless the core answered it before the reset, in which case it
ends with that answer. All registers hold their reset values after a core
reset.
Firmware must therefore write the configuration again after every core
reset. A reset of ``apb_rst_n`` alone keeps the configuration and leaves
core traffic running.

Write-protected dies
--------------------

From release 1.2 a status with WP# (bit 7) at 0 ends the program without a
re-issue, whatever FAIL says and whatever ``RETRY_LIMIT`` allows. The
completion then has fail = 1, the status byte as the die returned it, and the
re-issues done before that status. Firmware tells a write-protected die from
a worn page by bit 7 of the completion's status field (bit 23 of
``host_cpl_data``). No port, register or completion field changed. Up to
release 1.1 such a program was sent ``RETRY_LIMIT`` + 1 times.

Configuration
-------------

``RETRY_LIMIT``, ``RETRY_STRIDE`` and ``PLANE_BIT`` are static. They are
written after reset, before the first descriptor, and are changed only
when no program is in flight. ``PLANE_BIT`` must match the flash devices'
row layout. ``RESERVE_c`` may be written at any time within its limits.

Scan
----

The block has 64 scan chains on ``scan_in[63:0]`` and ``scan_out[63:0]``,
16 of the top and 12 for each partition, 16,321 scan flops in all
(run 040). No chain holds flops of two levels or two partitions. In shift mode ``scan_en`` and
``test_mode`` are 1 and every clock runs at 10 ns. In functional mode both
must be tied or driven to 0.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 26 34 18 22

   * - chains
     - holds
     - clock
     - flops
   * - 0 to 7, 9 to 14
     - the top's own flops
     - ``core_clk``
     - 356 each
   * - 15
     - the top's own flops
     - ``core_clk``
     - 357
   * - 8
     - the top's ``apb_clk`` flops
     - ``apb_clk``
     - 80
   * - 16 + 12k
     - chain 0 of ``u_partition<k>``
     - ``core_clk``
     - 228
   * - 17 + 12k to 27 + 12k
     - chains 1 to 11 of ``u_partition<k>``
     - ``core_clk``
     - 227 each

The kit's scan flop has only an inverting output, so a chain's polarity
depends on how many flops and inverters it passes, and the chains are
stitched by location, so it can change with the layout. The hand-off's
``scan_chains.csv`` gives each chain's ports, length, inversions and the
polarity at ``scan_out``, traced from the final netlists. The shift
simulation (``make scan-sim``) saw every chain's pattern at its
``scan_out`` after exactly as many cycles as the chain has flops, with the
traced polarity (run 040, the whole block: 64 of 64 chains pass).

Power
-----

The block uses M1 to M7 for signals and M8 and M9 for power only. Its
abstract covers M1 to M9 over the whole outline, so the chip routes nothing
over it. The supply pins are the block's M9 straps, 2.0 um wide and running
its full height, in eight pairs 50 um apart, each a VDD and a VSS strap
1.0 um apart: VDD centred at x = 24.139 + 50k um and VSS at
x = 27.139 + 50k um (k = 0 to 7). The pair at k = 4 stands on the
partitions' middle line, x = 225.639 um.

.. list-table:: Power grid of the top (``flow/laumontite_psb/pdn.tcl``, ``bumps.tcl``)
   :header-rows: 1
   :widths: 16 84

   * - layer
     - straps
   * - M1, M2
     - rails in the west strip and the east column
   * - M5
     - straps every 5.4 um in the strip and the column, which stop at the partitions
   * - M6
     - straps every 10.8 um in the strip and the column, which stop at the partitions; the partitions' own supply pins are on M6
   * - M7
     - pairs 0.544 um wide at a 40 um pitch that land on the partitions' M6 pins, more pairs every 12 um in the strip, a VDD strap on the partitions' middle line with a VSS strap 0.8 um either side of it, and straps every 4 um over each top SRAM; 10 VDD and 11 VSS straps cross each partition (run 020, unchanged since)
   * - M8
     - 2.0 um straps, one of each net every 6 um, 1.0 um apart
   * - M9
     - 2.0 um straps in VDD and VSS pairs 1.0 um apart, centred under the bump columns, the pairs 50 um apart

The bumps are 16 um pads on the M9 straps of their net. Each pair of straps
carries a column of VDD bumps at y = 14 + 50j um and a column of VSS bumps at
y = 39 + 50j um (j = 0 to 15), so the two nets' pads alternate 25 um apart
along the pair. That gives 128 VDD and 128 VSS bumps. Each is fed at its
centre and 6 um above and below it, 384 VDD and 384 VSS points, which are
the supply points of the top's IR analysis. The grid stands on the
partitions' middle line because the sign-off analysis draws each
partition's current from its M6 pins on that line. Up to run 020 the two
nets' columns stood 12.5 um either side of it, with denser columns over the
strip and beside the line (176 VDD and 160 VSS bumps), and the top's VSS
drop read 1.998% (est.) against 2.0% (run 020).

The static IR drop limit of 3% a rail is shared, 1.0% in the partitions and
2.0% in the top, measured from the bump feed points with ideal supplies
there, so the chip's share ends at the bumps.

.. list-table:: Static IR drop, run 040 (estimates)
   :header-rows: 1
   :widths: 30 12 30 28

   * - level
     - share
     - drop
     - fed at
   * - ``psb_partition``
     - 1.0%
     - VDD 0.33%, VSS 0.30%
     - every M6 supply pin
   * - ``psb_partition`` (DR-10)
     - 1.0%
     - VDD 0.78%, VSS 0.75%
     - the 350 VDD and 385 VSS points where the top's M7 straps cross its M6 pins
   * - ``laumontite_psb``
     - 2.0%
     - VDD 1.34%, VSS 1.34%
     - the 384 VDD and 384 VSS bump feed points
   * - both levels
     - 3%
     - VDD 2.12%, VSS 2.09%
     - the partition fed under the M7 straps, and the top

Power on the sustained workload at TT is 124.46 mW for a partition and
513.82 mW for the block, which counts each partition with its own run
(run 040, estimates). The analysis takes each SRAM's Liberty power on the
workload and adds the specification's figure (2.0 mW for each of the 96
256x128 macros, 1.2 mW for each of the two 256x64 macros), so a 256x128
draws 5.0 mW and a 256x64 4.19 mW (estimates).

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final routed
databases into ``build/handoff/<level>/``, where ``<level>`` is
``laumontite_psb`` or ``psb_partition``, ``<corner>`` is ``slow``,
``typical`` or ``fast``, and ``<mode>`` is ``func`` or ``shift``. The
partition's folder is built first, because the top's constraint check reads
its Liberty from there. Every file is a make target that is made again only
when the content of its inputs changes. None of them is in the repository.

.. list-table:: Files in ``build/handoff/<level>/``
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents and use
   * - ``<level>.odb``
     - The final database after fill. Start here for a new extraction, a timing session in the router or an ECO.
   * - ``<level>.gds``
     - The layout. The top's GDS holds the partitions' GDS. The kit has no SRAM layout, so the SRAMs are empty cells that the chip's merge must fill.
   * - ``<level>.lef``
     - The abstract: outline, signal pins on M6, supply pins (M9 straps at the top, M6 in the partition) and obstructions over M1 to M9 at the top and M1 to M6 in the partition. Place the top as a hard block with it.
   * - ``<level>.v``
     - The final netlist with scan flops and chains, the clock trees and the hold cells, without fill and tap cells. The top instantiates ``psb_partition`` as a module, so gate-level simulation and flat timing read both netlists.
   * - ``<level>_<corner>.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written in a session of its own from the functional constraints without driving cells. A model's clock-to-output is therefore its own corner's, and no driver on the clock port is counted into its arcs, so the chip's own drivers and loads apply. Each carries the clock insertion as clock-tree path arcs. Arcs that start or end at an SRAM are estimates.
   * - ``<level>_<corner>.spef``
     - Parasitics of the routed level. The kit has one set of extraction rules, so the three files are equal. The partition's file is read once for each instance (``read_spef -path u_partition<k>``). They come from OpenROAD's extractor run on the level's routed DEF, as in every extraction of the flow, and equal the sign-off parasitics (run 025). The Liberty views above are timed on them. Release 1.0's files came from the router's own extractor, which read 14% more capacitance and 4% less resistance, and its flat hold at FF read +6.1 ps (est.) on those files and +2.7 ps (est.) on the sign-off parasitics (run 024's record).
   * - ``<level>_<mode>.sdc``
     - The constraints of each mode, for timing the level in any STA tool (below).
   * - ``<level>_<mode>_budgets.sdc``
     - The port delays of each mode with their clocks and nothing else, for timing or rebuilding one level alone against its budgets.
   * - ``budgets.csv``
     - The same port budgets as a table, both modes, one row for each bus and direction: clock, minimum and maximum delay in ps, the reference clock pin, and a note for ports without a delay (clocks, ports held by case analysis).
   * - ``scan_chains.csv``
     - One row for each chain: its ``scan_in`` and ``scan_out`` ports, flops, inversions, polarity at ``scan_out`` and the level or partition that holds it, for test pattern generation. It is traced from the final netlists (at the top, with the partition's) by the code of the chain check in ``make checks``, and is not written when a chain breaks or exceeds 400 flops.
   * - ``sdc_check.txt``
     - The result of reading each of the level's four SDC files alone (below).

Beside the two folders, ``build/handoff/`` holds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents and use
   * - ``reports/flat_timing.txt``
     - The summary of ``make flat-timing``, both modes at SS and FF, with each session's table in ``reports/flat_timing/``. It ends with the verdict, ``flat timing: PASS`` or ``FAIL``.
   * - ``reports/clock_report.txt``
     - The summary of ``make clock-report``, each level and flat at SS and FF: insertion, skew and hold-cell share. Each session's table and every pin's arrival (``*_arrivals.tsv``) are in ``reports/clock_report/``.
   * - ``MANIFEST.txt``
     - The run (``make handoff HANDOFF_RUN=<name>``), the commit and whether the working tree was clean, the tools' versions asked at the time, every file with its size, how each was made, both levels' constraint checks, the two reports above, and which figures are estimates because they rest on the SRAM model.
   * - ``SHA256SUMS``
     - The SHA-256 checksum of every file listed in the manifest.

The two reports come from the project's own check sessions on the same
netlists, parasitics, views and constraints. They are run again whenever one
of these has changed. A failing verdict is recorded in the report and does
not stop the hand-off, so read the verdict lines before use.

The committed constraints count the port budgets from the mean clock arrival
at the registers, through a procedure of the sign-off installation that
other tools do not have. For the hand-off SDC, the router reads the level's
final database with the slow, typical and fast parasitics loaded and the
committed SDC of the mode (``flow/<level>/handoff_sdc.tcl``). It then writes
a copy of that SDC (``scripts/resolve_sdc.tcl``) in which each
``at_mean_arrival`` line becomes ``-reference_pin`` on the clock pin of the
register whose arrival stays nearest the clock's mean at all three corners,
and the line that loads the procedure becomes ``set_propagated_clock
[all_clocks]``. Every other line, comments included, is as committed, and
any other line that names the procedure stops the run. In the same session
the router writes the constraints back whole (``write_sdc``), and
``scripts/budgets.py`` takes the budgets table and the budgets SDC from that
copy, so both show exactly the delays that the timer applied.

Each of the four SDC files of a level is then read by OpenSTA alone
(``scripts/check_handoff_sdc.tcl``), against the hand-off netlist, the kit's
slow Liberty, the SRAM models and, at the top, the partition's hand-off
Liberty. A single message while reading fails the hand-off.
``sdc_check.txt`` holds the ``PASS`` line of each file with the clocks it
found, and OpenSTA's ``check_setup`` findings for the record. In shift mode
OpenSTA passes no clock through a clock gate whose test enable is held at 1,
so ``check_setup`` lists the registers behind the gates as unconstrained there,
while the sign-off command times them.

The chip places ``laumontite_psb`` with its LEF, times it with its Liberty
and the chip's own SDC, and merges its GDS. To look inside the block, time it
flat as ``make flat-timing`` does. An OpenSTA session at SS in the functional
mode is for example:

::

   read_liberty ...                  ;# the kit's cells and both SRAMs, slow corner
   read_verilog psb_partition.v
   read_verilog laumontite_psb.v
   link_design laumontite_psb
   read_spef laumontite_psb_slow.spef
   foreach k {0 1 2 3} {
     read_spef -path u_partition$k psb_partition_slow.spef
   }
   read_sdc laumontite_psb_func.sdc
   set_propagated_clock [all_clocks]
   report_checks -path_delay min_max

After a change to one level, that level is timed alone under its budget SDC
and then flat again, because only the flat session sees both sides of a
boundary path.

Spare cells
-----------

From release 1.3 each level carries spare cells for a metal-only change, in
clusters of 17 named ``spare_<module>_<n>_<cell>``: 9 clusters in each
partition (``sequencer0`` and ``sequencer1``, ``gearbox0`` and ``gearbox1``
two each, ``read_path`` one) and 16 at the top (``ingress`` and
``allocator`` five each, ``descriptor_queue`` and ``completion_queue`` three
each). A cluster holds:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - inputs
   * - INVx2, BUFx2, NAND2x1, NOR2x1
     - 2 each
     - tied low through ``tielo0``
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - tied low through ``tielo0``
   * - ICGx1 (as ``psb_clock_gate``)
     - 1
     - CLK, ENA and SE tied low through ``tielo1``
   * - SDFHx1 (the design's scan flop)
     - 2
     - CLK, D, SE and SI tied low through ``tielo1``

Outputs are open. A change that uses a spare flop connects its clock to the
nearest leaf of the tree, its scan enable to ``scan_en`` and its scan input
into a chain (and the chain's length into the scan tables), and renames it
for its function. The cells are placed and fixed, so a change needs only
metal and vias; their places are in the hand-off DEF and database.

Earlier layouts
---------------

These are the figures of earlier layouts, for comparison only. None of them
describes release 1.4. Run 026 signed off the layouts of release 1.1 and
run 038 those of release 1.3, whose partition release 1.4 keeps.

.. list-table:: Earlier layouts (history)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - run 020
     - run 026, release 1.1
     - run 038, release 1.3
   * - mean ``core_clk`` arrival, SS; FF
     - 496.8 ps at SS, port registers
     - 486.5; 311.4 ps, port registers
     - 502.9; 313.3 ps, all the top's registers, flat
   * - mean arrival at the partition's port registers after its pin, SS
     - 309.5 ps
     - 301.9 ps
     - as release 1.4
   * - insertion at SS, flat
     - 560.3 ps
     - 564.0 ps
     - 583.5 ps
   * - skew at SS, flat; top; partition
     - 64.9; 50.4; 31.2 ps
     - 47.2; 47.2; 36.3 ps
     - 89.0; 52.8; 33.8 ps
   * - hold cells, share of cell area, partition; top; flat
     - 8.32%; 6.74%; 7.83%
     - 9.68%; 5.28%; 8.39%
     - 5.78%; 7.58%; 6.32%
   * - worst boundary setup at SS, flat
     - +80.7 ps into ``u_partition0``, +83.6 ps into ``u_partition3``
     - +90.0 ps into ``u_partition0``, +68.8 ps into ``u_partition3``
     - +98.0 ps or more into every partition
   * - worst boundary hold at FF, flat
     - +55.3 ps
     - +53.1 ps
     - +53.9 ps
   * - power on the workload, partition; block (est.)
     - 124.1; 513.7 mW
     - 124.33; 513.68 mW
     - 124.46; 514.16 mW
