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
