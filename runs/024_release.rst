024: release 1.0
================

``make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=024`` in a clean clone of
commit ``f8ba8a4``, whose build folder was a copy of run 023's. The layout
inputs had not changed since run 023 (the later commits touch records and
documents only), so make ran no synthesis or layout step. It wrote the
hand-off's manifest for run 024, ran the sign-off command with its release
bars on the partition and the top, the partition's DR-10 feed, and the
project's own checks.

The run passed (make's exit status 0, 91 minutes)::

   SIGNOFF PASS psb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL psb_partition_feed (not signed off): 1 passed (ir), the DR-10 configuration
   SIGNOFF PASS laumontite_psb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: PASS      clock report: PASS      checks: PASS
   scan shift: 12 and 64 chains pass      xprop: rtl_top, rtl_partition, netlist_partition PASS

With ``--release`` the command fails on any open item and compares the
run's main figures with ``runs/signoff.csv`` (``record``, within 2%; a slack
within 2% of the period). Both levels passed it: every figure in the two
``report.json`` files equals run 023's, apart from the tools' run times. The
record itself stays as run 023 wrote it, since the command refuses
``--record`` together with ``--release`` ("CI and releases compare figures
with the record; write it in a run of your own").

The hand-off in ``build/handoff`` names run 024 and commit ``f8ba8a4`` in
its manifest.

Extraction probe
----------------

The partition's hold at FF read +4.6 ps in the flow's own view after the ECO
and +1.7 ps in sign-off (run 023). We timed the partition's final database
at FF in the router's timer, one corner loaded, the constraints read again
after the parasitics, with each of the two extractions:

.. list-table::
   :header-rows: 1

   * - parasitics
     - worst hold at FF
     - endpoint
   * - the flow's ``final.spef``, slow and fast loaded
     - +4.7 ps
     - ``u_write_path.write_data[152]``
   * - the same, ``read_spef -corner`` for each corner
     - +4.7 ps
     - ``u_write_path.write_data[152]``
   * - the flow's ``final.spef``, fast alone
     - +4.1 ps
     - ``u_write_path.write_data[152]``
   * - the sign-off command's ``parasitics/FF.spef``, fast alone
     - +0.6 ps
     - ``u_write_path.write_data[11]``
   * - sign-off itself
     - +1.7 ps
     - ``u_write_path.write_data[11]``

Reading the parasitics once for all corners or once a corner made no
difference here, since the kit has one set of extraction rules. The gap is
the extraction. Over the first 401 nets of the flow's file, the router's
extractor gives 14% more capacitance and 4% less resistance than the
sign-off command's. The sign-off parasitics come from OpenROAD's extractor
with the kit's rules and the cuts' resistance set from the kit's wire
values, while the router's extractor ignores the cuts' resistance (setting
it on the technology changed nothing in its output). OpenROAD's extractor,
run by our own script on the partition's and the top's final DEF with the
cut resistance from the kit's ``setRC.tcl``, wrote files equal to the
sign-off command's, apart from the date line.

The project's flat-timing session with the sign-off command's parasitics in
place of the flow's, functional mode at FF:

.. list-table::
   :header-rows: 1

   * - parasitics
     - hold at FF
     - worst path
   * - the flow's (``make flat-timing``, run 023)
     - +6.1 ps (est.)
     - ``u_partitionK/u_write_path.write_data[222]`` into ``g_pair[0]`` SRAM
   * - the sign-off command's
     - +2.7 ps (est.)
     - the same

With the sign-off parasitics, setup at SS reads +37.4 ps (flow's +36.2 ps),
shift-mode setup at SS +144.6 ps (+127.3 ps), and hold at SS +21.9 ps
(+20.0 ps); no path failed in either mode. The
partition's Liberty views, which the top's sign-off reads, and the hand-off
SPEF come from the same extraction as the flow's reports, so they share the
optimism. Nothing in release 1.0 was rebuilt with the other extraction.

What was not run
----------------

The DRC check ran on 137 of 684 windows of the partition and
706 of 3,526 of the top, as the command draws them; the other windows
were not run. ASAP7 has no LVS deck: the command traced metal and vias to
the cells' pins and extracted no device, and at the top it traced the
partitions to their pins without checking inside. The latency checkers of
P1 and P9 are in ``make test``, not in this run. The probe timed the
partition alone in the functional mode at FF only.
