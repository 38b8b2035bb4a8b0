018: partition outline nearer 2:1, a trial
===========================================

The partition's outline is 316.0 x 212.8 um, 1.49 wide to 1 tall, against the
specification's "about twice as wide as tall" (``make checks`` allows 1.80 to
2.20). The plan (doc/plan.rst, partition floorplan) kept a 36 um middle band
between the two macro rows for the read tree and the write bus, and reckoned
that a 2:1 outline at 53% leaves too little for it. This trial tests that
reckoning: the committed partition netlist and scripts, with only the middle
band narrowed, each into a build folder of its own, through detailed
routing::

   make route-partition PARTITION_RESULTS=build/aspect18 PARTITION_NETLIST=build/psb_partition/synth.v MIDDLE_BAND=17.3
   make route-partition PARTITION_RESULTS=build/aspect20 PARTITION_NETLIST=build/psb_partition/synth.v MIDDLE_BAND=7.4

Figures are the flow's own, on its extraction; neither trial was run through
sign-off.

.. list-table::
   :header-rows: 1

   * - Middle band
     - Core (um)
     - Aspect (die)
     - Setup WNS SS, placement / tree / route (ps)
     - Hold WNS FF, route (ps)
     - Hold cells
     - Register insertion SS (ps)
     - Skew SS (ps)
     - Overflow, route
   * - 36 um (committed, run 012)
     - 313.85 x 210.60
     - 1.49
     - +35.5 / +56.9 / +88.9
     - +7.8
     - 6.5%
     - 237.2 to 260.4
     - 22.1
     - 1 track
   * - 17.3 um
     - 344.47 x 191.97
     - 1.79
     - -118.5 / +66.3 / +75.2
     - +11.5
     - 6.8%
     - 240.0 to 286.1
     - 44.4
     - 2 tracks
   * - 7.4 um
     - 363.20 x 181.98
     - 1.98
     - -307.8 / +18.3 / +28.9
     - +7.9
     - 7.7%
     - 349.0 to 415.3
     - 64.6
     - 1 track

Both trials routed with no router violation, so the plan's reason for the
36 um band does not hold: the read tree and write bus fit a band of 17 um,
and even one of 7 um, at the cost of placement slack that the tree stage's
repair recovers. The near-2:1 trial pays in its clock tree: 100 to 155 ps
more insertion at the registers, which with the top's 170 to 196 ps to the
partition pins would exceed the 600 ps limit, and three times the skew. An
outline of about 1.85 (a middle band near 14 um, just inside the check's
1.80) looks like the next candidate.

Not done: adopting a new outline changes the top's die (about 410 x 820 um),
its bump rows and columns and its grid's middle line, the partitions' views,
and needs both levels' whole sign-off runs again. That did not fit this
session after the top's whole run, so the aspect stays open in
``signoff/pending`` with these figures.
