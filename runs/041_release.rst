041: release 1.4, the clean-checkout release run
================================================

``make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=041`` in a clean clone of
``bfaf77b`` with ``build`` linked to an empty folder under /var/cache
(nothing copied in), with an empty HOME and no environment but PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE, and the command on its default 12 cores.
An equivalence job for the top (``make equivalence-top``) ran beside it on
four threads for its first half.

It passed, make's exit status 0, in 49 minutes (00:38 to 01:27)::

   hand-off digests: PASS (both LEF files equal to release 1.2.1's)
   SIGNOFF PASS psb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL psb_partition_feed (not signed off): 1 passed (ir), the DR-10 configuration
   SIGNOFF PASS laumontite_psb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: PASS (4 sessions)      clock report: PASS (6)      checks: PASS
   scan shift: 12 and 64 chains pass   xprop: rtl_top, rtl_partition, netlist_partition PASS

The ``record`` check, not applicable in run 040, passed at both levels
(17 and 18 items) against the figures that run 040 wrote.

The hand-off
------------

All 52 hand-off files (the manifest aside) have the digests of run 040's
hand-off: the clean build gave the same layouts, views, parasitics and
reports, and both levels' final DEF, the top's netlist and both LEF files
are byte-equal to those of run 040's build folder. The checksums are in
``runs/release_1.4_handoff.digests`` (``scripts/handoff_digest.py``).
Against release 1.3's digests the partition's 17 files are all the same,
and of the top's and the reports' files 30 differ, the top's LEF aside,
which keeps release 1.2.1's digest (``11e9b973281b``).

The figures are run 040's (``runs/040_record.rst``, with release 1.3's
beside them and the band of each instance at SS and FF).

Not run: DRC on the windows that the command does not draw (706 of 3,526 at
the top, 137 of 684 in the partition); LVS beyond the command's trace, as
ASAP7 has no deck. The top's own equivalence proof was inconclusive
(``make equivalence-top``, README Open).
