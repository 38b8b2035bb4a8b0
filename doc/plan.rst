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
On pass, or after the last retry, it frees the slots and sends a completion
record to the top's completion queue, a second 256x64 SRAM.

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
keeps one skid entry.

Sizes
-----

The partition holds 2 x ``BANK_PAIRS`` macros of 256x128. Their Liberty area
is 1,375.9 um2, but the floorplan uses the LEF outline, 16.72 x 84 um =
1,404.5 um2, because nothing else can be placed inside it. The standard cells
are estimated at 24,000 a partition, about 2,900 um2 with scan flops, and
each bank pair adds an estimated 400 to 500 cells (about 50 um2). The core is
sized for 53% utilization including the macros.

At 8 pairs the macros take 16 x 1,404.5 = 22,472 um2, so the core needs
(22,472 + 2,900) / 0.53 = 47,870 um2. A 2:1 outline of that area is
sqrt(2 x 47,870) = 309 um wide and 155 um tall. We use 310 x 155 um
(48,050 um2), which gives 52.8%.

The top holds its own logic (about 14,000 cells) and two 256x64 macros of
16.72 x 42 um in a strip along the west edge. Flops are estimated at 3,500 a
partition and 2,000 at the top.

``BANK_PAIRS`` was set after the first synthesis. Run 003 synthesized the
partition at 6, 8, 10 and 12 pairs: 6,573, 7,042, 7,489 and 7,568 cells,
about 170 cells a pair (mostly each pair's term of the AND-OR read mux). The
rest of the partition, about 5,600 cells, does not grow with the pairs. No
legal value comes near the planned 24,000 cells, so ``BANK_PAIRS`` is 12, the
nearest, and the planned size is corrected: a partition is about 7,600 cells
(1,300 um2) after synthesis and 13,700 placed cells (2,000 um2) after scan,
the clock tree, hold repair and port buffers (run 012). Nothing was added to
reach the old estimate. The top measured 13,200 cells with 5,400 flops, most
of them the dispatch tables, against 14,000 cells and 2,000 flops planned.

Floorplan
---------

Partition
~~~~~~~~~

The macros stand in one row across the middle of the partition, in pairs.
The two macros of a pair have their pins facing each other across a 3.5 um
gap that holds no cells, and neighbouring pairs abut back to back. A pair is
therefore 2 x 16.72 + 3.5 = 36.9 um wide, and a row of n pairs is 36.9n um
long. At 8 pairs the row is 295.5 um in a 310 um core, and the 84 um row
leaves a band of about 35 um above and below it.

The south band carries the write bus from the west pins eastward, with the
pair controls. The north band carries the AND-OR read tree eastward to the
gearboxes, which sit with the sequencers at the east end beside the
``ch0_`` and ``ch1_`` pins. Signals cross the macros on M5 and M6, since the
macros block only M1 to M4 and their pins are on M4. If pin access or global
routing fails, the pin gaps are widened and the bands lowered to keep 53%,
and the run is recorded.

The floorplan script derives the rows and the outline from ``BANK_PAIRS``.
One row fits a 2:1 outline only up to 8 pairs. At 10 and 12 pairs the macros
stand in two rows of n/2 pairs facing a middle band that carries the write
bus and the read tree, with the gearboxes and sequencers east of the rows.
The table below is the plan's estimate; the built partition follows it.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 16 14 22

   * - ``BANK_PAIRS``
     - macros (um2)
     - cells (um2, est.)
     - core at 53% (um2)
     - one row (um)
     - rows
     - outline W x H (um)
   * - 6
     - 16,854
     - 2,800
     - 37,080
     - 221.6
     - 1
     - 273 x 137
   * - 8
     - 22,472
     - 2,900
     - 47,870
     - 295.5
     - 1
     - 310 x 155
   * - 10
     - 28,090
     - 3,000
     - 58,660
     - 369.4
     - 2 of 5
     - 306 x 192
   * - 12
     - 33,708
     - 3,100
     - 69,450
     - 443.3
     - 2 of 6
     - 362 x 192

At 10 pairs the outline is about 1.6 times as wide as tall, because two
macro rows and their band set the height. At 12 pairs it is 1.9 by the
estimate.

The built partition at 12 pairs (run 010) differs in three ways. The macros
are turned so that their pins face the middle band, since with the pins 50
to 84 um away the pair selects reached the read mux through 26 buffers and
placement missed by 315 ps. A band of 3.24 um of rows lies beyond each macro
row, because the macros' clock pins sit at their outer ends and without
cells there their clock slew was 105 ps. The middle band is 36 um, which the
read tree and write bus of 12 pairs need. With the measured cells (2,000 um2
rather than 3,100) the outline at 53% is then 316.0 x 212.8 um (core
313.8 x 210.6 um, 53.3% at the floorplan), 1.49 times as wide as tall. That
misses "about twice as wide as tall": at 53% a 2:1 outline would be 183 um
high, leaving 15 um for the middle and outer bands together. We kept 53% and
the bands and listed the aspect as open. Run 018 tried narrower middle
bands: 17.3 um (1.79) and 7.4 um (1.98) both routed with no router violation
and positive slack, the latter with 100 to 155 ps more clock insertion. The
partition is now built with a 13 um middle band (run 019): 354.5 x 189.8 um
(core 352.35 x 187.65 um, 53.0% at the floorplan), 1.87 times as wide as
tall. Its clock tree reaches the registers at 304 to 349 ps at SS (237 to
260 ps with the 36 um band), and its hold cells are 8.4% of its cell area.

Partition pins
~~~~~~~~~~~~~~

Pins are on the horizontal layers M4 and M6, on the west and east edges
only. At 8 pairs the west edge has 487 pins.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15

   * - group
     - signals
     - pins
   * - ``wr_``
     - valid 1, slot ``SLOT_BITS`` (4), beat 7, data 256
     - 268
   * - ``prog_``
     - valid 2, credit 2, tag 16, die 4, planes 2, row 24, slots 8 x ``SLOT_BITS`` (32)
     - 82
   * - ``free_``
     - valid 1, slots ``SLOTS`` (16)
     - 17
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

The ``wr_`` pins sit in the south band, at 268 x 0.096 um (every second M4
track) = 26 um of its 35 um. The other 219 west pins sit in the north band.
The east edge has 2 x 93 = 186 channel pins (per channel: command 48 + 2,
data 32 + 2, status 8 + 1), at about 0.8 um apart over the full height. At
12 pairs ``SLOT_BITS`` is 5 and the west edge grows to 504 pins.

Top
~~~

The partitions stack north to south, ``u_partition0`` at the north, with
12 um plain channels between them that carry only routing and power. They
are set 18.4 um in from the east edge. That column holds one buffer for each
of the 744 channel ports; it was 14 um, as narrow as still gets tap cells in
its rows, and is 18.4 um so that the bump column at x = 413.1 um fits its pad
inside the die (run 019). The west strip holds the host, APB, clock and scan pins, the
ingress flops, both 256x64 macros at mid-height, the allocator, dispatch,
completion queue and APB logic. The 256-bit write bus runs north and south
along the strip's east side to every partition's ``wr_`` pins.

At 8 pairs the die would be 51 + 310 + 14 = 375 um wide (west strip,
partition, east column) and 4 x 155 + 3 x 12 + 2 x 8 = 672 um tall
(partitions, channels, and 8 um at the north and south edges). The built top
at 12 pairs takes its size from the partition's LEF: 421.3 x 811.4 um, with
a 48.4 um strip, 11.98 um channels and the 18.4 um column (run 019; with the
36 um middle band it was 378.4 x 902.9 um, run 009).

The west edge has 589 pins: ``host_wr_`` 274, ``host_desc_`` 66,
``host_cpl_`` 34, APB 81, clocks and resets 4, scan 130. The host pins are
placed around mid-height next to the ingress. The east edge has 744, each
partition's 186 level with its own east pins.

Routing layers
~~~~~~~~~~~~~~

Partitions route up to M6 and the top up to M7. M8 and M9 carry only power.

Clocks
------

``core_clk`` enters on the west edge at mid-height. The top tree feeds the
four partition clock pins, each at the middle of its partition's west edge,
and the top's own flops. A partition tree carries its flops and its 16 macro
clock pins.

The end partitions set the insertion delay. The trunk from the root to the
clock pin of ``u_partition0`` or ``u_partition3`` is about 51 + 250 = 300 um,
and inside a partition the furthest sink is about 310 + 78 = 390 um from its
pin. We plan about 150 ps for the top trunk, on M6 and M7 with large
buffers, and about 300 ps inside a partition, 450 ps in all against the
600 ps limit. The branches to ``u_partition1`` and ``u_partition2`` (about
135 um) and to the top's flops are delayed to match. By our estimate a stock tree on
M5 would take 600 to 670 ps to the far sinks of an end partition, so the
trunks must be built on the upper layers.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - item
     - limit
     - plan
   * - insertion delay, every register and SRAM clock pin
     - 600 ps
     - about 450 ps
   * - skew, flat
     - 100 ps
     -
   * - skew within one level
     - 80 ps
     -
   * - hold buffers
     - 10% of cell area
     -

The partition's tree is balanced to its own mean, and its mean arrival is
matched to the top's. Boundary hold is fixed inside the partitions under
their budgets, so the top needs few hold buffers.

``apb_clk`` (100 MHz) is asynchronous to ``core_clk``. The only paths between
them are the four-phase request and acknowledge of the APB bridge, through
two-flop synchronizers, with address, data and direction held stable while
the request is up. These paths are bounded in the constraints rather than
cut.

Timing budgets
--------------

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.
Uncertainty is 30 ps for setup and 10 ps for hold. Every port budget is
counted from the mean clock arrival at the registers, and the minimum input
and output delay is 0 for every port at the die edge.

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

Partition boundary
~~~~~~~~~~~~~~~~~~

The partition's boundary paths are flop to flop through wire only. Its
budget on every west-edge pin is that inputs arrive 500 ps after the mean
clock at the partition's registers, and outputs must be at the pin 500 ps
before the next mean clock edge. The partition side then has
941 - 500 - 30 = 411 ps from pin to register and from register to pin, and
with a flop next to every pin it uses about 150 ps of that. The east-edge
pins take the channel budget of 380 ps.

The top side must hold to 500 ps in all four placements. Its longest wire is
the write bus from the steering flops at mid-height in the west strip to the
``wr_`` pins of ``u_partition0`` or ``u_partition3``, about 300 um north or
south and 50 um east, 350 um in all. From the kit's wire resistance and
capacitance and its RVT buffers at SS we estimate about 60 ps per 100 um of
buffered M6 or M7 wire, so 210 ps, plus about 100 ps clock to output of the
launching flop, 5% OCV and up to 50 ps of launch clock after the mean: about
375 ps, which leaves about 125 ps. The inner partitions are nearer, and the
``done_``, ``free_`` and credit paths run to flops in the strip beside their
partition, so every placement meets 500 ps. On the output side the top's
capture flop is at most 350 um away as well, and its setup and early clock
add about 80 ps to the 210 ps of wire.

For hold, the minimum input and output delay at the west edge is -60 ps.
This stands for a top flop whose clock arrives up to 60 ps before the mean
with no delay after it, which covers half the flat skew limit of 100 ps.
The partition adds its own hold buffers so that an input is stable until
60 ps plus its hold time after the mean clock, and an output does not
change until 60 ps after it. The top then needs few hold buffers on these
paths, and the real paths add a flop's clock to output delay and the wire
on top of that margin.

SRAM paths
~~~~~~~~~~

These figures rest on the abstract SRAM model, whose Liberty gives one
table at one corner, so they are estimates. The model gives 218 ps from
clock to read data and 50 ps setup on its inputs. The read path (SRAM, a
one-hot AND-OR tree of about four levels across the pairs, mux flop) leaves
about 200 ps of slack at SS. A chain of eight stages of small cells in place
of the tree would leave about 10 ps. The write bus from the partition input
flops reaches each bit's 8 macro pins (one per pair) within the cycle. Hold
into the SRAMs may need a few buffers on the nearest pairs.

Power grid and IR drop
----------------------

The partition grid has M1 and M2 rails and straps on M5 and M6. M5 straps
over each macro join its M4 supply rails, and the partition's supply pins are
on M6. The top adds M7 straps at a 40 um pitch, which land on the
partitions' M6 straps, and straps on M8 and M9, fed from a bump array on M9.

The static IR drop limit of 3% a rail is shared between the levels, 1.0% in
the partition and 2.0% at the top, because their drops add. The macro
powers used for the analysis are 2.0 mW for each 256x128 and 1.2 mW for each
256x64, so 32 mW of macros in a partition and 2.4 mW at the top. These are
estimates, since the SRAM model has no real power data. The logic's power
comes from the workload run's activity.

The sign-off analysis counts more than that. It adds these figures to each
SRAM's power from its Liberty view on the workload (3.0 mW), so a 256x128
draws 5.0 mW and a 256x64 4.19 mW, and it gives each partition at the top
its own whole run's power, 123.8 mW, so the top carries about 510 mW. It draws a partition's current
from its M6 pins on the partition's middle line. The top's grid is therefore
built for these figures (run 016):

- over the partitions, besides the 40 um set, a VDD M7 strap on their middle
  line and a VSS strap 0.8 um either side of it;
- M8 straps 2.0 um wide, one of each net every 6 um (the kit's widest strap,
  at its spacing for long M8 edges), and M9 straps 2.0 um wide under each
  bump column;
- bumps of 16 um on a 50 um grid for each net, the two grids 25 um apart,
  placed from the partitions' middle line (a VDD column 12.5 um west of it,
  a VSS column 12.5 um east) out to the die's edges; the columns over the
  west strip and the two beside the middle line get a bump every 25 um;
