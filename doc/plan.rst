Laumontite-PSB design plan
==========================

Laumontite-PSB is the program staging buffer of an SSD controller. It takes
4 KiB units of program data from the host's DMA fabric, holds them in on-die
SRAM, and feeds them to eight NAND channel controllers, holding each
program's data until the flash reports its status so that a failed program
can be sent again to a new row. The controller has two of these blocks, each
serving eight of its 16 channels. The command sequence on each channel
follows the program sequence of Design of High-speed Solid State Drive in
FPGA, section 2.2 (80h, five address cycles, data, then the wait for
ready).

The block is built in ASAP7 at 1.0625 GHz (941 ps). It is a top level,
``laumontite_psb``, and four copies of one hardened partition,
``psb_partition``, each serving two channels. Ports, formats, registers and
all rules that can be seen at the pins are given in the interface
specification, Laumontite-PSB interface. This document covers how the design
is built and the budgets it is built to.

Data flow and rates
-------------------

The host writes one 256-bit beat a cycle, 34 GB/s at 1.0625 GHz. Each
channel drains 32 bits a cycle, 4.25 GB/s, and eight channels together drain
the same 34 GB/s, so the ingress and the channels are matched and the SRAM
only has to absorb the time a program spends in the flash. A slot takes 128
cycles to fill and 1,024 cycles to drain.

