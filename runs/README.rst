Runs
====

Each run that decided something has a record beside this table. Synthesis
slacks are from OpenSTA at the slow corner (SS, 0.63 V, 100 C) in functional
mode, with ideal clocks, no wire parasitics and the committed constraints; a
top run times the partitions as empty boxes. Hold is before any repair, so it
shows the port budgets' minimum delays. Area is standard cells only, in um2,
without the SRAM macros.

Placement rows are timed the same way on wires estimated from the placement,
still with ideal clocks, and their overflow is that of a global route of the
placed design. Their area also holds the taps and the buffers that placement
adds.

From the clock tree on, rows are timed with the propagated tree at the slow
and fast corners together: WNS and TNS are setup at SS, and hold is the worst
over SS and FF after repair. The routed rows use the flow's own extraction
(run 025's, OpenROAD's), and their DRC count is the router's. Sign-off's figures for the same layout
are in the run's record.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Area (um2)
   * - 001_first_synthesis (partition)
     - synthesis
     - +77.4
     - 0
     - -82.3
     - n/a
     - n/a
     - 1196
   * - 001_first_synthesis (top)
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 2203
   * - 002_synthesis_margin (partition)
     - synthesis
     - +143.9
     - 0
     - -52.3
     - n/a
     - n/a
     - 1196
   * - 002_synthesis_margin (top)
     - synthesis
     - +162.4
     - 0
     - -22.3
     - n/a
     - n/a
     - 2218
   * - 003_bank_pairs (partition, 12 pairs)
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 1299
   * - 004_partition_placement
     - placement
     - +48.7
     - 0
     - -38.6
     - 0
     - n/a
     - 1648
   * - 005_partition_east_region (dropped)
     - placement
     - +11.0
     - 0
     - -38.5
     - 1165
     - n/a
     - 1674
   * - 006_partition_placement_draws (seed 1, density 0.62)
     - placement
     - +111.8
     - 0
     - -38.6
     - 0
     - n/a
     - 1642
   * - 007_partition_placement
     - placement
     - +25.4
     - 0
     - -38.9
     - 0
     - n/a
     - 1669
   * - 008_synthesis_12_pairs (partition)
     - synthesis
     - +65.1
     - 0
     - -52.3
     - n/a
     - n/a
     - 1299
   * - 008_synthesis_12_pairs (top)
     - synthesis
     - +136.9
     - 0
     - -22.3
     - n/a
     - n/a
     - 2916
   * - 009_top_placement (top, first placement, provisional partition views)
     - placement
     - -42.3
     - -541
     - +28.2
     - 0
     - n/a
     - 3392
   * - 009_top_placement (top, column wires kept, provisional partition views)
     - placement
     - -33.2
     - -132
     - +21.8
     - 0
     - n/a
     - 4229
   * - 009_top_placement (top, 12-pair provisional partition views)
     - placement
     - +34.1
     - 0
     - +25.3
     - 0
     - n/a
     - 4510
   * - 010_partition_twelve_pairs (read data at the outer edges, run 008 netlist)
     - placement
     - -315.5
     - -4846
     - -40.5
     - 0
     - n/a
     - 2011
   * - 010_partition_twelve_pairs (read data facing the band, run 008 netlist)
     - placement
     - +84.2
     - 0
     - -39.9
     - 0
     - n/a
     - 1921
   * - 010_partition_twelve_pairs (final floorplan, port buffers)
     - placement
     - +35.5
     - 0
     - -13.3
     - 0
     - n/a
     - 1940
   * - 011_partition_clock_tree (slow and fast corners)
     - clock tree
     - +56.9
     - 0
     - +7.1
     - n/a
     - n/a
     - 2053
   * - 012_partition_route (flow's extraction, slow and fast corners)
     - final
     - +88.7
     - 0
     - +7.8
     - 0
     - 0
     - 2095
   * - 012_partition_route (sign-off, whole run)
     - final
     - +98.7
     - 0
     - +8.2
     - 0
     - 0
     - 1997
   * - 013_top_clock_tree_and_route (top, placement, partition's routed views)
     - placement
     - -23.7
     - -32.7
     - +23.5
     - 0
     - n/a
     - 3696
   * - 013_top_clock_tree_and_route (top, slow and fast corners)
     - clock tree
     - +3.0
     - 0
     - +6.4
     - n/a
     - n/a
     - n/a
   * - 013_top_clock_tree_and_route (top, flow's extraction, slow and fast corners)
     - final
     - +85.6
     - 0
     - +8.0
     - 0
     - 0
     - 3886
   * - 014_top_ir (top, denser grid over the west strip, slow and fast corners)
     - final
     - +29.4
     - 0
     - +8.3
     - 1
     - 0
     - 3890
   * - 015_partition_signoff (sign-off, whole run, SIGNOFF PASS)
     - final
     - +98.7
     - 0
     - +8.2
     - 0
     - 0
     - 1997
   * - 016_top_grid_over_partitions (top, placement, new grid)
     - placement
     - -35.7
     - -70.6
     - +22.2
     - not run
     - n/a
     - n/a
   * - 016_top_grid_over_partitions (top, slow and fast corners)
     - clock tree
     - +10.9
     - 0
     - +5.8
     - n/a
     - n/a
     - n/a
   * - 016_top_grid_over_partitions (top, flow's extraction, slow and fast corners, layout of record)
     - final
     - +69.4
     - 0
     - +7.3
     - 1
     - 0
     - 4165
   * - 018_partition_aspect_trial (partition, 17.3 um middle band, flow's extraction)
     - route
     - +75.2
     - 0
     - +11.5
     - 2
     - 0
     - 2056
   * - 018_partition_aspect_trial (partition, 7.4 um middle band, flow's extraction)
     - route
     - +28.9
     - 0
     - +7.9
     - 1
     - 0
     - 2179
   * - 019_partition_outline (partition, 13 um middle band, flow's extraction, layout of record)
     - final
     - +25.4
     - 0
     - +7.9
     - 1
     - 0
     - 2152
   * - 019_partition_outline (top, placement)
     - placement
     - -9.9
     - -10.1
     - +22.1
     - not run
     - n/a
     - n/a
   * - 019_partition_outline (top, slow and fast corners)
     - clock tree
     - +0.5
     - 0
     - +4.5
     - n/a
     - n/a
     - n/a
   * - 019_partition_outline (top, flow's extraction, slow and fast corners, layout of record)
     - final
     - +10.0
     - 0
     - +7.3
     - 2
     - 0
     - 4316
   * - 020_clean_signoff (partition, sign-off, whole run from a clean checkout, SIGNOFF PASS)
     - final
     - +30.0
     - 0
     - +7.6
     - 1
     - 0
     - 2152
   * - 020_clean_signoff (top, sign-off, whole run from a clean checkout, SIGNOFF PASS)
     - final
     - +10.2
     - 0
     - +7.3
     - 2
     - 0
     - 3922
   * - 021_top_grid_ports_eco (top, ECO stage on run 020's routed database, flow's extraction)
     - ECO
     - +26.4
     - 0
     - +7.3
     - n/a
     - 0
     - 3921
   * - 021_top_grid_ports_eco (top, new grid, tied pins east, port margins, on run 020's partition, flow's extraction)
     - final
     - +54.7
     - 0
     - +8.8
     - n/a
     - 0
     - 3600
   * - 022_partition_floorplan_trial (partition, pairs against the east column, dropped)
     - clock tree
     - +2.2
     - 0
     - +5.2
     - n/a
     - n/a
     - 2063
   * - 022_partition_floorplan_trial (partition, pairs against the east column, flow's extraction, dropped)
     - route
     - +34.2
     - 0
     - +7.5
     - 5
     - 0
     - 2183
   * - 022_partition_floorplan_trial (partition, rows split around the cells)
     - clock tree
     - +29.6
     - 0
     - +6.2
     - n/a
     - n/a
     - 2121
   * - 022_partition_floorplan_trial (partition, rows split around the cells, flow's extraction)
     - final
     - +39.0
     - 0
     - +10.0
     - 1
     - 0
     - 2191
   * - 023_closing_signoff (partition, sign-off, whole run from a clean checkout, SIGNOFF PASS)
     - final
     - +43.4
     - 0
     - +1.7
     - n/a
     - 0
     - 2198
   * - 023_closing_signoff (top, sign-off, whole run from a clean checkout, SIGNOFF PASS)
     - final
     - +32.0
     - 0
     - +6.8
     - n/a
     - 0
     - 3624
   * - 024_release (partition, sign-off with the release bars, clean checkout of release 1.0, SIGNOFF PASS)
     - final
     - +43.4
     - 0
     - +1.7
     - n/a
     - 0
     - 2198
   * - 024_release (top, sign-off with the release bars, clean checkout of release 1.0, SIGNOFF PASS)
     - final
     - +32.0
     - 0
     - +6.8
     - n/a
     - 0
     - 3624
   * - 025_extraction_trial (partition, trial A, OpenROAD's extraction in the flow, not adopted)
     - final
     - +44.9
     - 0
     - +6.1
     - 1
     - 0
     - 2221
   * - 025_extraction_trial (top, trial A, OpenROAD's extraction in the flow, not adopted)
     - final
     - +2.1
     - 0
     - +7.3
     - 10
     - 0
     - 3854
   * - 025_extraction_trial (partition, trial B, hold margin 4 ps, adopted)
     - final
     - +44.9
     - 0
     - +6.5
     - 1
     - 0
     - 2212
   * - 025_extraction_trial (top, trial B, adopted)
     - final
     - +41.7
     - 0
     - +7.0
     - 1
     - 0
     - 3666
   * - 026_closing_signoff (partition, sign-off, whole run from a clean checkout, SIGNOFF PASS)
     - final
     - +43.3
     - 0
     - +6.5
     - n/a
     - 0
     - 2212
   * - 026_closing_signoff (top, sign-off, whole run from a clean checkout, SIGNOFF PASS)
     - final
     - +41.4
     - 0
     - +7.0
     - n/a
     - 0
     - 3666
   * - 027_release (partition, sign-off with the release bars, clean checkout of release 1.1, SIGNOFF PASS)
     - final
     - +43.3
     - 0
     - +6.5
     - n/a
     - 0
     - 2212
   * - 027_release (top, sign-off with the release bars, clean checkout of release 1.1, SIGNOFF PASS)
     - final
     - +41.4
     - 0
     - +7.0
     - n/a
     - 0
     - 3666
   * - 028_release_1.1_rebuild (both levels, clean clone of a4fec74, stopped after the hand-off)
     - final
     - +43.3 / +41.7
     - 0
     - +6.5 / +7.0
     - n/a
     - 0
     - 2212 / 3666
   * - 029_eco_trials (partition, trial A: reuse by gate name, equivalence failed)
     - ECO final
     - +43.3
     - 0
     - +6.5
     - n/a
     - 0
     - 2214
   * - 029_eco_trials (top on trial A's views, no change)
     - ECO final
     - +26.0
     - 0
     - +7.0
     - n/a
     - 0
     - 3666
   * - 029_eco_trials (partition, trial B: nearest routed copy of each function, adopted)
     - ECO final
     - +44.8
     - 0
     - +5.8
     - n/a
     - 0
     - 2214
   * - 029_eco_trials (top on trial B's views, no change)
     - ECO final
     - +41.7
     - 0
     - +7.0
     - n/a
     - 0
     - 3666
   * - 030_eco_signoff (partition ECO, sign-off, recorded, SIGNOFF PASS)
     - ECO final
     - +44.4
     - 0
     - +5.9
     - n/a
     - 0
     - 2214
   * - 030_eco_signoff (top ECO, sign-off, recorded, SIGNOFF OPEN on the pending frozen row)
     - ECO final
     - +41.4
     - 0
     - +7.0
     - n/a
     - 0
     - 3666
   * - 031_release (partition ECO, sign-off with the release bars, clean checkout of release 1.2, SIGNOFF PASS)
     - ECO final
     - +44.4
     - 0
     - +5.9
     - n/a
     - 0
     - 2214
   * - 031_release (top ECO, sign-off with the release bars, clean checkout of release 1.2, SIGNOFF FAIL on the pending frozen row alone)
     - ECO final
     - +41.4
     - 0
     - +7.0
     - n/a
     - 0
     - 3666
   * - 032_release (partition ECO, sign-off with the release bars, clean checkout of release 1.2.1 from an empty build folder, SIGNOFF PASS)
     - ECO final
     - +44.4
     - 0
     - +5.9
     - n/a
     - 0
     - 2214
   * - 032_release (top ECO, sign-off with the release bars, clean checkout of release 1.2.1 from an empty build folder, SIGNOFF PASS)
     - ECO final
     - +41.4
     - 0
     - +7.0
     - n/a
     - 0
     - 3666
   * - 033_relayout_trials (partition, release 1.3: merged RTL, pin file, spares, west hold budget -15 ps)
     - final
     - +75.9
     - 0
     - +6.6
     - n/a
     - 0
     - 2143
   * - 033_relayout_trials (top, trial A: balance in three rounds, SRAMs at 603.9 ps, not kept)
     - final
     - +45.5
     - 0
     - +7.0
     - n/a
     - 0
     - not kept
   * - 033_relayout_trials (top, trial B: one round, SRAMs delayed, flat skew 66.9 ps, not kept)
     - final
     - +44.6
     - 0
     - +6.9
     - n/a
     - 0
     - not kept
   * - 033_relayout_trials (top, trial C: SRAMs left alone, kept; flat +48.3 ps)
     - final
     - +39.9
     - 0
     - +7.0
     - n/a
     - 0
     - 3956
   * - 034_stability_trials (partition, hold margin 3 ps)
     - final
     - +77.2
     - 0
     - +7.0
     - n/a
     - 0
     - 2136
   * - 034_stability_trials (top on the 3 ps views; flat +37.6 ps)
     - final
     - +36.3
     - 0
     - +7.3
     - n/a
     - 0
     - 3631
   * - 034_stability_trials (partition, hold margin 5 ps)
     - final
     - +76.9
     - 0
     - +6.6
     - n/a
     - 0
     - 2151
   * - 034_stability_trials (top on the 5 ps views; skew 95.4 ps over 80, flat 104.5 ps over 100)
     - final
     - +15.4
     - 0
     - +7.7
     - n/a
     - 0
     - 3599
   * - 034_stability_trials (top, trial D: partition pins off the tree, stopped at the tree)
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 035_record (partition, release 1.3 working layout, sign-off recorded, SIGNOFF PASS)
     - final
     - +77.5
     - 0
     - +6.6
     - n/a
     - 0
     - 2143
   * - 035_record (top, release 1.3 working layout, sign-off recorded, SIGNOFF PASS)
     - final
     - +41.5
     - 0
     - +7.0
     - n/a
     - 0
     - 3956
   * - 036_subtree_balance_trial (top on the 3 ps views, trial E, not kept)
     - final
     - +4.9
     - 0
     - +7.3
     - n/a
     - 0
     - n/r
   * - 036_subtree_balance_trial (top on the 4 ps views, trial E, not kept; flat +44.3 ps, flat skew 48.8 ps)
     - final
     - +42.8
     - 0
     - +7.3
     - n/a
     - 0
     - n/r
   * - 036_subtree_balance_trial (top on the 5 ps views, trial E, not kept)
     - final
     - +21.6
     - 0
     - +7.7
     - n/a
     - 0
     - n/r
   * - 037_budget_view (top on the 3 ps views, budget latency 310 ps, not kept; flat +24.5 ps, flat skew 88.2 ps)
     - final
     - +9.2
     - 0
     - +7.2
     - n/a
     - 0
     - 3753.2
   * - 037_budget_view (top on the 4 ps views, budget latency 310 ps, not kept; flat +28.1 ps, flat skew 88.0 ps)
     - final
     - +23.3
     - 0
     - +6.0
     - n/a
     - 0
     - 3633.3
   * - 037_budget_view (top on the 5 ps views, budget latency 310 ps, not kept; flat +27.4 ps, flat skew 86.8 ps)
     - final
     - +31.6
     - 0
     - +7.2
     - n/a
     - 0
     - 3794.6
   * - 037_budget_view (top on the 3 ps views, budget latency 340 ps, kept; flat +41.3 ps, flat skew 82.8 ps)
     - final
     - +30.4
     - 0
     - +7.3
     - n/a
     - 0
     - 3650.9
   * - 037_budget_view (top on the 4 ps views, budget latency 340 ps, kept, release 1.3's layout; flat +45.6 ps, flat skew 89.0 ps)
     - final
     - +33.9
     - 0
     - +7.2
     - n/a
     - 0
     - 3687.6
   * - 037_budget_view (top on the 5 ps views, budget latency 340 ps, kept; flat +41.7 ps, flat skew 88.8 ps)
     - final
     - +27.9
     - 0
     - +7.2
     - n/a
     - 0
     - 3665.9
   * - 037_budget_view (top on the 3 ps views, SRAM clock balance, not kept; flat +28.5 ps, flat skew 54.9 ps)
     - final
     - +21.7
     - 0
     - +7.1
     - n/a
     - 0
     - 3626.0
   * - 037_budget_view (top on the 4 ps views, SRAM clock balance, not kept; flat +12.6 ps, flat skew 54.3 ps)
     - final
     - +2.1
     - 0
     - +7.2
     - n/a
     - 0
     - 3742.8
   * - 037_budget_view (top on the 5 ps views, SRAM clock balance, not kept; flat +14.7 ps, flat skew 56.5 ps)
     - final
     - +3.7
     - 0
     - +7.0
     - n/a
     - 0
     - 3692.9
   * - 038_record (partition, release 1.3, sign-off recorded, SIGNOFF PASS)
     - final
     - +77.5
     - 0
     - +6.6 (est.)
     - n/a
     - 0
     - 2143.4
   * - 038_record (top, release 1.3, sign-off recorded, SIGNOFF PASS)
     - final
     - +34.8
     - 0
     - +7.2
     - n/a
     - 0
     - 3687.6
   * - 039_release (both levels from a clean checkout and an empty build folder, --release, SIGNOFF PASS at both; tag v1.3)
     - final
     - +34.8
     - 0
     - +6.6 (est.)
     - n/a
     - 0
     - n/r
   * - 040_record (top, release 1.4 RTL, budget latency 340 ps, not kept; insertion 638.3 ps, flat skew 63.7 ps, flat +30.9 ps)
     - final
     - +31.6
     - 0
     - +7.2
     - n/a
     - 0
     - n/r
   * - 040_record (top, budget latency 340 ps and tree skew bound 20 ps, not kept; insertion 637.8 ps on the estimate)
     - clock tree
     - n/r
     - n/r
     - n/r
     - n/a
     - n/a
     - n/r
   * - 040_record (top, budget latency 310 ps and tree skew bound 20 ps, not kept; insertion 620.8 ps on the estimate)
     - clock tree
     - n/r
     - n/r
     - n/r
     - n/a
     - n/a
     - n/r
   * - 040_record (partition, release 1.3's layout, sign-off recorded, SIGNOFF PASS)
     - final
     - +77.5
     - 0
     - +6.6 (est.)
     - n/a
     - 0
     - 2143.4
   * - 040_record (top, release 1.4, budget latency 310 ps, sign-off recorded, SIGNOFF PASS; flat +22.6 ps, flat skew 69.3 ps)
     - final
     - +41.4
     - 0
     - +7.3
     - n/a
     - 0
     - 3611.6
   * - 041_release (both levels from a clean checkout and an empty build folder, --release, SIGNOFF PASS at both; tag v1.4)
     - final
     - +41.4
     - 0
     - +6.6 (est.)
     - n/a
     - 0
     - n/r
