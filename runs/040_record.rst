040: release 1.4, the APB crossing mended and the top laid out again
=====================================================================

Release 1.3's APB crossing had two faults (review rows AX-01 and AX-02).
A core reset cleared the register file's acknowledge while the request
synchronizer, which is not reset, still showed the request, so the core
performed the access again in reset and reloaded ``read_data`` and ``error``
while the bridge could still load them. And the write checks were
registered at the edge at which the synchronized request rose, one core
period after the first synchronizer stage could catch it, which the 941 ps
bound on the held words does not make safe. The acknowledge now follows the
request alone and is not reset, and a ``request_ready`` flop delays
``perform`` by one edge (``0736ba1``). Only the top's RTL changed.

The bench
---------

The ``apb_reset`` run now ends with a sweep: reads of ``ID`` and of
``RETRY_STRIDE`` (written to 0x2a5), each with ``core_rst_n`` low for 3 ns
from 5 ps to 20.005 ns after the acknowledge reaches the bridge, in 250 ps
steps. Two assertions bind into ``make test``: ``answer_held`` in the
bridge and ``words_settled`` in the register file. On release 1.3's
``psb_apb_regs.sv`` with the error limit raised::

   134 of 162 reads across a core reset did not end with their answer
   answer_held: 79 failures      words_settled: 416 failures

Every offset up to 16.5 ns failed, with ``apb_pslverr`` and zero data. On
the mended RTL ``make test`` passes 12 of 12 and neither assertion fires.

The sweep first ran as a 13th bench run. The sign-off command's design
check allows 12 (``bench/runs: 13 runs (at most 12)``), so it became a step
of ``apb_reset``. Its offsets first started at 0, where the reset fell in
the time step of an ``apb_clk`` edge, and the mutants check's simulation of
the RTL as Yosys reads it took the reset synchronizer's second stage one
edge late there (``host_desc_ready is 1 while the core is in reset`` at the
third edge, with no mutant on). The offsets now start 5 ps after the edge,
and a fall that would meet a ``core_clk`` rising edge moves 1 ps. With that
(``e00a252``) the command's lock, design, bench, coverage and mutants checks
passed on the top: lines 100%, branches 99.1%, mutants 93.3% (control
85.0%), with the same five survivors as release 1.3 listed as notes.

The first layout, and the budget latency
----------------------------------------

Both levels were built from an empty folder. The partition's inputs are
release 1.3's but for a comment in its tree stage; that stage gave a
byte-equal database and the later stages were not redone. Its sign-off
figures below equal run 038's.