A descriptor enters the descriptor queue, a 256x64 SRAM with a two-entry
output stage (head and next) that falls through when empty, so the ingress
sees the next program while the current one streams. The allocator picks
the slot of the next unit while the current unit streams, so unit and
program boundaries cost no cycle. Beats go from the port flop through a
steering flop onto the write bus, which runs from the west strip to every
partition. Once a program's last beat has left the top, the dispatch unit
sends the program (descriptor fields and slot list) to the pending-program
register of its channel in the partition. The sequencer then reads the
plane's four slots through the partition's read path and gearbox, sends
command and data words to the channel controller, and waits for the status.
On pass, after the last retry, or on a status that says the die is
write-protected (WP# at 0, from release 1.2), it frees the slots and sends a
completion record to the top's completion queue, a second 256x64 SRAM.

The write reaches its bank 4 cycles after the beat is accepted (port flop,
steering flop, partition input flop, SRAM write), against a limit of 6. A
read request reaches the channel pins in 5 cycles (arbiter, SRAM read, mux
flop, gearbox buffer, gearbox output stage), also against 6.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - level
     - unit
     - job
   * - top
     - ``psb_ingress``
     - write stream, tag check, beat and unit counters, steering onto the write bus
   * - top
     - ``psb_descriptor_queue``
     - 256x64 SRAM FIFO with head and next output stage
   * - top
     - ``psb_allocator``
     - free masks, held counts and reservations per channel, next-slot prefetch
   * - top
     - ``psb_dispatch``
     - slot lists of written programs, dispatch with the channel's credit
   * - top
     - ``psb_completion_queue``
     - ``done_`` credits for four partitions, 256x64 SRAM, one completion a word
   * - top
     - ``psb_apb_bridge``, ``psb_apb_regs``
     - APB3 slave in ``apb_clk``, registers in ``core_clk`` behind a four-phase handshake
   * - partition
     - ``psb_write_path``
     - input flops, write enables and addresses of each pair
   * - partition
     - ``psb_bank_pair``
     - two 256x128 SRAMs
   * - partition
     - ``psb_read_path``
     - read arbiter (writes first, then round robin), one-hot AND-OR 256-bit mux, mux flop
   * - partition
     - ``psb_gearbox`` (x2)
     - two 256-bit buffers, two-entry 32-bit output stage at the pin
   * - partition
     - ``psb_sequencer`` (x2)
     - pending-program register, program sequence, retry, status, slot release, completion record

SRAMs, clock gates and synchronizers sit behind the wrappers
``psb_sram_256x128``, ``psb_sram_256x64``, ``psb_clock_gate``, ``psb_sync``
and ``psb_reset_sync``. The SRAM model drives X on its read port when it is
not enabled, so read data is used only in the cycle after a read of that
pair, and the AND-OR mux masks the other pairs.

Slot interleaving
~~~~~~~~~~~~~~~~~

Within a bank group the beats of a slot alternate between its two pairs
(beat b goes to pair ``b[0]``). The write stream therefore never writes the
same pair in two consecutive cycles, and a read that meets a write waits one
cycle at most. With slots stacked in one pair instead, a pair under a
128-cycle write would block its sibling slot's drain for the whole unit.

Interfaces between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every transfer between the top and a partition is a one-cycle pulse, and
flow control is by credits returned as pulses: one ``prog_`` credit per
channel (the pending-program register) and ``done_`` credits granted by the
completion queue. Every boundary input is captured by a flop next to its pin
and every boundary output comes from a flop, so the boundary paths are flop
to flop through wire only. Each channel has its own credit, so a busy channel
never holds back the other channel of its partition.

At the die edge a registered ready cannot sustain one transfer a cycle. Each
output port (``ch<N>_cmd``, ``ch<N>_data``, ``host_cpl``) therefore has a
two-entry output stage beside its pin whose load enable is the pin's ready,
and each input port (``host_wr``, ``host_desc``) drives ready from a flop and
keeps one skid entry. At ``host_cpl`` the completion queue's single SRAM port
sets the rate instead (interface specification, Handshake rules).

Sizes
-----

The partition holds 2 x ``BANK_PAIRS`` macros of 256x128, 24 at the 12 pairs
that were built. Their Liberty area is 1,375.9 um2, but the floorplan uses
the LEF outline, 16.72 x 84 um = 1,404.5 um2, because nothing else can be
placed inside it. The core is sized for 53% utilization including the
macros.

At 12 pairs the macros take 24 x 1,404.5 = 33,708 um2 and the synthesized
cells 1,303 um2, so the core needs (33,708 + 1,303) / 0.53 = 66,060 um2. Two
macro rows and their bands set its height at 187.65 um (Floorplan), which
leaves about 352 um of width. The built core is 352.35 x 187.65 um =
66,118 um2, 53.0% at the floorplan, and with 1.08 um margins the partition is
354.5 x 189.8 um, 1.87 times as wide as tall (run 020's floorplan, kept
since). After scan, the clock tree, hold repair and port buffers its standard
cells take 2,143.4 um2 (run 040).

The top holds its own logic and two 256x64 macros of 16.72 x 42 um in a
strip along the west edge.

``BANK_PAIRS`` was set after the first synthesis. The plan had estimated
24,000 cells a partition (about 2,900 um2 with scan flops, each pair adding
400 to 500 cells) and chosen 8 pairs in a 310 x 155 um outline. Run 003
synthesized the partition at 6, 8, 10 and 12 pairs: 6,573, 7,042, 7,489 and
7,568 cells, about 170 cells a pair (mostly each pair's term of the AND-OR
read mux). The rest of the partition, about 5,600 cells, does not grow with
the pairs. No legal value comes near the planned 24,000 cells, so
``BANK_PAIRS`` is 12, the nearest, and the planned size is corrected.
Nothing was added to reach the old estimate. A partition has 7,662 cells
after synthesis, with 2,725 registers, and the top 13,278 cells, with 5,427
registers, most of them the dispatch tables, against 14,000 cells and 2,000
flops planned. In release 1.4's layouts a partition has 15,363 placed cells
and the top 23,937 (run 040).

Floorplan
---------

Partition
~~~~~~~~~

The macros stand in two rows of six pairs, one along the south edge and one
along the north edge, facing a middle band. The two macros of a pair have
their pin edges facing each other across a 3.5 um gap that holds no cells,
so a pair is 2 x 16.72 + 3.5 = 36.94 um wide. Each row is split into two
halves of three pairs that abut back to back, 110.82 um long. The west half
starts at the core's west edge and the east half ends at the 20 um east
column, and the standard cells (the read tree, the gearboxes and the
sequencers) stand in the block between them (``LOGIC_BLOCK = middle``).
The block is what the rows leave of the core's 352.35 um width,
352.35 - 20 - 2 x 110.82 = 110.71 um, or 110.70 um once the east half starts
on a whole site. With the core from x = 1.08 um, the halves are placed as
follows (x in the partition):

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - part of a row
     - x (um)
     - holds
   * - west half
     - 1.08 to 111.90
     - pairs 0 to 2 (south row) and 6 to 8 (north row)
   * - block
     - 111.90 to 222.60 (110.70 um)
     - read tree, gearboxes, sequencers
   * - east half
     - 222.60 to 333.42
     - pairs 3 to 5 (south row) and 9 to 11 (north row)
   * - east column
     - 333.42 to 353.43
     - standard cells beside the east pins

The block takes the read data of both halves, so the AND-OR tree and the
gearboxes' beat buffers sit between them, and the ``ch0_`` and ``ch1_``
pins are one half-row away. The sequencers spread from the west pins to the
block.

The macros are turned so that their read data pins, the lower 37 um of the
pin edge, face the middle band, which carries the AND-OR read tree and the
write bus. Only address, enables and clock run the length of the pin gap.
The macros' clock pins sit at their outer ends, so a band of 3.24 um of rows
lies beyond each macro row for the clock buffers that drive them. The core
height is then 2 x (84 + 3.24) + 13 = 187.48 um, 187.65 um in whole rows.
Signals cross the macros on M5 and M6, since the macros block only M1 to M4
and their pins are on M4.

The pins are placed first against rows of six abutting pairs from the west
edge (the layout of runs 019 and 020), and only then are the pairs moved
into halves and the rows, keep-outs and taps made again. The partition
therefore keeps exactly the pins of run 020, and the top meets the same
pins. The floorplan check accepts one gap in the middle of each row when
``LOGIC_BLOCK`` is ``middle``.

Run 022 compared this arrangement with the rows of record, whose cells
gathered east of the rows, and with the rows against the east column. In
the rows of record the gearboxes and the channel side of the sequencers
formed one cluster at x = 220 to 260 um, and the clock gates' groups reached
across the whole partition, so the tree reached the gates early and spent
four more levels under them. With the cells in the middle, the four beat
buffers of 256 registers each lie within x = 189 to 219 um, the tree needs
100 fewer buffers and one level less, and at the sign-off subset of run 022
setup went from +30.0 to +44.6 ps, the mean clock arrival at the registers
from 309.5 to 292.1 ps, and hold from +7.6 to +8.0 ps, with 109 fewer hold
cells. It costs 12.5% more routed wire, 1.8% more cell area and 0.24 mW (est.),
for the write bus and the channel ports, which now cross the east half. Its
worst setup paths are on the write bus to the far half
(``wr_data[51]`` into ``u_write_path.write_data[51]``). The rows against
the east column clocked the registers 40 ps later and were dropped.

The placed partition of run 022's trial shows the cells in the block
between the halves and along the middle band:

.. image:: images/psb_partition_trial_placed.png
   :alt: Placed partition of run 022, each pair row split around the standard cells

The baseline it replaced, with the cells east of the rows, is
``images/psb_partition_baseline_placed.png``. ``make image-partition``
(placed, ``images/psb_partition_placed.png``) and
``make image-partition-routed`` (routed, ``images/psb_partition.png``) draw
the partition's layout. The committed pictures are older than the shipped
layout: the routed one is drawn from run 026's build, and the placed one
from run 023's, whose placement run 026 kept.

The floorplan script derives the rows and the outline from ``BANK_PAIRS``:
one row of pairs up to 8 pairs, and two rows of n/2 pairs above that. The
table gives the plan's estimate, made from the planned cell count before
run 003, and the built partition in its last row.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 16 14 22

   * - ``BANK_PAIRS``
     - macros (um2)
     - cells (um2)
     - core at 53% (um2)
     - one row (um)
     - rows
     - outline W x H (um)
   * - 6, estimate
     - 16,854
     - 2,800
     - 37,080
     - 221.6
     - 1
     - 273 x 137
   * - 8, estimate
     - 22,472
     - 2,900
     - 47,870
     - 295.5
     - 1
     - 310 x 155
   * - 10, estimate
     - 28,090
     - 3,000
     - 58,660
     - 369.4
     - 2 of 5
     - 306 x 192
   * - 12, estimate
     - 33,708
     - 3,100
     - 69,450
     - 443.3
     - 2 of 6
     - 362 x 192
   * - 12, built (run 020)
     - 33,708
     - 1,303 (synthesized)
     - 66,118
     - 443.3
     - 2 of 6
     - 354.5 x 189.8

The built partition differs from the estimate in four ways, each found in a
run. The rows are split around the standard cells (run 022, above). The
macros are turned to face the middle band, since with the pins 50 to 84 um
away the pair selects reached the read mux through 26 buffers and
placement missed by 315 ps (run 010). The outer bands were added because
without cells there the macros' clock slew was 105 ps (run 010). The middle
band was first 36 um, which gave a 316.0 x 212.8 um outline, 1.49 times as
wide as tall, against "about twice as wide as tall". Run 018 tried narrower
bands: 17.3 um (1.79) and 7.4 um (1.98) both routed with no router violation
and positive slack, the latter with 100 to 155 ps more clock insertion. The
partition is built with a 13 um band (``MIDDLE_BAND``, run 019). Its own
clock tree reaches its port registers and SRAM clock pins by 351.3 ps at SS
with 33.8 ps of skew, and all its registers by 363.7 ps with 47.9 ps of
skew, and its hold cells are 5.78% of its cell area (run 040). With the
36 um band the insertion was 260.4 ps (run 012).

Partition pins
~~~~~~~~~~~~~~

Pins are on M6, on the west and east edges only. Since release 1.3 the
floorplan places every pin from ``pins/psb_partition.csv``, one row a port
with its edge, layer, corner and size, which ``scripts/pin_file.py`` wrote
from release 1.2.1's LEF. A port without a row, or a row without a port,
stops the floorplan, so chip integration's pins cannot move with a new
layout. At 12 pairs ``SLOT_BITS``
is 5 and ``SLOTS`` is 24, and the west edge has 504 pins (the partition's
LEF, run 020). The split rows of run 022 keep every pin where it was.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15

   * - group
     - signals
     - pins
   * - ``wr_``
     - valid 1, slot ``SLOT_BITS`` (5), beat 7, data 256
     - 269
   * - ``prog_``
     - valid 2, credit 2, tag 16, die 4, planes 2, row 24, slots 8 x ``SLOT_BITS`` (40)
     - 90
   * - ``free_``
     - valid 1, slots ``SLOTS`` (24)
     - 25
   * - ``done_``
     - valid 1, credit 1, record 58
     - 60
   * - ``cfg_``
     - retry limit 4, stride 23, plane bit 5
     - 32
   * - scan
     - ``scan_en``, ``test_mode``, 12 in, 12 out
     - 26
   * - clock, reset
     - ``core_clk``, ``core_rst_n``
     - 2

``core_clk`` is at mid-height (y = 94.9 um). The ``wr_`` pins sit south of
it, between y = 1.0 and 92.9 um, and the other 233 west pins north of it,
between 98.0 and 188.7 um. The east edge has 2 x 93 = 186 channel pins (per
channel: command 48 + 2, data 32 + 2, status 8 + 1), those of ``ch0_``
between y = 98.0 and 109.8 um and those of ``ch1_`` between 81.1 and
92.9 um (run 020).

Top
~~~

The partitions stack north to south, ``u_partition0`` at the north, with
plain channels between them that carry only routing and power. They are set
18.4 um in from the east edge. That column holds the buffers of the 608
channel ports that a partition drives or reads, each on its pin's row. It was
14 um, as narrow as still gets tap cells in its rows, and became 18.4 um in
run 019 so that the bump grid of that time fitted a VDD column at
x = 413.1 um inside the die. The present grid (Power grid and IR drop) has
its last columns at x = 374.1 and 377.1 um and no longer needs the width,
which is kept so that the die stays as it is.
The west strip holds the host, APB, clock and scan pins, the ingress flops,
both 256x64 macros at mid-height, the allocator, dispatch, completion queue
and APB logic. The 256-bit write bus runs north and south along the strip's
east side to every partition's ``wr_`` pins.

The top takes its size from the partition's LEF. The strip is 48 um rounded
up to a multiple of 1.728 um, where the sites and the tracks of M1 to M7 fall
in step, so the die is 48.384 + 354.51 + 18.4 = 421.294 um wide. The
partitions stand 8 um above the south edge and one 12 um channel apart on a
0.064 um grid, which makes the channels 11.982 um, with 8 um above the
northern one: 4 x 189.81 + 3 x 11.982 + 2 x 8 = 811.19 um, 811.35 um with
the core in whole rows. The die is therefore 421.3 x 811.4 um (run 020; it
was 378.4 x 902.9 um with the 36 um middle band, run 009).

The top's pins also come from a committed file since release 1.3
(``pins/laumontite_psb.csv``, 1,333 ports), written from release 1.2.1's LEF,
and the rules below are how release 1.1 first placed them. The west edge has
589 pins: ``host_wr_`` 274, ``host_desc_`` 66,
``host_cpl_`` 34, APB 81, clocks and resets 4, scan 130. The host pins are
placed around mid-height next to the ingress. The east edge has all 744
channel pins, 93 a channel. The 608 that a partition drives or reads stand
level with its own east pins, 152 a partition. The other 136 are the bits of
``ch<N>_cmd`` that are fixed at 0 (17 a channel), which the top drives from
its own tie cells. They have no partition pin to set their place, so the
floorplan puts them on the east edge within 10 um of their channel's other
pins. Until run 020 the pin placer had put them on the west edge among the
host write pins (y = 378 to 428 um), which spread the host pins, and moving
them took the top's setup at SS in the flow from +34.5 to +55.6 ps
(run 021).

Routing layers
~~~~~~~~~~~~~~

Partitions route up to M6 and the top up to M7. M8 and M9 carry only power.

Clocks
------

``core_clk`` enters on the west edge at mid-height (y = 405.6 um). The top
tree feeds the four partition clock pins, each at the middle of its
partition's west edge, and the top's own flops. A partition tree carries its
flops and its 24 macro clock pins.

The end partitions set the insertion delay. In the built top the trunk from
the root to the clock pin of ``u_partition0`` (y = 708.3 um) or
``u_partition3`` (y = 102.9 um) is about 303 + 48 = 351 um, and inside a
partition the furthest sink is about 352 + 95 = 447 um from its pin. We
planned about 150 ps for the top trunk, on M6 and M7 with large buffers, and
about 300 ps inside a partition, 450 ps in all against the 600 ps limit,
from the 300 and 390 um of the 8-pair outline. The branches to
``u_partition1`` and ``u_partition2`` (about 101 + 48 = 149 um) and to the
top's flops are delayed to match. By our estimate a stock tree on M5 would
take 600 to 670 ps to the far sinks of an end partition, so the trunks must
be built on the upper layers.

As built (run 040), a partition's own tree reaches its port registers and
SRAM clock pins by 351.3 ps at SS. In the flat design the latest register,
in the top's dispatch unit, is at 579.1 ps and the latest SRAM clock pin, the
top's completion queue, at 570.9 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - item
     - limit
     - plan
     - run 040
   * - insertion delay, every register and SRAM clock pin
     - 600 ps
     - about 450 ps
     - 579.1 ps at SS, 356.9 ps at FF
   * - skew, flat
     - 100 ps
     -
     - 69.3 ps at SS, 42.6 ps at FF
   * - skew within one level
     - 80 ps
     -
     - 35.9 ps top and 33.8 ps partition at SS, 19.7 and 26.8 ps at FF
   * - hold buffers
     - 10% of cell area
     -
     - 6.38% flat, 7.82% top, 5.78% partition

The skews are over the port registers and SRAM clock pins, as
``make clock-report`` judges them. At SS the flat skew runs from the
write-data port registers of ``u_partition1`` (midpoint 474.8 ps) to the
top's dispatch registers (544.1 ps). Earlier layouts gave these figures:

.. list-table:: Earlier layouts at SS (history)
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - run 020
     - run 026, release 1.1
     - run 038, release 1.3
   * - insertion delay, flat
     - 560.3 ps
     - 564.0 ps
     - 583.5 ps
   * - insertion delay, partition
     - 351.8 ps
     - 345.3 ps
     - as release 1.4
   * - skew, flat
     - 64.9 ps
     - 47.2 ps
     - 89.0 ps
   * - skew within one level
     - 50.4 ps top, 31.2 ps partition
     - 47.2 ps top, 36.3 ps partition
     - 52.8 ps top, 33.8 ps partition
   * - hold buffers
     - 7.83% flat, 6.74% top, 8.32% partition
     - 8.39% flat, 5.28% top, 9.68% partition
     - 6.32% flat, 7.58% top, 5.78% partition
   * - mean arrival at the port registers, top; partition
     - 496.8; 309.5 ps
     - 486.5; 301.9 ps
     - partition as release 1.4
   * - mean arrival of all the top's registers, flat
     -
     -
     - 502.9 ps

The partition's tree is balanced to its own mean, and its mean arrival is
matched to the top's. Boundary hold is fixed inside the partitions under
their budgets, so the top needs few hold buffers.

The top's tree builder balances the four partition clock pins within a
40 ps skew bound (``TOP_CLOCK_MAX_SKEW``), taking each partition's internal
delay from its Liberty. Within that bound it can leave the top's own
registers some 10 to 35 ps off the partitions' registers: in release 1.2
they came 14 to 18 ps before them at SS and 2 to 8 ps at FF, and in run 021
30 ps at FF. A bound of 20 ps was tried in run 021: it put the top's
registers 15 to 23 ps after the partitions' instead and the SRAM clock pins
at 607 ps, over the limit, so the bound stays at 40 ps. Run 040 tried 20 ps
again with the budget view below, and the insertion on the estimate was 621
to 638 ps at SS.

From release 1.3 the top's tree is balanced to the partitions on purpose.
The top's synthesis, floorplan, placement and tree builder do not read the
partition's own views but a budget view of it (``scripts/budget_view.py``,
written by make from ``pins/psb_partition.csv`` and
``constraints/psb_partition_func.sdc``): each port gives the top exactly its
side of the port budget, and the clock pin carries a latency of 310 ps at SS
(``TOP_BUDGET_LATENCY``), the midpoint of the partition tree's designed
latency of 281 to 340 ps, which the tree builder balances against the top's
registers. So the top's netlist, placement and tree do not move with the
partition's layout (review row RL-05): in run 037 they were byte-equal for
partitions built with hold margins of 3, 4 and 5 ps, and the top's setup at
SS spread over 6.0 ps. The balance that follows the tree can only add delay,
so the builder's error should leave the top's registers early, where their
own subtrees take the buffers. Registers left late make the balance delay
the partition pins instead, and the insertion grows. In run 040 the late
latency, 340 ps, left the top's registers 28.1 ps after the partitions' at
SS and took the insertion to 638.3 ps, over the limit. With 310 ps they came
24.9 ps early, one round of buffers balanced them to 0.3 ps on the estimate,
and the routed insertion is 579.1 ps. Release 1.3 used 340 ps, with which
its netlist landed within 4.6 ps of the partitions on the estimate (run 037).

