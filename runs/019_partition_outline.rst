019: partition outline 1.87 to 1, the top rebuilt around it
============================================================

Run 018's trials showed that the partition's middle band need not be 36 um.
This run adopts a 13 um band (``MIDDLE_BAND``), which gives an outline inside
the specification's "about twice as wide as tall" (1.80 to 2.20 in
``make checks``), and takes the top through its floorplan, grid, bumps and
layout again.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Figure (flow's own, SS unless named)
     - 36 um band (run 012)
     - 13 um band
   * - outline
     - 316.0 x 212.8 um, 1.49
     - 354.5 x 189.8 um, 1.87
   * - utilization at the floorplan
     - 53.3%
     - 53.0%
   * - setup WNS, placement / tree / final
     - +35.5 / +56.9 / +88.7 ps
     - -106.8 / +12.1 / +38.4 ps
   * - hold WNS at FF, final
     - +7.8 ps
     - +8.1 ps
   * - register insertion, skew
     - 237.2 to 260.4 ps, 22.1 ps
     - 304.5 to 349.1 ps, 42.0 ps
   * - hold cells
     - 6.5%
     - 8.4%
   * - power (sign-off, workload)
     - 123.8 mW
     - 124.1 mW

Top
---

The top's floorplan takes its size from the partition's LEF: 421.3 x
811.4 um (was 378.4 x 902.9 um), with 11.98 um channels. Two scripts had
numbers that only fitted the old die, and were made general:

- ``bumps.tcl`` now places the bump grid from the partitions' middle line
  (a VDD column 12.5 um west of it, a VSS column 12.5 um east, as run 016
  chose) out to the die's edges, and the rows from the south edge up, as far
  as a whole 16 um pad fits; the dense columns are those over the west strip
  and the two beside the middle line. On run 016's die it gives the same
  columns within 0.12 um.
- ``pdn.tcl`` starts the M9 pairs with the net whose column lies furthest
  west (here VDD at x = 13.1 um).

With the middle line at x = 225.6 um, the VDD columns fall at 13.1 + 50k um,
and the last one that fits (363.1 um) left 53.8 um to the east edge, over the
grid's own rule of one pitch. The east column for the channel-port buffers
is therefore 18.4 um wide (was 14 um), so that a VDD column at 413.1 um fits.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own, SS unless named)
     - run 017's layout
     - this run
   * - setup WNS, placement / tree / final
     - -35.7 / +10.9 / +37.8 ps
     - -60.1 / +11.2 / +2.8 ps
   * - hold WNS at FF, final
     - +7.3 ps
     - +7.5 ps
   * - hold cells
     - 6.1%
     - 6.6%
   * - register insertion (top), SRAM insertion
     - 450.6 to 465.7 ps, 500.6 to 503.3 ps
     - 506.4 to 557.3 ps, 569.3 to 584.5 ps
   * - bumps
     - 162 VDD, 180 VSS
     - 176 VDD, 160 VSS

The final setup path is ``host_cpl_ready`` into the completion queue, whose
three hold buffers (191 ps) come from the 20 ps of extra hold margin that run
017 gave the core clock's input ports.

Own checks on this layout (``make checks flat-timing clock-report``): the
partition's aspect passes (1.87), the channels are 11.982 um and plain, SLVT
is 6.3% / 2.7% / 5.3%; flat timing passes in both modes at both corners
(setup +5.0 ps at SS, hold +7.5 ps at FF); the clock report passes, with
584.5 ps insertion at the top's SRAMs (limit 600), 67.4 ps of skew at the
top and 78.9 ps flat (limits 80 and 100), and 7.8% hold cells flat. The
chain check first reported three partition chains broken at a CKINVDCx16
that timing repair had put on them; the check now passes clock buffers and
inverters too, and passes.

