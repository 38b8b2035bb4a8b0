Design review
=============

The plan was reviewed twice against the requirements alone. The reviewers
worked concrete cases through it and reported only faults they could show.
Rows DR-01 to DR-11 come from the first review and DR-12 to DR-17 from the
second. Every fix is in the plan and the interface specification, and each
row names the testbench run (``+test=NAME``) or flow run that shows it. The
status column gives the outcome of the latest runs; the README names the
commit they were made on.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 28 19 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - DR-01
     - With the channel ready captured in a flop, the gearbox learns of a transfer a cycle late, so a word is skipped or sent twice, or the port falls to one word every two cycles. The same holds at ``ch<N>_cmd`` and ``host_cpl``, and a ready across the partition boundary could dispatch a program twice.
     - high
     - Die-edge output ports have a two-entry output stage loaded by the pin's ready (531 ps left at the channel ports). At ``host_cpl`` the completion queue's single SRAM port sets the rate instead (interface specification, Handshake rules). Transfers between the levels are pulses with credits.
     - ``ordering`` (a page with ready held high and with random ready), ``workload``. Neither checks the rate at ``host_cpl``.
     - passes (bench on the RTL)
   * - DR-02
     - The 48-bit command held the opcode and five address bytes with no room for the die, so programs to one row on two dies gave the same command word.
     - high
     - Command word {opcode, die, column, row}. The channel controller sends the five address cycles.
     - ``ordering`` (two descriptors that differ only in die)
     - passes (bench on the RTL)
   * - DR-03
     - A one-entry descriptor output register shows the next program only after the current one's last beat, costing about 7 cycles at every program boundary, or checks the next program's first beat against the old tag.
     - high
     - Head and next output stage with fall-through when empty. A descriptor accepted 4 or more cycles ahead costs no cycle.
     - ``queues`` (descriptors 1 and 20 cycles ahead), ``workload`` (``ingress_permille``)
     - passes (bench on the RTL: no idle cycle at program boundaries 20 cycles ahead)
   * - DR-04
     - One ``prog_`` ready per partition lets a program waiting for a busy channel 0 block channel 1, which then holds four full slots and drains nothing for over 3,000 cycles.
     - medium
     - One pending-program register and one credit per channel. Channels dispatch independently.
     - ``dispatch`` (two programs on channel 0, one on channel 1 of the same partition)
     - passes (bench on the RTL)
   * - DR-05
     - Two completions per 64-bit SRAM word without a write mask: a lone completion waits for a partner and the host hangs, or the second write destroys the first.
     - medium
     - One completion a word. The upper half keeps the final row and die for APB.
     - ``ordering`` (one completion within the P5 bound), ``queues`` (three completions held by ``host_cpl_ready`` and released in order)
     - passes (bench on the RTL)
   * - DR-06
     - Unbounded reservations: with 16 slots and reservations of 4 and 9, a two-plane program gets 7 slots and never the 8th, which stops ingress for all channels. Reservations of 10 and 10 let a burst take reserved slots.
     - high
     - Each reservation at most 2 x ``BANK_PAIRS`` - 8. A larger write gets ``apb_pslverr`` and is not performed.
     - ``reservation`` (writes at and above the bound, two-plane program at the bound), slot-ownership model
     - passes (bench on the RTL; ``make model``)
   * - DR-07
     - In a core reset alone, ready and valid outputs stayed up for an edge or two after the logic entered reset. A channel controller left mid-page could take the next program's 80h, and a dropped program's status the next one's.
     - high
     - Every handshake output is gated by the reset as its logic sees it. The channel controllers are reset with ``core_rst_n``.
     - ``core_reset`` (mid-page and during the status wait, then an access in the first cycle after)
     - passes (bench on the RTL)
   * - DR-08
     - A register behind a clock gate enabled only by its load enable never sees an edge during a synchronous reset, so the queue pointers stay unknown at power-up or stale after a reset.
     - medium
     - A gate in front of a register with a reset is enabled by the load enable or the reset.
     - ``core_reset`` (reset with descriptors queued and slots held), four-state reset simulation
     - passes (bench on the RTL; ``make xprop``)
   * - DR-09
     - At 10 and 12 bank pairs the one-row macro line (369 and 443 um) is longer than a 2:1 core at 53% (342 and 372 um).
     - high
     - Rows and outline derived from ``BANK_PAIRS``. Two rows facing a middle band at 10 and 12 pairs.
     - first synthesis at two ``BANK_PAIRS`` values, then floorplan and placement at the chosen value
     - done (runs 003 and 010); the middle band is 13 um since run 019, so the outline is 1.87 wide to 1 tall, and each row is split in two halves around the standard cells since run 022
   * - DR-10
     - Fed at every M6 pin, the partition's IR analysis misses the drop along its M6 straps between the top's M7 straps, about 1.2% at a 100 um pitch, so both levels pass while the rail drops 3.2%.
     - medium
     - M7 straps at a 40 um pitch over the partitions. The partition's analysis is fed only at the M6 points under them.
     - partition IR run (against one fed at every M6 pin)
     - done: fed only at the points under the top's M7 straps, VDD 0.78% and VSS 0.75% against 0.34% fed at every M6 pin; with the top's own drop the rails add up to 2.12% and 2.09% against 3% (run 026, estimates; 0.78% and 0.30% in run 016)
   * - DR-11
     - Partitions flush with the east edge leave no room for the buffer that the electrical check asks for on each of the 744 channel ports.
     - medium
     - Partitions set 14 um in from the east edge, with one buffer a port in that column.
     - top placement and electrical check
     - done: placed (run 009), every one of the 744 channel pins on the east edge since run 021, and the top's electrical check passes in its sign-off run (run 026, 13 of 13 items)
   * - DR-12
     - The plane bit's place in the row was undefined. With the plane bit at row[0], mask 11 and row 0x200 sends 0x200 and 0x201, putting plane 1's data in page 1 of plane 0, and a retry with stride 1 programs the same pages again.
     - high
     - ``PLANE_BIT`` register (default 8). The stride is added to the row without its plane bit, and the bit is then inserted.
     - ``retry`` (plane bit and stride, worked example of the interface specification)
     - passes (bench on the RTL)
   * - DR-13
     - Command and data leave through separate output stages, so 10h could transfer while the last data words wait for ``ch<N>_data_ready``, and data could pass an 80h that waits for ``ch<N>_cmd_ready``.
     - high
     - Data of a plane becomes valid only after its 80h has transferred, and 11h or 10h only after the plane's 4,096th word has transferred.
     - ``ordering`` (command and data ready stalled independently)
     - passes (bench on the RTL)
   * - DR-14
     - At 10 or 12 pairs both reservations may be set to the single limit, 12 + 12 against 20 slots or 16 + 16 against 24, so a burst in retry-hold takes slots reserved for the other channel.
     - high
     - A reservation write that would make the two channels of a partition add up to more than 2 x ``BANK_PAIRS`` gets ``apb_pslverr`` and is not performed.
     - ``reservation`` (sum rule, burst in retry-hold). At 6 and 8 pairs no legal pair of values breaks the sum, so the rejected write needs a build at 10 or 12.
     - passes (bench on the RTL at 12 pairs: 16 + 16 refused)
   * - DR-15
     - The reset synchronizer's output falls at any point in the cycle, so it changed ``host_wr_ready`` inside the host's setup window and reached each partition's reset flop unclocked.
     - medium
     - Two ordinary ``core_clk`` flops after the synchronizer. Only their output resets the logic, gates the ports and drives the partitions.
     - ``core_reset`` (``core_rst_n`` falling between clock edges in mid-traffic, outputs changing only at edges)
     - passes (bench on the RTL)
   * - DR-16
     - The plan gave two results for an APB access during a core reset (``apb_pslverr``, or ``apb_pready`` held low). A short core reset could also let the core perform a write that the bridge reported as failed.
     - medium
     - ``apb_pready`` is not gated. A flag set by the core reset makes the core refuse requests until it sees the request line low, and the bridge ends the access with ``apb_pslverr`` when it sees the core in reset.
     - ``apb_reset`` (APB during a core reset, short core reset during a write)
     - passes (bench on the RTL)
   * - DR-17
     - Plane mask 00 has no units, so either ingress waits forever or takes the next program's beats. A beat with the wrong tag had no defined outcome, and dropping it shifts all later data.
     - high
     - Mask 00 takes no beats and completes at once with fail set. A mismatched beat is still written and counted, and its program is never issued, frees its slots and completes with fail set.
     - ``errors`` (mask 00, tag mismatch, stray status)
     - passes (bench on the RTL)

