001: first synthesis of both levels
===================================

Both levels were synthesized at ``BANK_PAIRS`` = 8 at the slow corner, with
the register policy kept, same polarity and the committed functional
constraints, at the sign-off derate of 5%. The partition came out at 6,997
cells (2,660 registers) and the top at 11,856 cells (5,433 registers), against
the plan's 24,000 and 14,000.

Synthesis's own timing, with ideal clocks and wires by fan-out, missed the
clock on the partition's SRAM address pins::

    Endpoint g_pair[5].u_bank_pair.u_low.u_macro/addr_in[2], slack -85.9230
    Startpoint u_write_path.beat_valid$_SDFF_PP0_/CLK, rising edge of core_clk
    169.9506   351.0060 ^  13  19.1487  276.4622  _09034_/C -> Y (AND3x1_ASAP7_75t_R)
     91.2209   785.6101 ^  12  10.2970  150.7673  _09072_/B -> Y (AO21x1_ASAP7_75t_R)
    total negative slack -4457.4612

The path ran from the write path's capture flops (``beat_valid``,
``beat_slot``, ``beat_index``) through the read path's arbitration (write
blocking, grant, pair select) and the per-pair address mux into every macro's
``addr_in`` and ``ce_in``, so a cone of about 13 levels ended on 16 pins spread
across the partition. OpenSTA without wires gave it 98 ps of slack, which the
partition's width would have used up. The read path now registers the granted
request (its issue register) before the macros, and in run 002 the address
pins have 383 ps of slack.

The second worst path was the 23-bit row sum in each sequencer
(``u_sequencer0.active_stride`` to ``u_sequencer0.base[22]``), built as a
ripple of majority cells because the estimate met the clock by 5 ps. That led
to run 002.

The top was not timed with OpenSTA in this run. Hold in the table (-82.3 ps)
is the west inputs' minimum delay, then -60 ps, before any repair.