After the tree is built, the clock tree stage reads the partition's own views
and measures the mean midpoint arrival of the top's registers and of the
partitions' registers (the pin's arrival plus the tree inside, from each
corner's Liberty) at SS and FF. If the offset exceeds 4 ps
(``TOP_BALANCE_TOLERANCE``), every subtree that reaches only the top's
registers, and not a partition pin or an SRAM clock pin, gets one delay buffer
at its root, and all of them take the size that leaves the smallest offset
over both corners. A round that makes no size better is undone. Once routed
and extracted the partitions' means come 10.3 to 25.5 ps before the top's at
SS and 0.7 to 16.0 ps at FF (run 040), because the trunks to the partition
pins run on M6 and M7 while the estimate prices them all on M6 (run 037).
The top's two SRAM clock pins stay where the tree put them, and now come
before the latest of the top's registers. On release 1.3's layout they stood
about 40 ps after the top's registers and set the insertion delay and the
flat skew. Moving their buffers to the registers' mean took that flat skew
from 89 to 54 ps but cost the host input paths 12 to 32 ps of setup, and was
not kept (run 037).

``apb_clk`` (100 MHz) is asynchronous to ``core_clk``. The only paths between
them are the four-phase request and acknowledge of the APB bridge, through
two-flop synchronizers. Address, data and direction are held stable while
the request is up, and the register file samples them one edge after the
synchronized request rises. Read data and error are loaded with the
acknowledge and held until the request falls, also through a core reset,
and the bridge samples them one edge after the synchronized acknowledge
rises. Each word thus settles for as long as its qualifier did in the
synchronizer. These paths are bounded in the constraints rather than cut.

