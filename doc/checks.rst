Own checks
==========

The sign-off command judges each level on its own: the top is timed with the
partition as a Liberty model, and its clock figures count only the top's own
registers. A few targets of the specification fall outside it. We cover them
with short scripts of our own, each with a make target, run on the final
netlists, DEFs and parasitics of both levels, and with checkers bound into
the testbench. Every one fails when it cannot run, so a missing file, a
netlist line the reader does not understand, a crash or a time-out is
reported as a miss, never as a pass.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - target
     - make target
     - scripts
   * - flat timing across both levels, both modes, SS and FF
     - ``flat-timing``
     - ``scripts/flat_timing.tcl``, ``scripts/read_design.tcl``, ``scripts/summarize_checks.py``
   * - insertion, skew and hold-buffer share
     - ``clock-report``
     - ``scripts/clock_report.tcl``, ``scripts/read_design.tcl``, ``scripts/summarize_checks.py``
   * - SLVT share, partition aspect, channels, scan chains, power sources
     - ``checks``
     - ``scripts/check_targets.py``, ``scripts/netlist.py``
   * - scan shift through every chain
     - ``scan-sim``
     - ``scripts/scan_sim.py``, ``scripts/netlist.py``
   * - no unknown control output after reset
     - ``xprop``
     - ``scripts/xprop_bench.py``
   * - write (P1) and read latency, end to end
     - ``test``, and ``bench-check-mutants`` for the checkers themselves
     - ``tb/checks/psb_write_latency_checks.sv``, ``tb/checks/psb_read_latency_checks.sv``, ``tests/latency_mutants/``
   * - hand-off constraints readable by another timer
     - ``handoff``
     - ``scripts/resolve_sdc.tcl``, ``scripts/check_handoff_sdc.tcl``
   * - both hand-off LEF files equal to release 1.2.1's, whose pins the pin files hold
     - ``check-lef``
     - ``scripts/handoff_digest.py``, ``runs/release_1.2_handoff.digests``
   * - every port placed from the level's pin file, and every row a port
     - the floorplan stage of each level
     - ``flow/common/pins.tcl``, ``scripts/pin_file.py``
   * - the worst host path for the top alone and flat, side by side (review row RL-04)
     - ``path-split``
     - ``scripts/path_split.tcl``, ``scripts/path_split.py``

``make signoff`` runs ``check-lef`` before the sign-off command and the
first five checks after it, and fails if any of them fails. ``check-lef``
was seen to fail on a copy of the partition's LEF with one coordinate
changed, and the pin-file reader stopped on a file with one row missing and
one row for an unknown port. The chain check passes a spare flop
(``spare_*``) only while its clock, data, scan enable and scan input are tied
to a tie cell, and was seen to fail on a netlist whose spare flop had its
scan enable on ``scan_en``; the clock report leaves spare flops out of the
sinks and spare cells out of the hold share's area, and reports the clock
band of each partition instance and of the top's registers at each corner.

Up to release 1.2 the timing sessions of these checks read the SDC before
the parasitics. The port budgets count from the register nearest the mean
clock arrival, which the SDC chooses when it is read, so flat timing took
its reference from an unextracted clock: on release 1.2's layouts the host
path into ``u_ingress.budget[9]`` had +10.6 ps flat with the old order and
+32.4 ps with the new, and the top alone +40.9 and +41.4 ps, the second
equal to the sign-off command's. From commit ``7242f2e`` the SDC is read
after the parasitics (``scripts/read_design.tcl``).

Release 1.2.1's checks, at tag ``v1.2.1``, read the ECO's layouts and the
ECO copy of the RTL, and its ``make signoff`` ran ``check-released``, which
compared release 1.1's views made again with their digests (GDS with their
write times set to zero, SPEF without their ``*DATE`` line). Both left main
with the ECO copy. The latency checkers run in every bench run of
``make test``, which CI runs. ``make bench-check-mutants`` is run on its
own, since neither CI nor ``make signoff`` calls it. The constraint check
runs inside ``make handoff``, which ``make signoff`` builds first.

Two targets need no script here. The routing layers (M6 in the partition, M7
at the top, M8 and M9 for power only) are the ``[routing]`` limits of each
level and are judged by the sign-off command's routing check. The starting
utilization of the partition (53%) is held by the floorplan check
(``make check-floorplan-partition``), which CI runs. Since the pair rows were
split around the standard cells, that check accepts one gap in the middle of
each row when ``LOGIC_BLOCK`` is ``middle``, and still wants the pairs of
each half to abut. Before that change it failed run 022's trial on "pairs
back to back". With the new rule it passed on the trial and failed on a copy
of the trial's DEF with one pair moved onto its neighbour (run 022).

