002: synthesis aims past the sign-off derate
============================================

Run 001 left the row sums in the sequencers as ripple chains with 5 ps to
spare by synthesis's estimate. The synthesis script now adds a late derate of
10% on cells and nets after reading the constraints, 5% past sign-off's, so
that synthesis builds for what placement and scan will take. The committed
constraints keep 5%, and every slack below is timed with them.

Both settings were built from one RTL tree (``rtl/*.sv`` hashing to
02199e1608d6), which has the read path's issue register, the west inputs'
minimum at -30 ps and the channel budget of 420 ps inside the partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Derate in synthesis
     - Cells
     - Registers
     - WNS (ps)
     - SLVT share
   * - partition
     - 5%
     - 7,003
     - 2,658
     - +84.2
     - 2.0%
   * - partition
     - 10%
     - 7,037
     - 2,658
     - +143.9
     - 1.8%
   * - top
     - 5%
     - 12,025
     - 5,449
     - +140.3
     - 0.6%
   * - top
     - 10%
     - 12,035
     - 5,449
     - +162.4
     - 0.5%

The partition's worst paths are still the 23-bit row sums, now built faster
(737 ps against 795 ps at 5%), and the SRAM pins have plenty::

    u_sequencer1.base[22]$_DFF_P_/D    881.00  737.11  143.88 (MET)
    u_sequencer0.base[21]$_DFF_P_/D    881.00  702.98  178.02 (MET)

At the top the worst is the bound of one core period on the APB crossing,
from the held address through the reservation check into the error flag, and
then the completion queue and the allocator::

    u_apb_regs.decode_error_q$_DFF_P_/D          932.35  769.95  162.40 (MET)
    u_allocator.held_count[19]$_DFF_P_/D         882.42  710.14  172.28 (MET)
    u_completion_queue.reserved[1]$_DFFE_PP_/D   881.03  708.25  172.77 (MET)

Synthesis's own estimate, with layout figures and the 10% derate, calls the
partition met by 18 ps and the top by 5 ps. Shift mode has +5,791 ps in the
partition and +571 ps at the top. Hold is before repair: -52.3 ps in the
partition is the west inputs' -30 ps minimum plus hold time and uncertainty,
and -22.3 ps at the top is the die-edge inputs' minimum of 0.

The 10% setting cost 34 cells in the partition and 10 at the top. The SRAM
macros' timing is from their typical view only, so every slack that ends on
them is an estimate. The top was timed with the partitions as empty boxes, so
paths into and out of them are not in these figures.
