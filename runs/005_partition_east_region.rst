005: gearboxes and sequencers held at the east end
==================================================

The plan puts the gearboxes and sequencers at the east end beside the
channel pins, but run 004 placed the gearboxes and the read mux in the
middle of the north band (x about 190 to 240 um), over the centre of the
eight pairs that feed the mux, and spread the sequencers over the partition.
We tried to hold them to the plan with an inclusive placement region over the
east 60 um of the core, holding the 1,952 cells of ``u_gearbox*`` and
``u_sequencer*``. The netlist was run 002's (7,042 cells).

The cells piled up against the west side of the region, beside the last
pair, because their connections pull them west: 512 bits of mux output, the
macro address and enable lines, and the program inputs from the west edge.
The region's east part next to the pins stayed nearly empty.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - Global route overflow
     - Die above 100%
     - Tightest gcell
   * - free (run 006, same netlist)
     - +111.8
     - 0
     - 6.5%
     - 121%
   * - east region
     - +11.0
     - 1,165 tracks
     - 18.0%
     - 169%

The region was dropped. Carrying the 256-bit read tree to the east edge
costs more wire than carrying the two 32-bit data ports and the two 48-bit
command ports from the middle of the north band, and the channel ports keep
their budget (worst output path 419 ps of 531 ps in run 006). The plan's
floorplan section should say that the gearboxes sit at the end of the read
tree in the north band rather than at the east edge.

A first attempt had no effect at all: the scan swap replaces each flop by a
new instance, which left the region's group with 24 cells. The region is
made before the swap, so a region of this kind must be filled after it.
