Own checks
==========

The sign-off command judges each level on its own: the top is timed with the
partition as a Liberty model, and its clock figures count only the top's own
registers. A few targets of the specification fall outside it. We cover them
with short scripts of our own, each with a make target, run on the final
netlists, DEFs and parasitics of both levels. Every one fails when it cannot
run, so a missing file, a netlist line the reader does not understand, a
crash or a time-out is reported as a miss, never as a pass.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - target
     - make target
     - scripts
   * - flat timing across both levels, both modes, SS and FF
     - ``flat-timing``
     - ``scripts/flat_timing.tcl``, ``scripts/read_design.tcl``, ``scripts/summarize_checks.py``
   * - insertion, skew and hold-buffer share
     - ``clock-report``
     - ``scripts/clock_report.tcl``, ``scripts/read_design.tcl``, ``scripts/summarize_checks.py``
   * - SLVT share, partition aspect, channels, scan chains
     - ``checks``
     - ``scripts/check_targets.py``, ``scripts/netlist.py``
   * - scan shift through every chain
     - ``scan-sim``
     - ``scripts/scan_sim.py``, ``scripts/netlist.py``
   * - no unknown control output after reset
     - ``xprop``
     - ``scripts/xprop_bench.py``

Two targets need no script here. The routing layers (M6 in the partition, M7
at the top, M8 and M9 for power only) are the ``[routing]`` limits of each
level and are judged by the sign-off command's routing check. The starting
utilization of the partition (53%) is held by the floorplan check
(``make check-floorplan-partition``), which CI runs.

The timing scripts use the router's timer, whose own commands stay in
``tools/`` (see ``tools/README.rst``). The figures below come from the
partition's routed database of run 011 and the first routed top, each
netlist with the parasitics that its layout extracted.

Flat timing
-----------

One session is run for each mode (``func``, ``shift``) and corner (SS, FF).
It reads both final netlists and links the top with its four partitions as
modules, so every path is timed through real cells on both sides of a
partition pin. The top's SPEF is read for the top, and the partition's SPEF
once for each copy (``read_spef -path u_partitionK``). The constraints are
the committed SDC of the top for the mode, with clocks propagated, so the
port budgets count from the mean arrival of the flat design. The SRAMs keep
their own Liberty models.

A session fails on negative setup or hold slack, on a driver with loads that
no SPEF annotates, and, in the functional mode, when a partition has no
boundary path in either direction. A boundary path starts at a register on
one side of a partition pin and ends at a register on the other. Each
session writes the ten worst setup and hold paths, the worst path through
each partition's pins and a table of where the time of each late register
goes (``build/checks/flat_timing/MODE_CORNER/``).

.. list-table:: Flat timing, partition of run 011 and the first routed top (ps)
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup TNS
     - hold WNS
     - boundary paths (setup, hold)
     - boundary setup WNS
     - boundary hold WNS
     - result
   * - func, SS
     - +31.3
     - 0
     - +23.1
     - 1,948, 1,948
     - +101.8
     - +95.0
     - pass
   * - func, FF
     - +237.0
     - 0
     - +7.7
     - 1,948, 1,948
     - +471.2
     - +45.0
     - pass
   * - shift, SS
     - -2,543.8
     - -4,858.7
     - +23.1
     - 1,948, 1,948
     - +9,160.8
     - +95.0
     - fail
   * - shift, FF
     - -2,331.7
     - -4,507.3
     - +7.7
     - 1,948, 1,948
     - +9,530.2
     - +45.0
     - fail

Each partition has 487 boundary paths for each check, 401 into it (the
``wr_``, ``prog_``, ``done_credit``, ``cfg_`` and reset pins) and 86 out of it
(``prog_credit``, ``free_`` and ``done_``). All five SPEF files annotate
every loaded driver.

The shift-mode misses are two paths of the top's own ``apb_clk`` chain
(``scan_in[8]`` to ``u_apb_bridge.prdata[11]``, and a flop of that chain to
``scan_out[8]``). The shift constraints give ``scan_in[8]`` and
``scan_out[8]`` to ``core_clk``, so these paths cross into ``apb_clk`` and
fall under the 941 ps bound of the APB crossing, with 3 ns of port delay
on top. They are paths of the top alone, not of the hierarchy. The fix
belongs in the top's shift constraints, which should give the ports of the
``apb_clk`` chain to ``apb_clk``.

Seen to fail: with the partition's SPEF edited so that the root net of its
clock tree (``clknet_0_core_clk``) has 100 times its wire resistance, and that
file read for ``u_partition0`` alone, ``func`` at SS failed with setup WNS
-754.2 ps, hold WNS -784.1 ps, and boundary paths of ``u_partition0`` at
-712.0 ps (setup, out) and -537.8 ps (hold, in).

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
cell of the final netlist (macros, taps and fill left out).