The timing scripts use the router's timer, whose own commands stay in
``tools/`` (see ``tools/README.rst``). The results below are those of run
040, which signed off the layouts of record, release 1.4's
(``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=040`` at commit
1025288). Its top was laid out again, and its partition is release 1.3's.
Two earlier runs stay beside it as history: run 026, the sign-off run of
release 1.1's layouts (commit e15cdc3), and run 020, on the top's old
grid. Where a table would grow too wide, only run 026 is kept. Figures of
the checks' first runs, on the partition of run 011 and the first routed
top, are no longer given, except where a check was seen to fail.

Flat timing
-----------

One session is run for each mode (``func``, ``shift``) and corner (SS, FF).
It reads both final netlists and links the top with its four partitions as
modules, so every path is timed through real cells on both sides of a
partition pin. The top's SPEF is read for the top, and the partition's SPEF
once for each copy (``read_spef -path u_partitionK``). The parasitics are
each layout's own files, or else the last sign-off run's. The constraints are
the committed SDC of the top for the mode, with clocks propagated, so the
port budgets count from the mean arrival of the flat design. The SRAMs keep
their own Liberty models.

A session fails on negative setup or hold slack, on a driver with loads that
no SPEF annotates, and, in the functional mode, when a partition has no
boundary path in either direction or one direction of the APB crossing has
no path timed. A boundary path starts at a register on one side of a
partition pin and ends at a register on the other. Each session writes the
ten worst setup and hold paths, the worst path through each partition's pins
and a table of where the time of each late register goes (``build/checks/flat_timing/MODE_CORNER/``). Each partition has 487
boundary paths for each check, 401 into it (the ``wr_``, ``prog_``,
``done_credit``, ``cfg_`` and reset pins) and 86 out of it
(``prog_credit``, ``free_`` and ``done_``).

The APB crossing is timed too. The constraints of both modes bound the
paths between ``apb_clk`` and ``core_clk`` to one core period (941 ps) each
way, without clock latency, because each side loads the other's held words
two edges after its first synchronizer stage can catch the handshake. Each
session counts the paths from ``apb_clk`` to ``core_clk`` and from
``core_clk`` to ``apb_clk`` (one for each endpoint), gives the worst setup
slack of each direction, and writes the three worst of each to
``crossing_paths.rpt``. The crossing into ``core_clk`` also sets the shift
mode's setup WNS at both corners in run 040.

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - figure
     - run 040
     - run 026
     - run 020
   * - ``func`` setup WNS at SS
     - +22.6
     - +11.7
     - +6.5
   * - ``func`` hold WNS at FF
     - +6.6 (est.)
     - +6.5 (est.)
     - +7.3
   * - ``shift`` setup WNS at SS
     - +157.4
     - +136.0
     - +153.6
   * - ``shift`` hold WNS at FF
     - +6.6 (est.)
     - +6.5 (est.)
     - +7.3
   * - boundary paths that pass
     - 1,948 of 1,948
     - 1,948
     - 1,948 of 1,948
   * - worst boundary setup at SS, hold at FF
     - +46.7, +54.7
     - +68.8, +53.1
     - +80.7, +55.3
   * - APB crossing into ``core_clk``, SS
     - 108 paths, +157.4
     - not reported
     - not reported
   * - APB crossing into ``apb_clk``, SS
     - 36 paths, +755.3
     - not reported
     - not reported
   * - APB crossing into ``core_clk``; ``apb_clk``, FF
     - +544.7; +853.6
     - not reported
     - not reported
   * - verdict
     - PASS, 4 of 4 sessions
     - PASS
     - PASS, 4 of 4 sessions

Seen to fail, four times:

- With the partition's SPEF edited so that the root net of its clock tree
  (``clknet_0_core_clk``) had 100 times its wire resistance, and that file
  read for ``u_partition0`` alone, ``func`` at SS failed with setup WNS
  -754.2 ps, hold WNS -784.1 ps, and boundary paths of ``u_partition0`` at
  -712.0 ps (setup, out) and -537.8 ps (hold, in). This was on the partition
  of run 011.
- Its first runs failed shift mode by about 2.5 ns on two paths of the top's
  ``apb_clk`` chain, because the shift constraints gave ``scan_in[8]`` and
  ``scan_out[8]`` to ``core_clk``. They have belonged to ``apb_clk`` since.
