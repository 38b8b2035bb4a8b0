037: release 1.3, the top placed and its tree built against the partition's budget view (RL-05)
=============================================================================================

Runs 034 and 036 found the top's timing swinging by more than 20 ps when the
partition's hold margin (``HOLD_MARGIN``) changed by 1 ps, and traced it to
the top's netlist, placement and tree, which all read the partition's own
timing view. This run fixes that at its cause and lays the top out again
against the three partition view sets of run 034 (hold margin 3, 4 and 5 ps;
4 ps is the flow's own value).

The change
----------

``scripts/budget_view.py`` writes a timing view of the partition from
committed files only: its ports from ``pins/psb_partition.csv``, and its
clock, constant test inputs and port budgets from
``constraints/psb_partition_func.sdc``, with the designed clock latency and an
output drive from ``mk/layout_top.mk`` (``TOP_BUDGET_*``). Each arc gives the
top exactly its side of the port's budget with ideal clocks (500 ps on the
west edge, 420 ps at the channel pins), and the clock pin carries the
designed latency as its clock tree path. A port that the constraints give no
budget, or two, stops the script (seen to fail with the two
``$west_outputs`` lines taken out: ``done_record[0] is in no budget; each port
needs exactly one``, exit status 1).

The top's synthesis, floorplan, placement and a new tree stage
(``4_0_tree``, ``flow/laumontite_psb/tree.tcl``: the SRAM pins off the tree,
the tree builder, the SRAM clock buffers) read the budget view. The clock tree
stage (``4_cts``: the balance to the partitions and the repairs) and every
later stage read the partition's own views, as before.

Commits: ``4a5871d`` (synthesis reads the view that make names), ``e6c6f1e``
(the budget view and the tree stage), ``c34e1d9`` (arcs counted from the
clock pin), ``9e3c396`` (an ECO fault found on the way, below), ``d44c0c4``
(latency 340 ps), ``46088a1`` and its revert ``5482f89`` (SRAM clock balance,
not kept).

How each set was run
--------------------

For each hold margin a worktree at the commit named, with ``build`` linked to
a folder holding that margin's routed partition from run 034 (the flow's own
partition for 4 ps), ran ``make layout-top flat-timing clock-report
path-split HOLD_MARGIN=N``, the top on four pinned cores and the partition's
stages (which the ECO fix made run again from their ECO stage) on five. The
three sets ran side by side.

Findings on the way
-------------------

- First try (``e6c6f1e``): the arcs left out the latency. With ideal clocks the
  timer sets a partition's clock pin the clock tree path before the edge
  (a probe on the placed top: ``clock network delay (ideal) -310.00`` at
  ``u_partition0/core_clk``), so every partition input showed 310 ps short
  (worst -413 ps at placement) and every output 310 ps early. The partition's
  own views count their arcs from the pin in the same way. ``c34e1d9`` adds
  the latency back.
- The top's ECO stopped with STA-2200 in the 4 ps set: ``trim_hold_cells``
  read each endpoint's slack through ``get_pins``, which finds no output port,
  and a hold cell stood on a setup path to ``host_cpl_data[20]``. ``9e3c396``
  reads the slack from the endpoint's own object. The partition's stages ran
  again from their ECO stage in every set and gave the same ECO database,
  DEF, GDS and views, byte for byte, as before the fix.
- With the budget view the top's placement shows the far partitions' west
  inputs short of the partition's 500 ps input budget: worst -134.6 ps
  (``u_ingress.wr_data`` into ``u_partition3/wr_data``), and ``cfg_*`` of the
  APB registers into partitions 0 and 3 up to -108.9 ps, on the placement
  estimate. Against the partition's own views these paths had about 650 ps at
  placement, since the partition's inputs use less than their side. After
  routing, flat timing gives the partitions' inputs +98.0 ps or more at SS
  (4 ps set, final round), so the design meets timing; but the top does not
  keep to the budget split that the partition's constraints assume, and a
  partition that used its full side would fail there. This is listed as open.

Results
-------

