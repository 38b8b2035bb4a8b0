039: release 1.3, the clean-checkout release run
================================================

``make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=039`` in a clean clone of
``5226983`` with ``build`` linked to an empty folder under /var/cache
(nothing copied in), with an empty HOME and no environment but PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE, and the command on its default 12 cores.

A first attempt at ``bb9b60c`` started beside run 038 and was stopped by hand
after 55 minutes, with both levels built, the hand-off written and the
partition signed off (SIGNOFF PASS, 29 passed): ``runs/signoff.csv`` at that
commit still held the top's figures of run 035's layouts (setup +41.5 ps
against +34.8 ps now), so the top's ``record`` check would have failed. The
run started again at ``5226983``, which holds run 038's record, from an
empty folder.

It passed, make's exit status 0, in 106 minutes (07:03 to 08:49)::

   hand-off digests: PASS (both LEF files equal to release 1.2.1's)
   SIGNOFF PASS psb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL psb_partition_feed (not signed off): 1 passed (ir), the DR-10 configuration
   SIGNOFF PASS laumontite_psb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: PASS (4 sessions)      clock report: PASS (6)      checks: PASS
   scan shift: 12 and 64 chains pass   xprop: rtl_top, rtl_partition, netlist_partition PASS

The ``record`` check, not applicable in run 038, passed at both levels here.

The hand-off
------------

All 52 hand-off files (the manifest aside) have the digests of run 038's
hand-off, which was made from run 037's working layouts: the clean build
gave the same layouts, views, parasitics and reports. Their checksums are in
``runs/release_1.3_handoff.digests`` (``scripts/handoff_digest.py``). Both
LEF files have release 1.2.1's digests (``eb2d9ad52248`` partition,
``11e9b973281b`` top).

The figures are run 038's (``runs/038_record.rst``, with release 1.2.1's
beside them and the band of each instance at SS and FF); the ``record``
check of this run found them within 2% at both levels. The stability sets
are run 037's. The spare cells by cluster are in ``doc/integration.rst``.

Not run: DRC on the windows that the command does not draw (137 of 684 in
the partition and 706 of 3,526 at the top were drawn); LVS beyond the
command's trace, as ASAP7 has no deck.
