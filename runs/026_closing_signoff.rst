026: sign-off with the flow's extraction equal to sign-off's
============================================================

``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=026`` in a clean clone of
commit ``e15cdc3``, whose build folder was a copy of run 025's trial B. The
committed settings equal the trial's, so make ran no synthesis or layout
step; it wrote the hand-off's manifest for run 026, ran the sign-off command
on the partition, the partition's DR-10 feed and the top, then the
project's own checks, and recorded the figures in ``runs/signoff.csv``.

The run passed (make's exit status 0, 98 minutes)::

   SIGNOFF PASS psb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PARTIAL psb_partition_feed (not signed off): 1 passed (ir), the DR-10 configuration
   SIGNOFF PASS laumontite_psb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: PASS      clock report: PASS      checks: PASS
   scan shift: 12 and 64 chains pass      xprop: rtl_top, rtl_partition, netlist_partition PASS

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (runs 023 and 024)
     - run 026
   * - partition setup at SS / hold at SS / hold at FF (sign-off)
     - +43.4 / +24.4 / +1.7 ps
     - +43.3 / +22.2 / +6.5 ps (est.)
   * - top setup at SS / hold at SS / hold at FF (sign-off)
     - +32.0 / +22.0 / +6.8 ps
     - +41.4 / +21.9 / +7.0 ps
   * - flat setup at SS / hold at FF (``make flat-timing``)
     - +36.2 / +6.1 ps (est.), on the flow's extraction; +37.4 / +2.7 ps (est.) on sign-off's
     - +11.7 / +6.5 ps (est.), on the same extraction as sign-off's
   * - shift-mode setup at SS: partition, top, flat
     - +5,573.3, +145.1, +127.3 ps
     - +5,572.2, +139.8, +136.0 ps
   * - insertion at SS: partition, top, flat
     - 339.1, 536.3, 543.7 ps
     - 345.3, 564.0, 564.0 ps
   * - skew at SS: partition, top, flat
     - 34.3, 46.2, 52.2 ps
     - 36.3, 47.2, 47.2 ps
   * - hold cells: partition, top, flat
     - 9.12%, 6.14%, 8.25%
     - 9.68%, 5.28%, 8.39%
   * - top IR drop VDD / VSS (est.)
     - 1.34% / 1.34%
     - 1.34% / 1.34%
   * - partition fed under the top's straps, DR-10 (est.)
     - VDD 0.78%, VSS 0.75%
     - VDD 0.78%, VSS 0.75%
   * - both levels, VDD / VSS (est.)
     - 2.12% / 2.09%
     - 2.12% / 2.09%
   * - power, partition / top (est.)
     - 124.32 / 513.38 mW
     - 124.33 / 513.68 mW

The worst paths, from the sign-off reports (``timing/func/*/``)::

   psb_partition  SS setup  wr_beat[0] -> u_write_path.beat_pair[4]                 +43.3 ps
   psb_partition  FF hold   u_write_path.write_data[165] -> g_pair[0] SRAM          +6.5 ps  (est.)
   laumontite_psb SS setup  host_wr_valid -> u_ingress.budget[9]                    +41.4 ps
   laumontite_psb FF hold   u_ingress.wr_data[79] -> u_ingress.wr_data[254]          +7.0 ps

The flow's own reports read the same to within 1.6 ps, since its
parasitics are now those of sign-off. The top's worst setup path is also
the worst flat one, at +11.7 ps: flat timing counts the host inputs' budget
from the mean arrival of every register in the block, and the top's tree
clocks the partitions' registers 10 to 30 ps after its own, so that mean
lies later than the one the top's sign-off counts from.

The top was laid out again, since its floorplan and placement read the
partition's views, and the pin placer moved 430 of its 1,335 pins (the
host, APB, reset and test pins on the west edge, and some tied command bits
of channels 4, 6 and 7 on the east edge) by up to 48 um, within the
stretches of the integration notes. The partition's pins did not move.

What was not run
----------------

The DRC check ran on 137 of 684 windows of the
partition and 706 of 3,526 of the top, as the command draws
them; the other windows were not run. ASAP7 has no LVS deck: the command
traced metal and vias to the cells' pins and extracted no device, and at
the top it traced the partitions to their pins without checking inside. The
latency checkers of P1 and P9 are in ``make test``, not in this run.
