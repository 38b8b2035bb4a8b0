027: release 1.1
================

``make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=027`` in a clean clone of
commit ``65f0e15``, which adds run 026's record (``runs/signoff.csv``) to the
layouts of ``e15cdc3``. The build folder was a copy of run 026's, so make ran
no synthesis or layout step. It wrote the hand-off's manifest for run 027
(commit ``65f0e15``, working tree clean, extraction by OpenROAD 26Q2), ran
the sign-off command with its release bars on the partition and the top,
the partition's DR-10 feed, and the project's own checks.

The run passed (make's exit status 0, 92 minutes)::

   SIGNOFF PASS psb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL psb_partition_feed (not signed off): 1 passed (ir), the DR-10 configuration
   SIGNOFF PASS laumontite_psb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: PASS      clock report: PASS      checks: PASS
   scan shift: 12 and 64 chains pass      xprop: rtl_top, rtl_partition, netlist_partition PASS

The ``record`` check passed at both levels (17 and 18 items within 2% of
``runs/signoff.csv``), and every figure in the two ``report.json`` files
equals run 026's, apart from the tools' run times. The figures are those of
run 026's record, ``runs/026_closing_signoff.rst``.

The DRC check ran on 137 of 684 windows of the partition and 706 of 3,526
of the top, as the command draws them; the other windows were not run.
ASAP7 has no LVS deck: the command traced metal and vias to the cells' pins
and extracted no device, and at the top it traced the partitions to their
pins without checking inside. The latency checkers of P1 and P9 are in
``make test``, not in this run.
