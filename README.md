# Laumontite-PSB

Laumontite-PSB is the multi-plane NAND program staging buffer of an SSD
controller. The host writes 4 KiB units of program data into on-die SRAM over
a 256-bit stream, posts a 64-bit descriptor for each program, and gets a
32-bit completion once the NAND channel controller has reported the program's
status. One instance serves eight channels. It is built in ASAP7 at
1.0625 GHz (941 ps) as a top level, `laumontite_psb`, and four copies of one
hardened partition, `psb_partition`, each serving two channels with 12 bank
pairs (24 SRAM macros, 96 KiB). The top holds two more SRAMs for the
descriptor and completion queues, 98 macros in all.

![Routed top level: the west strip and four partitions, north to south](doc/images/laumontite_psb.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); integration notes are in
[doc/integration.rst](doc/integration.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the slot-ownership models
in [doc/model.rst](doc/model.rst).

## Status

**Release 1.1 is commit `65f0e15`.** In a clean clone of it,
`make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=027` (run 027) gave SIGNOFF
PASS at both levels under the sign-off command's release bars, with nothing
open and every recorded figure within 2% of runs/signoff.csv, and the
partition's DR-10 ir check and every one of the project's own checks passed.
Its layouts were built and recorded by run 026 (`make signoff
SIGNOFF_FLAGS=--record` in a clean clone of `e15cdc3`), the first with the
flow's extraction equal to sign-off's (run 025). Release 1.0 is commit
`f8ba8a4` (run 024, tag `v1.0`), with the layouts of run 023; release 1.1 is tag
`v1.1`.
signoff/pending is empty. The figures below come from run 026 and its
record, [runs/026_closing_signoff.rst](runs/026_closing_signoff.rst), and
run 027 read the same ([runs/027_release.rst](runs/027_release.rst));
figures that rest on the SRAMs' abstract model (fakeram, one typical view:
timing into and out of the macros, power and IR drop) are estimates and are
marked (est.).

| target (specification) | partition | top | flat, both levels | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 941 ps, 30 ps uncertainty | +43.3 ps | +41.4 ps | +11.7 ps | sign-off `slack`; `make flat-timing` |
| hold at SS and FF, 10 ps uncertainty | +22.2 ps / +6.5 ps (est.) | +21.9 / +7.0 ps | +21.9 ps / +6.5 ps (est.) | sign-off `slack`; `make flat-timing` |
| shift mode (10 ns), setup at SS | +5,572.2 ps | +139.8 ps | +136.0 ps | sign-off `slack`; `make flat-timing` |
| port budgets: host 500 ps, channel 380 ps, APB 5 ns | met | met | met | `sdc` and `slack` checks, flat boundary paths |
| SLVT at most 28% of cells | 9.0% | 3.5% | 7.6% | `make checks` |
| insertion delay at most 600 ps (SS) | 345.3 ps | 564.0 ps | 564.0 ps | `make clock-report` |
| skew at most 100 ps flat, 80 ps within a level (SS) | 36.3 ps | 47.2 ps | 47.2 ps | `make clock-report` |
| hold buffers under 10% of cell area | 9.68% | 5.28% | 8.39% | `make clock-report` |
| static IR drop: 1.0% partition, 2.0% top, 3% a rail (est.) | 0.34% fed at every M6 pin; VDD 0.78%, VSS 0.75% fed under the top's M7 straps (DR-10) | VDD 1.34%, VSS 1.34% | VDD 2.12%, VSS 2.09% (sum of the levels) | sign-off `ir` checks |
| die area goal: 68,000 um2 partition, 345,000 um2 top | 67,290 um2 | 341,817 um2 | | sign-off `goals` |
| partition about twice as wide as tall, 53% at the floorplan | 354.5 x 189.8 um, 1.87 wide to 1 tall | | | `make checks`, layout check |
| channels between partitions at most 12 um | | 11.98 um | | `make checks` |
| scan chains at most 400 flops, none crossing a partition | 227 to 228 | 80 to 356 | | `make checks`, `make scan-sim` |
| one beat a cycle while slots are free, one program in 16 failing | | | 1000 per mille | bench `workload` |
| no reserved slot lost | | | 0 | bench `workload` |
| write latency (P1) and read latency (P9) at most 6 cycles | | | P1 4 cycles, P9 5 cycles, worst over the 12 runs | `make test` at commit `c3dacd5`, checkers in `tb/checks` |
| power on the sustained workload (est.) | 124.33 mW | 513.68 mW, the four partitions included | | sign-off `power` |
| cells (planned 24,000 a partition, 14,000 top) | 7,660 synthesized | 13,542 synthesized; 43,840 over both levels | | sign-off `size`, `levels` |
| router violations, DRC, LVS | 0, clean (137 of 684 windows), clean | 0, clean (706 of 3,526 windows), clean | | sign-off runs |

No entry misses its target; the thin margins are listed under Open.

### Closed