Timing budgets
--------------

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.
Uncertainty is 30 ps for setup and 10 ps for hold. Every port budget is
counted from the mean clock arrival at the registers, and the minimum input
and output delay is 0 for every port at the die edge. In release 1.4's
layouts that mean arrival at the port registers is 512.8 ps after the top's
clock pin and 306.2 ps after the partition's, at SS (run 040).

Die ports
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - ports
     - input and output delay
     - what is left inside, setup
   * - ``host_*``
     - 500 ps
     - 941 - 500 - 30 = 411 ps from pin to register, and from register to pin
   * - ``ch<N>_*``
     - 380 ps
     - 941 - 380 - 30 = 531 ps
   * - ``apb_*``
     - 5 ns
     - about 5 ns at 10 ns
   * - scan
     - shift mode only
     - 10 ns period

The hardest port path is the channel ready. ``ch<N>_data_ready`` (and
``ch<N>_cmd_ready``) arrives 380 ps after the clock and goes through the
east-column buffer and the partition pin into the load enable of the
two-entry output stage, which must settle within the remaining 531 ps
before setup. ``host_cpl_ready`` has 411 ps for the same job in the west
strip.

For hold the die ports keep their minimum delay of 0 in the constraints, and
sign-off judges them against it. The top's hold repair asks for more on the
ports of ``core_clk`` that meet its own registers, because flat timing counts
the budgets from the mean arrival over both levels' registers, which lies 10
to 35 ps off the top's own (Clocks). The routed hold repair and the ECO stage
set these minimum delays:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - ports
     - minimum delay in repair
     - setting
   * - inputs: ``host_wr_*``, ``host_desc_valid``, ``host_desc_data``, ``host_cpl_ready``, ``ch<N>_cmd_ready``, ``ch<N>_data_ready``, ``ch<N>_status_valid``, ``ch<N>_status``
     - -20 ps
     - ``TOP_PORT_HOLD_MARGIN``
   * - outputs: ``host_wr_ready``, ``host_desc_ready``, ``host_cpl_valid``, ``host_cpl_data``, and ``scan_out`` of every chain but the ``apb_clk`` chain 8
     - -40 ps
     - ``TOP_OUTPUT_HOLD_MARGIN``

