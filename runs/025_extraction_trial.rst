025: the sign-off extraction in the flow (trial, not adopted)
=============================================================

Run 024's probe found that the router's own extractor reads 14% more
capacitance and 4% less resistance than the sign-off command's, and that
OpenROAD's extractor, with the cuts' resistance from the kit's
``setRC.tcl``, gives the sign-off parasitics exactly. This trial used it for
every extraction in the flow and kept every setting of the release. The
change is ``runs/025_extraction_trial.patch``: a script
(``flow/common/extract.tcl``) that OpenROAD runs on a DEF written by the
router, called from ``read_extraction``, and the views, the routed stage
and the finish reading their constraints again after each extraction. It
applies to release 1.0 (``f8ba8a4``) and was built with ``make handoff``
from a copy of run 023's build folder, the same thread counts, on three
cores beside run 024.

The router's extractor had ignored the cuts' resistance: set on the
technology, it left the SPEF unchanged byte for byte.

Partition
---------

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

Top
---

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

Outcome
-------

Not adopted: the partition breaks its hold-cell limit, and the top loses
30 ps of setup and most of its skew margin. Release 1.0 keeps the router's
extraction, whose optimism run 024 measured. A next round needs the
partition's hold margin lowered to match the exact extraction, and the top's
tree balanced again against the new views, with its SRAMs' clock buffers and
its host-input margin read from the new arrivals.
