013: top on the routed partition, clock tree, routing and GDS
=============================================================

The top taken from its netlist to GDS on the routed partition's own views
(abstract LEF, Liberty written one corner a session, final GDS), with
``make finish-top gds-top``. Placement is timed at the slow corner on
estimated wires with ideal clocks; the tree and routing stages repair and
time the slow and fast corners together, routing on extracted wires.

Netlist and scan
----------------

The netlist is the one with 16 chains of the top's own (64 scan ports) and
the command bits that the top now ties low itself (13,246 cells, 5,426
registers). The partition's swap script stopped on the APB bridge's third
reset synchronizer, whose flops have an asynchronous reset but not the
instance name it expects::

   Error: floorplan.tcl, 196 no scan twin for u_apb_bridge.u_core_reset_catch.first_stage$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R)

The top now swaps with a script of its own that names its three
``psb_reset_sync`` instances. The stitch cuts 15 chains of 356 ``core_clk``
flops and keeps chain 8 (``TOP_APB_SCAN_CHAIN``) for the 80 ``apb_clk`` flops,
a fixed index now, so that the shift constraints can time that chain's ports
against ``apb_clk``. Every chain holds at most 400 flops.

Placement
---------

With ideal clocks a partition input is captured 205 ps early, its Liberty's
shortest tree, while the top's flops launch at 0, so the boundary paths carry
that offset until the tree is built. The two failing ends of the final
placement are write-bus pins of the far partition (``u_partition3/wr_beat[3]``
at -23.7 ps, ``wr_data[80]`` at -7.5 ps).

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
   * - run 009, provisional views, 12 chains
     - +34.1
     - 0
     - +25.3
     - 0
   * - real views, 13,078 cells, wires by the kit's extraction rules
     - -12.2
     - -34.9
     - +23.2
     - 0
   * - the same, ``scan_en`` and ``test_mode`` nets repaired too
     - -75.2
     - -193
     - +21.7
     - 0
   * - real views, 13,246 cells, scan enable trunk, test ports repaired (final)
     - -23.7
     - -32.7
     - +23.5
     - 0

Estimates now take the kit's extraction rules, as the partition's do; run
009 had the platform's wire values. The third row is a placement draw, not
an effect of the repaired nets: the placer put the flop of ``wr_beat[1]`` away
from the write bus, and it drove ``u_partition3`` through nine BUFx2 and
BUFx3 (there is no setup repair before the tree). No draws were swept. The same
paths meet once the tree is built. Global routing of each placement ends
with no overflow; at the final one 1.1% of the die asks for more than the
detailed router fills with ease, at the strip's east edge (tightest gcell at
44.5, 355.7 um, 118%).

Clock tree
----------

The tree builder takes each partition clock pin as a sink with the insertion
delay of the partition's Liberty (205 to 250 ps at SS), so it delays the
top's flops and the inner partitions to match the end ones. Clock wires are
estimated on M6, the nets above the leaves are routed on M6 and M7, and the
tree is bounded to 40 ps of skew. The two SRAM clock pins are taken off
before the tree and each gets a BUFx4 beside its pin afterwards, fed from the
net above the leaf of the nearest register. The first way, with the pin hung
on that leaf, slowed the leaf's edges past the limit at sign-off::

   fail slew/func/TT: 75.13 ps (at most 60), u_completion_queue.capture_record[229]$_DFF_P_/CLK; 38 of 5426 pins over

Arrival of the rising edge on the routed top, extracted wires. A partition's
registers are counted at its clock pin plus its Liberty's tree (the
partition's own spread inside, 22 ps at SS, comes on top):

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers (ps)
     - SRAM clock pins (ps)
     - Partition registers (ps)
     - Largest late insertion (ps)
     - Skew over all (ps)
   * - SS
     - 398.2 to 444.6, mean 414.5
     - 452.1 to 470.2
     - 405.3 to 437.4
     - 502.1
     - 72.0
   * - FF
     - 243.6 to 264.9, mean 253.7
     - 272.8 to 278.1
     - 253.6 to 268.3
     - 296.8
     - 34.4

The SRAM pins come some 45 ps after the top's flops at SS, one buffer and
the wire to the macro edge later, and set the spread within the top level
(72 ps against 80). Insertion stays under the 600 ps limit with 98 ps to
spare; the plan's estimate was about 450 ps.

Routing and finish
------------------

Setup is repaired on global-route wires and hold, with a 5 ps margin, on the
extracted routed wires; the HB delay cells are freed for hold alone.
Detailed routing to M7 ends with no violation, and the fill breaks no rule.
The GDS merges the kit's cells and the partition's GDS. The partition brings
its own copies of the kit's cells, which the reader names NAME$1, and the
stream script now points their instances at the kit's cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Setup WNS FF (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
     - Hold cells
   * - clock tree
     - +3.0
     - +205.2
     - +18.1
     - +6.4
     - 1,374 (3.3%)
   * - routed, extracted
     - +85.6
     - +234.0
     - +21.2
     - +8.0
     - 2,864 (5.8%)

