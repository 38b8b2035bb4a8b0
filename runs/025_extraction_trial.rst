025: the sign-off extraction in the flow
========================================

Run 024's probe found that the router's own extractor reads 14% more
capacitance and 4% less resistance than the sign-off command's, and that
OpenROAD's extractor, with the cuts' resistance from the kit's
``setRC.tcl``, gives the sign-off parasitics exactly. This trial used it for
every extraction in the flow and kept every setting of the release. The
change is ``runs/025_extraction_trial.patch`` (trial A): a script
(``flow/common/extract.tcl``) that OpenROAD runs on a DEF written by the
router, called from ``read_extraction``, and the views, the routed stage
and the finish reading their constraints again after each extraction. It
applies to release 1.0 (``f8ba8a4``). Trial A was built with ``make
handoff`` from a copy of run 023's build folder, with the same thread
counts, on three cores beside run 024. Trial B added a hold margin of 4 ps
in the partition and became commit ``e15cdc3`` (below).

The router's extractor had ignored the cuts' resistance: set on the
technology, it left the SPEF unchanged byte for byte.

Trial A: partition
------------------

With the new extraction alone, the routed stage's hold repair read +5.8 ps
at FF, and the ECO stage, which reads the constraints again, found -0.7 ps
on the same database and repaired it to +1.3 ps. The port budgets count
from the register whose clock arrives nearest the mean, and the routed
stage had taken that register from the wires before extraction. With the
constraints read again as well, every report agreed:

.. list-table::
   :header-rows: 1

   * - figure (flow's view, partition)
     - run 023
     - trial
   * - setup at SS after the ECO
     - +42.9 ps
     - +44.9 ps
   * - hold at FF after the ECO
     - +4.6 ps (sign-off +1.7 ps)
     - +6.1 ps
   * - worst hold path at FF
     - ``wr_data`` inputs
     - ``write_data[165]`` into ``g_pair[0]`` SRAM (est.)
   * - hold cells
     - 3,017, 9.12%
     - 3,394, 10.05%
   * - clock insertion at SS in the Liberty view
     - 266.5 to 311.8 ps
     - 271.3 to 316.7 ps

The hold cells break the 10% limit, and ``make clock-report`` fails
(``psb_partition_slow 3394 10.05% FAIL``). The repair's 5 ps margin now
holds in sign-off's terms too, so a smaller margin would serve.

Trial A: top
------------

The partition's views gave about 5 ps more insertion, and the top's tree
came out differently: the partitions' clock pins spread from 166 to 210 ps
at SS (run 023: 180 to 213 ps), and the two SRAMs' clock pins arrived at 567
to 584 ps (run 023: 543 to 554 ps). The tree stage then found 77 setup
misses (run 023: 7), and the routed hold repair added 2,645 hold cells
(run 023: 1,638), many of them on the host inputs with their 20 ps port
margin. The worst setup path is ``host_wr_valid`` into
``u_ingress.ready`` through three hold cells (125 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - run 023
     - trial
   * - top setup at SS / hold at FF, after the ECO (flow's view)
     - +30.3 / +7.6 ps
     - +2.1 / +7.3 ps
   * - top hold cells
     - 6.14%
     - 9.05%
   * - flat setup at SS / hold at FF (``make flat-timing``)
     - +36.2 / +6.1 ps (est.)
     - +1.6 / +6.1 ps (est.)
   * - flat insertion and skew at SS
     - 543.7, 52.2 ps
     - 579.9, 90.5 ps

Both levels routed without a router violation. The sign-off command was
not run on the trial.

Trial B: hold margin 4 ps
-------------------------

Trial B kept trial A's scripts and lowered the partition's hold margin
from 5 to 4 ps, since its repair now works on the sign-off parasitics. The
partition's worst hold at FF stayed on the SRAM write data, which the
margin does not set, and the hold cells fell under the limit. The top's
tree, built again against these views, came out balanced: the partitions'
clock pins at 187 to 218 ps at SS and the SRAMs' at 560 to 561 ps, and the
routed hold repair added 1,669 hold cells.

The sign-off command's ``slack`` and ``electrical`` checks passed on both
levels (``--only slack,electrical,routing``; slack 36 and 42 items,
electrical 13 and 13). The two runs were stopped during ``routing``, whose
result was not read. The sign-off slacks lie within 1.6 ps of the flow's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (runs 023 and 024)
     - trial B
   * - partition setup at SS / hold at SS / hold at FF (sign-off)
     - +43.4 / +24.4 / +1.7 ps
     - +43.3 / +22.2 / +6.5 ps (est.)
   * - partition hold at FF, flow's view
     - +4.6 ps
     - +6.5 ps (est.)
   * - partition hold cells
     - 9.12%
     - 9.68%
   * - top setup at SS / hold at FF (sign-off)
     - +32.0 / +6.8 ps
     - +41.4 / +7.0 ps
   * - top hold cells
     - 6.14%
     - 5.28%
   * - flat setup at SS / hold at FF (``make flat-timing``)
     - +36.2 / +6.1 ps (est.); +37.4 / +2.7 ps (est.) on sign-off's parasitics
     - +11.7 / +6.5 ps (est.)
   * - flat insertion and skew at SS
     - 543.7, 52.2 ps
     - 564.0, 47.2 ps

The partition's worst hold at FF is now its write data into an SRAM, so it
rests on the SRAM model. Flat setup is thinner: the partitions' registers
are clocked 10 to 30 ps after the top's (late insertion 536 to 545 ps
against 510 to 526 ps), so the flat mean arrival, from which the host
inputs' 500 ps budget counts, moves later, and ``host_wr_valid`` into
``u_ingress.budget[9]`` reads +11.7 ps flat against +41.4 ps at the top
alone.

Outcome
-------

Trial A was not adopted: the partition broke its hold-cell limit, and the
top lost 30 ps of setup and most of its skew margin. Trial B was adopted
(``e15cdc3``): the flow's view now equals sign-off's, the partition's hold
at FF has 6.5 ps (est.) where release 1.0 had 1.7 ps, the top gains 9.4 ps
of setup, and flat setup falls to +11.7 ps. Its whole sign-off is run 026.
