003: partition size against BANK_PAIRS
======================================

The partition was synthesized from scratch copies of the package with
``BANK_PAIRS`` at 6, 10 and 12, beside the committed 8, with the settings and
the RTL tree of run 002. Only the package changed.

.. list-table::
   :header-rows: 1

   * - BANK_PAIRS
     - Cells
     - Registers
     - Cell area (um2)
     - Macro area (um2)
   * - 6
     - 6,569
     - 2,650
     - 1,152
     - 16,511
   * - 8
     - 7,037
     - 2,658
     - 1,196
     - 22,015
   * - 10
     - 7,496
     - 2,709
     - 1,263
     - 27,519
   * - 12
     - 7,648
     - 2,717
     - 1,299
     - 33,023

A bank pair costs about 180 cells (1,079 cells from 6 to 12 pairs): its
enables, its address and the 256 bits of its term in the AND-OR read mux. The
steps are uneven (234, 230 and 76 cells a pair) because each build draws its
cells anew, and the registers jump at 10 pairs, where a slot number takes five
bits. The rest of the partition, about 5,500 cells, is the two sequencers, the
two gearboxes, the write and read paths and the boundary flops, and does not
grow with the pairs.

No legal value comes near the planned 24,000 cells: 12 pairs gives 7,648, 32%
of it, and 8 gives 29%. Placement adds buffers and taps (scan flops swap in
place): the placed partition of run 007, from run 002's netlist of 7,037
cells, holds 9,891. The planned size is the figure to correct. The package
has since been set to 12 pairs, and run 008 synthesizes both levels there.
