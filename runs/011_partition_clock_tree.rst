011: partition clock tree and hold repair
=========================================

The partition's tree (``flow/psb_partition/cts.tcl``) carries its 2,725
flops and the clock pins of its 24 macros, from ``core_clk`` at mid-height on
the west edge. Clock wires are estimated on M5 (``set_wire_rc -clock``), the
tree is bounded to 50 ps of skew, and the constraints are read again after
the tree so that the port budgets count from the registers' mean arrival.
Setup and hold are repaired at the slow and fast corners together.

Tree cells
----------

With the libraries' own choice of cells the tree came out in RVT buffers
with 348 to 369 ps of insertion (the builder's figure), against about 300 ps
planned inside a partition. A list of LVT buffers from BUFx4 to BUFx24 took it
to 249 to 283 ps, and on the final routed partition the registers' late
arrival is 237 to 261 ps at SS and 142 to 157 ps at FF.

Bank macro clock pins
---------------------

The closing notes advise taking the SRAM clock pins off the tree while it is
built and hanging them on the register tree afterwards, because a stock tree
put them on a macro tree of their own, 150 ps early. Here the tree builder
balanced the macro pins with the registers from the start, so the pins stay
on the tree. Hung on register leaves afterwards, they would sit 84 um of wire
from the nearest leaf in the band, the same distance that gave 105 ps of slew
before the outer rows were added (run 010). On the routed partition:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers, midpoint of arrival (ps)
     - Macro clock pins (ps)
   * - SS
     - 220.2 to 242.3, mean 232.2
     - 231.7 to 250.4, mean 238.0
   * - FF
     - 132.2 to 146.5, mean 140.1
     - 141.4 to 152.6, mean 146.2

Hold cells
----------

The first repair used buffers and a 10 ps margin at every stage: 2,792
BUFx2 and BUFx4 on the tree's estimate alone, 11% of the standard-cell area.
Most pad the west inputs, whose minimum input delay is -30 ps, and the scan
paths between flops on different gated branches, at the fast corner. The
kit's delay cells (HB1xp67 to HB4xp67), kept out of logic by the don't-use
list, are now freed for hold repair alone, and the margin is added once, on
the routed wires, because padding on each stage's estimate piled up.

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Hold cells
     - Share of cell area
   * - BUFx2/BUFx4, 10 ps margin, after the tree only
     - 2,792
     - 10.8%
   * - delay cells, 10 ps margin, after the tree only
     - 1,118
     - 5.1%
   * - delay cells, 10 ps at the tree, global and detailed route
     - 3,165
     - 10.5%
   * - delay cells, 5 ps at the tree, global and detailed route
     - 2,471
     - 8.6%
   * - delay cells, none at the tree, 5 ps once on routed wires
     - 2,388
     - 8.4%
   * - the same, with a buffer at every port (final)
     - 1,829
     - 6.4%

The tree and its repair leave setup at +56.9 ps (SS) and hold at +7.1 ps (FF)
on placement estimates. Not done: a tree with the macro pins taken off and
hung on afterwards was not built, for the reason above.