- On run 016's layout it failed hold at FF by 7.3 ps (TNS -24.6 ps) on host
  inputs into the descriptor queue and the ingress stage, while the top's own
  sign-off passed hold at +6.2 ps (run 017's record). The top's hold repair
  has kept 20 ps more margin on the core clock's input ports since, and 40 ps
  on its output ports since run 021, where the same offset left them holding
  flat by only 1.1 to 7.9 ps.
- With ``apb_clk`` and ``core_clk`` declared asynchronous, no crossing path
  was timed either way, and the functional mode failed with ``no path timed
  from apb_clk to core_clk``.

Clock report
------------

The report reads each level alone and then the flat design, in the
functional mode at SS and FF. The top alone takes the partition's Liberty
view of the same corner, so its own registers are timed against the pins of
that model.

Port registers are the registers that a port of the level reaches through
logic alone, forward from an input or back from an output. In the flat
design the partition pins count as ports too, on either side. Scan ports,
``scan_en`` and ``test_mode`` reach every flop through its scan pins and are
left out. Clock gates are not registers. Every SRAM clock pin is added to the
port registers, and the whole set is judged.

Insertion is the latest arrival of the rising edge at a pin, with the late
derate. Skew is the spread of the midpoints between early and late arrival
within one clock, which is how the port budgets count the mean. Hold buffers
are found by name: the repair names every buffer it adds for hold
``hold<N>``, and no cell of the pre-tree netlists (``place.v``) has such a
name. Their share is their Liberty area over the area of every standard
cell of the final netlist (macros, taps and fill left out). The limits are
600 ps of insertion, 80 ps of skew within a level, 100 ps flat and hold
buffers under 10% of cell area. The skew judged is that of ``core_clk``.
Every pin's arrival is listed in
``build/checks/clock_report/LEVEL_CORNER/arrivals.tsv``.

.. list-table:: Clock report at SS
   :header-rows: 1

   * - level
     - insertion, run 040
     - run 026
     - skew, run 040
     - run 026
     - hold buffers, run 040
     - run 026
   * - ``psb_partition``
     - 351.3 ps
     - 345.3 ps
     - 33.8 ps
     - 36.3 ps
     - 5.78%
     - 9.68%
   * - ``laumontite_psb``
     - 570.9 ps
     - 564.0 ps
     - 35.9 ps
     - 47.2 ps
     - 7.82%
     - 5.28%
   * - flat
     - 579.1 ps
     - 564.0 ps
     - 69.3 ps
     - 47.2 ps
     - 6.38%
     - 8.39%

At FF the flat insertion is 356.9 ps and the flat skew 42.6 ps (366.7 ps of
insertion in run 026). All six sessions of run 040 passed.

Seen to fail: the partition's SPEF with 200 times the wire resistance on one
leaf net of its clock tree (``clknet_leaf_15_core_clk``, which clocks the
reset capture flop) gave 432.0 ps of insertion and 178.0 ps of skew at SS,
and the level failed against 80 ps (the partition of run 011). Before the
top was routed, its four sessions found no top netlist and failed as not
run.

Targets of the netlists and DEFs
--------------------------------

``make checks`` runs every check below and then fails if any missed.

.. list-table:: Targets
   :header-rows: 1
   :widths: 18 42 22 18

   * - check
     - rule
     - run 040
     - run 026
   * - SLVT share
     - SLVT cells over all standard cells of each final netlist, at most 28%; the flat design counts four partitions
     - 12.1% psb_partition (1,853 of 15,363 cells), 4.3% laumontite_psb (1,022 of 23,937), 9.9% flat (8,434 of 85,389)
     - 9.0% psb_partition, 3.5% laumontite_psb, 7.6% flat
   * - partition aspect
     - width over height of the partition's die, 2.0 within 10%
     - 354.5 x 189.8 um, 1.87
     - 354.5 x 189.8 um, 1.87
   * - channels
     - vertical gap between neighbouring partitions in the top DEF, at most 12 um, with no cell in it but taps and fill
     - three channels of 11.982 um, no cell in them
     - three channels of 11.982 um
   * - scan chains, partition
     - traced from ``scan_in[i]`` through scan inputs, buffers and inverters to ``scan_out[i]``; at most 400 flops; every scan flop on one chain
     - 12 chains of 227 to 228 flops, 2,725 flops, 18 spare flops tied off
     - 12 chains of 227 to 228 flops, 2,725 flops
   * - scan chains, top
     - as above, through the partition pins, and no chain holding flops of two levels or two partitions
     - 64 chains of 80 to 357 flops, 16,321 flops, none crossing a partition boundary, 104 spare flops tied off
     - 64 chains of 80 to 356 flops, 16,320 flops, none crossing a partition boundary
   * - power sources
     - the feed points under ``[power]`` in ``signoff/laumontite_psb.toml``, a copy, equal those that the top's floorplan writes from the bump list to ``power_sources.toml``
     - 384 VDD and 384 VSS points, none missing or extra
     - 384 VDD and 384 VSS points match

Every check passed in run 040. The top's grid has had 384 VDD and 384 VSS
feed points since run 021, and had 528 and 480 before it.

The chain tracer follows a flop's output through buffers and inverters, up
to 64 levels deep, to the next scan input. It followed 8 levels until the
split rows: there, repair had rebuffered a functional net that also feeds a
scan input with a deeper tree of inverters, and the check read the
partition's chain 9 as ending after 90 flops. With 64 levels every chain of
that layout traces, 12 of 227 to 228 flops in the partition and 64 of 80 to
356 flops at the top. A chain whose tree is deeper still would be reported
as broken, never passed.

The aspect has passed since run 019. Before it the partition was
316.0 x 212.8 um, and the check failed at 1.49, a real miss that run 019's
narrower middle band closed.

Seen to fail: a copy of the top DEF with ``u_partition0`` moved 2.16 um
north gave a channel of 14.104 um (fail). A copy of the partition netlist
with every RVT cell renamed to its SLVT twin gave 94.0% in the partition and
69.9% flat (fail). A copy with the scan input of
``u_gearbox0.spare_data[24]$_DFF_P_`` tied to 0 cut chain 3 after 100 flops
and left 127 scan flops on no chain (fail). These three were on the
partition of run 011 and the first routed top. The power source
configuration with one VDD feed point deleted gave one point missing (fail),
and the configuration from before run 016's bump shift had every VDD point
missing (fail).

Scan shift simulation
---------------------

The simulation runs the final netlists in Verilator, in shift mode
(``scan_en`` and ``test_mode`` high, resets released, every clock at 10 ns).
The cells are behavioural models that Yosys writes from the kit's typical
Liberty (``read_liberty``). That leaves out the integrated clock gates, so
the script writes their model, a latch open while the clock is low. The
SRAMs are the bench's models. Each chain gets its own random pattern at its
``scan_in`` bit for twice the longest chain plus 64 cycles, and
``scan_out`` is sampled before every rising edge.

For each chain the script finds the delay and polarity under which the
output repeats the input, and compares them with the chain traced in the
netlist: the delay must equal the number of flops, and the polarity the
number of inversions. ASAP7's scan flop has only ``QN``, so every flop
inverts, and some chains also pass inverters of the functional logic.

.. list-table:: Scan shift
   :header-rows: 1

   * - design
     - chains
     - flops a chain
     - result, run 040
     - run 026
     - run 020
   * - ``psb_partition`` alone (24 SRAM models)
     - 12
     - 227 to 228
     - 12 of 12 chains pass
     - 12 of 12 chains pass
     - 12 passed
   * - ``laumontite_psb`` with its four partitions
     - 64
     - 80 to 357
     - 64 of 64 chains pass
     - 64 of 64 chains pass
     - 64 passed

The top's longest chain held 356 flops in runs 020 and 026.

Seen to fail: the netlist with chain 3 cut (as above) passed 11 chains and
failed chain 3, whose pattern never reached ``scan_out[3]``.

Four-state reset
----------------

The simulator runs from an unknown state, in four states, a bench that
holds every reset low for 12 cycles of the slowest clock with all other
inputs at 0, releases them, and then samples every control output (each
``*_valid``, ``*_ready`` and ``*_credit``, ``apb_pready`` and
``apb_pslverr``) at every falling edge of ``core_clk`` for 40 cycles. Any
unknown value fails the run. It runs on the RTL of the top with its
partitions, on the partition's RTL, and on the partition's final netlist
with the kit's own cell models (renamed for the LVT and SLVT flavours) and
without their timing.

.. list-table:: Four-state reset
   :header-rows: 1

   * - design
     - control outputs
     - samples after reset
     - unknown, run 040
     - run 026
     - run 020
   * - ``laumontite_psb`` RTL
     - 21
     - 72
     - 0
     - 0
     - 0
   * - ``psb_partition`` RTL
     - 7
     - 43
     - 0
     - 0
     - 0
   * - ``psb_partition`` final netlist
     - 7
     - 43
     - 0
     - 0
     - 0

The internal assertions are not part of the RTL. They live in
``tb/checks/``, are bound only into the bench's own runs, and are kept off
until the reset has reached their module.

Seen to fail: a copy of the partition netlist whose ``core_rst_n`` input
buffer reads an unknown value in place of the pin left ``done_valid`` and
``prog_credit`` unknown in every sample (258 unknown samples).

End-to-end latency in the testbench
-----------------------------------

Two checkers follow the latency targets of the specification from pin to
macro and from macro to pin. Both are bound into the RTL for the project's
own bench runs (``make test`` in Verilator, ``make test-four-state`` in the
simulator), not into the sign-off command's bench, and both print their
worst figure on a ``FIGURE`` line that ``make test`` shows beside each run.

``psb_write_latency_checks`` is bound into the top. It follows every beat
accepted at ``host_wr`` through its descriptor's partition, its unit and the
slot granted to that unit, to the write of its own data into both halves of
its pair (pair 2 x (slot / 4) + beat mod 2, row 64 x (slot mod 4) + beat / 2).
Latency is counted to the edge after the write, from which the bank holds
the beat, and P1 of the interface (Timing promises) allows 6 cycles. A
write of the wrong data, row, pair or partition, a pair whose halves are
written apart, a second macro write in one cycle and a write with no beat in
flight all fail too. A beat that waits in the ingress for a slot, or behind
rejected programs that wait for room in the completion queue, waits on other
programs and is not judged.

``psb_read_latency_checks`` is bound into every partition. It follows each
channel's read request from the cycle it is raised to the first word of the
beat at the channel's data pin, which the plan allows 6 cycles (Data flow
and rates). Only a beat with nothing of its channel ahead of it, and whose
channel kept ``ch<N>_data_ready`` and ``ch<N>_cmd_ready`` high, is judged,
because waits at the pins are the channel controller's. All eight words
are compared with the beat that the macros hold, which the checker keeps
from every macro write.

