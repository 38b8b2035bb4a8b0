Slot ownership models
=====================

Slots are the one resource that the ingress, the allocator, dispatch and both
sequencers of a partition share, and a slot given to two units, freed twice or
taken from a channel's reservation corrupts data or stalls ingress for all
eight channels. We checked the ownership rules with two small Murphi models
before the allocator and sequencer RTL, using the rumur model checker. The
first follows the messages between the units of one partition. The second
follows the allocator's registers cycle by cycle. ``make model`` builds and
runs both (it is not part of CI) and writes its logs to ``build/model/``.

Scaling
-------

Both models hold one partition with its two channels. The design is built at
12 bank pairs, so a partition has 24 slots and the reservation bound of the
specification, ``2 x BANK_PAIRS - 8`` (SLOTS less the units of a two-plane
program), is 16. In the models a plane is scaled from four units to one, so a
program has one or two units, as a real program has four or eight, and the
default reservation of one plane page becomes 1.

Scaled by the same factor, the built 24 slots would be six model slots, but
the message model at six slots did not finish within five minutes. Both
models therefore hold four slots, which is the scaled size of 8 bank pairs
(16 slots), and this reduction is deliberate. The bound becomes
SLOTS - 2 = 2. At this size the bound alone keeps the sum of the two
reservations within SLOTS, as it does in the design at 6 and 8 bank pairs.
At the built 12 pairs the sum rule does reject writes (for example 12 and
16 of 24 slots), and there it was checked only by the six-slot
counterexample search below.

Message model
-------------

``model/psb_messages.m`` has one rule for each message or step:

* The host posts a descriptor (channel, one or two planes, optionally with a
  tag mismatch). Two descriptors are visible to the ingress, head and next.
* The allocator grants the next unit without a slot, by the allocator rule of
  the specification, at most one unit ahead of the unit being written, across
  program boundaries.
* The last beat of a unit is written.
* A written program goes to its channel's dispatch queue. A rejected program
  frees its slots instead.
* Dispatch sends the queue's head to the pending register when the channel's
  credit is back.
* The sequencer takes the pending program, which returns the credit. It then
  issues all planes of one attempt (80h, data, 11h or 10h).
* The channel controller returns pass or fail for the 10h that is outstanding.
  It can also send a status when none is owed, which the sequencer must
  ignore.
* A fail with retries left re-issues the program. A pass, or a fail at the
  limit (1 in the model), frees the slots and completes the program. A
  status with WP# at 0 (release 1.2) ends the program like a fail at the
  limit, so the models' final status stands for it too.
* An APB write of either reservation can come at any time, with any value from
  0 to one above the bound. The pslverr rules decide whether the register
  changes.
* A core reset returns every table, queue and channel controller to its reset
  state.

A message that its receiver does not expect stops the run: a free of a free
slot or of the other channel's slot, a dispatch into a full pending register, a
returned credit that is already back, a 10h while a status is owed, a write into
a slot that the unit does not hold, and a dispatch queue that overflows
SLOTS/4 entries per channel (one entry per program in the model).

The model checks:

* Ownership. Every held slot has exactly one holder among the ingress, the
  dispatch queues, the pending registers and the sequencers, and a free slot
  has none. The held count of each channel equals the slots that the owner
  table gives it.
* Reservation. No grant leaves fewer free slots than the other channel's
  unfilled reservation (its reservation less what it holds).
* Data. Every slot that an attempt reads is held by the channel, was written,
  and is the slot that the first attempt read.
* Order. Completions of issued programs come in program order per channel.
  Each program carries the number of older outstanding programs of its channel,
  which must be zero when it completes.
* Progress. No state has the unit at the writer waiting without a grant while
  no slot is held outside the streaming program. From every reachable state a
  state is reachable in which the writer has its slot, and one in which both
  channels hold nothing.

Slots are a scalarset, and the grant may take any free slot. This covers the
lowest-free choice of the design and lets rumur reduce symmetric states.

Pipeline model
--------------

``model/psb_allocator_pipe.m`` fires one rule per ``core_clk`` cycle and
holds the allocator's tables: the free mask, the owner table, the held counts,
the reservations, the slot registers of the current and the prefetched unit,
the two-entry descriptor stage, and the ``free_`` path (the partition's output
flop, the top's input flop and the top's own release of a rejected program's
slots). A unit is two beats long, so the prefetch for the next unit can land
while the current unit streams or after it ends, in which case the writer
stalls. The grant is computed from the registered tables only. Slots released
in cycle t are written into the tables at the end of t and can be granted from
t+1. A grant and a release can fall in the same cycle.

Each cycle takes these inputs: whether a beat is offered, whether a descriptor
arrives (channel, one or two units, tag mismatch), which slots the partition
releases (one slot, or all written slots of one channel), and which free slot
the grant takes. The reservations are set at reset to any legal pair and stay
fixed, because run-time writes were covered by the message model.

