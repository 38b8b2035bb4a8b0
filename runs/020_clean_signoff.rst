020: make signoff from a clean checkout, both levels signed off
===============================================================

``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``2600b49`` (run 019's outline with its route-stage fixes), with
``build`` linked to an empty folder, started at 23:35 and ended at about
01:40. Both levels were built from RTL to GDS and views, to the same DEFs
as the working tree's, then:

::

   SIGNOFF PASS psb_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: bench_ingress_permille=1000 bench_reserved_slot_losses=0 bench_cycles=30378 synth_cells=7660
     die_area_um2=67290 core_area_um2=66118 cell_area_um2=2152.1 wire_length_um=6.4927e+05 power_mw=124.12
     period_ns=0.941 setup_slack_ns=0.029973 hold_slack_ns=0.007611 timed_endpoints=18038 exceptions=4

   psb_partition_feed (DR-10): PASS ir 2 of 2; drop/VDD 0.75771 % (at most 1), drop/VSS 0.75371 %

   SIGNOFF PASS laumontite_psb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_ingress_permille=1000 bench_reserved_slot_losses=0 bench_cycles=30378 synth_cells=13250
     die_area_um2=3.4182e+05 core_area_um2=3.3913e+05 cell_area_um2=3922.4 wire_length_um=4.4219e+05
     power_mw=513.75 period_ns=0.941 setup_slack_ns=0.010152 hold_slack_ns=0.007286 timed_endpoints=26768
     exceptions=16 excepted_endpoints=592 max_delays_ns=0.941

Excerpts of the top's run:

::

   PASS  ir           2 of 2 items passed
         drop/VDD 1.9129 % (at most 2), 13.4 mV at u_partition0 (225.639, 709.34)
         drop/VSS 1.9981 % (at most 2), 14 mV at u_partition1 (225.639, 507.164)
   PASS  drc          3 of 3 items passed, 3702 s
         note: the deck ran on 706 of the die's 3526 windows; --seed draws others
         note: 357181 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  levels       1 of 1 items passed       all_levels_cells=43548
   PASS  goals        2 of 2 items passed
   slack: setup SS +10.2 ps, hold SS +20.9 ps, hold FF +7.3 ps; shift setup SS +166.9 ps
   clocks: latency 496.8 ps at SS, skew 26.7 ps (the top's own registers)
   power: 513.75 mW, each psb_partition with the 124.1 mW of its own run

The partition's ir check, fed at every M6 pin, read 0.28%; its drc ran on
137 of 684 windows. The figures of both runs went to ``runs/signoff.csv``
(16 for the top, 15 for the partition), copied from the clone.

The project's own checks then ran in the same make call (``make
flat-timing clock-report checks scan-sim xprop``), and all passed; the
make call ended with status 0::

   flat timing: PASS (4 passed, 0 failed)   func SS setup +6.5 ps, func FF hold +7.3 ps, 1948/1948 boundary paths
   clock report: PASS (6 passed, 0 failed)  insertion 560.3 ps (SS), skew 31.2 / 50.4 / 64.9 ps, hold cells 8.32% / 6.74% / 7.83%
   checks: PASS                             SLVT, aspect 1.87, channels 11.982 um, chains, power sources
   scan shift psb_partition: 12 passed, 0 failed; laumontite_psb: 64 passed, 0 failed
   XPROP laumontite_psb: 72 samples after reset, 0 unknown; psb_partition: 43, 0 unknown (RTL and netlist)

Only the top's VSS drop is at its limit (1.998% against 2.0%); see the
README's open list.