In ``make test`` all 12 runs pass with P1 at 4 cycles and the read at 5, as
the plan derives (Data flow and rates).

``make bench-check-mutants`` shows that both checkers can fail. Each patch
in ``tests/latency_mutants/`` adds flops to a copy of the RTL in
``build/latency_mutants/``, and names the run to use (``Run:``) and the
message that must appear (``Expect:``). The target builds the bench on the
patched copy, runs it past the first failed assertion (the partition's own
latency assertions fire before the end-to-end checks), and passes only when
the run fails with that message. A patch that does not apply, a bench that
does not build, a missing ``Run:`` or ``Expect:`` line and a run that passes
all fail the target.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - patch
     - change
     - run
     - expected message
   * - ``write_bus_three_stages.patch``
     - three flop stages between the partition's write bus pins and its input capture, so a beat reaches its bank after 7 cycles
     - ``+test=latency``
     - ``P1: beat``
   * - ``read_return_two_stages.patch``
     - two flop stages between the read path's mux flop and the gearboxes, so the first word reaches the pin after 7 cycles
     - ``+test=latency``
     - ``read request:``

One stage on the read side, or one or two on the write side, would still
meet 6 cycles, which is why the patches add as many as they do. Seen to
fail when the checkers were added, each with its figure at 7 cycles::

   P1: beat 0 of unit 0 (partition 0) taken at cycle 78 not written to its bank within 6 cycles
   read request: ...u_partition0...: channel 0 slot 0 beat 0 requested at cycle 597 reached the pin 7 cycles after its request (limit 6)

