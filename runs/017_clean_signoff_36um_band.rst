017: make signoff from a clean checkout, 36 um middle band (stopped in the top's run)
==================================================================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``216891a`` (partition outline 1.49, run 016's top grid, the top's
20 ps input-port hold margin), with ``build`` linked to an empty folder.

Before it, a first clean run at ``78ccde9`` was stopped in the partition's
sign-off run, because ``make flat-timing`` on the same layout had found hold
at FF 7.3 ps short on host inputs flat (the top alone passed at +6.2 ps);
commit ``216891a`` fixed that (flat hold +7.3 ps, setup +51.1 ps at SS). The
clean build of ``78ccde9`` gave the same partition and top DEFs, byte for
byte, as the working tree.

Results
-------

- Both levels built from RTL to GDS, views included, in about 8 minutes.
- The partition's whole run: ``SIGNOFF PASS psb_partition: 27 passed``
  (setup +98.7 ps, hold +8.2 ps, 123.76 mW; 15 figures written to the run
  table of that clone).
- DR-10, the partition fed under the top's M7 straps: ``PASS ir``.
- The top's whole run passed lock, size, coverage, placement, structure,
  design, crossings, equiv, rtl, bench (16 of 16), grid, parasitics,
  electrical (13 of 13), slack (42 of 42), corners, macros, exceptions,
  clocks (16 of 16), constrained, power, sdc, gatesim (24 of 24) and mutants,
  and was stopped by us after 62 minutes, in drc's first step, to give the
  cores to run 019's outline. Its ir, routing, drc, lvs, levels, goals and
  record checks did not run. Separate checks of run 016 with the same grid
  had passed ir (VDD 1.74%, VSS 1.69%) and routing on its first layout, and
  gatesim and levels on its second.

The layout of this run is not the design's final one (run 019 changed the
partition's outline), so no figure of it is carried into the README.
