022: partition floorplan, the pair rows split around the cells
===============================================================

Since run 019 the partition is 354.5 x 189.8 um with a 13 um middle band.
Its two rows of six bank pairs start at the west edge and end at
x = 222.7 um, so the east 130 um of the core is left to the cells alone. In
the placement of record they do not use it: the gearboxes and the channel
side of the sequencers form one cluster at x = 220 to 260 um (3,400 cells),
the rest lines the middle band, and 305 of the 2,725 registers sit in the
3.24 um rows beyond the macro rows, which are kept for the macros' clock
buffers. The clock gates' groups therefore reach across the partition. At the
clock tree, for example, the 57 registers behind
``u_sequencer1.u_record_gate`` lie between x = 51 and 256 um and y = 2 and
189 um, and those behind ``u_gearbox0.u_buffer1_gate`` between y = 2 and
187 um. The tree reaches the gates early and then spends four more levels
under each of them::

   [WARNING CTS-0927] core_clk reaches a clock gate or divider 197.4 ps before its last register.
   [INFO CTS-0102]  Path depth 8 - 11
   slow   registers 2725 pins: late insertion 325.6 to 351.3 ps, midpoints 303.7 to 328.3 (mean 315.0, skew 24.6 ps)

This run tried two arrangements of the same pairs that give the cells a
compact area where the data flow wants them. The outline, the pins, the
rows' heights and orientations, the pin gap, the halos and the M5 and M6
grid settings stay as they are. A new floorplan setting, ``LOGIC_BLOCK``,
says where the block of standard cells stands beside the pair rows:

- ``east``: the layout of record, pairs from the west edge;
- ``west``: the rows stand against the 20 um east column (x = 111.8 to
  333.2 um), so that the cells gather beside the host pins and the clock
  pin;
- ``middle``: each row is split into two halves of three abutting pairs,
  at x = 1.1 to 111.8 um and 222.5 to 333.2 um, and the read tree, the
  gearboxes and the sequencers have the 110.7 um between them.