Figures from the flow's final reports (top alone, with the partition's own
views), ``make flat-timing`` (flat, both netlists, every copy's parasitics)
and ``make clock-report`` (flat, SS unless named). The top's netlist, placed
database and built tree were byte-equal in all three sets in every round
(``md5sum`` of ``synth.v``, ``3_place.odb`` and ``4_0_tree.odb``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 034 (views read everywhere), 3 / 4 / 5 ps
     - latency 310 ps (``9e3c396``), 3 / 4 / 5 ps
     - latency 340 ps (``d44c0c4``, kept), 3 / 4 / 5 ps
     - SRAM balance (``46088a1``, not kept), 3 / 4 / 5 ps
   * - balance step
     - 1 x BUFx6f; 20 x BUFx4; 3 rounds
     - 2 rounds, 18 x BUFx2 then 18 x BUFx8 / BUFx12f / BUFx8
     - no buffer: +4.6, +4.2, +4.4 ps at SS, the round undone
     - as 340 ps
   * - top setup at SS; hold at FF
     - +36.3 / +39.9 / +15.4; +7.3 / +7.0 / +7.7 ps
     - +9.2 / +23.3 / +31.6; +7.2 / +6.0 / +7.2 ps
     - **+30.4 / +33.9 / +27.9; +7.3 / +7.2 / +7.2 ps**
     - +21.7 / +2.1 / +3.7; +7.1 / +7.2 / +7.0 ps
   * - flat setup at SS; hold at FF
     - +37.6 / +48.3 / +26.0; +7.0 / +6.6 / +6.6 ps
     - +24.5 / +28.1 / +27.4; +7.0 / +6.0 / +6.6 ps
     - **+41.3 / +45.6 / +41.7; +7.0 / +6.6 / +6.6 ps**
     - +28.5 / +12.6 / +14.7; +6.9 / +6.6 / +6.6 ps
   * - flat FF hold, worst boundary path
     -
     -
     - +53.2 / +53.9 / +54.0 ps
     - +53.1 / +54.0 / +54.3 ps
   * - insertion, flat skew, top skew
     - 572.5 / 572.2 / 587.4; 56.6 / 56.2 / 104.5; 55.1 / 25.5 / 95.4 ps
     - 577.6 / 573.6 / 573.3; 88.2 / 88.0 / 86.8; 44.3 / 43.0 / 44.5 ps
     - 578.8 / 583.5 / 583.3; 82.8 / 89.0 / 88.8; 51.7 / 52.8 / 51.1 ps
     - 551.6 / 550.4 / 549.7; 54.9 / 54.3 / 56.5; 16.4 / 18.2 / 17.3 ps
   * - band: partitions' means after the top's, SS
     - -14.8..-17.6 / -2.4..-15.0 / -19.0..-34.5 ps
     - -19.5..-30.2 / -16.4..-24.7 / -22.0..-29.6 ps
     - -6.1..-27.6 / -10.9..-31.5 / -10.7..-31.2 ps
     - -1.2..-22.0 / -4.8..-25.3 / -8.4..-28.8 ps
   * - band, FF
     - -7.7..-12.4 / -4.5..-8.4 / -1.7..-14.9 ps
     - -5.1..-16.9 / -1.8..-13.6 / -4.7..-15.9 ps
     - -2.4..-21.3 / -6.2..-24.6 / -6.2..-24.1 ps
     - +1.0..-17.4 / -1.9..-19.9 / -3.7..-21.7 ps
   * - hold cells, top; flat
     -
     - 8.33 / 8.46 / 8.74; 6.31 / 6.57 / 6.93%
     - 7.20 / 7.58 / 7.34; 5.96 / 6.32 / 6.49%
     - 7.20 / 7.07 / 7.14; 5.95 / 6.17 / 6.43%
   * - RL-04 path (``host_wr_valid`` into ``u_ingress.budget[9]``), top alone; flat
     -
     - +100.6 / +60.2 / +48.3; +118.5 / +77.0 / +68.3 ps
     - +73.1 / +66.1 / +73.5; +84.2 / +78.3 / +85.2 ps
     - +33.9 / +61.2 / +65.8; +40.7 / +69.9 / +75.8 ps

The partition's hold cells are run 034's: 5.42%, 5.78% and 6.13% of its
cell area for the three margins.

Reading
-------

- Latency 310 ps, the midpoint of the partition's internal range at the
  pin's slew: the tree builder left the top's registers 50 ps before the
  partitions' at SS (+50.1, +49.7, +49.9 ps on the estimate), the balance
  step stacked two rounds of delay buffers, and its second round picked
  BUFx8 in two sets and BUFx12f in the third on a tie of 0.1 ps. The flat
  setup came within 3.6 ps over the sets, but the top's own setup still
  spread over 22.4 ps, the flat skew rose to 87 to 88 ps, and the top's
  registers came 16 to 30 ps after the partitions' once routed.
- Latency 340 ps, the partition's late internal latency, which the tree
  builder balances: the built tree lands at +4.2 to +4.6 ps (SS) and -0.3 to
  +0.6 ps (FF) from the partitions' means, the balance step keeps no buffer,
  and the tree is the same in all three sets. The spread over the sets is
  6.0 ps in the top's own setup at SS, 4.3 ps in flat setup, 0.7 ps in flat
  FF hold and 0.1 ps in the top's FF hold, against 24.5, 22.3, 0.4 and 0.7 ps
  in run 034. This is the layout flow of release 1.3; RL-05 is closed.
- What the 340 ps flow leaves: the top's two SRAM clock pins come about
  40 ps after the top's registers (547.7 ps at SS in the 4 ps set), which
  sets the insertion delay (583.5 ps, limit 600) and, with partition 2's
  registers 31.5 ps before the top's, the flat skew (89.0 ps, limit 100, aim
  47.2 ps). Once routed the partitions' trunks, on M6 and M7, are 6 to 31 ps
  faster than the estimate that priced them on M6, partition 2's the most.
- SRAM balance (``46088a1``): each SRAM's buffer tried on its feed and up to
  two nets above it at each balance size, nearest the top's registers' mean.
  It took the flat skew to 54 to 57 ps and the insertion to 550 ps, but the
  top's own setup fell to +2.1 ps in two sets and spread over 19.6 ps, all
  on host inputs into ``u_ingress`` behind the hold cells that the ports'
  20 ps hold margin puts there. It was reverted (``5482f89``); the flat skew
  aim stays open.

Not done here: the sign-off of these layouts with ``--record`` is run 038,
and the clean-checkout release run is run 039.
