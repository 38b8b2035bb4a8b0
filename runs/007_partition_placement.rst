007: partition placement on the current netlist
===============================================

The floorplan and placement of runs 004 to 006, unchanged, on the netlist
synthesized from the sources after the sequencer and partition edits (7,037
cells, 2,658 registers). The layout picture, doc/images/psb_partition_placed.png,
is this run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006 (seed 1)
     - Run 007
   * - WNS, slow corner (ps)
     - +111.8
     - +25.4
   * - TNS (ps)
     - 0
     - 0
   * - Hold, ideal clocks (ps)
     - -38.6
     - -38.9
   * - Global route overflow
     - 0
     - 0
   * - Die above 100% of easy routing
     - 6.5%
     - 5.6%
   * - Placed cells (SLVT)
     - 9,242 (3.2%)
     - 9,891 (3.4%)
   * - Scan chains
     - 12 of 223 to 224
     - 12 of 221 to 222

The worst path is again a reset gate in front of a handshake output, now
``ch0_cmd_valid``::

   Startpoint: reset_n$_DFF_P_
   Endpoint: ch0_cmd_valid (output port clocked by core_clk)
                                    25.40   slack (MET)

The captured reset sits by the west pins and fans out to the gates of the
handshake outputs on both edges, so the path to an east pin crosses the
partition after the flop and before a 380 ps budget. Given the spread of
run 006, a draw on this netlist can miss by a few ps. The placement check
passes all 15 items, ``signoff run --early`` on the placed DEF passes lock,
placement (taps, 9,891 of 9,891 cells), exceptions, constrained and sdc
(SIGNOFF PARTIAL), and the equivalence checker proves place.v equal to the
RTL with scan_en and test_mode held at 0 and the scan outputs left out.
Not run: the clock tree, routing, DRC and IR.