- over each top SRAM, M7 straps every 4 um joined to M6 and M8.

The partition's own analysis is fed only at the M6 points under the top's
M7 straps, so the drop along its M6 straps between them is counted in its
1.0%. Between two feed points the drop grows with the square of their
spacing. At a 100 um pitch it was estimated at about 8 mV, 1.2%, which
would break the partition's share alone. At 40 um the sign-off check fed at
those points reads 0.78% (5.4 mV), against 0.30% fed at every M6 pin
(``signoff/psb_partition_feed.toml``, written by ``make partition-feed``
from the top's floorplan; run 016).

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
crosses a partition boundary. A partition has 12 chains, about 225 flops
each at the 2,700 flops that synthesis gives (run 008), so it has room up
to 4,800. The top has 16 chains of its own: one holds the 82 flops of the
``apb_clk`` domain, so that no chain changes clock, and 15 share the 5,300
or so ``core_clk`` flops, about 360 each. The plan's 12 top chains came
from an estimate of 2,000 top flops; the measured 5,400 (mostly the dispatch
tables) needed four more. The top's 64 scan inputs and outputs are its 16
chains and the 12 of each partition, wired straight through. Scan flops
are swapped in after the floorplan and stitched by location after a first
global placement.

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
access with ``apb_pslverr`` when it sees the core in reset. An access that
overlaps a core reset therefore completes with an error and has no effect.

RTL freeze
----------

The RTL is frozen at commit ``87b6ea9``. The last changes before it were asked
for by runs: the write pair decoded ahead of the partition's capture flops
(run 008's worst path), the fixed command bits tied at the top (the early
check's unconstrained ports), 16 top scan chains (run 009's chain lengths),
and the internal assertions moved into bound checkers (the partition's
gatesim). A later RTL change needs a reason from a report, a review or a
failing test.

Measured figures
----------------

Figures from runs, with the run that produced them. SRAM-based figures
(read timing, power, IR drop) rest on the fakeram model's typical view and
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - figure
     - value
     - run
   * - partition cells at 6, 8, 10 and 12 pairs
     - 6,573, 7,042, 7,489, 7,568 (about 170 a pair)
     - run 003
   * - chosen ``BANK_PAIRS``
     - 12
     - run 003
   * - placed WNS at SS, partition and top
     - +35.5 ps, -26.4 ps
     - runs 010 and 013
   * - partition insertion and skew at SS
     - 234 ps, 23 ps
     - partition sign-off run (run 012's layout)
   * - flat insertion and skew at SS
     - 466 ps, 51 ps
     - ``make clock-report`` on run 013's layout
   * - static IR drop, partition (estimate)
     - 0.30%, fed at every M6 pin
     - partition sign-off run (run 012's layout)
