030: sign-off of the write-protect ECO, recorded
================================================

``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=030`` at commit
``8abb249`` in the working build of run 029, whose ECO layouts were those of
trial B. Make ran no synthesis or layout stage. It wrote the release 1.2
hand-off (manifest for run 030, commit ``8abb249``, working tree clean),
made release 1.1's views again and compared them with their digests, ran the
top's stand-in check, the sign-off command on the ECO partition, its DR-10
feed and the ECO top, then the project's own checks on the ECO's levels, and
wrote the ECO levels' figures into ``runs/signoff.csv``. The top's
configuration gained its ``report`` line (commit ``689b3c5``, the levels
check reading the ECO partition's own run) before the top's sign-off began.

Make's exit status was 0 after 95 minutes::

   hand-off digests: PASS (34 files of release 1.1 equal to run 028's)
   top unchanged: the ECO top's DEF equals release 1.1's (9396119c7221): PASS
   SIGNOFF PASS psb_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PARTIAL psb_partition_eco_feed (not signed off): 1 passed (ir), the DR-10 configuration
   SIGNOFF OPEN laumontite_psb_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   flat timing: PASS      clock report: PASS      checks: PASS
   scan shift: 12 and 64 chains pass      xprop: rtl_top, rtl_partition, netlist_partition PASS

The partition's ``frozen`` check passed on all seven items (ports, pins,
pin order, outline, clock tree, placement with the 61 swept gates excepted,
and the exception list itself), and its goals: 83 cells added (at most 100),
61 removed (61), 0 resized, 0 moved, 1,420 nets routed again (at most
1,600). The top's only open item is its ``frozen`` check, which stops on a
layout equal to its start (``signoff/pending``, run 029).

Release 1.1 and release 1.2
---------------------------

Sign-off figures of release 1.1 are run 026's (equal in run 027); the own
checks' are from the same runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 026)
     - release 1.2 (run 030)
   * - partition setup at SS / hold at SS / hold at FF
     - +43.3 / +22.2 / +6.5 ps (est.)
     - +44.4 / +22.2 / +5.9 ps (est.)
   * - top setup at SS / hold at SS / hold at FF
     - +41.4 / +21.9 / +7.0 ps
     - +41.4 / +21.9 / +7.0 ps
   * - flat setup at SS / hold at FF (``make flat-timing``)
     - +11.7 / +6.5 ps (est.)
     - +10.6 / +5.8 ps (est.)
   * - shift-mode setup at SS: partition, top, flat
     - +5,572.2, +139.8, +136.0 ps
     - +5,573.4, +139.8, +136.0 ps
   * - insertion at SS: partition, top, flat
     - 345.3, 564.0, 564.0 ps
     - 345.4, 564.0, 564.0 ps
   * - skew at SS: partition, top, flat
     - 36.3, 47.2, 47.2 ps
     - 36.4, 47.2, 47.2 ps
   * - hold cells: partition, top, flat
     - 9.68%, 5.28%, 8.39%
     - 9.67%, 5.28%, 8.39%
   * - SLVT share: partition, top, flat
     - 9.0%, 3.5%, 7.6%
     - 9.2%, 3.5%, 7.7%
   * - IR drop: partition (all M6 pins), partition fed under the top's straps (DR-10), top VDD / VSS (est.)
     - 0.34%, 0.78% / 0.75%, 1.34% / 1.34%
     - 0.34%, 0.78% / 0.75%, 1.34% / 1.34%
   * - power, partition / top (est.)
     - 124.33 / 513.68 mW
     - 124.33 / 513.69 mW
   * - die area, partition / top
     - 67,290 / 341,817 um2
     - 67,290 / 341,817 um2
   * - synthesized cells, partition / top; both levels
     - 7,660 / 13,542; 43,840
     - 7,662 / 13,542; 43,848
   * - standard-cell area, partition / top
     - 2,212 / 3,666 um2
     - 2,214 / 3,666 um2
   * - router violations; DRC in the drawn windows; LVS
     - 0; clean; clean
     - 0; clean (137 of 684 and 706 of 3,526 windows); clean
   * - bench: workload per mille, reserved slots lost
     - 1000, 0
     - 1000, 0
   * - mutants caught (the command's default draw): partition, top
     - not recorded
     - 96.7%, 93.3%

The partition lost 0.6 ps of hold at FF (+6.5 to +5.9 ps, est.), on its
write data into an SRAM: the router rewired 1,420 nets, neighbours of the
changed ones among them. Flat setup lost 1.1 ps on the same host path as
before (``host_wr_valid`` into ``u_ingress.budget[9]``); the flat port
budget counts from the mean clock arrival over both levels' registers, which
moves with the partition's rewired clock leaves. Every other figure moved by
less than 0.5% or not at all.

The figures of the ECO itself (endpoints, gates, slacks at the changed
endpoints before and after) are in run 029's record, trial B, which this run
signed off unchanged.