- The specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)) with the
  plan's review table ([doc/design_review.rst](doc/design_review.rst)), rows DR-01 to DR-17, each with its test or run.
- Two Murphi models of slot ownership (`make model`), clean; their three
  counterexamples from cut-down variants are directed cases in `tests/cases/`.
- The RTL of every unit. RTL freeze is declared at commit `87b6ea9`; no RTL
  change since.
- The testbench: twelve runs pass in two and four states, with end-to-end
  checkers of P1 (every beat to its own bank write) and P9 (every channel
  read request to the east pins) in every partition; each checker was seen
  to fail on a patched copy of the RTL (`make bench-check-mutants`). The
  sign-off command's design, bench, coverage and mutants checks pass at
  both levels.
- Constraints by level and mode; the early sign-off check passes at both
  levels in CI.
- Both levels from RTL to GDS, with an ECO stage on each routed database,
  rebuilt by one command from a clean checkout (`make signoff`).
- Sign-off: SIGNOFF PASS for `psb_partition` and for `laumontite_psb` with
  the die-area goals of the locked limits (run 026, commit `e15cdc3`), with
  DR-10's ir check; figures recorded in [runs/signoff.csv](runs/signoff.csv).
- Release 1.1 (commit `65f0e15`, run 027) and release 1.0 (commit
  `f8ba8a4`, run 024): the same sign-off with the release bars from a clean
  clone, and the hand-off (`make handoff HANDOFF_RUN=<run>`), whose manifest
  names the run and the commit.
- The flow's extraction (run 025): the router's own extractor read 14% more
  capacitance and 4% less resistance than sign-off's, so the flow's reports,
  the partition's Liberty views and `make flat-timing` were optimistic at FF
  (release 1.0's flat hold +6.1 ps read +2.7 ps (est.) on sign-off's
  parasitics, [runs/024_release.rst](runs/024_release.rst)). Every routed
  extraction now runs OpenROAD's extractor on a DEF, which gives the
  sign-off parasitics exactly, the constraints are read again after it, and
  the partition's hold margin is 4 ps. The flow's slacks lie within 1.6 ps
  of sign-off's, and the partition's hold at FF went from +1.7 to
  +6.5 ps (est.).
- The top's grid with margin (run 021): a bump column pair on the
  partitions' middle line and M5 straps every 5.4 um took the top's drop from
  1.91% / 1.998% to 1.34% / 1.34% (est.).
- Top setup margin (run 021): the tied command pins moved off the host's
  west edge, the ECO stage steps down hold cells where setup is short, and the
  outputs get their own hold margin for flat timing: setup at SS +32.0 ps
  (run 020: +10.2), flat +36.2 ps (run 020: +6.5).
- The partition's floorplan (run 022): each pair row split in two halves
  with the read tree and gearboxes between them; setup +43.4 ps (run 020:
  +30.0) and clock insertion at SS 339.1 ps in the partition and 543.7 ps
  flat (run 020: 341.0 and 560.3 ps), in run 023.
- The hand-off (`make handoff`): database, GDS, LEF, netlist, Liberty and
  SPEF of slow, typical and fast, SDC of both modes with the clock reference
  resolved and read by OpenSTA alone, the budgets as a table and as SDC, the
  scan chains, the clock report and flat-timing summary, and a manifest, for
  both levels ([doc/integration.rst](doc/integration.rst)).
- CI (`.ci/run`) from a clean clone with an empty HOME and no environment
  but PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE: bench (12 passed, 0 failed),
  the sign-off command's lock, design, bench, coverage and mutants checks,
  the partition through placement with its layout check and equivalence
  proof, and the early checks of both levels (commit `94587ba`, 9 minutes;
  also at `e15cdc3`).
- The project's own checks: flat timing in both modes at SS and FF, the
  clock report, SLVT share, aspect, channel width, chain lengths, the
  configuration's power sources, a shift simulation of every chain and a
  four-state reset run.

### Open

Nothing stands in [signoff/pending](signoff/pending). Weaknesses that pass
their limits, and what was not done:

