029: write-protect ECO, trials
==============================

The ECO of ``mk/release_eco.mk`` was brought up on release 1.1's databases
in the working build (partition and top as run 028 built them). Two
partition trials ran to the end, each followed by the top's ECO stage on its
views; the sign-off command's ``equiv``, ``rtl``, ``frozen`` and ``slack``
checks judged each partition, and its ``frozen``, ``equiv``, ``slack`` and
``electrical`` the top.

Trial A: reuse by the synthesized gate's name
---------------------------------------------

The first patch reused a routed net wherever the released synthesis had a
net of the same function, taking the routed net at the output of the gate
of the same name. It built 70 gates and routed clean, but ``equiv`` failed::

   FAIL  equiv        5 of 6 items passed
         fail registers: 55 of 2725 registers' next states differ from the
         synthesised netlist: free_pulse, free_slots_q[0], ... and 50 more

All 55 were behind ``u_sequencer0``'s retry. Repair had put an inverter
(``rebuffer6785``) ahead of the released gate ``_11901_``, so that in the
routed database ``_11901_`` gives the complement of what it gives in the
synthesis, and the patch took the status bit's complement.

The top, timed with this trial's partition views, also lost 16 ps of setup
at SS (+41.7 to +26.0 ps in the flow, at the port ``ch4_data_valid``): the
partition's clock-to-output of ``ch0_data_valid`` had grown by 18 ps. The
patch had hung its new gates on a routed copy of the reset far from them,
which put 10 fF on the net that ``_10710_`` drives (6.6 to 16.5 fF), on that
output's path.

Trial B: reuse by the routed netlist's function, nearest copy (adopted)
-----------------------------------------------------------------------

The patch now simulates the routed netlist itself and reuses a routed net by
its own function, so names no longer matter, and of the routed nets with the
wanted function it takes the one whose driver is nearest the changed
endpoint. A first start with the first copy found was stopped before
routing to add that choice. ``equiv``, ``rtl``, ``frozen`` and ``slack``
passed, the top is back at release 1.1's figures, and its ECO stage finds
nothing to fix.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted as sign-off extracts)
     - release 1.1
     - trial A
     - trial B
   * - partition setup SS (ps)
     - +43.3
     - +43.3
     - +44.8
   * - partition hold SS / FF (ps)
     - +22.2 / +6.5
     - +22.2 / +6.5
     - +22.2 / +5.8
   * - partition hold cells
     - 9.68%
     - 9.7%
     - 9.7%
   * - top setup SS (ps), new views
     - +41.7
     - +26.0
     - +41.7
   * - top hold FF (ps), new views
     - +7.0
     - +7.0
     - +7.0

Trial B changed 35 of the 9,135 endpoints that the two syntheses share
(``reports/patch.rpt``): ``free_pulse``, 24 bits of ``free_slots_q`` and, in
each sequencer, ``state[2:1]``, ``plane_index``, ``record[56]`` (the fail
bit) and the attempt clock gate's enable. The first round built 65 gates,
swept 61 that drove nothing any more and routed 227 touched nets; the second
added 18 buffers (slew and setup), sized 34 of the new gates and added no
hold cell. No released cell was moved or resized. The router rewired 1,420
nets in all, since it also moves neighbours of the nets it routes. Sign-off's
``frozen`` figures: 83 cells added, 61 removed, 0 resized, 0 moved.

Slack at the changed endpoints, released and after the ECO, in ps (worst of
both corners, ``reports/1_function_before_endpoints.rpt`` and
``reports/6_final_endpoints.rpt``); the 24 ``free_slots_q`` bits lost 5 to 48
ps of setup and kept 82 ps of hold or more:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``free_pulse``
     - 276.4
     - 205.5
     - 92.1
     - 91.4
   * - ``free_slots_q[12]`` (least setup after)
     - 185.8
     - 154.5
     - 106.5
     - 113.0
   * - ``u_sequencer0.state[2]``
     - 305.9
     - 281.3
     - 67.6
     - 73.8
   * - ``u_sequencer0.record[56]``
     - 662.5
     - 443.2
     - 38.7
     - 92.6
   * - ``u_sequencer0`` attempt gate enable
     - 317.5
     - 331.4
     - 123.8
     - 141.1
   * - ``u_sequencer1.state[2]``
     - 332.8
     - 291.9
     - 46.7
     - 65.0
   * - ``u_sequencer1`` attempt gate enable
     - 328.1
     - 237.2
     - 127.2
     - 147.5

The top's ECO stage made no change, so the ECO top's DEF equals release
1.1's byte for byte. The sign-off command's ``frozen`` check then stops::

   ERROR frozen       0 of 1 items passed
         error run: frozen.start is the final layout itself

It takes an unchanged layout for a start that names the final layout
itself. This is listed in ``signoff/pending`` as a fault of the command, and
``make check-top-unchanged`` stands in: it compares the two DEF files and
was seen to fail on a copy with one byte changed. The partition's LEF
equals release 1.1's (``lef.diff`` is empty).

The ECO copy's synthesis was proved equal to the patched RTL by the
equivalence checker (``make equivalence-partition-eco``, exit 0).
