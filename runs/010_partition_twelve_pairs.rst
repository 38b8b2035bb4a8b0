010: partition floorplan and placement at 12 bank pairs
======================================================

The first layout of the partition at ``BANK_PAIRS`` = 12, where the 24 macros
stand in two rows of six pairs with a 36 um middle band between them and the
east column beside both rows. Timing is at the slow corner in func mode with
the committed constraints, on estimated wires and ideal clocks.

Read data facing the band
-------------------------

The floorplan script first turned both rows as the one-row floorplan does,
with address and controls toward the band. That puts the read data, the lower
37 um of each macro's pin edge, at the outer edges of the die, 50 to 84 um from
the band that holds the AND-OR tree. On run 008's netlist (7,648 cells) the
pair select then crossed the band through a chain of 26 slew buffers::

   Startpoint: u_read_path.select_pair[0]$_DFF_P_
   Endpoint: u_read_path.read_data[42]$_DFF_P_
     897.46 v rebuffer10754/Y (BUFx2_ASAP7_75t_R)
    1032.61 v _12755_/Y (AO332x2_ASAP7_75t_R)
    1190.86   data arrival time
    -315.53   slack (VIOLATED)

In two rows the macros are now turned the other way (south row R180 and MX,
north row MY and R0), so the read data face the band and only address,
enables and clock run the length of the pin gap. The clock pins then end at
the outer edges, where no row was left: the first clock tree on this
placement drove each pair's two clock pins over 84 um of M5 from the band,
with 105 ps of slew at the slow corner against 60 ps allowed at typical. The
script now keeps 3.24 um of rows beyond each macro row (``OUTER_BAND``), where
the tree puts a buffer beside each pair, and the largest clock-pin slew fell
to 37 ps.

The first routing attempt stopped on 6,408 macro pins without an access point
(DRT-0073): the macro's M4 pins sit on a 0.288 um pitch from 0.060 um, and the
rows' y origins left them half a track off the M4 grid. Each macro row now
moves by less than half a track, found from the M4 track grid and the
macro's first signal pin, so that every pin centre lies on a track.

Reset path
----------

Runs 006 and 007 missed or nearly missed through the captured reset that
gates the handshake outputs. At 12 pairs that path has room, so the RTL keeps
its single reset capture::

   Startpoint: reset_n$_DFF_P_
   Endpoint: ch0_data_valid (output port clocked by core_clk)
     160.43   slack (MET)

Results
-------

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
     - Die above 100%
     - Tightest gcell
   * - read data at the outer edges (run 008 netlist)
     - -315.5
     - -4,846
     - 10.0%
     - 122%
   * - read data facing the band (run 008 netlist)
     - +84.2
     - 0
     - 2.7%
     - 120%
   * - with the outer rows (run 008 netlist)
     - +43.6
     - 0
     - 0.9%
     - 120%
   * - final: M4 snapping, port buffers, stronger scan enable leaves (netlist after the write-pair decode, 7,684 cells)
     - +35.5
     - 0
     - 0.7%
     - 120%

The core is 313.9 x 210.6 um (53.0% with the macros), and the final
placement holds 1,940 um2 of standard cells and taps. A buffer now stands at
every port (``buffer_ports``), because sign-off's electrical check found eight
ports that met logic directly (``done_credit``, ``done_valid``,
``free_valid``, ``prog_credit``, ``prog_valid``). The scan enable leaves are
BUFx4 for 12 flops each under a BUFx12f a chain, after sign-off measured
541 ps of slew at the SE pins of the BUFx2 leaves of 24 flops (495 pins over
320 ps at SS). Hold with ideal clocks rose from -38.6 to -13.3 ps with the port
buffers.

The placement check passes all 15 items. The equivalence check and
``signoff run --early`` were not run on this placement.
