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

The figures in these notes come from the layouts of record, run 020 (``make
signoff`` in a clean checkout of commit ``2600b49``), unless another run is
named. The SRAMs are abstract models with one typical timing view and no real
power data, so every figure that rests on them is marked as an estimate:
timing into and out of the SRAMs, power and IR drop.

Pins
----

Every signal pin is on M6. The table gives the pin groups with their
position along the edge, measured from the die's south edge in the block's
LEF (run 020).

.. list-table:: Pins of ``laumontite_psb``, run 020
   :header-rows: 1
   :widths: 40 10 12 38

   * - pins
     - edge
     - count
     - y (um)
   * - ``host_cpl_*``
     - west
     - 34
     - 369.0 to 375.6
   * - ``host_wr_*``
     - west
     - 274
     - 376.6 to 435.3
   * - ``core_clk``, ``core_rst_n``
     - west
     - 2
     - 405.6, 435.5
   * - ``scan_en``, ``test_mode``
     - west
     - 2
     - 376.5, 428.2
   * - ``host_desc_*``
     - west
     - 66
     - 435.8 to 465.6
   * - ``apb_*`` with ``apb_clk`` and ``apb_rst_n``
     - west
     - 83
     - 465.7 to 504.9 (``apb_clk`` at 474.6)
   * - ``scan_in``, ``scan_out``
     - west
     - 128
     - 32.3 to 785.7
   * - ``ch<N>_cmd`` bits 35:24, 41, 42, 43, 45 and 46
     - west
     - 136 (17 a channel)
     - 377.8 to 428.1
   * - ``ch0_*`` and ``ch1_*``, other bits
     - east
     - 76 + 76
     - 711.4 to 723.1, 694.5 to 706.2
   * - ``ch2_*`` and ``ch3_*``
     - east
     - 76 + 76
     - 509.6 to 521.3, 492.7 to 504.4
   * - ``ch4_*`` and ``ch5_*``
     - east
     - 76 + 76
     - 307.8 to 319.6, 290.9 to 302.7
   * - ``ch6_*`` and ``ch7_*``
     - east
     - 76 + 76
     - 106.0 to 117.8, 89.1 to 100.9

Each east-edge channel pin is level with its partition's own pin and has one
buffer in the east column, so the channel controllers should be placed
against the partition that serves them. The partitions' scan pins are also
level with their partition, and the top's own chains enter and leave at even
steps along the west edge, chain 0 in the south.

Note that 17 bits of each command word do not leave on the east edge. They
are 0 in every command word (the column, bits 35:24, and the opcode bits
that 80h, 11h and 10h all leave low), so the top drives them from its own
tie cells, and pin placement put their 136 pins on the west edge among the
host pins. They carry nothing, so the channel controller can tie those bits
itself and these pins can be left open.

Clocks
------

.. list-table:: Clocks in the functional mode, run 020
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
     - 496.8 / 375.5 / 307.3
     - 560.3 at the top's SRAM clock pins, 548.2 at any register
   * - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk``
     - west, 474.6 um
     - 103.1 / 75.2 / 59.9
     - 115.0

In shift mode every clock runs at 10 ns.

The plan expected about 450 ps from the ``core_clk`` pin to the furthest
register or SRAM clock pin. As built, the latest arrival at SS is 560.3 ps
against the limit of 600 ps, and 340.7 ps at FF. The partitions' own trees
take up to 351.8 ps of it at SS, up from 260.4 ps with the partition's
earlier 36 um middle band (run 012). Skew is 64.9 ps flat at SS (limit
100 ps), 50.4 ps within the top and 31.2 ps within a partition (limit 80 ps),
over the port registers and SRAM clock pins. The mean arrivals come from the
sign-off runs and the rest from ``make clock-report``.

The block's Liberty models carry the insertion of both clocks as clock-tree
path arcs on ``core_clk`` and ``apb_clk``, one set for each corner.

Port budgets
------------

