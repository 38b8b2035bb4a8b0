006: placement density and random draws
=======================================

The partition's cells fill about 7% of the free core, so we asked whether a
lower placement density would spread the dense clusters and ease the tight
gcells of run 004. Each density was placed with three seeds, on run 002's
netlist (7,042 cells) and the same floorplan.

.. list-table::
   :header-rows: 1

   * - Density
     - Seed
     - WNS (ps)
     - TNS (ps)
     - Die above 100%
   * - 0.62
     - 1
     - +111.8
     - 0
     - 6.5%
   * - 0.62
     - 2
     - +110.6
     - 0
     - 6.5%
   * - 0.62
     - 3
     - -12.2
     - -15.4
     - 6.1%
   * - 0.45
     - 1
     - +70.7
     - 0
     - 5.9%
   * - 0.45
     - 2
     - -3.0
     - -5.2
     - 4.9%
   * - 0.45
     - 3
     - +81.5
     - 0
     - 5.1%

The draws spread over 124 ps at either density, and the density makes no
difference beyond that. Every draw routes globally with no overflow, and the
tight gcells stay at the macro pin edges whatever the density, so they come
from the pins, not from the cells, and soft blockages at the gap mouths
would not ease them. The setting stays at 0.62 and the seed at
1. The two draws that miss go through the same path: the captured reset
fans out to the reset gates of the handshake outputs, and the gate in front
of ``prog_credit[1]`` ends the path at the west edge with only the 411 ps
that the 500 ps budget leaves (-12.2 ps). A flop after that gate, or a
duplicate of the captured reset beside each edge, would take the draw out of
it; that is an RTL change.

On this netlist the flow's draw (seed 1 at 0.62) gives WNS +111.8 ps, TNS 0,
9,242 placed cells (3.2% SLVT) and 24,114 um2 with taps and macros (54%). The
equivalence checker proves place.v equal to run 002's synth.v, with scan_en
and test_mode held at 0 and the scan outputs left out. Against the RTL it
fails, because the sequencer and partition sources changed after that
synthesis.