An input is then held as if it could change 20 ps before the mean edge, and
an output is kept from changing until 40 ps after it, on top of the top's
own hold margin of 5 ps (``TOP_HOLD_MARGIN``). The constraints are read
again after each repair, so timing and sign-off see the committed budgets.
The input margin came in after flat timing failed hold by 7.3 ps at FF on
host inputs (run 016's layout, in run 017's record), and the output margin
after the top's ``scan_out`` and host ready outputs held flat by only 1.1 to
7.9 ps at FF (run 021).

Partition boundary
~~~~~~~~~~~~~~~~~~

The partition's boundary paths are flop to flop through wire only. Its
budget on every west-edge pin is that inputs arrive 500 ps after the mean
clock at the partition's registers, and outputs must be at the pin 500 ps
before the next mean clock edge. The partition side then has
941 - 500 - 30 = 411 ps from pin to register and from register to pin, and
with a flop next to every pin it uses about 150 ps of that. The east-edge
pins take the channel budget of 380 ps plus 40 ps for the buffer that the
top puts at each channel port, 420 ps.

The top side must hold to 500 ps in all four placements. Its longest wire is
the write bus from the steering flops at mid-height in the west strip to the
``wr_`` pins. Every partition has them in the south half of its west edge
(y = 1.0 to 92.9 um in the partition), so in the built top the bus runs up
to about 300 um north to ``u_partition0`` and up to about 400 um south to
``u_partition3``, and 48 um east. From the kit's wire resistance and
capacitance and its RVT buffers at SS we estimate about 60 ps per 100 um of
buffered M6 or M7 wire, so about 270 ps for the longest, about 450 um, plus
about 100 ps clock to output of the launching flop, 5% OCV and up to 50 ps
of launch clock after the mean: about 435 ps, which leaves about 65 ps. The
inner partitions are nearer, and the ``done_``, ``free_`` and credit paths
run between the partition's north pins and flops in the strip beside it, so
every placement meets 500 ps. Flat timing, with the real clocks on both
sides, finds the worst boundary setup slack at SS into the end partitions,
+69.8 ps into ``u_partition0`` and +46.7 ps into ``u_partition3``, against
+264.8 and +163.2 ps into the inner two (run 040). The budget view (Clocks)
showed on release 1.3's placement that the estimate is short: before any
repair, the write bus into ``u_partition3`` needed 135 ps more than its
500 ps, and the APB configuration outputs into partitions 0 and 3 up to
109 ps more (run 037). The design meets timing because each partition's
inputs use far less than their 411 ps (flat, +46.7 ps or more into every
partition at SS once routed, run 040), so the split of the 941 ps between
the levels that the partition's constraints assume is not kept on those
paths; a partition that used its full side would fail there.