The hold share is of the standard-cell area without taps and fill. The
routed top has 36,949 cells with taps, 3,886 um2 of standard cells without
the blocks, 3.4% of them SLVT. Signal wire runs on M2 to M7 (88,039 um on
M7, with 37 clock trunk nets held to M6 and M7) and none on M8 or M9.

Sign-off findings between layouts
---------------------------------

``signoff run signoff/laumontite_psb.toml --only slack,electrical,clocks``
on the first routed top found five faults, mended as follows before the
whole run:

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Fix
   * - ``slew/func/SS``: 23 pins over, worst ``scan_enable_buffer_15/A`` 538 ps (320 allowed)
     - ``scan_en`` and ``test_mode`` are held by case analysis, which repair skips,
       so their port buffers drove the whole strip
     - a ``scan_en`` trunk of its own (a BUFx12f root beside the port buffer
       and a BUFx8 for every four chain buffers) and BUFx12f port buffers, which
       left 13 pins at up to 520 ps with the router's repair of such ports; repair
       now runs with the case analysis lifted, and at global route with a 15%
       slew margin and a 150 um bound on wire, which left none over in the
       flow's own check of the final layout
   * - ``port_buffers``: ``scan_in[8]`` meets logic with no buffer
     - timing repair removed the buffer between ``scan_in[8]`` and the first flop of its chain
     - the scan port buffers are kept (dont_touch) with the enable tree
   * - ``slew/func/TT`` at clock pins: 75 ps (60 allowed), 38 pins
     - the SRAM clock pins hung on register leaves
     - a clock buffer of its own for each SRAM
   * - ``setup/shift/SS``: -2,545 ps, ``scan_in[8]`` to the first ``apb_clk`` flop
     - the shift constraints timed the ``apb_clk`` chain's ports against
       ``core_clk``, under the 941 ps bound between the clocks
     - chain 8 is the ``apb_clk`` chain by setting, and the shift constraints
       time its ports against ``apb_clk``
   * - ``hold/shift/FF``: -8.0 ps, ``scan_in[8]`` to the same flop (second run)
     - the flow repairs hold in func mode only, where the shift paths are off
     - the scan input buffers are HB4xp67 delay cells

On the first routed top sign-off read func-mode setup +142.8 ps at SS and
hold +12.0 ps at FF. The second quick run failed only the two shift-hold items
above. Shift-mode hold is not repaired by the flow, which times func mode;
the whole run below is the check of it.

Whole sign-off run
------------------

``signoff run signoff/laumontite_psb.toml`` ran on the layout before the last
fix of the test ports' nets (the same tree and routing flow, 13,246 cells).
It was stopped in drc after 40 minutes: the top's drc takes 692 windows of
10 um at about 50 s each on four cores, some three hours. Its results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, size, equiv, rtl, placement, macros,
       grid, routing, antenna, lvs, power, corners, parasitics, slack, clocks,
       sdc, constrained, exceptions
     - pass (slack: every mode and corner, shift hold included)
   * - electrical
     - 13 pins over the slew limit at SS on the ``scan_en`` and ``test_mode``
       nets, worst ``load_slew8742/A`` 520 ps (320 allowed); mended since
   * - ir
     - VDD 3.95% (27.7 mV, at the descriptor SRAM), VSS 2.65% (18.6 mV, at
       the completion SRAM), against 2.0%; the strip's cells beside the
       partitions at mid-height (x 46, y 433 um) drop 3.2% on VDD already, so
       the strip's grid and its bumps need rework, not only the SRAMs'
   * - structure
     - 25 unread inputs not listed under ``[[allow]]`` (``apb_penable``,
       ``apb_pwdata[23]`` and more)
   * - crossings
     - the RTL's new ``u_core_reset_catch`` and ``u_bridge_view_sync`` crossings
       have no entry, and ``scan_out[8]`` takes an ``apb_clk`` flop while the
       func constraints time that port against ``core_clk``
   * - drc
     - stopped after 19 of 692 windows: markers of the classes that stock
       blocks break, and 2,634 under an empty rule name, not judged
   * - mutants, gatesim, levels, goals, faults, record
     - not reached

Final layout
------------

The final layout, with the test ports' nets repaired, was checked with
``--only slack,electrical,clocks,routing,ir``. Electrical passes, with no
pin over the slew limit in either mode, and so do clocks (clock-pin slew,
port registers near the mean), routing (no marker, open or short) and
slack. The ir check had not ended when this record was written, so the
earlier layout's figures stand for it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS SS (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
   * - func
     - +75.4
     - +32.1
     - +5.8
   * - shift
     - +190.6
     - +32.1
     - +5.8

Not run on this layout: the whole run, so drc, lvs, gatesim, goals and the
checks listed open above stand as the earlier layout left them.
