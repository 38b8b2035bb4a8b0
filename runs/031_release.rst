031: release 1.2
================

``make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=031`` in a clean clone of
commit ``202e14d``, which adds run 030's record (``runs/signoff.csv``). The
build folder held only release 1.1's two layout folders (``psb_partition``
and ``laumontite_psb``, as runs 028 to 030 built them), so this run made the
ECO itself: the ECO copy of the RTL, its synthesis, the patch, both partition
rounds, the views and GDS, and the top's stage.

Make's log names the layout stages it ran: ``1_function``, ``2_fix`` and
``7_views_*`` of ``build/psb_partition_eco`` and ``1_views`` and
``7_views_*`` of ``build/laumontite_psb_eco``. No floorplan, placement, tree,
route, ECO or finish stage of either released level ran (review row CR-04).
The ECO came out as in run 030: all 34 files of the two levels' hand-off
folders are equal to run 030's, the SPEF files apart from their extraction
time (``runs/release_1.2_handoff.digests``).

This run does not show that release 1.2 builds from an empty build folder,
and it does not: in a fresh clone of ``3e4144f`` with ``build`` linked to
an empty folder, ``make signoff`` stopped after 10 minutes with exit status
2 (``build/laumontite_psb/provisional/psb_partition.lef is missing: build
the partition first``), since the top's view choice was made when the
Makefile was read, before the partition's views existed. Release 1.2.1
(run 032) fixes the make rules and drops the top's ``[frozen]`` table
(design review CR-06); release 1.2 is not signed off at the top.

The run took 103 minutes. Make's exit status was 2, because the sign-off
command's verdict on the top under the release bars is FAIL, on its
``frozen`` check alone::

   hand-off digests: PASS (release 1.1, 34 files)
   top unchanged: the ECO top's DEF equals release 1.1's (9396119c7221): PASS
   SIGNOFF PASS psb_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL psb_partition_eco_feed (not signed off): 1 passed (ir), the DR-10 configuration
   SIGNOFF FAIL laumontite_psb_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
   flat timing: PASS      clock report: PASS      checks: PASS
   scan shift: 12 and 64 chains pass      xprop: rtl_top, rtl_partition, netlist_partition PASS

With the release bars a pending row is not accepted, so the top's
``frozen`` check, which stops on a layout equal to its start
(``signoff/pending``, a fault of the command, run 029), fails the top. Every
other check of the top passed, its stand-in (``make check-top-unchanged``)
passed, and the ``record`` check passed at both levels (17 and 18 figures
within 2% of run 030's). The partition passed with its ``frozen`` check and
goals judged.

Checksums
---------

``runs/release_1.1_handoff.digests`` (run 028) and
``runs/release_1.2_handoff.digests`` (this run) give the SHA-256 of every
hand-off file of both releases; a GDS file is digested with its write times
set to zero and a SPEF file without its ``*DATE`` line, since both change
with every build. The main files:

.. list-table::
   :header-rows: 1

   * - file
     - release 1.1
     - release 1.2
   * - ``psb_partition/psb_partition.lef``
     - ``eb2d9ad52248``
     - ``eb2d9ad52248`` (equal)
   * - ``psb_partition/psb_partition.v``
     - ``700fb00490d0``
     - ``2f55d12c5820``
   * - ``psb_partition/psb_partition.gds`` (gds-content)
     - ``c2f77dcbd36a``
     - ``a28d0cd56d60``
   * - ``psb_partition/psb_partition.odb``
     - ``1497ce5d5e46``
     - ``12a625133626``
   * - ``laumontite_psb/laumontite_psb.lef``
     - ``11e9b973281b``
     - ``11e9b973281b`` (equal)
   * - ``laumontite_psb/laumontite_psb.v``
     - ``3ef344e653d0``
     - ``3ef344e653d0`` (equal)
   * - ``laumontite_psb/laumontite_psb.gds`` (gds-content)
     - ``9778c3faed92``
     - ``d4368e84b546``
   * - ``laumontite_psb/laumontite_psb.odb``
     - ``ab60b6d46bae``
     - ``622fc5647f87``

Of the 52 files, release 1.2 keeps release 1.1's both LEF files, the top's
netlist and SPEF, both levels' hand-off constraints, budgets, scan chains and
constraint checks, and the top's own clock report. It changes the partition's
netlist, database, GDS, Liberty and SPEF, the top's Liberty (it holds the
partition's arcs), the top's GDS (it holds the partition's GDS), the flat
and partition reports, and the top's database file, whose DEF is equal to
release 1.1's byte for byte: the ECO stage's session wrote it anew.

Figures of both releases for every target are in run 030's record, which
this run repeated (the ``record`` check compared them within 2%).

The DRC check ran on 137 of 684 windows of the partition and 706 of 3,526
of the top, as the command draws them; the other windows were not run.
ASAP7 has no LVS deck: the command traced metal and vias to the cells' pins
and extracted no device, and at the top it traced the partitions to their
pins without checking inside. ``make check-released`` at this commit
compares SPEF files whole, including their extraction time, so it passes
here, where release 1.1's layouts were copied, and would fail on a rebuild
of release 1.1 from an empty build folder; commit ``2dfb605`` compares them
without that line.