For hold, the minimum input and output delay at the west edge is -15 ps
in both directions (release 1.3; -30 ps from run 002 to release 1.2). It
comes from the band that the top's tree is designed to (Clocks): at FF the
mean arrival of the top's registers is within 5 ps of the partitions', and
the top's registers' midpoints lie within 10 ps of their own mean. A top
flop can then change a west pin at most 15 ps before the partition's mean
clock edge, or capture an output at most 15 ps after it. The early and late
halves of OCV cancel, since both sides reach their registers after about the
same insertion delay, and the real paths add a flop's clock to output delay
and the top's wire on top of that margin. The partition adds its own hold
buffers to the budget, so the top needs few on these paths. With -30 ps the
partition's flat boundary hold ran 50 to 150 ps past zero, and its hold cells
were 9.67% of its cell area; with -15 ps they are 5.78% (run 033). The
budget was set before the layout and flat timing only confirms it (review
row RL-03).
Flat, the partitions' registers are clocked 10.3 to 25.5 ps before the
top's at SS and 0.7 to 16.0 ps at FF, the mean arrivals of the registers of
both levels spread over 25.4 ps at SS and 16.0 ps at FF, and the worst of
the 1,948 boundary paths holds by +54.7 ps at FF (run 040).

SRAM paths
~~~~~~~~~~

These figures rest on the abstract SRAM model, whose Liberty gives one
table at one corner, so they are estimates. The model gives 218 ps from
clock to read data and 50 ps setup on its inputs. The read path (SRAM, a
one-hot AND-OR tree of about four levels across the pairs, mux flop) leaves
about 200 ps of slack at SS (est.). A chain of eight stages of small cells in place
of the tree would leave about 10 ps (est.). The write bus from the partition input
flops reaches each bit's 12 macro pins (one per pair) within the cycle. Hold
into the SRAMs may need a few buffers on the nearest pairs. In release 1.4's
partition the worst hold path at FF is one of these, from
``u_write_path.write_data[115]`` into the ``u_low`` macro of ``g_pair[0]``,
with +6.6 ps (run 040, est.).

Power grid and IR drop
----------------------

The partition grid has M1 and M2 rails and straps on M5 and M6. M5 straps
over each macro join its M4 supply rails, and the partition's supply pins are
on M6. The top adds M7 straps at a 40 um pitch, which land on the
partitions' M6 straps, and straps on M8 and M9, fed from a bump array on M9.

The static IR drop limit of 3% a rail is shared between the levels, 1.0% in
the partition and 2.0% at the top, because their drops add. The macro
powers used for the analysis are 2.0 mW for each 256x128 and 1.2 mW for each
256x64, so 48 mW of macros in a partition and 2.4 mW at the top, all
estimates, since the SRAM model has no real power data. The logic's power
comes from the workload run's activity.

The sign-off analysis counts more than that. It adds these figures to each
SRAM's power from its Liberty view on the workload (3.0 mW), so a 256x128
draws 5.0 mW and a 256x64 4.19 mW (estimates), and it gives each partition
at the top its own whole run's power. In release 1.4's layouts a partition
draws 124.46 mW and the top carries 513.82 mW (run 040, estimates). The
analysis draws a partition's current from its M6 pins on the partition's
middle line, x = 225.6 um in the die, so the top's grid is built around that
line (runs 016 and 021):

- over the partitions, besides the 40 um set, a VDD M7 strap on their middle
  line and a VSS strap 0.8 um either side of it, so that ten VDD and eleven
  VSS M7 straps cross each partition;
- M8 straps 2.0 um wide, one of each net every 6 um (the kit's widest strap,
  at its spacing for long M8 edges);
- M9 straps 2.0 um wide in pairs, a VDD and a VSS strap 1.0 um apart, one
  pair under each bump column and centred under its bumps, the pairs 50 um
  apart with one on the partitions' middle line;
- bumps of 16 um on those columns, VDD bumps on rows 50 um apart and VSS
  bumps on the rows 25 um between them, so that the two nets' pads on one
  pair of straps never meet;
- M5 straps every 5.4 um and M6 straps every 10.8 um in the west strip and
  the east column;
- over each top SRAM, M7 straps every 4 um joined to M6 and M8.

The bumps are placed from the middle line. Its pair of M9 straps has its
centres 1.5 um either side of x = 225.639 um, so the VDD columns stand at
x = 24.139 + 50k um and the VSS columns at x = 27.139 + 50k um (k = 0 to
7), as far as a whole pad fits inside the 421.3 um die. The VDD rows are at
y = 14 + 50j um and the VSS rows at y = 39 + 50j um (j = 0 to 15), which
gives 128 bumps of each net. Each bump is fed at its centre and 6 um above
and below it, 384 VDD and 384 VSS points, and these are the power sources of
the top's analysis. The floorplan stops when a feed point misses the M9 strap
of its net, or when the array leaves more than one pitch to a die edge.