Sign-off checks on this layout, each with ``--only`` before the whole run
(run 020)::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed      VDD 10.4 mV (1.49%), VSS 10.5 mV (1.50%),
                                              but with the partitions at 0 W: see below
   psb_partition_feed (DR-10, 350 VDD and 385 VSS points under the top's M7 straps):
   PASS  ir           2 of 2 items passed      VDD 5.30 mV, VSS 5.28 mV (0.76%)
   psb_partition --only power: 124.12 mW

A clean clone of this run's commit built both levels to the same DEFs, byte
for byte (MD5 4ade956b... for the partition, 9a439da2... for the top).

Partition electrical, and the layouts of record
-----------------------------------------------

The first whole run of this outline from a clean checkout (``make signoff``
at ``9f5f822``) built both levels to the same DEFs as above, and the
partition's run then failed electrical::

   fail slew/func/SS: 12 pins over; worst hold13307/Y 0.4571 ns (at most 0.32), hold13639/Y 0.4169 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: prog_valid[0], prog_valid[1]

(the flow's own final report had listed the same eight hold cells). The
run was stopped in the top's run, after lock, size, coverage, design,
structure, placement, crossings, equiv, grid, bench, rtl, parasitics,
electrical, slack, corners, exceptions, clocks, constrained, sdc, macros,
gatesim and power had passed there. Three changes to the partition's route
stage followed, each checked with the partition's own sign-off
``--only electrical,slack``:

- after the routed hold repair, repair_design buffers the nets of weak hold
  cells, with the hold cells kept as they are; this cleared the twelve
  slews;
- after setup repair at global route, the ports whose buffer repair had
  taken out get one back (``flow/psb_partition/port_buffers.tcl``: here
  ``prog_valid[0]`` and ``prog_valid[1]``), and setup repair runs again
  without removing buffers; put back after the hold repair instead, the
  buffers had left +1.2 ps of setup on the path into the ``prog`` clock gate;
- the test ports' nets (``scan_en``, ``test_mode``) are repaired with the
  case analysis lifted, as at the top, since sign-off then found ten scan
  enable pins at up to 367 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - partition
     - top
   * - setup WNS at SS, flow / sign-off
     - +25.4 / +30.0 ps
     - +10.0 / +10.2 ps
   * - hold WNS at FF, flow / sign-off
     - +7.9 / +7.6 ps
     - +7.3 / +7.3 ps
   * - sign-off electrical
     - 13 of 13
     - 13 of 13
   * - register insertion at SS, skew
     - 299.2 to 351.8 ps, 49.5 ps
     - 503.5 to 533.2 ps, 28.1 ps; SRAMs 558.3 to 560.3 ps
   * - hold cells
     - 8.3%
     - 6.7%
   * - global-route overflow at the end, router violations
     - 1 track, 0
     - 2 tracks, 0

Own checks on these layouts: flat timing passes in both modes at both
corners (setup +6.5 ps at SS, hold +7.3 ps at FF, 1,948 boundary paths);
the clock report passes (insertion 560.3 ps at SS, skew 50.4 ps at the top
and 64.9 ps flat, hold cells 7.8% flat); SLVT 6.4%, 3.4% and 5.6%; the
partition's aspect 1.87; channels 11.982 um and plain; 12 and 64 chains of
at most 356 flops; the power sources equal the floorplan's. The whole run
of these layouts from a clean checkout is run 020.

Correction: the ir figures above
--------------------------------

The top's ``--only ir`` run above gave each partition 0 W: the partition's
power had come from a ``--only power`` run, and sign-off takes a hardened
block's power from its own whole run only, so its input file lists
``"u_partition0" "0.0"``. The commit that brought the bump grid
(``ea346e1``) quotes that 1.49%. With the partitions' 124.1 mW counted, in
the whole run of run 020, the top reads VDD 1.91% (13.4 mV) and VSS 2.00%
(1.998%, 14.0 mV at u_partition1's middle line) against 2.0%: a pass with
no margin. Run 016's figures (1.74%, 1.69%) did count the partitions, from
run 015's whole run.
