Laumontite-PSB integration notes
================================

Laumontite-PSB is delivered as one hard block, ``laumontite_psb``, holding
its four partitions. At 8 bank pairs it is about 375 x 672 um. Host ports,
APB, clocks, resets and scan are on the west edge, and the eight channel
ports leave on the east edge, channels 0 and 1 at the north and 6 and 7 at
the south. The outline changes if ``BANK_PAIRS`` changes (about 820 um tall
at 10 or 12 pairs), and the plan gives the derivation. The controller uses
two of these blocks, each serving eight of its 16 channels.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - clock
     - period
     - notes
   * - ``core_clk``
     - 941 ps
     - enters at mid-height on the west edge. Insertion inside the block is at most 600 ps (planned about 450 ps) to every register and SRAM clock pin.
   * - ``apb_clk``
     - 10 ns
     - asynchronous to ``core_clk``. The block crosses between them itself.

In shift mode every clock runs at 10 ns.

Port budgets
------------

Every budget is counted from the mean clock arrival at the block's
registers, not from the clock pin. The chip's clock tree should therefore
balance the registers that talk to the block against that mean arrival,
which the block's Liberty model carries as its clock insertion.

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
   * - all of the above
     - minimum 0
     - Inputs must hold until the mean clock edge, and the block's outputs do not change before it.

Each channel port has one buffer between its pin and the partition, in an
18.4 um column along the east edge. The ports of channels 2k and 2k + 1 lie
within the 189.8 um span of partition k, and the controllers are placed
against them.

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

The block has 64 scan chains of at most 400 flops: 16 of the top and 12 for
each partition, on ``scan_in[63:0]`` and ``scan_out[63:0]``. Chain lengths
come with the hand-off views. In shift mode ``scan_en`` and ``test_mode``
are 1 and every clock runs at 10 ns. In functional mode both must be tied or
driven to 0.

Power
-----

The block uses M1 to M7 for signals and M8 and M9 for power only, so the
chip routes nothing over it. Inside, the partitions' supply pins are on M6,
and the top's M7 straps at a 40 um pitch land on them. M8 and M9 straps
carry the supply across the block, and it is fed from a bump array on M9
over the block. The block's static IR drop limit is 3% per rail in all,
1.0% in the partitions and 2.0% in the top, measured from the M9 bumps, so
the chip's share ends at the bumps. The SRAM powers used in the analysis
(2.0 mW for each of the 64 256x128 macros and 1.2 mW for each of the two
256x64 macros) are estimates, because the SRAM model is abstract.

Views
-----

The Makefile builds the hand-off views from the final routed databases of
both levels. None of them is in the repository.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS
     - the block with its partitions and SRAMs merged
   * - LEF
     - outline, pins on the west and east edges, routing obstructions up to M9, supply pins
   * - Liberty
     - one timing model for each sign-off corner (SS and FF), with the clock insertion and the port timing
   * - netlist
     - Verilog of the top and the partition, scan included
   * - SPEF
     - parasitics of both levels for each corner
   * - SDC
     - constraints of the ``func`` and ``shift`` modes with the port budgets above