Run 021 chose this grid. In run 020 the two nets' columns stood 12.5 um
either side of the middle line, so a partition's current ran 12.5 um along
M8 before it reached M9, and the top read VDD 1.91% and VSS 1.998% (estimates) against
its 2.0%. The M9 straps also stood 1.0 um west of their bumps, since the
grid generator's offset places a strap's centre, and they are now centred.
The strip's M5 straps went from 10.8 to 5.4 um because, with the middle line
fed, the clock root buffers in the strip became the worst point on VDD. The
top's own check, fed at the bumps, reads VDD 1.34% and VSS 1.34% against
its 2.0% (run 040, estimates). Run 021 read
1.34% and 1.33% (estimates) on the new grid with run 020's partition.

The partition's own analysis is fed only at the M6 points under the top's
M7 straps, so the drop along its M6 straps between them is counted in its
1.0%. Between two feed points the drop grows with the square of their
spacing. At a 100 um pitch it was estimated at about 8 mV, 1.2%, which
would break the partition's share alone. At 40 um the sign-off check fed at
those points (350 of VDD and 385 of VSS, unchanged by run 021's grid) reads
VDD 0.78% and VSS 0.75%, against VDD 0.33% and VSS 0.30% fed at every M6
pin (run 040, estimates). The configuration is
``signoff/psb_partition_feed.toml``, written by ``make partition-feed`` from
the top's floorplan. With the top's drop the levels add to 2.12% on VDD and
2.09% on VSS, against 3% (run 040, estimates).

Scan and modes
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - mode
     - clocks
     - settings
   * - ``func``
     - ``core_clk`` 941 ps, ``apb_clk`` 10 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - every clock at 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Both levels have full scan with chains of at most 400 flops, and no chain
crosses a partition boundary. A partition has 12 chains of 227 and 228
flops for its 2,725 registers, so it has room up to 4,800. The top has 16
chains of its own: chain 8 holds the 80 scan flops of the ``apb_clk``
domain, so that no chain changes clock, and 15 share the 5,341 scan flops
of ``core_clk``, 356 each and 357 in chain 15 (run 040). The plan's 12 top
chains came from an estimate of 2,000 top flops, and the measured 5,427
registers (mostly the dispatch tables) needed four more. The top's 64 scan
inputs and outputs are its 16 chains and the 12 of each partition, wired
straight through. Scan flops are swapped in after the floorplan and stitched
by location after a first global placement.

ASAP7 scan flops have no asynchronous reset, so every flop except those of
the reset synchronizers has a synchronous reset or none, and datapath flops
have none. Every multi-bit register with an enable is clock gated through
``psb_clock_gate``, whose test enable is ``scan_en | test_mode``. A gate in
front of a register with a reset is enabled by the load enable or the
reset, so that the register sees an edge during reset.

Resets
------

``core_rst_n`` is asserted asynchronously. It passes through
``psb_reset_sync`` (two flops, asynchronous assert, synchronous release) and
then through two ordinary ``core_clk`` flops. Only that result resets the
top's logic, gates the handshake outputs and drives the partitions'
``core_rst_n``, which each partition captures in one flop. The two extra
flops keep an arbitrary assertion time away from the host ports and the
partitions, because timing analysis covers only the clocked release.
``apb_rst_n`` goes through its own ``psb_reset_sync`` in ``apb_clk``.

The handshake outputs are gated by the reset as their logic sees it, so no
port transfers while the logic behind it is in reset. The APB bridge is not
gated by the core reset. A flag set by the core reset makes the core refuse
a request until it has seen the request line low, and the bridge ends an
access with ``apb_pslverr`` when it sees the core in reset. The acknowledge
follows the request and is not reset, so an answer that the core gave before
the reset stays until the bridge has taken it. An access that overlaps a core
reset therefore completes with an error and has no effect, unless the core
answered it before the reset.

Layout stages
-------------

Each level is built by one script a stage in ``flow/<level>/``, each reading
the database that the stage before it wrote: floorplan (with the power grid
and the scan swap), placement (with the scan stitch), clock tree, route, ECO
and finish (fill, final checks, final database, DEF and netlist). The views
and the GDS follow from the final database. Every extraction of routed wires,
in these stages and in the views, writes a DEF and runs OpenROAD's extractor
on it (``flow/common/extract.tcl``), which gives exactly the sign-off
parasitics, and the constraints are then read again (run 025).

The ECO stage (``eco.tcl``) reads the routed database ``5_route.odb`` and
writes ``5_1_eco.odb``, which the finish stage reads. Hold repair pads in
whole cells, and one hold cell often serves several endpoints, so some setup
paths carry more hold delay than their worst endpoint needs, and at SS that
delay costs about 2.7 times what it buys at FF. The stage therefore steps a
hold cell down to the next smaller one on every setup path short of its
target (``ECO_SETUP_TARGET``, 40 ps in the partition, and
``TOP_ECO_SETUP_TARGET``, 30 ps at the top), as long as every hold path
through the cell keeps the level's hold margin (``HOLD_MARGIN``, 4 ps in the
partition since run 025, and ``TOP_HOLD_MARGIN``, 5 ps at the top). Hold
repair then runs only if a hold path fails, with a margin just under zero,
because with a margin it also pads every endpoint that passes narrowly (96
cells and 10 ps of setup on its first run). Slew, load and fanout repair run only on a miss, with the
hold cells untouched. The changed cells are legalised with the rest locked
and their nets routed again, and any router violation stops the stage. At
the top it keeps the port hold margins of Timing budgets. Each change is
listed with its slacks in ``reports/5_1_eco_changes.rpt``.

On run 020's routed top it made 128 changes and took setup at SS from
+10.0 to +26.4 ps with hold at FF unchanged at +7.3 ps, and on run 020's
partition it made one (run 021). Once the tied command bits had left the
west edge the top's setup was +55.6 ps in the flow, and the stage found
nothing below its target.

Spare cells
-----------

