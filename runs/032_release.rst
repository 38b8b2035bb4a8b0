032: release 1.2.1
==================

Release 1.2 (run 031) was not signed off at the top, and it did not build
from an empty build folder. Release 1.2.1 fixes both without touching the
design: no RTL, bench, layout script or layout changed, only the top's
sign-off configuration and make's rules (design review CR-06).

The build from an empty folder
------------------------------

In a fresh clone of ``3e4144f`` with ``build`` linked to an empty folder,
``make signoff`` stopped after 10 minutes::

   build/laumontite_psb/provisional/psb_partition.lef is missing: build the partition first (make layout-partition)
   make: *** [mk/layout_top.mk:126: build/laumontite_psb/floorplan.inputs] Error 1

The top's stages chose their partition views with a ``$(wildcard)`` when the
Makefile was read. In an empty folder the partition's LEF did not exist yet,
so they chose the provisional views, which nothing made. The partition's
views were hashed into the top's stamps but were not prerequisites, and the
top's synthesis read the partition's slow Liberty only if the file happened
to exist. Run 031 did not see this because its build folder already held
release 1.1's two layout folders.

The fix (``879a008``, ``3639f14``): the partition's LEF, Liberty and GDS are
prerequisites of every top stage that reads them, from the top's synthesis to
its GDS and views, and the view folder is ``build/psb_partition`` unless
``TOP_PARTITION_VIEWS`` is set on make's command line. In a fresh clone of
``3639f14`` with an empty build folder, ``make -n signoff`` listed the
partition's slow view (``7_views_slow``) ahead of the top's synthesis and
floorplan, and ``make signoff`` went past the top's floorplan, placement and
tree and into its route in 14 minutes, where it was stopped to start this
run. The top's synthesis there was equal to release 1.1's (``407fcc1eaa0e``).

The top's configuration
-----------------------

``signoff/laumontite_psb_eco.toml`` has no ``[frozen]`` table (``bd5979e``):
the ECO changed only the partition, so the top's layout is release 1.1's and
a frozen table compares it with itself, which the command rejects. The
``tool:`` row in ``signoff/pending`` and ``make check-top-unchanged`` went
with it. ``signoff validate`` and ``signoff run ... --only lock`` passed on
the new file. The top had no ``frozen`` figures in ``runs/signoff.csv``, so
the record did not move and no ``--record`` run was needed.

The run
-------

``make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=032`` in a clean clone of
``bbcf7bc`` with ``build`` linked to an empty folder under /var/cache
(nothing copied in), with an empty HOME and no environment but PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE.

A first attempt at ``245b805`` built both levels of release 1.1, the ECO and
every hand-off file, and then stopped at the manifest after 24 minutes::

   /bin/sh: 2: Syntax error: "(" unexpected
   make: *** [mk/handoff.mk:196: build/handoff/MANIFEST.txt] Error 2

The release text of the manifest is passed to the shell in single quotes,
and "release 1.2's" closed them. The 52 files it had made were all equal to
run 031's digests. ``bbcf7bc`` rewords the text, and the run started again
from an empty folder.

It passed, make's exit status 0, in 108 minutes (23:49 to 01:37)::

   hand-off digests: PASS (release 1.1, 34 files)
   SIGNOFF PASS psb_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL psb_partition_eco_feed (not signed off): 1 passed (ir), the DR-10 configuration
   SIGNOFF PASS laumontite_psb_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: PASS      clock report: PASS      checks: PASS
   scan shift: 12 and 64 chains pass      xprop: rtl_top, rtl_partition, netlist_partition PASS

Make's log shows the whole build from the empty folder in order: the
partition's synthesis and layout stages of release 1.1, the ECO copy, its
synthesis and both ECO rounds, the partition's slow view, the top's
synthesis, floorplan, placement, tree, route, ECO and finish, the ECO top's
stage, the views and the hand-off. The ``record`` check passed at both levels
(17 and 18 figures within 2% of run 030's), so every figure of release 1.2's
record stands for release 1.2.1 (``runs/030_eco_signoff.rst``). The top's
``frozen`` check is not applicable, as the configuration has no table.

Digests
-------

All 52 files of ``make handoff`` have the digests of run 031
(``runs/release_1.2_handoff.digests``), compared by
``scripts/handoff_digest.py``; the manifest, which names release 1.2.1 and
run 032, and the checksum list are left out, as for every release. The main
ones:

.. list-table::
   :header-rows: 1

   * - file
     - release 1.1
     - release 1.2 and 1.2.1
   * - ``psb_partition/psb_partition.lef``
     - ``eb2d9ad52248``
     - ``eb2d9ad52248``
   * - ``psb_partition/psb_partition.v``
     - ``700fb00490d0``
     - ``2f55d12c5820``
   * - ``laumontite_psb/laumontite_psb.lef``
     - ``11e9b973281b``
     - ``11e9b973281b``
   * - ``laumontite_psb/laumontite_psb.v``
     - ``3ef344e653d0``
     - ``3ef344e653d0``
   * - ``laumontite_psb/laumontite_psb_slow.spef`` (spef-content)
     - ``6892c7fd39de``
     - ``6892c7fd39de``

The top's netlist, LEF, SPEF, constraints, budgets and scan chains have
release 1.1's digests, which is the evidence that the ECO left the top's
layout as it was; its Liberty and GDS change because they hold the
partition's.

The manifest gives the working tree as dirty with one file: the Python
cache (``scripts/__pycache__``) that the scan-chain script wrote during the
run, which no file of the project ignores. No tracked file changed.

Not run
-------

The DRC check ran on 137 of 684 windows of the partition and 706 of 3,526 of
the top, as the command draws them; the other windows were not run. ASAP7
has no LVS deck: the command traced metal and vias to the cells' pins and
extracted no device, and at the top it traced the partitions to their pins
without checking inside. The flat timing of this run read the constraints
before the parasitics, as every run up to this one did, so its flat setup
at SS is again +10.6 ps; read the other way, release 1.2's layouts give
+32.4 ps (run 033).
