Laumontite-PSB interface
========================

Laumontite-PSB stages NAND program data for eight flash channels. The host
posts a 64-bit descriptor for each program, streams the program's data as
256-bit beats, and gets a 32-bit completion once the channel controller has
reported the program's status. The block is one top level
(``laumontite_psb``) holding four copies of one partition (``psb_partition``,
instances ``u_partition0`` to ``u_partition3`` from north to south). Partition
k serves channels 2k and 2k+1, which it calls local channels 0 and 1.

This document gives what can be seen at the ports and registers of both
levels. Sizes follow the parameter ``BANK_PAIRS`` (even, 6 to 12), which is
12 in the built design. A partition has ``SLOTS`` = 2 x ``BANK_PAIRS`` slots
of 4 KiB, 24 as built, and a slot number has ``SLOT_BITS`` =
ceil(log2(``SLOTS``)) bits (4 at 6 or 8 pairs, 5 at 10 or 12).

Clocks and conventions
----------------------

``core_clk`` has a period of 941 ps (1.0625 GHz). ``apb_clk`` runs at
100 MHz and is asynchronous to ``core_clk``. Every port except the APB ports
belongs to ``core_clk``. ``apb_clk`` may be stopped while no APB access is in
progress. The APB bridge sees a core reset only once its clock runs, so after
a core reset during a stop the 4 ``apb_clk`` cycles of Core reset alone count
from the restart.

A valid/ready transfer takes place at a rising edge at which valid and ready
are both high. "Cycle t" is the rising edge at which an event takes place,
and "within n cycles" means that the output concerned is already high when
sampled at edge t + n. Bit 0 is the least significant bit of every field.

Top-level ports
---------------

Host ports, APB, clocks, resets and scan enter on the west edge. Channel
ports leave on the east edge, beside the partition that serves them.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 10 53

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously
   * - ``host_wr_valid``
     - in
     - 1
     - core
     - a write beat is offered
   * - ``host_wr_ready``
     - out
     - 1
     - core
     - the beat is taken at this edge
   * - ``host_wr_data``
     - in
     - 256
     - core
     - write beat, with word 0 in bits 31:0
   * - ``host_wr_tag``
     - in
     - 16
     - core
     - tag of the program the beat belongs to
   * - ``host_desc_valid``
     - in
     - 1
     - core
     - a descriptor is offered
   * - ``host_desc_ready``
     - out
     - 1
     - core
     - the descriptor is taken at this edge
   * - ``host_desc_data``
     - in
     - 64
     - core
     - descriptor (layout below)
   * - ``host_cpl_valid``
     - out
     - 1
     - core
     - a completion is offered
   * - ``host_cpl_ready``
     - in
     - 1
     - core
     - the host takes the completion
   * - ``host_cpl_data``
     - out
     - 32
     - core
     - completion (layout below)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - APB3 select, enable and direction
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - read data, meaningful only with ``apb_pready`` high and ``apb_pslverr`` low
   * - ``apb_pready``
     - out
     - 1
     - apb
     - the access ends at this edge
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - the access failed and had no effect (valid with ``apb_pready``)
   * - ``ch<N>_cmd_valid``
     - out
     - 1
     - core
     - a command word is offered to channel N (N = 0 to 7)
   * - ``ch<N>_cmd_ready``
     - in
     - 1
     - core
     - the channel controller takes the command word
   * - ``ch<N>_cmd``
     - out
     - 48
     - core
     - command word (layout below)
   * - ``ch<N>_data_valid``
     - out
     - 1
     - core
     - a data word is offered
   * - ``ch<N>_data_ready``
     - in
     - 1
     - core
     - the channel controller takes the data word
   * - ``ch<N>_data``
     - out
     - 32
     - core
     - program data word
   * - ``ch<N>_status_valid``
     - in
     - 1
     - core
     - one status byte is delivered in this cycle
   * - ``ch<N>_status``
     - in
     - 8
     - core
     - NAND status register
   * - ``scan_en``
     - in
     - 1
     - core
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - core
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 64
     - core
     - scan chain inputs
   * - ``scan_out``
     - out
     - 64
     - core
     - scan chain outputs

The channel ports are separate scalar and vector ports for each N (for
example ``ch5_data_ready``), not arrays. Chains 0 to 15 of ``scan_in`` and
``scan_out`` are the top's own, and chains 16 + 12k to 27 + 12k are
partition k's chains 0 to 11, wired straight through. In the RTL the scan
outputs are tied low and ``scan_in`` is unread, because scan is inserted
after synthesis.