The pins are placed with the pairs, keep-outs and taps of record, and only
then are the pairs moved and the rows, keep-outs and taps made again, so
that both trials have exactly the pins of record (their DEF pin sections
equal the baseline's). With ``east`` the floorplan script gives the same
DEF as before, byte for byte.

Every figure below comes from the committed netlist and scripts at 4
threads, each arrangement in a build folder of its own::

   make route-partition THREADS=4
   make route-partition THREADS=4 LOGIC_BLOCK=west PARTITION_RESULTS=build/psb_partition_west PARTITION_NETLIST=build/psb_partition/synth.v
   make route-partition THREADS=4 LOGIC_BLOCK=middle PARTITION_RESULTS=build/psb_partition_middle PARTITION_NETLIST=build/psb_partition/synth.v

The baseline built to the DEFs of run 020 at every stage, so it is run 020's
partition. Figures are the flow's own unless marked as sign-off. SS is the
slow corner, FF the fast one.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - baseline (``east``, run 020)
     - ``west``
     - ``middle``
   * - placement setup WNS / TNS at SS
     - -106.8 / -532.0 ps
     - -72.2 / -152.2 ps
     - -65.5 / -171.1 ps
   * - placement wire, HPWL / global route probe
     - 576,800 / 694,100 um
     - 563,400 / 646,800 um
     - 692,700 / 764,000 um
   * - probe overflow at the end
     - 2 tracks
     - 14 tracks
     - 5 tracks
   * - registers in the outer rows
     - 305
     - 98
     - 230
   * - utilization, floorplan / clock tree
     - 53% / 54%
     - 53% / 54%
     - 53% / 54%
   * - tree: buffers, depth, wire
     - 416, 8 to 11, 13,413 um
     - 365, 10 to 13, 14,143 um
     - 314, 8 to 10, 11,765 um
   * - register insertion at SS, late (mean of midpoints)
     - 325.6 to 351.3 ps (315.0)
     - 365.1 to 391.2 ps (349.7)
     - 316.8 to 351.0 ps (304.8)
   * - register skew at SS / FF
     - 24.6 / 31.9 ps
     - 26.2 / 27.5 ps
     - 33.7 / 34.6 ps
   * - SRAM clock pins at SS, late (mean), skew
     - 342.1 to 351.2 ps (324.8), 8.0 ps
     - 378.5 to 392.2 ps (361.8), 14.0 ps
     - 311.5 to 355.5 ps (314.4), 40.6 ps
   * - setup WNS / TNS at SS after repair
     - +12.1 / 0 ps
     - +2.2 / 0 ps
     - +29.6 / 0 ps
   * - hold WNS at FF
     - +6.7 ps
     - +5.2 ps
     - +6.2 ps
   * - hold cells
     - 1,423 (5.0%)
     - 1,490 (5.5%)
     - 1,448 (5.0%)
   * - standard-cell area
     - 2,062.2 um2
     - 2,062.6 um2
     - 2,120.5 um2

With ``west`` the sequencers, the write path and the host-side registers
pack beside the west pins, and placement wire drops by 7%, but the read
tree and the gearboxes' beat buffers still follow the macros' read pins
along the middle band, now from x = 105 to 339 um. Their gate groups span
the whole row, the tree is two levels deeper and the registers are clocked
40 ps later than in the baseline. That arrangement was dropped.

With ``middle`` the read data of both halves meet in the central block, and
the four beat buffers of 256 registers each lie within x = 189 to 219 um and
y = 64 to 117 um (the baseline's ``u_gearbox0.u_buffer1_gate`` group spans
x = 94 to 240 um and the full height). The tree needs 100 fewer buffers and
one level less, and the registers are clocked 10 ps earlier on average. The
latest register is unchanged, since the sequencers' groups still run from
the west pins to the central block.

The placed layouts, drawn by ``make image-partition`` from each build
folder, show the baseline's cluster at the east end of the rows and the
trial's in the central block:

.. image:: ../doc/images/psb_partition_baseline_placed.png
   :alt: Placed partition, baseline (pairs from the west edge)

.. image:: ../doc/images/psb_partition_trial_placed.png
   :alt: Placed partition, rows split around the cells

Global route, route and sign-off
--------------------------------

``make route-partition`` continues with global route, setup repair,
detailed route and hold repair on extracted wires. The middle trial was then
finished (``make finish-partition THREADS=4 LOGIC_BLOCK=middle``, in
``build/psb_partition``) and both layouts went through the same sign-off
subset, each with a folder of its own::

   signoff run signoff/psb_partition.toml --only slack,clocks,electrical,power,ir -j 4 --out build/signoff_middle

The baseline's subset, on run 020's final DEF rebuilt in the same way, gave
run 020's setup, hold and power again.

.. list-table::
   :header-rows: 1

   * - Figure
     - baseline (``east``, run 020)
     - ``west``
     - ``middle``
   * - global route: setup WNS / TNS at SS before repair
     - -22.3 / -117.7 ps (8 endpoints)
     - -9.2 / -19.2 ps (1 endpoint)
     - +23.5 / 0 ps
   * - global route wire
     - 720,100 um
     - 677,600 um
     - 779,300 um
   * - route: setup WNS at SS, hold WNS at FF
     - +25.4, +7.9 ps
     - +34.2, +7.5 ps
     - +39.1, +10.0 ps
   * - route: register insertion at SS (mean of midpoints), skew
     - 299.1 to 351.7 ps (304.3), 49.5 ps
     - 322.2 to 398.6 ps (326.7), 73.5 ps
     - 289.4 to 335.3 ps (287.7), 43.1 ps
   * - route: SRAM clock pins at SS (mean), skew
     - 312.4 to 330.7 ps (304.6), 17.8 ps
     - 345.9 to 372.2 ps (337.9), 24.6 ps
     - 288.3 to 328.1 ps (285.4), 36.7 ps
   * - route: hold cells
     - 2,716 (8.3%)
     - 3,041 (9.6%)
     - 2,607 (8.0%)
   * - route: standard-cell area, routed wire
     - 2,152.1 um2, 649,300 um
     - 2,182.7 um2, 620,200 um
     - 2,191.0 um2, 730,600 um
   * - route: overflow at the end, router violations
     - 1 track, 0
     - 5 tracks, 0
     - 1 track, 0
   * - sign-off: setup at SS, hold at FF
     - +30.0, +7.6 ps
     - not run
     - +44.6, +8.0 ps
   * - sign-off: mean clock arrival at SS, skew, port skew
     - 309.5, 50.3, 21.0 ps
     - not run
     - 292.1, 41.9, 22.2 ps
   * - sign-off: power on the workload
     - 124.12 mW
     - not run
     - 124.36 mW
   * - sign-off: static drop, VDD / VSS
     - 0.24% / 0.28% (1.9 mV)
     - not run
     - 0.26% / 0.29% (2.0 mV)

The sign-off subset passed on both layouts (slack 36 of 36, clocks 10 of
10, electrical 13 of 13, power, ir). Its worst setup paths are now on the
write bus, which reaches the far half of each row::

   wr_data[51] -> u_write_path.write_data[51]                        +44.6 ps
   u_write_path.write_data[197] -> g_pair[11].u_bank_pair.u_high.u_macro  +49.7 ps

against run 020's ``cfg_retry_stride[9] -> retry_stride[9]`` at +30.0 ps.

What it costs, and what was not checked
---------------------------------------

The middle trial pays 12.5% more routed wire and 1.8% more cell area, for
the write bus and for the channel ports, which now cross the east half. The
partition's power on the workload rises by 0.24 mW. Its own static drop
stays under 0.3%, as the grid is unchanged. At the time of this trial the
top's VSS drop was 1.998% against 2.0% (run 020), which 0.24 mW more a
partition could have pushed over the limit; run 021's grid brought it to
1.33%, which leaves room.

Not run for either trial: the whole sign-off (drc, lvs, gatesim, equiv and
the rest), the partition's views, the top's layout and its flat timing,
clock report and IR, and ``make checks``. The floorplan check
(``make check-floorplan-partition``) failed the middle trial on "pairs back to
back", the plan's rule that neighbouring pairs abut. It now reads
``LOGIC_BLOCK`` from the settings file and, with ``middle``, accepts one gap
in the middle of each row. Run with a copy of the settings that names
``middle``, it passed on the trial, and it failed on a copy of the trial's
DEF with one pair moved onto its neighbour. With the committed settings it
passes on the baseline as before.

Decision
--------

``LOGIC_BLOCK = middle`` is adopted. It gains 15 ps of setup and clocks the
registers 17 ps earlier at sign-off, with 109 fewer hold cells and hold no
worse, and its IR cost is covered by run 021's grid. ``west`` is dropped. The
pictures show the placed baseline and the adopted arrangement
(``doc/images/psb_partition_baseline_placed.png`` and
``psb_partition_trial_placed.png``, made by ``make image-partition`` in each
trial's build). The whole sign-off of the adopted partition, and the top
on it, are in the closing run.

The trial's sign-off subset ran on the partition alone, whose check does not
limit the slew at its output ports. At the top the longer command outputs of
the split rows reached the top's port buffers at up to 462 ps against 320
(run 023's second attempt); the partition's outputs now have a 250 ps limit
in its constraints (run 023).