Write-protect ECO (release 1.2)
-------------------------------

The change for write-protected dies was reviewed the same way before it went
in, against the block as released, hunting what it breaks in function,
verification and sign-off. Rows CR-01 to CR-05 keep that review; the cases
and runs they name are those of the ECO bench (``eco/write_protect_tb.patch``)
on the ECO copy of the RTL. Row CR-06 is a finding on release 1.2's
sign-off configuration, fixed in release 1.2.1.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 28 19 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - CR-01
     - New terms that read the ``status`` pins rather than the byte that was taken. With a stray C1h the cycle after a passing byte, a passed program is re-issued, and the record's fail bit is loaded cycles later from whatever is on the pins.
     - high
     - The retry decision uses the captured status (``status_value[7]``), and the record's fail bit is FAIL or not WP# of the last taken status (``last_status``).
     - ``tests/cases/wp_after_pass.txt`` and ``wp_double_status.txt`` (a stray and a double status with WP# at 0 after a passing status, re-issues left: one completion, passed)
     - passes on the ECO copy (run 030); three wrong versions of the patch that judge the pins were each caught by these cases and by ``write_protect``
   * - CR-02
     - Constant ONFI-like status bytes would make bits 6:1 of every status equal, so a stuck or swapped status bit, or the first attempt's byte reported for the last, would pass every run, and mutants on those registers would survive.
     - high
     - The channel model keeps its varied status bits (tag and attempt) and takes only bit 7 from a protection knob that protects and releases dies at random times, mid-program and between attempts. The reference model predicts from each attempt's byte as sent.
     - ``+test=write_protect``; the sign-off command's ``coverage`` and ``mutants`` on the ECO configuration
     - passes (run 030): coverage 100% of lines, mutants 96.7% in the partition and 93.3% at the top; a second draw's survivors got tests where they had a failing case
   * - CR-03
     - The specification still promised the re-issue (Status, Retry and completion, P2, P6, the fail field), so the block would contradict its own specification.
     - high
     - The specification changed first (commit ``7f180da``): Status, Retry and completion, P2, P6, the completion's and the record's fail field and five meeting cases, then the models and the RTL patch.
     - directed cases ``wp_first_attempt``, ``wp_reissue``, ``wp_fail_clear``, ``wp_limit_zero``; the bench's checks cite the specification's rules
     - passes on the ECO copy; each case but ``wp_after_pass`` (which guards the patch) fails on release 1.1's RTL, and ``write_protect`` with 41 errors
   * - CR-04
     - The top's stages hash the partition's LEF and Liberty from the partition's build folder. New views there would make make lay the top out again from its floorplan, its pins would move (as in run 026) and the top's frozen checks would fail.
     - high
     - The partition ECO writes its database and views to ``build/psb_partition_eco``. The top's ECO starts from the top's released database and uses the new views for timing, the levels check and the GDS merge only.
     - ``make signoff``: make's log shows no floorplan, placement, tree or route stage of either level, and the partition's frozen check
     - partition passes (run 030); run 031's log shows only ECO stages; the top's frozen table was dropped in release 1.2.1 (CR-06)
   * - CR-05
     - Spare cells in free sites of both levels would need the top's fill removed and rows placed again under a frozen placement, add clock sinks to a kept tree, sit outside the scan chains, and dilute the hold-cell share with cells that do nothing.
     - medium
     - No spare cells in this change. Spares belong in the next layout of both levels from their floorplans, placed after global placement with inputs tied, flops left free for the tree, and counted apart in the hold share.
     - none in this change
     - open
   * - CR-06
     - Release 1.2's job asked for a ``[frozen]`` table at the top, on a level that the ECO did not change. The top's layout is release 1.1's (its DEF equal byte for byte), so the table compared a file with itself, which can never fail, and the sign-off command rejects such a configuration ("frozen.start is the final layout itself"). Release 1.2 listed that as a fault of the command (``signoff/pending``) with a stand-in, ``make check-top-unchanged``, and was not signed off at the top (run 031: SIGNOFF FAIL under the release bars, on ``frozen`` alone).
     - high
     - Release 1.2.1: ``signoff/laumontite_psb_eco.toml`` has no ``[frozen]`` table, with a comment giving the reason; the pending row and the stand-in are gone. The evidence that the top did not change is the digests of its DEF-derived hand-off files (netlist, LEF, SPEF) equal to release 1.1's in ``runs/release_1.1_handoff.digests`` and ``runs/release_1.2_handoff.digests``. The partition keeps its ``[frozen]`` table and goals. In the same release, make builds release 1.1's partition views before any top stage reads them, so that the release builds from an empty build folder.
     - ``signoff run signoff/laumontite_psb_eco.toml --only lock``; release 1.2.1's clean-checkout run with ``--release`` from an empty build folder (run 032)
     - passes: run 032 gave SIGNOFF PASS at both levels under the release bars, from a clean checkout with an empty build folder


Next layout (release 1.3)
-------------------------

The change that lays both levels out again, with committed pins, the top's
tree balanced to the partitions and spare cells, was reviewed the same way
against the requirements and the plan. Rows RL-01 to RL-05 keep that review.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 28 19 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - RL-01
     - A later change takes a cluster's flops for a two-bit flag. Non-scan spares with no clock gate leave the new register out of every chain, against full scan with clock gating throughout, and need an exception to the chain check while unused.
     - high
     - Each cluster's two spare flops are the design's scan flop (SDFHx1) with clock, data, scan enable and scan input tied low through the cluster's own tie cells, and each cluster has a spare ICGx1. A used spare is renamed for its function (``doc/integration.rst``, Spare cells).
     - ``make checks`` passes a spare flop only if it is tied off (seen to fail on one whose scan enable was not); ``make scan-sim`` on the routed databases with the spares in; the next metal-only change's scan shift run
     - chain check and scan shift pass with 18 spare flops in the partition and 32 at the top (run 033); the metal-only change is still to come
   * - RL-02
     - A band matched at SS opens at FF when the top's buffer chain and the partitions' trunk and tree scale differently: a 0.05 difference in FF/SS ratio over about 550 ps is about 27 ps, against a flat FF hold of +5.8 ps.
     - high
     - The balance step of the top's tree measures both corners and sizes its delay buffers for the smallest offset over both (``flow/laumontite_psb/clock.tcl``). ``make clock-report`` gives each instance's band at SS and FF, early and late.
     - flat clock report at both corners for each instance; flat FF hold on every boundary path in all four placements
     - partly: flat FF boundary hold +53.9 ps or more in all four placements (run 037, the flow's layout; +53.2 ps or more over the three view sets); the tree lands within 4.6 ps of the partitions on the estimate at both corners, but once extracted the partitions' means are 10.9 to 31.5 ps before the top's at SS and 6.2 to 24.6 ps at FF, as their trunks on M6 and M7 are faster than the estimate on M6
   * - RL-03
     - A west-edge hold budget taken from the new top gives the partition new hold cells and views, and so a new top; a clean run makes one pass with the committed budget, so the top signed off is not the one measured.
     - medium
     - The budget (-15 ps, both directions) is derived in the plan from the designed band at FF and committed before the layout (``43c0736``). Flat timing at FF confirms it and is not fed back.
     - flat FF boundary hold inside the committed budgets, in every run of record
     - flat FF boundary hold +53.9 ps or more in the layout of record (runs 037 to 039) with the committed budget; the partitions sit 6.2 to 24.6 ps before the top at FF, outside the 5 ps of the derivation, so the margin comes from the paths, not the band; confirmed with the committed budget by the clean-checkout release run 039, and not fed back
   * - RL-04
     - The top alone has +41.4 ps and flat +10.6 ps on the same host path. Partition registers 10 to 30 ps late move the mean arrival by their lag times their share of registers, about 17 ps at a 20 ps lag, so part of the 30.8 ps may remain after balancing.
     - medium
     - The loss was split first (``make path-split``). Of the 30.8 ps, 21.8 ps came from the project's own flat timing, which read the SDC before the parasitics and so took its input-delay reference from an unextracted clock; read in the other order, flat timing gives +32.4 ps, and the remaining 9.0 ps is all launch reference (the mean midpoint moves 10.5 ps once the partitions' registers count). Data path and capture clock agree to 0.1 ps.
     - ``make path-split`` before (release 1.2's layouts) and after (run 033)
     - passes: 9.0 ps lost before, 8.0 ps gained after; flat setup at SS +48.3 ps against the top's own +39.9 ps
   * - RL-05
     - The earlier 40 ps swing followed a view change worth about 1 ps of hold margin, so two samples can land on the same side of the jump and pass; release 1.2's views come only from the ECO flow, which leaves main.
     - medium
     - Three view sets from the main flow: the partition with ``HOLD_MARGIN`` 3, 4 (the flow's) and 5 ps, each with the top laid out against it. Run 034 found the top's netlist, placement and tree following the views; since run 037 the top's synthesis, floorplan, placement and tree builder read a budget view of the partition written from its pin file and constraints (``scripts/budget_view.py``), and only the balance, the repairs and later stages read its own views.
     - run 034 (before), run 037 (after): setup at SS, hold at FF and the band for each set
     - closed (run 037): netlist, placement and tree byte-equal over the three sets; the top's own setup at SS +30.4, +33.9, +27.9 ps (spread 6.0 ps, was 24.5), flat +41.3, +45.6, +41.7 ps (4.3 ps, was 22.3), flat FF hold +6.6 to +7.0 ps, the band and skew within 6.2 ps


APB crossing (release 1.4)
--------------------------

Two faults of the APB crossing in release 1.3's RTL were found by working
cases through the handshake between ``apb_clk`` and ``core_clk``. Rows AX-01
and AX-02 keep them.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 28 19 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - AX-01
     - A read of ``ID`` is answered (``read_data`` 0x5053_0C01), the bridge catches the acknowledge at ``apb_clk`` edge j, and ``core_rst_n`` is low for 3 ns from 14 ns after j. The core reset cleared the acknowledge while the request synchronizer, which is not reset, still showed the request, so the register file performed the read again in reset and loaded ``error`` 1 and ``read_data`` 0 before edge j+2, where the bridge takes the answer. The read ended with ``apb_pslverr`` although the core had answered it, and a reload on the capture edge itself would give mixed bits with ``apb_pslverr`` low.
     - high
     - The acknowledge follows the request alone and is not reset, so ``read_data`` and ``error`` change only at the edge that raises it and hold until the request falls, through a core reset.
     - ``+test=apb_reset``: reads of ``ID`` and ``RETRY_STRIDE`` with a 3 ns core reset from 5 ps to 20.005 ns after the acknowledge reaches the bridge, in 250 ps steps; assertion ``answer_held`` in ``make test``
     - passes (``make test``, run 040); on release 1.3's RTL 134 of the 162 reads fail and ``answer_held`` fires 79 times
   * - AX-02
     - The write checks were registered at the edge at which the synchronized request rose, one core period after the synchronizer's first stage could catch it. The 941 ps bound on the held words does not order them against the request and ignores the bridge's gated launch and the skew between the two core flops, so a layout that meets it with a short request wire can check the previous access's words. At 12 pairs a legal write to ``RETRY_STRIDE`` followed by a write of 20 to ``RESERVE_0`` would not be refused.
     - high
     - A ``request_ready`` flop delays ``perform`` by one edge, so the checks and the read data sample ``address``, ``write`` and ``write_data`` two edges after the first synchronizer stage, as the bridge samples the answer. An access takes one core cycle more.
     - assertion ``words_settled`` in ``make test`` (the held words equal at the edge that registers the checks and at the two edges before it); the routed slack of the crossing in ``make flat-timing``
     - passes (``make test``); fires 416 times on release 1.3's RTL; the crossing's routed slack is in run 040