The top, laid out at the budget view's late latency (340 ps), met timing
(setup +31.6 ps at SS on the flow's extraction, flat +30.9 ps) but failed the
clock report::

   laumontite_psb_slow  785  638.3  50.8  80  3620  7.02%  FAIL
       insertion 638.3 ps over 600
   flat_slow           4437  638.3  63.7 100 10908  6.15%  FAIL
       port registers 4339 (insertion 623.6, skew 49.2 ps), SRAM clock pins 98 (insertion 638.3, skew 48.5 ps)

The tree builder had left the top's registers 28.1 ps after the
partitions' at SS (``4_cts_balance.rpt``, round 0). The balance only adds
delay, so it delayed the four partition pins, and everything came about
50 ps later than in release 1.3 (the top's mean midpoint 554.0 ps, was
502.9). Three trials from the same placement (``TOP_CORES`` apart, four
threads each), judged at the clock tree stage:

.. list-table::
   :header-rows: 1

   * - budget latency, builder skew bound
     - top against partitions after the builder, SS
     - after the balance, SS
     - insertion on the estimate
   * - 340 ps, 40 ps (the first layout)
     - 28.1 ps late
     - partitions delayed, 2.5 ps
     - 648.7 ps
   * - 340 ps, 20 ps
     - 20.5 ps late
     - partitions delayed, 0.8 ps
     - 637.8 ps
   * - 310 ps, 20 ps
     - 0.5 ps early (8.7 ps late at FF)
     - the report holds round 0 only
     - 620.8 ps
   * - 310 ps, 40 ps (kept)
     - 24.9 ps early
     - one round on the top's subtrees, 0.3 ps
     - 566.4 ps

The midpoint with the 40 ps bound leaves the builder's error on the top's
side, where the balance buffers the top's own subtrees and the insertion
stays with the partitions; routed, it gave 579.1 ps. ``TOP_BUDGET_LATENCY``
is 310 ps from ``1025288``, with the reason in ``mk/layout_top.mk``; the
top's netlist, placement and tree were built again from synthesis.

The record
----------

``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=040`` in a clean clone of
``1025288``, with ``build`` linked to the build
folder above (no layout stage ran again), an empty HOME and no environment
but PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE, 12 cores for the command. It
passed, make's exit status 0, in 44 minutes (23:50 to 00:34)::

   hand-off digests: PASS (both LEF files equal to release 1.2.1's)
   SIGNOFF PASS psb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PARTIAL psb_partition_feed (not signed off): 1 passed (ir), the DR-10 configuration
   SIGNOFF PASS laumontite_psb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: PASS (4 sessions)      clock report: PASS (6)      checks: PASS
   scan shift: 12 and 64 chains pass   xprop: rtl_top, rtl_partition, netlist_partition PASS

The command wrote both levels' figures to ``runs/signoff.csv``; the
partition's are unchanged.

.. list-table:: Release 1.3 (run 038) beside release 1.4 (this run)
   :header-rows: 1

   * - figure
     - 1.3 top
     - 1.4 top
     - 1.3 flat
     - 1.4 flat
   * - setup at SS
     - +34.8 ps
     - +41.4 ps
     - +45.6 ps
     - +22.6 ps
   * - hold at FF
     - +7.2 ps
     - +7.3 ps
     - +6.6 ps (est.)
     - +6.6 ps (est.)
   * - shift setup at SS
     - +150.8 ps
     - +157.7 ps
     - +145.6 ps
     - +157.4 ps
   * - boundary setup at SS; hold at FF (flat)
     -
     -
     - +98.0; +53.9 ps
     - +46.7; +54.7 ps
   * - insertion at SS (make clock-report)
     - 583.5 ps
     - 570.9 ps
     - 583.5 ps
     - 579.1 ps
   * - skew at SS; FF
     - 52.8; 27.0 ps
     - 35.9; 19.7 ps
     - 89.0; 55.5 ps
     - 69.3; 42.6 ps
   * - hold cells, share of cell area
     - 7.58%
     - 7.82%
     - 6.32%
     - 6.38%
   * - SLVT share of cells
     - 6.2%
     - 4.3%
     - 10.4%
     - 9.9%
   * - cell area; synthesized cells
     - 3,687.6 um2; 13,203
     - 3,611.6 um2; 13,278
     -
     -
   * - static IR drop (VDD)
     - 1.34%
     - 1.34%
     -
     -
   * - power on the workload (est.)
     - 514.16 mW
     - 513.82 mW
     -
     -

The partition's figures are release 1.3's: setup +77.5 ps at SS, hold
+6.6 ps (est.) at FF, insertion 351.3 ps, skew 33.8 ps, hold cells 5.78%,
SLVT 12.1%, IR 0.33% (0.78% VDD and 0.75% VSS fed under the top's M7
straps, DR-10), 124.46 mW. Flat setup at SS fell from +45.6 to +22.6 ps:
the worst path is a host output (the completion queue's ``first_word[4]``
to ``host_cpl_data[4]``), whose 500 ps budget counts from the mean arrival
of all registers (a partition register's clock pin at 467.7 ps in the flat
session), while it launches from a top register clocked at 534.2 ps. It
carries 107 ps of hold cells that the 0 ps minimum output delay asks for.

The band of each instance, flat (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - group
     - SS early; late; mean
     - SS offset
     - FF early; late; mean
     - FF offset
   * - top (5,343 registers)
     - 448.0; 579.1; 512.9 ps
     -
     - 273.2; 349.6; 315.1 ps
     -
   * - ``u_partition0`` (2,725)
     - 452.5; 567.1; 498.3 ps
     - -14.6 ps
     - 281.9; 353.3; 311.1 ps
     - -3.9 ps
   * - ``u_partition1``
     - 442.1; 555.7; 487.5 ps
     - -25.5 ps
     - 270.5; 340.6; 299.1 ps
     - -16.0 ps
   * - ``u_partition2``
     - 450.7; 566.0; 496.9 ps
     - -16.0 ps
     - 277.4; 349.0; 306.8 ps
     - -8.3 ps
   * - ``u_partition3``
     - 456.4; 571.8; 502.7 ps
     - -10.3 ps
     - 284.8; 356.9; 314.4 ps
     - -0.7 ps

The APB crossing, routed
------------------------

``make flat-timing`` now times the paths under the one-period bounds each
way (``47bd1e7``; seen to fail with both clocks declared asynchronous,
``no path timed from apb_clk to core_clk``). On this layout::

   func_slow  APB crossing setup: apb_clk to core_clk 108 paths, worst 157.4 ps; core_clk to apb_clk 36 paths, worst 755.3 ps
   func_fast  APB crossing setup: apb_clk to core_clk 108 paths, worst 544.7 ps; core_clk to apb_clk 36 paths, worst 853.6 ps

So the held words reach the core within 783.6 ps of their launch at SS,
against the 941 ps bound, and the core samples them at least two core
periods after the request's first synchronizer stage could catch it.

Not run, and open
-----------------

DRC ran on the windows that the command draws (706 of 3,526 at the top,
137 of 684 in the partition). LVS is the command's trace, as ASAP7 has no
deck. The partition's own equivalence proof is that of CI (its RTL did not
change); the top's netlist is held to the RTL by the command's ``rtl`` and
``equiv`` checks.
