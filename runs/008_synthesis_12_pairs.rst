008: synthesis at 12 bank pairs
===============================

Both levels were synthesized again once the package set ``BANK_PAIRS`` to
12, with the settings of run 002. The partition holds 7,648 cells (2,717
registers) and the top 15,269 (7,260 registers), against 7,037 and 12,035 at
8 pairs: the top grows more than the partition, since its slot masks, held
counts and program slot lists widen with 24 slots of five bits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, 8 pairs (run 002)
     - Partition, 12 pairs
     - Top, 8 pairs (run 002)
     - Top, 12 pairs
   * - Cells
     - 7,037
     - 7,648
     - 12,035
     - 15,269
   * - WNS, func (ps)
     - +143.9
     - +65.1
     - +162.4
     - +136.9
   * - WNS, shift (ps)
     - +5,791
     - +5,793
     - +571
     - +616
   * - Hold before repair (ps)
     - -52.3
     - -52.3
     - -22.3
     - -22.3
   * - SLVT share
     - 1.8%
     - 1.6%
     - 0.5%
     - 0.4%

The partition's worst path is new at this size. It runs from the write
path's capture flops through the pair decode of the write (now twelve pairs),
the read path's check that the issued read meets that write, the channel
grant and the next issue pair::

    Startpoint: u_write_path.beat_slot[4]$_DFF_P_
    Endpoint: u_read_path.issue_pair[3]$_DFF_P_
        12  145.8  322.6 ^ _11126_/Y (AND4x1_ASAP7_75t_R)
        17   55.9  600.8 v _11229_/Y (OA211x2_ASAP7_75t_SL)
                   817.8   data arrival time
                    65.1   slack (MET)

That is 818 ps of 883 with no wire at all, from flops by the west pins to
the issue register, across a partition that now has two rows of macros, so
it is the path to fix before placement. The write's one-hot pair select can
be decoded from ``wr_slot`` and ``wr_beat`` before the capture flops, where
the west budget leaves about 400 ps, which takes the decode (about 250 ps)
off this path and off the macros' enables.

At the top the worst path stays in the allocator's held counts, and the APB
crossing bound has 226 ps left. Both levels pass ``signoff run --early`` on
these netlists (lock, sdc, constrained, exceptions), and the equivalence
checker proves the partition's netlist equal to its RTL with scan_en and
test_mode held at 0. As in run 002, the figures are OpenSTA's at the slow
corner with ideal clocks and no wires, the top with the partitions as empty
boxes, and paths ending on the SRAMs rest on their typical view.