It checks cycle by cycle that every held slot has exactly one holder, that the
current and the prefetched slot are never free and belong to their unit's
channel, that the held counts match the owner table, that no grant takes
another channel's reserved slot, that no slot is released twice or by both
sources in one cycle, and that the writer never waits with nothing left to
release.

What the models leave out
-------------------------

* Six or more model slots, and so the sum rule in a full run (see Scaling).
* Retry limits other than 1, the row arithmetic of a retry, die and plane
  fields, and mask 00 programs, which take no slot.
* ``done_`` credits and the completion queue. The sequencer frees its slots
  before it waits for a credit, so these cannot hold a slot back.
* The delay of ``free_`` in the message model, where the allocator sees a
  release at once. The pipeline model has the delay.
* Releases in program order in the pipeline model, which may release any
  written slot at any cycle. That is a superset of the design.
* Run-time reservation writes in the pipeline model.
* A channel controller that is not reset with ``core_rst_n``. Its stale
  status would be taken for the next program's, so the integration notes
  require the common reset.
* Beat-level data, the banks and the read path.
* The allocator RTL's own stages. The pipeline model applies a release to
  the grant one cycle later; the RTL takes its counts and its lowest free
  slot from the masks a cycle after each change and evaluates the rule a
  cycle after that, so a release reaches a grant four cycles later. The
  model was not extended to those stages. We rely on this argument instead,
  which no tool has checked: the counts and the lowest free slot come from
  one snapshot of the masks, a fill blocks the next fill decisions until it
  has reached the snapshot, and a release can only make the rule easier
  (freeing k slots of channel o raises the free count by k and the other
  channel's unfilled reservation by at most k; freeing slots of channel c
  lowers its own held count). So a grant that is legal on an older snapshot
  is still legal on the present masks. The bench's ``reservation``,
  ``workload`` and ``model_cases`` runs and the bound checker that no release
  hits a free slot pass on this RTL.

Results
-------

These figures come from one ``make model`` run with four threads, on the
model files as committed. Neither model found an error, and the run took 5 min
10 s including generation and compilation.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - message model
     - 1,092,429
     - 17,369,805
     - 151 s
   * - pipeline model
     - 211,857
     - 23,527,320
     - 141 s

Counterexamples
---------------

We ran three variants of the models with one rule removed, to see that the
checks catch the hazard that each rule is there for. Every variant failed
within seconds, and each trace was scaled up to a directed test in
``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - rule removed
     - failure and trace
     - test
   * - reservation bound (message model, 4 slots, 209 states)
     - Head unit starved. Reservations 0 and 4 (sum 4), then a one-plane
       program for channel 0: it holds nothing and has no reservation, and
       four free slots are not more than channel 1's unfilled four. At full
       size this is ``RESERVE_1`` = SLOTS with ``RESERVE_0`` = 0 (24 at 12 pairs).
     - ``model_reserve_bound.txt``
   * - reservation sum (message model, 6 slots, 4,093 states)
     - Grant takes a reserved slot. Channel 0 holds two slots of a written
       two-plane program, then reservations become 3 and 4 (sum 7 of 6
       slots), and channel 0 takes a third slot under its own reservation,
       leaving three free against channel 1's unfilled four. At 12 bank pairs
       this is 12 and 16 of 24 slots.
     - ``model_reserve_sum.txt``
   * - grant one cycle after release (pipeline model, 3,574 states)
     - Slot granted while being freed. A one-unit program with a tag mismatch
       takes slot 0, its last beat leaves, and the next program's unit asks
       for a slot in the cycle in which the top releases slot 0. If the grant
       sees the release in that cycle, the lowest free slot is slot 0, and the
       table ends the cycle with slot 0 both granted and free.
     - ``model_release_same_cycle.txt``

Decisions
---------

The models needed these rules, which the specification states:

#. A reservation write that is accepted applies to grants from the next cycle.
   A grant in the cycle of the write uses the old value.
#. Raising a reservation takes back no slot. After a raise the free slots can
   be fewer than the raised channel's unfilled reservation until slots are
   released. In that state the channel that was not raised always holds more
   than its own reservation (the sum rule makes this so), so the allocator
   grants it nothing until its releases close the gap.
#. The held count of a channel includes the prefetched slot from the cycle
   after its grant.
#. ``free_slots`` carries no channel. The top finds the channel of each
   released slot in its owner table and lowers that channel's held count.
#. A slot released by ``free_`` or by the top's own release of a rejected
   program in cycle t is marked free at the end of cycle t and can be granted
   from t+1. There is no bypass into the grant of cycle t. The two sources can
   release different slots in the same cycle, and never the same slot.
#. The sequencer frees a program's slots when it takes the final status, and
   then waits for a ``done_`` credit to send the completion. It takes the next
   pending program only after the completion is sent, which keeps completions
   in program order per channel.
#. A status with no 10h outstanding is ignored in every sequencer state,
   including while the sequencer sends commands and data.
#. A dispatch queue of SLOTS/4 programs per channel never overflows, because
   every queued program holds at least one plane page of slots.
