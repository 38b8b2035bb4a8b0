028: release 1.1 rebuilt, hand-off digests
==========================================

No record of release 1.1 gave the checksums of its hand-off files, so the
release was built again before the ECO started from it. ``make signoff`` ran
in a clean clone of commit ``a4fec74``, whose layout inputs are those of
``65f0e15`` (tag ``v1.1``), from an empty build folder. It built both levels
to GDS, the views and the whole hand-off. The sign-off command was stopped
once the hand-off was complete, since release 1.1 was signed off in runs 026
and 027 and the cores were needed for the ECO.

The hand-off's digests are in ``runs/release_1.1_handoff.digests``, written
by ``scripts/handoff_digest.py``. They agree with the prefixes that a clean
build of ``a4fec74`` gave before this run:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``psb_partition/psb_partition.lef``
     - ``eb2d9ad52248...``
   * - ``psb_partition/psb_partition.v``
     - ``700fb00490d0...``
   * - ``laumontite_psb/laumontite_psb.lef``
     - ``11e9b973281b...``
   * - ``laumontite_psb/laumontite_psb.v``
     - ``3ef344e653d0...``

A GDS file holds its write time in its BGNLIB and BGNSTR records (here
2026-12-21), so its checksum changes with every build. Its digest is taken
with those times set to zero (``gds-content``); a copy rewritten with another
time gives the same digest and a copy with one byte of geometry changed does
not. All other files are digested whole, the manifest and the checksum list
aside, since they name the run and commit.

A second make was started by mistake in this build folder during the run,
with the build folder given as an absolute path. The stages' stamps hold
their inputs' paths, so it re-ran the partition's floorplan and placement
and began the clock tree before it was stopped. The files it replaced were
not kept, but the stages repeat at the pinned thread count: a second run
gave identical files, and a clock tree run from that placement gave exactly
the ``4_cts.odb`` whose checksum the released route stamp holds
(``b54aee69...``). The routed and final partition, which the hand-off reads,
were not touched.