- runs/signoff.csv holds run 026's figures, and release 1.1's run compared
  with them: the sign-off command writes the record only in a run of its own
  and refuses `--record` with `--release` ("CI and releases compare figures
  with the record; write it in a run of your own").
- Flat setup at SS is +11.7 ps where the top alone has
  +41.4 ps: the top's tree clocks the partitions'
  registers 10 to 30 ps after its own, so the flat mean arrival, from which
  the host inputs' 500 ps budget counts, moves later, and the worst flat path
  is `host_wr_valid` into `u_ingress.budget[9]`. Release 1.0 had +36.2 ps
  flat ([runs/025_extraction_trial.rst](runs/025_extraction_trial.rst)).
- DRC ran on a sample of each die's 10 um windows, as the sign-off command
  draws them: 706 of 3,526 windows at the top and
  137 of 684 in the partition ("--seed draws others");
  the other windows were not run. LVS, as the command reports it: "asap7 has
  no LVS deck: the GDS's metal and vias were traced to the cells' pins, and
  no device was extracted", and at the top the partitions are "traced to
  their pins, and not checked inside".
- The sign-off IR analysis draws a hardened block's current at its middle
  line, and the top's grid is built to meet that model (runs 016 and 021).
- The SRAMs are the kit's fakeram abstracts with one typical view, derated
  10% either way, and Liberty's power, so timing into and out of them,
  power and IR drop are estimates.
- Hold at FF is below run 020's at both levels: the partition
  +6.5 ps (est.; run 020 +7.6 ps), on its write data
  into an SRAM, the top +7.0 ps (run 020 +7.3 ps) and flat
  +6.5 ps (est.; run 020 +7.3 ps), so the aim of no worse
  hold while setup gained is still missed, by less than in release 1.0
  (+1.7, +6.8 and, on sign-off's parasitics, +2.7 ps (est.)). The
  partition's hold cells are 9.68% of its cell
  area against 10%.
- The top's tree builder leaves the partitions' registers within its 40 ps
  skew bound of the top's, and which way decides whether the top's inputs or
  outputs need hold margin for flat timing; both get it (20 and 40 ps), and
  the top's hold cells are 5.28% of its cell area. The
  tree's outcome moves with small changes in the partition's views: on run
  025's trial A partition (hold margin 5 ps) the top's setup came out at
  +2.1 ps, on trial B's (4 ps) at +41.7 ps.
- Release 1.1's top pins are not where release 1.0 put them: the top was
  laid out again, and 430 of its 1,335 pins moved by up to 48 um, within the
  stretches of the integration notes. The partition's pins did not move.
- The hand-off's constraint check reads each SDC file against the slow
  Liberty only; the typical and fast views were not read with them.
- The read-latency checker (P9) judges only beats with nothing of their
  channel ahead of them, a few per run; the others are checked for data and
  order only. The latency checkers bind into the RTL, so the sign-off
  command's bench and netlist runs, which take the bench without them, do not
  carry them.
- The cell estimate of the plan (24,000 a partition) was corrected to the
  measured count rather than padded, and `BANK_PAIRS` is 12, so the design
  holds 98 macros rather than the 66 of the planned 8 pairs.

## Building and testing

The test command, which CI runs, is

    make test

It builds the bench in Verilator and runs its twelve runs on the RTL, ending
with a line `N passed, M failed`. Other targets:

| target | what it does |
|---|---|
| `make test-four-state` | the same runs in four states |
| `make model` | the two slot-ownership models (rumur, outside CI) |
| `make synth` | synthesis of both levels |
| `make place` | the partition through placement |
| `make eco-partition`, `make eco-top` | the ECO stage on each routed database; its changes are in `reports/5_1_eco_changes.rpt` |
| `make finish-partition gds-partition views-partition` | the partition to GDS and its LEF, Liberty, netlist and SPEF |
| `make finish-top gds-top` | the top to GDS |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (see [doc/integration.rst](doc/integration.rst)); `HANDOFF_RUN` names the run in the manifest |
| `make bench-check-mutants` | the latency checkers run on two patched copies of the RTL, each of which must fail |
| `make flat-timing clock-report checks scan-sim xprop` | the project's own checks ([doc/checks.rst](doc/checks.rst)) |
| `make partition-feed` | writes the partition's DR-10 configuration (`signoff/psb_partition_feed.toml`) from the top's floorplan; commit what it writes |
| `make signoff` | every level from a clean checkout to GDS and the hand-off, then the sign-off command (the partition, its DR-10 ir check, the top) and the own checks; `SIGNOFF_JOBS` (default 12) sets the command's cores, `SIGNOFF_FLAGS=--record` writes the run table, `SIGNOFF_FLAGS=--release` applies the release bars |

Every stage writes its database under `build/` (make it a link to a folder
with room, for example under `/var/cache`) and is redone only when the content
of its inputs changes. CI (`.ci/run`) runs the bench, the sign-off command's
function groups with mutants and coverage, the partition's flow through
placement with the layout check and the equivalence proof, and the early
sign-off check of both levels.

## Tools

The project needs the sign-off command `signoff`, which judges every level
from `signoff/NAME.toml`; only its SIGNOFF PASS counts as signed off. The
synthesis, place-and-route, simulation and equivalence tools, their versions
and which step each runs are listed in [tools/README.rst](tools/README.rst).
It also uses Verilator, OpenROAD (extraction of routed wires, pictures), OpenSTA (the hand-off constraints
check), KLayout with its Python module (GDS), Python 3, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
and rumur from Debian (`make model` only).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, the bench's SRAM and clock-gate models |
| `model/` | Murphi models of slot ownership |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level and stage, and their settings |
| `scripts/` | GDS streaming, pictures and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification and notes |
| `tests/cases/` | directed cases written by the project |
| `tests/latency_mutants/` | RTL patches that the latency checkers must catch |
| `tools/` | everything that names the team's tools |