Both levels carry spare cells for later metal-only changes, about 2% of
their synthesized cells: 153 in the partition (7,662 synthesized) and 272 at
the top (13,278, run 040). They stand in clusters of 17 beside the logic
that a change is most likely to touch, found by instance name after global
placement: two clusters at each sequencer and each gearbox and one at the
read path in the partition, and five at the ingress, five at the allocator
and three at each queue at the top (``SPARE_CLUSTERS``,
``TOP_SPARE_CLUSTERS``). A module's placed cells are split along its longer
side into as many groups as it has clusters, and each cluster stands at its
group's centre.

A cluster holds two INVx2, two BUFx2, two NAND2x1, two NOR2x1, one each of
AOI21x1, OAI21x1, AOI22x1 and OAI22x1, one ICGx1 (the clock gate of
``psb_clock_gate``), two SDFHx1 (the design's scan flop) and two TIELOx1.
Every input is tied low through the cluster's own tie cells, the clock gate
and the flops on the second one, and every output is open. A spare flop's
clock, scan enable and scan input are tied too, so it is no sink of the
tree and in no chain until a change wires it in (review row RL-01). The
spares are legalized with the rest and then fixed; the gates and ties are
``dont_touch``, the flops are not, since the tree builder stops on a
``dont_touch`` flop. They are named ``spare_<module>_<n>_<cell>``, the clock
report counts them apart from the hold cells and leaves them out of the
area of the hold share, and the chain check passes a spare flop only while
it is tied off. The sign-off command's structure and equivalence checks
need no entry for them. A spare that a change uses is renamed for its
function.

Functional ECO (release 1.2)
----------------------------

Release 1.2 added the write-protect rule of the interface specification
(Status, Retry and completion) as an ECO on the routed layouts of release
1.1: the RTL and bench changes were patches in ``eco/`` that make applied to
a copy, and the patched logic went into release 1.1's routed partition by
script, with the top timed again on the new views. That flow, its sign-off
configurations with their ``[frozen]`` tables, and its record stay at tag
``v1.2.1`` (release 1.2.1, run 032), where ``make signoff`` builds it from an
empty build folder. From release 1.3 the two patches are part of ``rtl/`` and
``tb/``, and both levels are laid out again from the RTL.

RTL freeze
----------

The RTL was frozen at commit ``87b6ea9``, and release 1.3 changed it once, by
the write-protect change request: the two lines of
``eco/write_protect_rtl.patch`` went into ``rtl/psb_sequencer.sv`` exactly
(commit ``a7a7143``). The last changes before the freeze were asked for by
runs: the write pair decoded ahead of the partition's capture flops
(run 008's worst path), the fixed command bits tied at the top (the early
check's unconstrained ports), 16 top scan chains (run 009's chain lengths),
and the internal assertions moved into bound checkers (the partition's
gatesim). A later RTL change needs a reason from a report, a review or a
failing test.

Measured figures
----------------

Figures from runs, with the run that produced them. The shipped layouts are
those of release 1.4, signed off in run 040 at commit 1025288: the top laid
out again with the APB register file's change and a budget latency of
310 ps, and the partition's layout of release 1.3 (run 038), which run 040
built again to a byte-equal database. SRAM-based figures (timing into and out
of the SRAMs, power, IR drop) rest on the fakeram model's typical view and
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - run
   * - partition cells at 6, 8, 10 and 12 pairs
     - 6,573, 7,042, 7,489, 7,568 (about 170 a pair)
     - run 003
   * - chosen ``BANK_PAIRS``
     - 12
     - run 003
   * - partition outline
     - 354.5 x 189.8 um, 1.87
     - run 020, unchanged since
   * - top outline
     - 421.3 x 811.4 um
     - run 020, unchanged since
   * - setup at SS and hold at FF, partition
     - +77.5 ps / +6.6 ps (est.)
     - run 040, sign-off
   * - setup at SS and hold at FF, top
     - +41.4 / +7.3 ps
     - run 040, sign-off
   * - setup at SS and hold at FF, flat
     - +22.6 ps / +6.6 ps (est.)
     - run 040, ``make flat-timing``
   * - partition insertion and skew at SS
     - 351.3 ps, 33.8 ps
     - run 040, ``make clock-report``
   * - top insertion and skew at SS
     - 570.9 ps, 35.9 ps
     - run 040, ``make clock-report``
   * - flat insertion and skew at SS
     - 579.1 ps, 69.3 ps
     - run 040, ``make clock-report``
   * - hold cells, share of cell area: partition, top, flat
     - 5.78%, 7.82%, 6.38%
     - run 040, ``make clock-report``
   * - SLVT share of cells: partition, top, flat
     - 12.1%, 4.3%, 9.9%
     - run 040, sign-off
   * - power, partition and top (estimate)
     - 124.46 mW, 513.82 mW
     - run 040, sign-off
   * - static IR drop, partition (estimate)
     - VDD 0.33% and VSS 0.30% fed at every M6 pin, VDD 0.78% and VSS 0.75% fed under the top's M7 straps
     - run 040, sign-off
   * - static IR drop, top (estimate)
     - VDD 1.34%, VSS 1.34%
     - run 040, sign-off

The layouts that earlier releases shipped gave these figures, for comparison
only:

.. list-table:: Earlier layouts (history)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 026, release 1.1
     - run 038, release 1.3
   * - setup at SS and hold at FF, partition
     - +43.3 ps / +6.5 ps (est.)
     - as release 1.4
   * - setup at SS and hold at FF, top
     - +41.4 / +7.0 ps
     - +34.8 / +7.2 ps
   * - setup at SS and hold at FF, flat
     - +11.7 ps / +6.5 ps (est.), timed with the constraints read before the parasitics (run 033)
     - +45.6 ps / +6.6 ps (est.)
   * - flat insertion and skew at SS
     - 564.0 ps, 47.2 ps
     - 583.5 ps, 89.0 ps
   * - power, partition and top (estimate)
     - 124.33 mW, 513.68 mW
     - 124.46 mW, 514.16 mW