Every budget is counted from the mean clock arrival at the block's port
registers, not from the clock pin. At SS that mean is 496.8 ps after the
``core_clk`` pin (table above). The chip's clock tree should therefore
clock the registers that talk to the block at that mean arrival, or count
the difference in its own budget.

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

Inside the block, hold on the ``core_clk`` inputs was repaired with 20 ps of
margin beyond that minimum (run 017).

Partition boundary
------------------

The partition is signed off on its own, under port budgets that must hold in
all four placements. They count from the mean clock arrival at the
partition's port registers, which is 309.5 ps after its clock pin at SS,
234.4 ps at TT and 192.2 ps at FF (run 020).

.. list-table:: Budgets of ``psb_partition``
   :header-rows: 1
   :widths: 36 14 10 40

   * - pins
     - input and output delay
     - minimum
     - reason
   * - west edge: ``wr_*``, ``prog_*``, ``done_*``, ``free_*``, ``cfg_*``, ``core_rst_n``, ``scan_in``, ``scan_out``
     - 500 ps
     - -30 ps
     - flop to flop through the top's wire, which must fit the write bus from the middle of the west strip to ``u_partition0`` or ``u_partition3`` and 50 ps of clock offset between the levels
   * - east edge: ``ch0_*``, ``ch1_*``
     - 420 ps
     - 0
     - the channel budget of 380 ps plus 40 ps for the top's port buffer

The minimum of -30 ps allows a top flop to change a west pin 30 ps before
the partition's mean edge. The partition holds its inputs past that and
fixes boundary hold inside itself, so the top needs few hold buffers on these
paths. Hold cells are 8.32% of the partition's cell area, 6.74% of the top's
and 7.83% flat, against 10% (run 020).

Neither level alone shows that the real clock arrivals keep to these
budgets, because the top is signed off with the partition as its Liberty
model. Flat timing (``make flat-timing``, described in Own checks) closes
that gap. It links both final netlists, reads the top's SPEF and the
partition's once for each copy, and times the top's SDC with propagated
clocks, so every boundary path runs through real cells at the real arrivals
on both sides. Each partition has 487 boundary paths, 401 into it and 86 out
of it, and all 1,948 pass:

.. list-table:: Worst boundary slack, flat, functional mode, run 020 (ps)
   :header-rows: 1

   * - instance
     - setup into, SS
     - setup out of, SS
     - hold into, FF
     - hold out of, FF
   * - ``u_partition0``
     - +80.7
     - +89.5
     - +121.6
     - +137.8
   * - ``u_partition1``
     - +243.9
     - +218.3
     - +89.1
     - +55.3
   * - ``u_partition2``
     - +207.2
     - +456.5
     - +106.1
     - +55.8
   * - ``u_partition3``
     - +83.6
     - +117.1
     - +114.1
     - +135.0