A further scratch patch, not kept, swapped the slot bits of the write
address and was caught as a write to row 128 where row 64 was expected.

Hand-off constraints
--------------------

The hand-off SDC of each mode is the committed SDC with the mean clock
arrival resolved to a reference register on the final layout (Laumontite-PSB
integration notes, Hand-off views). Each of the four files of a level, the
two modes' constraints and their budget-only copies, is read by OpenSTA
alone against the hand-off netlist, the kit's slow Liberty, the SRAM models
and, at the top, the partition's hand-off Liberty. Any message while
reading, or a read that stops, fails the check and the hand-off. A passing
file gets a ``PASS`` line that names its clocks, and OpenSTA's own
``check_setup`` findings are kept beside it in ``sdc_check.txt`` for the
record, without deciding.

The resolution fails before that when a line of the committed SDC still
names the sign-off installation's procedures after the known lines have been
replaced, or when a clock has no reference register.

It first ran in full in run 023, where all eight files read without a
message. In run 040 the top's four files read without a message. The
partition's four were not read again in that run, because their inputs had
not changed. The check was seen to fail when it was written, on a copy of
the partition's constraints with one port misspelt::

   FAIL psb_partition_func.sdc: messages while reading
   Warning 366: ... line 47, port 'chx*_cmd_ready' not found.
