023: closing sign-off from a clean checkout
===========================================

``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=023`` in a clean clone of
commit ``4ed8faf``, with an empty build folder. It rebuilt both
levels from RTL to GDS with the ECO stage, wrote the hand-off, ran the
sign-off command on the partition, the partition's DR-10 feed and the top,
and then the project's own checks, and recorded the figures in
``runs/signoff.csv``.

Two attempts came first, and both stopped:

- At ``2083d9c`` make stopped before the hand-off, since no rule named the
  top's ``final.spef``, which the hand-off's checks read (fixed in
  ``c3dacd5``, make files only).
- At ``c3dacd5`` the partition passed (setup +44.6 ps, hold +8.0 ps, 28
  checks), and the top failed ``electrical``: 68 pins over the 320 ps slew
  limit, the worst ``u_partition1/ch1_cmd[3]`` into the top's port buffer
  ``output750`` at 462 ps. With the cells between the split pair rows, some
  command outputs crossed half the partition on one buffer, and the
  partition's own check does not limit its output ports. The flow's own
  report had shown the same pins (``6_final_electrical.rpt``, 464 ps) and had
  not been read. The run was stopped during the top's DRC. The partition's
  constraints now limit every output to 250 ps, so its repair buffers them,
  and the top's ECO puts a port buffer after any hold cell that drives an
  output port, which the 40 ps output margin had left on three
  ``host_cpl_data`` bits at 334 ps (``4ed8faf``).

The run passed (make's exit status 0, 112 minutes)::

   SIGNOFF PASS psb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PARTIAL psb_partition_feed (not signed off): 1 passed (ir), the DR-10 configuration
   SIGNOFF PASS laumontite_psb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: PASS      clock report: PASS      checks: PASS
   scan shift: 12 and 64 chains pass      xprop: rtl_top, rtl_partition, netlist_partition PASS

The die-area goals of the locked limits pass at both levels (``goals``).

Against run 020
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 020
     - run 023
   * - partition setup at SS / hold at FF (sign-off)
     - +30.0 / +7.6 ps
     - +43.4 / +1.7 ps
   * - top setup at SS / hold at FF (sign-off)
     - +10.2 / +7.3 ps
     - +32.0 / +6.8 ps
   * - flat setup at SS / hold at FF
     - +6.5 / +7.3 ps
     - +36.2 ps / +6.1 ps (est.)
   * - top IR drop VDD / VSS (est.)
     - 1.91% / 1.998%
     - 1.34% / 1.34%
   * - partition fed under the top's straps, DR-10 (est.)
     - 0.76%
     - VDD 0.78%, VSS 0.75%
   * - both levels, VDD / VSS (est.)
     - 2.67% / 2.75%
     - 2.12% / 2.09%
   * - partition IR fed at every M6 pin (est.)
     - 0.28%
     - 0.31%
   * - insertion at SS: partition, top, flat
     - 341.0, 560.3, 560.3 ps
     - 339.1, 536.3, 543.7 ps
   * - skew at SS: partition, top, flat
     - 31.2, 50.4, 64.9 ps
     - 34.3, 46.2, 52.2 ps
   * - hold cells: partition, top, flat
     - 8.32%, 6.74%, 7.83%
     - 9.12%, 6.14%, 8.25%
   * - power, partition / top (est.)
     - 124.12 / 513.75 mW
     - 124.32 / 513.38 mW
   * - die area, partition / top
     - 67,290 / 341,817 um2
     - 67,290 / 341,817 um2

Hold at FF
----------

Setup gained at both levels, but hold at FF is thinner than in run 020. The
worst paths, from the sign-off reports (``timing/func/FF/hold.rpt``)::

   psb_partition  wr_data[11] -> u_write_path.write_data[11]      +1.7 ps  (run 020: +7.6)
   laumontite_psb apb_paddr[3] -> u_apb_bridge.address[3]          +6.8 ps  (run 020: +7.3)
   flat           u_partition2/u_write_path.write_data[222] -> g_pair[0] SRAM  +6.1 ps  (est.)

The partition's west-edge inputs keep the -30 ps minimum of their budget,
and its hold repair gave them 5 ps in the flow's own view, which read +4.6 ps
after the ECO where sign-off reads +1.7 ps. The APB inputs at the top have no
extra port margin, only the repair's 5 ps. Run 022's trial of the split rows
had +8.0 ps in the partition before its outputs got their slew limit. The
aim of holding FF hold at run 020's figures while setup gained was missed by
5.9 ps in the partition, 0.5 ps at the top and 1.2 ps flat (est.); a next round
should give the partition's west inputs and the APB inputs a margin that
covers the gap between the flow's view and sign-off's.

ECO stage
---------

The flow's figures before and after each ECO stage (``reports/5_1_eco_*``):

.. list-table::
   :header-rows: 1

   * - level
     - hold cells stepped down
     - slew repair
     - setup at SS / hold at FF, before and after
   * - partition
     - none (no hold cell on a path under 40 ps had room)
     - 4 cells resized, 10 buffers, 34 nets routed again
     - +42.9 / +4.6 ps, unchanged
   * - top
     - none (setup +30.3 ps, at the 30 ps target)
     - ``hold9366`` at 323.8 ps into a port: port buffers after the hold cells
       on ports, 5 cells in all, 10 nets routed again
     - +30.3 / +7.6 ps, unchanged

Both rounds routed with no router violation. On run 020's routed top, where
setup was short, the same stage stepped down 128 hold cells (run 021).

What was not run
----------------

The DRC check ran on 137 of 684 windows of the
partition and 706 of 3,526 of the top, as the command draws
them; the other windows were not run. ASAP7 has no LVS deck: the command
traced metal and vias to the cells' pins and extracted no device, and at the
top it traced the partitions to their pins without checking inside. The
latency checkers of P1 and P9 are in ``make test``, not in this run.
