012: partition routing, GDS, views and sign-off
================================================

The partition of runs 010 and 011 routed, filled, streamed and signed off
(``make layout-partition``, then ``signoff run signoff/psb_partition.toml``).
Global routing ends with no overflow (1.1% of the die above what detailed
routing fills with ease, tightest gcell 119%), setup is repaired on its wires,
and detailed routing up to M6 ends with no violation. Hold gets its 5 ps
margin on the extracted wires, in one incremental round of placement and
routing. Fill and the router's check follow, then the final database, DEF,
netlist and GDS, and a Liberty view and SPEF for each corner, each corner in
a session of its own from the constraints without their driving cells.

Fill
----

One-site fillers alone put 870,108 instances into the empty east region and
the rows, a 103 MB DEF. Decap cells from DECAPx10 down take the wide gaps
first, and the partition now holds 91,250 fill instances. The router's check
after fill finds no violation.

First sign-off
--------------

``--only slack,electrical,clocks`` on the first routed partition passed slack
and clocks and failed two electrical items::

   fail slew/func/SS: 495 pins over; worst u_sequencer1.command_pin[1]$_DFF_P_/SE 0.5411 ns (at most 0.32)
   fail port_buffers: 8 ports meet logic with no buffer or pad between: done_credit, done_valid, free_valid, prog_credit[0], prog_credit[1] and 3 more

The scan enable leaves and port buffers were changed as run 010 says, and
electrical passed. The whole run then failed drc on 1,042 markers of rule
M4.S.2 (40 nm), at each macro pin that lies 24 nm from a supply rail of the
macro's own LEF. They came from the GDS, not the routing: the streaming script
had drawn the LEF's pins into the empty SRAM cell. The kit has no layout of
the SRAM, so its cell now stays empty, as the stock flow leaves it; lvs traces
the wires to the macro's pins either way.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (own extraction)
     - Sign-off
   * - setup WNS, SS / TT / FF (ps)
     - +88.7 / n/a / +244.4
     - +98.7 / +195.3 / +246.9
   * - hold WNS, SS / TT / FF (ps)
     - +24.3 / n/a / +7.8
     - +24.0 / +15.8 / +8.2
   * - TNS, setup and hold
     - 0
     - 0
   * - clock insertion, registers, SS (ps)
     - 237 to 261
     - 233.8 (mean)
   * - skew, registers and macro pins, SS (ps)
     - 30.2
     - 23.3 (registers), 11.3 at port registers
   * - hold cells
     - 1,834, 6.5% of 1,997 um2
     -
   * - router violations, overflow
     - 0, 0
     - 0 (drc 0 beyond stock rules)

The whole run (``signoff run signoff/psb_partition.toml --record``) ends in
SIGNOFF FAIL with 25 checks passed. Static IR drop is 0.30% (2.1 mV) against
1.0%, fed over all 39 supply pin shapes on M6, as the configuration has no
feed points yet; the plan asks for the points under the top's M7 straps only,
which was not run. Clock-pin slew is 34 ps at typical, power 123.6 mW (119.9 mW
of it the macros' stated 2 mW each, an estimate), and 13,727 cells are placed
beside the fill. Two checks fail, both outside the layout: gatesim stops every
test at the first clock edge on the top's ``valid_gate`` assertion, with the
synthesized netlist as with the final one, and mutants catches 25 of 30
(83.3% against 85%). Both stand in the pending list.

The structure check first failed on 34 constant outputs, the command word's
column and the opcode bits that 80h, 11h and 10h never set; they are now
allowed by name in the partition's sign-off configuration.