The top has 589 pins on its west edge (274 ``host_wr_``, 66
``host_desc_``, 34 ``host_cpl_``, 81 APB, 4 clock and reset, and 130 scan)
and 744 on its east edge (93 for each channel, the 17 bits of ``ch<N>_cmd``
that are fixed at 0 among them). Until run 021 those 136 fixed bits stood on
the west edge among the host write pins.

Partition ports
---------------

Every input on the west edge is captured by a flop next to its pin, and every
output there is driven by a flop, so the paths between the top and a
partition run from flop to flop through wire only. Each transfer is a
one-cycle pulse. The east-edge ports ``ch0_*`` and ``ch1_*`` are the top's
``ch<2k>_*`` and ``ch<2k+1>_*`` ports, with the same widths and rules, and
only a buffer between them at the top. The exception is the command bits
fixed at 0, which the top drives low itself.

.. list-table::
   :header-rows: 1
   :widths: 20 6 16 58

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - the top's synchronized core reset, active low, captured in one flop and used as a synchronous reset
   * - ``wr_valid``
     - in
     - 1
     - one beat for this partition
   * - ``wr_slot``
     - in
     - ``SLOT_BITS``
     - slot of the beat
   * - ``wr_beat``
     - in
     - 7
     - beat index within the unit, 0 to 127
   * - ``wr_data``
     - in
     - 256
     - beat
   * - ``prog_valid``
     - in
     - 2
     - a program is dispatched to local channel c (bit c, at most one bit set in a cycle)
   * - ``prog_credit``
     - out
     - 2
     - the pending-program register of local channel c has become free (bit c)
   * - ``prog_tag``
     - in
     - 16
     - program tag
   * - ``prog_die``
     - in
     - 4
     - die
   * - ``prog_planes``
     - in
     - 2
     - plane mask, never 00 here
   * - ``prog_row``
     - in
     - 24
     - row as given in the descriptor
   * - ``prog_slots``
     - in
     - 8 x ``SLOT_BITS``
     - slot list, entry i (bits i x ``SLOT_BITS`` and up) holding unit i of the program
   * - ``free_valid``
     - out
     - 1
     - release the slots in ``free_slots``
   * - ``free_slots``
     - out
     - ``SLOTS``
     - mask of slots released, which may hold the slots of both local channels
   * - ``done_valid``
     - out
     - 1
     - one completion record
   * - ``done_credit``
     - in
     - 1
     - the top grants one more ``done_`` credit
   * - ``done_record``
     - out
     - 58
     - completion record (layout below)
   * - ``cfg_retry_limit``
     - in
     - 4
     - from ``RETRY_LIMIT``
   * - ``cfg_retry_stride``
     - in
     - 23
     - from ``RETRY_STRIDE``
   * - ``cfg_plane_bit``
     - in
     - 5
     - from ``PLANE_BIT``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - the partition's scan chains

At 12 bank pairs the west edge has 504 pins: 2 clock and reset, 269
``wr_``, 90 ``prog_``, 25 ``free_``, 60 ``done_``, 32 ``cfg_`` and 26 scan.
The east edge has 186 (run 020).

Data formats
------------

