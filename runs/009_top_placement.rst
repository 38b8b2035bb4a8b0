009: top floorplan and first placement
======================================

The first layouts of the top (``make floorplan-top place-top``). The partition
has no routed views yet, so the top was built on provisional ones, made from
the placed partition (``make partition-views-provisional``): an abstract LEF
that closes M1 to M6 over the block, and a timing model at each corner from
the partition constraints without their driving cell. Every figure that passes
through a partition is therefore an estimate, and the model carries the
partition's wires as placed, before any clock tree.

The floorplan script takes the outline from the partition's LEF, as the design
plan (section Floorplan, Top) sets it out. With the 12-pair partition of
316.0 x 212.8 um, the die is 378.4 x 902.9 um: a west strip of 48.4 um, the four
partitions stacked with channels of 11.94 um, and an east column of 14.0 um
whose rows are 10.9 um wide after the 2 um keep-out beside the blocks. Each
of those rows got a tap. The two 256x64 SRAMs stand at the strip's west edge
at mid-height, 36 um apart, pins facing east. The 744 channel pins sit level
with their partition pins, each with its buffer in the column on the same
row (at most 0.32 um off), and the partitions' 96 scan pins cross the strip
the same way. M7 straps every 40 um meet each partition's M6 straps in 624
vias. M8 and M9 straps run under a bump array of 126 VDD and 144 VSS bumps
(50 um apart on each net), and each bump is fed at three points on its M9
strap. The floorplan checks that every feed point lies on a strap of its net
and that the array reaches within one pitch of every die edge, and writes the
points out as the sign-off's power sources. Given the 8-pair bump list on the
taller die, the second check stopped the floorplan as it should::

   Error: floorplan.tcl, 234 the VDD bumps leave 288.88 um to a die edge, over the pitch of 50 um

Timing is at the slow corner in func mode on estimated wires and ideal clocks.
The first placement, on the 8-pair partition and the netlist of that time
(11,982 cells), missed by 42 ps, all at the channel outputs::

   ch5_cmd_valid  u_partition2/ch1_cmd_valid  slack -42.3
     u_partition2/ch1_cmd_valid (psb_partition)  cap 35.50  slew 399.82  434.40
     wire5523/Y (BUFx2_ASAP7_75t_R)                                       526.87
     output992/Y (BUFx2_ASAP7_75t_SL)                                     570.22

That partition drove its channel outputs from cells up to 145 um inside it
(``ch1_cmd_valid`` from a buffer at x = 173 um), so its model gives 400 to
600 ps of slew at the pin, which no cell at the top can mend. Repair still put
a buffer on the 14 um wire between the partition pin and the port buffer, and
that stage cost about 45 ps. The floorplan now keeps those column wires as
drawn, so each channel port has exactly one buffer. On the next netlist
(15,269 cells, 7,260 registers, already built for 12 pairs, so its slot fields
did not match the 8-pair views; the channel ports are the same at both sizes)
the change took the worst slack from -45.6 to -33.2 ps and the total from -610
to -132 ps.

With the 12-pair partition views the placement meets, with +34.1 ps at the
worst end, again a channel output (``u_partition1/ch1_cmd[16]`` to
``ch3_cmd[16]``). The boundary paths are flop to flop through wire and all meet:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack (ps)
   * - strip into the partitions' west pins (the write bus to ``u_partition3``)
     - +62.7
   * - partitions to strip registers
     - +191.4
   * - host outputs, host inputs
     - +176.4, +192.2
   * - channel outputs, channel inputs
     - +34.1, +110.8
   * - APB into ``core_clk``
     - +203.2

.. list-table::
   :header-rows: 1

   * - Run
     - Partition views
     - Netlist
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Top cell area (um2)
   * - first placement
     - 8 pairs
     - 11,982 cells
     - -42.3
     - -541
     - +28.2
     - 3392
   * - repair free to buffer column wires
     - 8 pairs
     - 15,269 cells
     - -45.6
     - -610
     - +20.5
     - 4224
   * - column wires kept
     - 8 pairs
     - 15,269 cells
     - -33.2
     - -132
     - +21.8
     - 4229
   * - column wires kept
     - 12 pairs
     - 15,269 cells
     - +34.1
     - 0
     - +25.3
     - 4510

The channel outputs stay the tightest paths, and their slack rests on the
partition. Its output at ``ch1_cmd[16]`` still comes with 376 ps of slew, and
the eight slew misses of the electrical report are all at partition pins and
the port buffers behind them. The column buffer takes about 43 ps of the
channel budget, which the partition's own budget of 380 ps at its pin does not
leave room for.

A global route of the 12-pair placement ends with no overflow. 0.9% of the
die asks for more than the detailed router fills with ease, at the strip's
east edge beside the partitions' west pins (tightest gcell at 41.0, 483.4 um,
118%). The top's own cells fill 9.3% of its rows and gather against the
partition edges, next to the pins they serve. 686 of the 22,655 cells (3.0%)
are SLVT.

The scan flops were swapped after the floorplan and stitched after the first
placement into the 12 chains of the top, one of them holding the 80 flops of
``apb_clk`` so that no chain changes clock. The netlist now has 7,256 scan
flops, so the core chains hold 652 or 653 flops, over the limit of 400; the
top needs at least 19 chains. The stitch reports this and goes on.

``signoff run --early`` on the placed DEF of the 12-pair run gives SIGNOFF
PARTIAL: lock, placement (all 22,655 cells on rows and within reach of a tap),
exceptions, constrained and sdc pass. It had no Liberty for the partition, so
paths through the partitions were not judged there. The picture
is doc/images/laumontite_psb_placed.png, from the 12-pair run. Not run here:
the clock tree, routing, the IR drop analysis and anything with the
partition's own views.