The end partitions set the setup margin, as the plan expected, and the worst
boundary hold is +55.3 ps. Flat, the mean arrivals at the port registers of
both levels spread over 43.2 ps at SS and 40.3 ps at FF, within the 50 ps of
clock offset that the west budget allows for. Over the whole flat design the
functional mode has +6.5 ps of setup at SS (``host_desc_data[24]`` into the
descriptor queue's input stage, a die-edge path) and +7.3 ps of hold at FF,
and shift mode +153.6 ps of setup at SS and +7.3 ps of hold at FF. Paths that
start or end at an SRAM are estimates.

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
no effect, and all registers hold their reset values after a core reset.
Firmware must therefore write the configuration again after every core
reset. A reset of ``apb_rst_n`` alone keeps the configuration and leaves
core traffic running.

Configuration
-------------

``RETRY_LIMIT``, ``RETRY_STRIDE`` and ``PLANE_BIT`` are static. They are
written after reset, before the first descriptor, and are changed only
when no program is in flight. ``PLANE_BIT`` must match the flash devices'
row layout. ``RESERVE_c`` may be written at any time within its limits.

Scan
----

The block has 64 scan chains on ``scan_in[63:0]`` and ``scan_out[63:0]``,
16 of the top and 12 for each partition, 16,320 scan flops in all. No chain
holds flops of two levels or two partitions. In shift mode ``scan_en`` and
``test_mode`` are 1 and every clock runs at 10 ns. In functional mode both
must be tied or driven to 0.

.. list-table:: Scan chains, run 020
   :header-rows: 1
   :widths: 22 28 14 14 22

   * - chains
     - holds
     - clock
     - flops
     - at ``scan_out``
   * - 0 to 7, 9 to 15
     - the top's own flops
     - ``core_clk``
     - 356 each
     - as sent
   * - 8
     - the top's ``apb_clk`` flops
     - ``apb_clk``
     - 80
     - as sent
   * - 16 + 12k
     - chain 0 of ``u_partition<k>``
     - ``core_clk``
     - 228
     - as sent
   * - 17 + 12k to 27 + 12k
     - chains 1 to 11 of ``u_partition<k>``
     - ``core_clk``
     - 227 each
     - inverted

The kit's scan flop has only an inverting output, so a chain's polarity
depends on how many flops and inverters it passes. The shift simulation
(``make scan-sim``) saw every chain's pattern at its ``scan_out`` after
exactly as many cycles as the chain has flops, with the polarity in the
table.

Power
-----

The block uses M1 to M7 for signals and M8 and M9 for power only. Its
abstract covers M1 to M9 over the whole outline, so the chip routes nothing
over it. The supply pins are the block's M9 straps, 2.0 um wide and running
its full height: 9 of VDD centred at x = 12.139 + 50k um (k = 0 to 8) and 8
of VSS at x = 37.139 + 50k um (k = 0 to 7).

.. list-table:: Power grid of the top as built (``flow/laumontite_psb/pdn.tcl``, ``bumps.tcl``)
   :header-rows: 1
   :widths: 16 84

   * - layer
     - straps
   * - M1, M2
     - rails in the west strip and the east column
   * - M5, M6
     - straps every 10.8 um in the strip and the column, which stop at the partitions; the partitions' own supply pins are on M6
   * - M7
     - pairs 0.544 um wide at a 40 um pitch that land on the partitions' M6 pins, more pairs every 12 um in the strip, a VDD strap on the partitions' middle line (x = 225.6 um) with a VSS strap 0.8 um either side of it, and straps every 4 um over each top SRAM; 10 VDD and 11 VSS straps cross each partition
   * - M8
     - 2.0 um straps, one of each net every 6 um, 1.0 um apart
   * - M9
     - 2.0 um straps under the bump columns, VDD and VSS 25 um apart

The bumps are 16 um pads on a 50 um grid for each net, the two grids 25 um
apart in x and y. They are placed from the partitions' middle line, because
the sign-off analysis draws each partition's current from its M6 pins on that
line (run 016). A VDD column stands 12.5 um west of the line and a VSS column
12.5 um east of it, and the other columns step out by 50 um to the die's
edges: VDD at x = 13.139 + 50k um and VSS at x = 38.139 + 50k um. VDD rows
are at y = 14 + 50j um and VSS rows at y = 39 + 50j um (j = 0 to 15). The
columns over the west strip (x = 13.1 and 38.1 um) and the two beside the
middle line (213.1 and 238.1 um) also take a bump on every row of the other
net, one every 25 um. That gives 176 VDD and 160 VSS bumps. Each is fed at
its centre and 6 um above and below it, 528 VDD and 480 VSS points, which are
the supply points of the top's IR analysis. Note that each M9 strap is
centred 1.0 um west of its bump column, so these points lie on the strap's
east edge.

The static IR drop limit of 3% a rail is shared, 1.0% in the partitions and
2.0% in the top, measured from the bump feed points with ideal supplies
there, so the chip's share ends at the bumps.

.. list-table:: Static IR drop, run 020 (estimates)
   :header-rows: 1
   :widths: 30 12 30 28

   * - level
     - share
     - drop
     - fed at
   * - ``psb_partition``
     - 1.0%
     - 0.28%
     - every M6 supply pin
   * - ``psb_partition`` (DR-10)
     - 1.0%
     - VDD 0.758%, VSS 0.754% (5.3 mV)
     - the 350 VDD and 385 VSS points where the top's M7 straps cross its M6 pins
   * - ``laumontite_psb``
     - 2.0%
     - VDD 1.913% (13.4 mV), VSS 1.998% (14.0 mV)
     - the bump feed points
   * - both levels
     - 3%
     - VDD 2.67%, VSS 2.75%
     - the partition fed under the M7 straps, and the top

The top's VSS drop has no margin. Its worst point is on ``u_partition1``'s
middle line.

Power on the sustained workload at TT is 124.1 mW for a partition and
513.7 mW for the block, which counts each partition with its own run
(estimates). The analysis takes each SRAM's Liberty power on the workload and
adds the specification's figure (2.0 mW for each of the 96 256x128 macros,
1.2 mW for each of the two 256x64 macros), so a 256x128 draws 5.0 mW and a
256x64 4.19 mW.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final routed
databases into ``build/handoff/<level>/``, where ``<level>`` is
``laumontite_psb`` or ``psb_partition``, and ``<corner>`` below is
``slow``, ``typical`` or ``fast``. None of them is in the repository.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - view
     - file
     - contents and use
   * - routed database
     - ``<level>.odb``
     - The final database after fill. Start here for a new extraction, a timing session in the router or an ECO.
   * - GDS
     - ``<level>.gds``
     - The layout. The top's GDS holds the partitions' GDS. The kit has no SRAM layout, so the SRAMs are empty cells that the chip's merge must fill.
   * - LEF
     - ``<level>.lef``
     - The abstract: outline, signal pins on M6, supply pins (M9 straps at the top, M6 in the partition) and obstructions over M1 to M9 at the top and M1 to M6 in the partition. Place the top as a hard block with it.
   * - Liberty
     - ``<level>_<corner>.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written in a session of its own from the constraints without driving cells. A model's clock-to-output is therefore its own corner's, and no driver on the clock port is counted into its arcs, so the chip's own drivers and loads apply. Each carries the clock insertion as clock-tree path arcs. Arcs that start or end at an SRAM are estimates.
   * - netlist
     - ``<level>.v``
     - The final Verilog with scan flops and chains, the clock trees and the hold buffers. The top instantiates ``psb_partition`` as a module, so gate-level simulation and flat timing read both netlists.
   * - SPEF
     - ``<level>_<corner>.spef``
     - Parasitics of the routed level, extracted with the kit's one set of RC rules, which serves every corner. The partition's file is read once for each instance (``read_spef -path u_partition<k>``).
   * - SDC
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - Constraints of each mode with the port budgets. The budgets count from the mean clock arrival, which these files name as the register clock pin nearest it on the final layout (``-reference_pin``), so OpenSTA reads them on its own, without the sign-off command's SDC procedures.
   * - budgets
     - ``<level>_budgets`` table and SDC
     - The port budgets of the tables above, for timing or rebuilding one level alone (the partition: west edge 500 ps with a -30 ps minimum, east edge 420 ps).
   * - scan description
     - ``<level>_scan``
     - Each chain's ``scan_in`` and ``scan_out`` port and its length, for test pattern generation.
   * - clock report
     - ``clock_report``
     - Insertion, skew and hold-buffer share of each level and flat, from ``make clock-report``.
   * - flat timing
     - ``flat_timing``
     - The summary of ``make flat-timing`` for both modes at SS and FF, with the boundary paths of each partition.
   * - manifest
     - ``manifest``
     - The commit, the run, the tool versions, and which figures are estimates because they rest on the SRAM model (timing into and out of the SRAMs, power, IR drop).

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