Descriptor (``host_desc_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 15:0
     - tag
     - carried by every beat of the program and returned in its completion
   * - 18:16
     - channel
     - 0 to 7
   * - 22:19
     - die
     - 0 to 15
   * - 24:23
     - plane mask
     - bit 23 is plane 0, bit 24 is plane 1
   * - 48:25
     - row
     - row address, whose plane bit is ignored (see row arithmetic)
   * - 63:49
     - reserved
     - ignored

Command word (``ch<N>_cmd``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 47:40
     - opcode
     - 80h program setup, 11h confirm with more planes to follow, 10h last confirm
   * - 39:36
     - die
     - die from the descriptor
   * - 35:24
     - column
     - always 0 (whole page)
   * - 23:0
     - row
     - row of this plane and attempt, plane bit included

The channel controller selects the die and sends the five address cycles
(two column, three row) after 80h, then the data, following the program
sequence in Design of High-speed Solid State Drive in FPGA, section 2.2.

Status (``ch<N>_status``)
~~~~~~~~~~~~~~~~~~~~~~~~~

Bit 0 is FAIL and bit 7 is WP#, which the die drives to 0 while it is
write-protected. The other bits are not interpreted. The whole byte is carried
into the completion as it was taken.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bit 7 (WP#)
     - bit 0 (FAIL)
     - outcome of the attempt
   * - 1
     - 0
     - passed, and the program completes with fail = 0
   * - 1
     - 1
     - failed, and the program is re-issued while retries are left (see Retry and completion)
   * - 0
     - any
     - failed, and the program completes at once with fail = 1

The WP# rule holds from release 1.2. Up to release 1.1 bit 7 was not
interpreted, so a FAIL with WP# at 0 was re-issued like any other FAIL.

Completion (``host_cpl_data``) and completion word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The completion queue stores one 64-bit word a completion. Bits 31:0 are
returned on ``host_cpl_data``, and bits 63:32 can be read in
``LAST_CPL_HI`` for the completion last returned.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 15:0
     - tag
     - the descriptor's tag
   * - 23:16
     - status
     - status byte of the last attempt, or 0 for a rejected program
   * - 27:24
     - retries
     - re-issues done (0 when the first attempt passed, and for a rejected program)
   * - 30:28
     - channel
     - the descriptor's channel
   * - 31
     - fail
     - 1 when the last attempt's status had FAIL at 1 or WP# at 0, or the program was rejected
   * - 55:32
     - final row
     - row of the last attempt with the plane bit cleared, or the descriptor's row as given for a rejected program
   * - 59:56
     - die
     - the descriptor's die
   * - 60
     - tag reject
     - the program was rejected for a tag mismatch
   * - 61
     - mask reject
     - the program was rejected for an empty plane mask
   * - 63:62
     - 0
     -

Completion record (``done_record``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 23:0
     - row
     - final row, plane bit cleared
   * - 27:24
     - die
     -
   * - 43:28
     - tag
     -
   * - 51:44
     - status
     - status byte of the last attempt
   * - 55:52
     - retries
     - re-issues done
   * - 56
     - fail
     - FAIL of the last status, or WP# at 0
   * - 57
     - local channel
     - the top reports channel 2k + this bit

Data organization
-----------------

A slot holds one 4 KiB unit of 128 beats. A bank pair is two 256x128 SRAMs
side by side, one holding bits 127:0 of a beat and the other bits 255:128,
so a pair holds 256 beats, that is two slots. Two pairs form a bank group of
four slots (16 KiB, one plane page).

Slot s belongs to group g = s / 4 and is local slot k = s mod 4 of it. Beat
b of slot s is stored in bank pair 2g + b[0] at row k x 64 + b[6:1]. For
example, beat 5 of slot 6 goes to pair 3, row 130. Consecutive beats of a
unit therefore alternate between the two pairs of the group.

A program's units are numbered in the order of their beats at ``host_wr``:
the four units of the lowest plane in the mask first, then the four of the
other plane. Unit i is held in slot list entry i. A plane's 4,096 data words
are sent from its four units in list order, beats 0 to 127 of each, and words
0 to 7 of each beat, word w being bits 32w + 31 to 32w of the beat as it was
written.

Handshake rules
---------------

Die-edge ports
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - port
     - rules
   * - ``host_wr``, ``host_desc`` (inputs)
     - Ready comes from a flop and does not depend on the host's valid in the same cycle. The host may raise or drop valid in any cycle, and a transfer happens exactly at the edges where both are high. Each port has one skid entry, so nothing offered while ready is high is lost.
   * - ``ch<N>_cmd``, ``ch<N>_data``, ``host_cpl`` (outputs)
     - Valid and data come straight from flops and do not depend on ready in the same cycle. Once valid is high, valid and data hold until the transfer. ``ch<N>_cmd`` and ``ch<N>_data`` send one transfer a cycle while ready stays high. ``host_cpl`` drains a backlog at two transfers in three cycles while nothing else enters the completion queue, because arriving records and rejected programs take the queue's single SRAM port first. Valid is dropped without a transfer only when the core enters reset.
   * - ``ch<N>_status``
     - No ready. Every cycle with ``ch<N>_status_valid`` high delivers one status byte.

``host_wr_ready`` is low only when one of these holds: the unit of the next
beat has no slot, no descriptor is available for the next beat, a rejected
program waits for one of the top's two reject credits, or the core is in
reset. The top holds back reject credits for lack of room in the completion
queue only while 254 or more completions are queued. ``host_desc_ready`` is
low only when the descriptor queue is full, when the core is in reset, or for
at most two cycles in a row while the queue's single SRAM port refills its
head and next stage.

Partition boundary
~~~~~~~~~~~~~~~~~~

``wr_`` and ``free_`` have no flow control. The partition writes every beat
that arrives with ``wr_valid``, and the top takes every ``free_valid``
pulse.

``prog_`` is credited. After reset the top holds one credit for each
channel. It sends ``prog_valid[c]`` only with channel c's credit and spends
it. The partition returns it with a ``prog_credit[c]`` pulse when channel c's
pending-program register is free again. ``prog_tag``, ``prog_die``,
``prog_planes``, ``prog_row`` and ``prog_slots`` are meaningful only in the
cycle of the ``prog_valid`` pulse.

``done_`` is credited the other way. After reset the partition holds no
credit. It counts the top's ``done_credit`` pulses and sends ``done_valid``
only with a credit in hand, spending it. At most two credits are
outstanding for a partition, and the top grants one only while the
completion queue has room for every record that can still arrive.

Operation
---------

Ingress and allocation
~~~~~~~~~~~~~~~~~~~~~~

Write beats follow descriptor order. A program with plane mask 01 or 10 has
4 units and one with mask 11 has 8, each of exactly 128 beats, and every
beat carries the program's tag on ``host_wr_tag``. The ingress takes a
program's descriptor from the queue when the program ahead of it has taken
its last beat, and a descriptor with plane mask 00 as soon as it reaches the
head. ``QUEUE_LEVELS`` and the full descriptor queue count the descriptors
not yet taken in this sense.

The allocator gives each unit a slot in the partition of its channel. Let c
be the channel, o the other channel of the same partition, ``held`` the
slots a channel holds and ``resv`` its reservation. Channel c may take a
slot when one is free and either ``held[c]`` < ``resv[c]`` or the free count
is greater than max(0, ``resv[o]`` - ``held[o]``). The lowest-numbered free
slot is taken. A slot is held from its allocation, which may come before
the unit's first beat, until the ``free_`` pulse that releases it. Up to two
beats of a unit can be accepted before its slot is granted. They wait in the
port stage, and ``host_wr_ready`` stays low until the grant. The
reservation limits in the register table ensure that a two-plane program
always fits beside the other channel's reservation.

Dispatch
~~~~~~~~

A program is dispatched to its partition no earlier than the cycle after its
last beat has left the top on ``wr_``, and only with its channel's credit.
Each channel dispatches its own programs in descriptor order, independently
of the other channel of its partition.

Channel sequence
~~~~~~~~~~~~~~~~

For each attempt, the sequencer sends every plane of the mask, lowest
first: an 80h command word with the plane's row, the plane's 4,096 data
words, then 11h if another plane follows or 10h after the last plane. 11h
and 10h carry the same die and row as the plane's 80h. Two rules hold at
the pins:

- ``ch<N>_data_valid`` for a plane rises only after that plane's 80h has
  transferred at ``ch<N>_cmd``.
- 11h or 10h becomes valid only after the plane's 4,096th data word has
  transferred at ``ch<N>_data``.

After 10h has transferred, the channel waits for a status. A status is taken
only at an edge after the one at which the program's 10h transferred, and
every other status is ignored. One program per channel is in flight, so the
next 80h on a channel follows the status of the previous attempt.

Retry and completion
~~~~~~~~~~~~~~~~~~~~

The decision is made on the status byte that was taken, never on the pins
later. On a FAIL status with WP# at 1 and retries below ``RETRY_LIMIT``, the
retry count goes up by one and the whole program is sent again (all planes,
same slots, same data) at the next row. Every other taken status is final.
The program completes with fail = 0 on a passing status (FAIL at 0, WP# at
1), and with fail = 1 on a FAIL with retries equal to ``RETRY_LIMIT`` or on
any status with WP# at 0. In every case the partition then releases the
program's slots with a ``free_`` pulse and sends its record on ``done_``,
carrying the status byte as taken and the re-issues done so far. With
``RETRY_LIMIT`` = 3, a program that keeps failing with WP# at 1 is sent 4
times and completes with retries = 3.

A write-protected die performs no program, so a re-issue to it cannot
succeed. From release 1.2 a status with WP# at 0 ends the program at once.
For example, with ``RETRY_LIMIT`` = 3, a program whose first attempt fails
with WP# at 1 and whose second attempt returns 0x0D (FAIL at 1, WP# at 0)
is sent twice and completes with fail = 1, status 0x0D and retries = 1.

Completions of the issued programs of one channel leave in program order.
The order between channels, and between partitions, is free.

Row arithmetic
~~~~~~~~~~~~~~

Let p be ``PLANE_BIT`` (default 8). The base row is the descriptor row with
bit p removed, the bits above it moving down by one, which gives 23 bits.
Attempt n uses base + n x ``RETRY_STRIDE``, modulo 2^23, and the row sent for
plane q is that value with bit p inserted again and set to q. The plane bit
of the descriptor's row is ignored. The completion's final row is the last
attempt's row with bit p cleared.

Example: mask 11, row 0x000200, ``RETRY_STRIDE`` = 0x100, ``PLANE_BIT`` = 8.
The base row is 0x000100.

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 30

   * - attempt
     - base + n x stride
     - row for plane 0
     - row for plane 1
   * - 0
     - 0x000100
     - 0x000200
     - 0x000300
   * - 1
     - 0x000200
     - 0x000400
     - 0x000500

If attempt 1 passes, the final row is 0x000400. With a stride of 1 the same
descriptor gives 0x000201 and 0x000301 on attempt 1, so the retry lands on
new pages.

Timing promises
---------------

These hold without contention from other programs, with the ready inputs
high unless stated, and are checked by the testbench. The other channel of
the partition reading at the same time is not contention for P4. The
testbench does not yet check the bounds that P3 gives for a busy channel
and P7 for a program behind descriptors with plane mask 00.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - rule
     - promise
   * - P1
     - A beat accepted at ``host_wr`` in cycle t is written to its bank within 6 cycles.
   * - P2
     - When the status that ends a program (pass, the last failure, or any status with WP# at 0) is taken at ``ch<N>_status_valid`` in cycle t, its slots can be allocated from cycle t + 8 at the latest. If the unit of the next beat waits only for those slots, ``host_wr_ready`` is high by cycle t + 10. Both bounds hold for the slots of a program rejected for a tag mismatch, with t the cycle in which its last beat is accepted at ``host_wr``.
   * - P3
     - With the channel idle and its credit back, the first 80h of a program is valid at ``ch<N>_cmd`` within 16 cycles after its last beat is accepted at ``host_wr``. On a busy channel, a program whose last beat was accepted 16 or more cycles before the status that ends the program ahead of it has its first 80h valid within 8 cycles after that status, while the completion queue is not full.
   * - P4
     - The first data word of a plane is valid at ``ch<N>_data`` within 8 cycles after the plane's 80h transfers.
   * - P5
     - With the completion queue empty and ``host_cpl_ready`` high, ``host_cpl_valid`` rises within 16 cycles after the status is taken.
   * - P6
     - After a FAIL status with WP# at 1 and retries left, the re-issued 80h is valid within 8 cycles. A status with WP# at 0 is never followed by a re-issue.
   * - P7
     - Ingress takes one beat a cycle while the unit of the next beat has a slot, across unit and program boundaries, provided each program's descriptor was accepted at least 4 cycles before its first beat. Descriptors with plane mask 00 leave the head of the queue at up to two in five cycles, also while a program streams, so a program right behind k of them can find ``host_wr_ready`` low until 8 + 2k cycles after the last of them was accepted at ``host_desc``. Each channel's data port sends one word a cycle while ``ch<N>_data_ready`` is high, which is 1,024 cycles a slot.
   * - P8
     - An APB access takes at most 12 ``apb_clk`` cycles from ``apb_psel`` rising to ``apb_pready``, with ``core_clk`` running.
   * - P9
     - A channel read request (a partition's sequencer asking its read path for a beat of a slot in cycle t) puts the beat's first word on ``ch<N>_data`` within 6 cycles, with nothing of that channel ahead of it and both ready inputs of the channel high.

APB registers
-------------

The APB port is an APB3 slave with 32-bit data and byte addresses. The
registers live in ``core_clk`` and are reached through a four-phase
request and acknowledge with two-flop synchronizers each way. Any other
address, a write to a read-only register and an address with bits 1:0 not
zero all end with ``apb_pslverr`` and have no effect. Bits outside a
register's fields are ignored on a write and read as 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 7 12 53

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5053_0C01
     - [31:16] 0x5053, [15:8] ``BANK_PAIRS``, [7:0] version 0x01 (reset value shown at 12 pairs)
   * - 0x010
     - ``RETRY_LIMIT``
     - RW
     - 3
     - [3:0] re-issues allowed after the first attempt
   * - 0x014
     - ``RETRY_STRIDE``
     - RW
     - 0x100
     - [22:0] added to the base row at each retry
   * - 0x018
     - ``PLANE_BIT``
     - RW
     - 8
     - [4:0] position of the plane bit in the row. A value above 23 ends with ``apb_pslverr`` and the register is unchanged.
   * - 0x020 + 4c
     - ``RESERVE_c``
     - RW
     - 4
     - [4:0] slots reserved for channel c (c = 0 to 7), with the limits below
   * - 0x040 + 4c
     - ``HELD_c``
     - RO
     - 0
     - [4:0] slots channel c holds now
   * - 0x060
     - ``LAST_CPL_LO``
     - RO
     - 0
     - bits 31:0 of the completion last transferred at ``host_cpl``
   * - 0x064
     - ``LAST_CPL_HI``
     - RO
     - 0
     - bits 63:32 of that completion (final row, die, reject bits)
   * - 0x068
     - ``QUEUE_LEVELS``
     - RO
     - 0
     - [8:0] descriptors accepted and not yet taken by the ingress, [24:16] completions queued and not yet transferred at ``host_cpl``

A write to ``RESERVE_c`` ends with ``apb_pslverr`` and leaves the register
unchanged when the value is above 2 x ``BANK_PAIRS`` - 8, or when it would
make ``RESERVE`` of channels 2k and 2k + 1 (the two channels of one
partition) add up to more than 2 x ``BANK_PAIRS``. At the built 12 pairs
the limit is 16 and the sum 24, so with ``RESERVE_0`` = 16 a write of 9 to
``RESERVE_1`` fails and a write of 8 is accepted. At 8 pairs the limit would
be 8 and the sum 16, so 8 and 8 would be accepted together. A reservation
below the slots the channel holds now is accepted, and the allocator uses a
new reservation from the cycle after the write.

``RETRY_LIMIT``, ``RETRY_STRIDE`` and ``PLANE_BIT`` are static
configuration. A partition samples them when its sequencer starts a
program, so a program uses the values present at its start. They should be
changed only with no program in flight.

Reset
-----

Both resets are active low, asserted asynchronously, and must be held low
for at least two cycles of their own clock with that clock running.
``core_rst_n`` passes through a two-flop synchronizer and then two ordinary
``core_clk`` flops. Only that result resets the top's logic, gates its
handshake outputs and drives the partitions' ``core_rst_n``, and each
partition captures it in one more flop. ``apb_rst_n`` passes through a
two-flop synchronizer in ``apb_clk``.

No port accepts or offers a transfer while the logic behind it is in reset.
``host_wr_ready``, ``host_desc_ready``, ``host_cpl_valid``,
``ch<N>_cmd_valid``, ``ch<N>_data_valid`` and ``apb_pready`` are low in
every cycle in which their logic is in reset. The core logic enters reset
within 3 ``core_clk`` edges after ``core_rst_n`` falls (4 for a partition's
channel ports) and leaves it at the 4th edge after ``core_rst_n`` rises (the 5th for a
partition). ``host_desc_ready`` is high again within 8 edges after
``core_rst_n`` rises, and the first descriptor offered then is accepted
normally.

Core reset alone
~~~~~~~~~~~~~~~~

A reset of ``core_clk`` alone empties the descriptor and completion queues
and every output stage and skid entry, frees every slot, drops every
program in flight and returns all registers to their reset values. The
top's ``prog_`` credits return to one per channel and the partitions'
``done_`` credits to none. A channel port may stop in the middle of a page.
A status that arrives during or after the reset has no 10h outstanding and
is ignored. The channel controllers must be reset with ``core_rst_n`` to
avoid taking the next program's 80h as the continuation of a dropped page.

APB accesses continue during a core reset, and ``apb_pready`` is not held
low by it. An access that overlaps a core reset completes with
``apb_pslverr`` and no effect, unless the core answered it before the reset,
in which case it completes with that answer. After the reset every
register holds its reset value either way, so a write that ends with
``apb_pslverr`` has never changed a register. An access that begins within
4 ``apb_clk`` cycles after ``core_rst_n`` rises either completes with
``apb_pslverr`` and no effect or is performed normally. Later accesses are
performed normally.

APB reset alone
~~~~~~~~~~~~~~~

A reset of ``apb_clk`` alone resets the APB bridge only. Configuration and
all core state are kept, and traffic on the core ports goes on. An access in
progress when ``apb_rst_n`` falls is abandoned, and a write in it may or may
not have been performed. After the reset the bridge waits for the core's
acknowledge to be low before its first request, and the first access,
including one that begins in the first cycle after the reset ends, is
performed normally within the bound of P8.

Meeting cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Allocate and free in one cycle
     - Slots released by a ``free_`` pulse in cycle t can be allocated from cycle t + 4 (the top captures the pulse, updates the free mask, then the counts and the reservation test). An allocation chooses among the slots that were free before it, so no slot is given twice. ``HELD_c`` reflects both changes.
   * - A write and a read on one bank pair
     - The write goes first and the read waits. Because beats alternate between the two pairs of a group, a read waits at most one cycle for the write stream. Nothing is visible at the ports, because P4 and P7 still hold.
   * - Both channels of a partition reading
     - The two reads share the partition's read path and are served in turn (round robin). The order of service is free, and each channel still sends one word a cycle (P7).
   * - Both channels of a partition completing in one cycle
     - The partition releases both programs' slots in one ``free_`` pulse, or in two, and sends the two records one after the other. Their order is free.
   * - Four partitions and the top's rejects completing at once
     - Every record is kept. The order across sources is free, and each source's own records stay in order.
   * - APB access during a core reset
     - Completes with ``apb_pslverr`` and no effect (see Reset).
   * - A status with no program waiting
     - Ignored. This covers a status before the 10h has transferred, a status on an idle channel, a second status after one has been taken, and a status during or after a core reset.
   * - WP# at 0 on the first attempt
     - The program is not re-issued. It completes with fail = 1, the status as taken and retries = 0, and its slots are released as for any final status (P2).
   * - WP# at 0 on a re-issue
     - The program completes with fail = 1, the status of that attempt and retries equal to the re-issues already done, without a further re-issue, whatever ``RETRY_LIMIT`` allows.
   * - WP# at 0 with FAIL at 0
     - Treated as a failure. The program completes with fail = 1 and is not re-issued.
   * - WP# at 0 with ``RETRY_LIMIT`` = 0
     - Same outcome as a FAIL with no retries: one attempt, fail = 1, retries = 0.
   * - A stray or second status with WP# at 0 after a passing status
     - Ignored like any status with no program waiting. The program completes once, passed, with the byte that was taken.
   * - A beat whose tag differs from its program's
     - The beat is still accepted and written, so unit and beat counts stay aligned. The program is marked, its later beats are taken as usual, and it is never sent to the channel. Its slots are freed once its last beat is written (P2), and it completes with fail = 1, status 0, retries 0 and bit 60 set.
   * - A descriptor with plane mask 00
     - It takes no beats. It completes at once when the ingress takes it from the head of the descriptor queue (Ingress and allocation, P7), with fail = 1, status 0, retries 0 and bit 61 set. It can therefore complete before the tag-reject completion of the program ahead of it. The following beats belong to the next descriptor.
   * - Rejected and issued programs of one channel
     - A rejected program's completion may overtake issued programs of its channel. Issued programs keep their order.
   * - Full descriptor queue
     - ``host_desc_ready`` is low. The queue takes at least 256 descriptors that the ingress has not yet taken. The exact count at which ready falls is free between 256 and 260, and no descriptor is lost.
   * - Full completion queue
     - The queue holds at least 256 completions while ``host_cpl_ready`` is low. When it is full the top grants no ``done_`` credit, records wait in their partitions in order, and a rejected program at the head of the descriptor queue waits (so ``host_wr_ready`` falls). Whether a channel starts its next program while its record waits is free. No record is lost.
   * - Empty queues
     - With no descriptor, ``host_wr_ready`` is low. With no completion, ``host_cpl_valid`` is low.
   * - Reservation write out of range
     - ``apb_pslverr`` and the register is unchanged (see APB registers).
   * - Two writes to one register
     - APB accesses are performed one at a time in the order of the bus.