.. list-table:: Clock report, partition of run 011 and the first routed top
   :header-rows: 1

   * - level, corner
     - pins judged (port registers, SRAM)
     - insertion (ps)
     - skew (ps)
     - skew limit (ps)
     - hold buffers
     - result
   * - ``psb_partition``, SS
     - 637, 24
     - 267.3
     - 29.4
     - 80
     - 1,834, 6.45%
     - pass
   * - ``psb_partition``, FF
     - 637, 24
     - 162.4
     - 19.5
     - 80
     - 1,834, 6.45%
     - pass
   * - ``laumontite_psb``, SS
     - 783, 2
     - 466.3
     - 46.8
     - 80
     - 2,291, 4.70%
     - pass
   * - ``laumontite_psb``, FF
     - 783, 2
     - 285.8
     - 34.0
     - 80
     - 2,291, 4.70%
     - pass
   * - flat, SS
     - 4,339, 98
     - 466.3
     - 50.7
     - 100
     - 9,627, 5.92%
     - pass
   * - flat, FF
     - 4,339, 98
     - 285.8
     - 34.2
     - 100
     - 9,627, 5.92%
     - pass

The limits are 600 ps of insertion, 80 ps of skew within a level, 100 ps
flat and hold buffers under 10% of cell area. The skew in the table is that
of ``core_clk``. At the top, the 75 port registers of ``apb_clk`` spread by
12.1 ps at SS. Every pin's arrival is listed in
``build/checks/clock_report/LEVEL_CORNER/arrivals.tsv``.

Seen to fail: the partition's SPEF with 200 times the wire resistance on one
leaf net of its clock tree (``clknet_leaf_15_core_clk``, which clocks the
reset capture flop) gave 432.0 ps of insertion and 178.0 ps of skew at SS,
and the level failed against 80 ps. Before the top was routed, its four
sessions found no top netlist and failed as not run.

Targets of the netlists and DEFs
--------------------------------

``make checks`` runs every check below and then fails if any missed.

.. list-table:: Targets, partition of run 011 and the first routed top
   :header-rows: 1

   * - check
     - rule
     - result
   * - SLVT share
     - SLVT cells over all standard cells of each final netlist, at most 28%; the flat design counts four partitions
     - partition 548 of 13,727 (4.0%), top 545 of 21,389 (2.5%), flat 2,737 of 76,297 (3.6%): pass
   * - partition aspect
     - width over height of the partition's die, 2.0 within 10%
     - 316.0 x 212.8 um, 1.49: fail
   * - channels
     - vertical gap between neighbouring partitions in the top DEF, at most 12 um, with no cell in it but taps and fill
     - three channels of 11.944 um, empty: pass
   * - scan chains, partition
     - traced from ``scan_in[i]`` through scan inputs, buffers and inverters to ``scan_out[i]``; at most 400 flops; every scan flop on one chain
     - 12 chains of 227 and 228 flops, 2,725 flops: pass
   * - scan chains, top
     - as above, through the partition pins, and no chain holding flops of two levels or two partitions
     - 64 chains of 80 to 356 flops, 16,320 flops, each within one level or one partition: pass
   * - power sources (added in run 016)
     - the feed points under ``[power]`` in ``signoff/laumontite_psb.toml``, a copy, equal those that the top's floorplan writes from the bump list to ``power_sources.toml``
     - 486 VDD and 540 VSS points, none missing or extra (run 016's layout): pass

The aspect miss in the table was real: at 12 bank pairs the plan expected a
362 x 192 um outline (1.9), and the layout had grown taller to 212.8 um, 1.49
times as wide as tall. Run 018's trials showed that a narrower middle band
routes, and since run 019 the partition is 354.5 x 189.8 um, 1.87 (pass).

Seen to fail: a copy of the top DEF with ``u_partition0`` moved 2.16 um north
gave a channel of 14.104 um (fail). A copy of the partition netlist with
every RVT cell renamed to its SLVT twin gave 94.0% in the partition and
69.9% flat (fail). A copy with the scan input of
``u_gearbox0.spare_data[24]$_DFF_P_`` tied to 0 cut chain 3 after 100 flops
and left 127 scan flops on no chain (fail).
The configuration with one VDD feed point deleted gave 485 against 486,
one missing (fail), and the configuration of commit ``45828eb``, from before
the bumps moved, had 486 of 486 VDD points missing (fail).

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

.. list-table:: Scan shift, partition of run 011 and the first routed top
   :header-rows: 1

   * - design
     - chains
     - flops a chain
     - result
   * - ``psb_partition`` alone (24 SRAM models)
     - 12
     - 227 to 228
     - 12 passed
   * - ``laumontite_psb`` with its four partitions
     - 64
     - 80 to 356
     - 64 passed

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

.. list-table:: Four-state reset, partition of run 011
   :header-rows: 1

   * - design
     - control outputs
     - samples after reset
     - unknown
   * - ``laumontite_psb`` RTL
     - 21
     - 72
     - 0
   * - ``psb_partition`` RTL
     - 7
     - 43
     - 0
   * - ``psb_partition`` final netlist
     - 7
     - 43
     - 0

The internal assertions are no longer part of the RTL. They now live in
``tb/checks/``, are bound only into the bench's own runs, and are kept off
until the reset has reached their module, so the unknown-reset firings at the
first rising edge that an earlier run listed are gone.

Seen to fail: a copy of the partition netlist whose ``core_rst_n`` input
buffer reads an unknown value in place of the pin left ``done_valid`` and
``prog_credit`` unknown in every sample (258 unknown samples).
