004: partition floorplan and first placement
============================================

The first layout of the partition, from run 001's netlist (6,997 cells, 2,660
registers, ``BANK_PAIRS`` = 8). The floorplan script sized the core from the
netlist at 53% including the macros and placed the 16 bank macros in one row
of eight pairs across the middle (``make floorplan-partition``). The row of
pairs is 295.5 um long, so the core came out at 315.5 x 141.8 um rather than
2:1, because the east column beside the row is held at 20 um or more to keep
taps in its rows. The south band is 35.1 um and the north band 21.6 um. All
2,660 flops were swapped to SDFH after the floorplan, and after a first
global placement they were stitched into 12 chains of 221 or 222 flops with
a 132-net enable tree (``make place-partition``).

Timing is at the slow corner in func mode with the committed partition
constraints (5% derates, 30 ps setup uncertainty), on estimated wires and
ideal clocks::

   worst slack max 48.67
   tns max 0.00
   worst slack min -38.61
   Design area 24120 um^2 54% utilization.

The worst path is the read path, from the read arbiter's pair select through
a fanout of 50 into the AND-OR mux and the mux flop (806 ps of 850 ps). Hold
is not repaired before the clock tree; the figure shows the west ports' -30 ps
minimum input delay. A global route of the placed design ends with no
overflow, but 5.3% of the die asks for more than the detailed router fills
with ease, always at the pin edge of a macro next to a pin gap, where the
read data leave the macro (tightest gcell at 58.1, 111.7 um, 120%).

The timing-driven placement first rebuilt the scan enable tree from
inverters, so the tree buffers are now kept as built (``set_dont_touch``),
while the scan_out buffers are left to repair. Before that change repair
could not mend a 323 ps slew on a chain-end net, because it treats a net on
a kept cell as fixed.

The placement check passes all 15 items on this run. It was then given a
copy of the placed DEF with one macro, ``g_pair[3].u_bank_pair.u_low``,
flipped from FS to FN, and failed as it should (exit 1)::

   FAIL macro orientation: g_pair\[3\].u_bank_pair.u_high.u_macro S / g_pair\[3\].u_bank_pair.u_low.u_macro FN
   1 misses

``signoff run --early`` on the placed DEF gives SIGNOFF PARTIAL with lock,
placement (taps, all 9,242 cells on rows), exceptions, constrained and sdc
passing. The layout picture in doc/images is run 007's. Not run here: the clock tree, routing, DRC and IR.
