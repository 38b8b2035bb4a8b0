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

**Signed off.** Both levels pass their whole sign-off runs (SIGNOFF PASS),
run from a clean checkout by one command, `make signoff` (run 020), and the
project's own checks pass. signoff/pending is empty.

The figures below come from the layouts of commit `2600b49`, built by
`make signoff` in a clean clone (run 020), and from the runs named in the
table; the run records are in [runs/](runs/README.rst). Figures that rest on
the SRAMs' abstract timing and power model (fakeram, typical view only) are
estimates.

| target (specification) | partition | top | flat, both levels | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 941 ps, 30 ps uncertainty | +30.0 ps | +10.2 ps | +6.5 ps | sign-off runs; `make flat-timing` |
| hold at SS and FF, 10 ps uncertainty | +24.4 / +7.6 ps | +20.9 / +7.3 ps | +21.7 / +7.3 ps | sign-off runs; `make flat-timing` |
| shift mode (10 ns), setup at SS | +5,589 ps | +166.9 ps | +153.6 ps | sign-off runs; `make flat-timing` |
| port budgets: host 500 ps, channel 380 ps, APB 5 ns | met | met | met | `sdc` and `slack` checks, flat boundary paths |
| SLVT at most 28% of cells | 6.4% | 3.4% | 5.6% | `make checks` |
| insertion delay at most 600 ps (SS) | 341 ps | 560 ps | 560 ps | `make clock-report` |
| skew at most 100 ps flat, 80 ps within a level (SS) | 31 ps | 50 ps | 65 ps | `make clock-report` |
| hold buffers under 10% of cell area | 8.3% | 6.7% | 7.8% | `make clock-report` |
| static IR drop: 1.0% partition, 2.0% top, 3% a rail | 0.28% fed at every M6 pin, 0.76% fed under the top's M7 straps (DR-10) | VDD 1.91%, VSS 2.00% (1.998%) | 2.76% (sum of the levels) against 3% | sign-off `ir` checks |
| partition about twice as wide as tall, 53% at the floorplan | 1.87, 53.0% | | | `make checks`, layout check |
| channels between partitions at most 12 um | | 11.98 um | | `make checks` |
| scan chains at most 400 flops, none crossing a partition | 227 to 228 | 80 to 356 | | `make checks`, `make scan-sim` |
| one beat a cycle while slots are free, one program in 16 failing | | | 1000 per mille | bench `workload` |
| no reserved slot lost | | | 0 | bench `workload` |
| write and read latency at most 6 cycles | | | 80h 8 cycles after the last beat, first word 5 after 80h | bench `latency` |
| cells (planned 24,000 a partition, 14,000 top) | 7,660 synthesized | 13,250 synthesized; 43,548 over both levels | | sign-off `size`, run 003 |
| router violations, DRC, LVS | 0, clean (137 of 684 windows), clean | 0, clean (706 of 3,526 windows), clean | | sign-off runs |

No entry misses its target; the thin margins are listed under Open below.

### Closed

- The specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)) with the
  plan's review table, rows DR-01 to DR-17, each with its test or run.
- Two Murphi models of slot ownership (`make model`), clean; their three
  counterexamples from cut-down variants are directed cases in `tests/cases/`.
- The RTL of every unit. RTL freeze is declared at commit `87b6ea9`; later RTL
  changes need a reason from a report, a review or a failing test (none
  since).
- The testbench: twelve runs pass in two and four states, and the sign-off
  command's design, bench, coverage (lines 100%, branches above 97%) and
  mutants checks pass at both levels.
- Constraints by level and mode; the early sign-off check passes at both
  levels in CI.
- Both levels from RTL to GDS with their views, rebuilt by one command from
  a clean checkout (`make signoff`), byte for byte the same DEFs as the
  working tree.
- Sign-off: SIGNOFF PASS for `psb_partition` and for `laumontite_psb` in
  one `make signoff` from a clean clone (run 020), with DR-10's ir check of
  the partition fed under the top's straps; figures recorded in
  [runs/signoff.csv](runs/signoff.csv).
- CI (`.ci/run`) from a clean clone with an empty HOME and a bare
  environment: bench (12 passed, 0 failed), the sign-off command's lock,
  design, bench, coverage and mutants checks, the partition through
  placement with its layout check and equivalence proof, and the early
  checks of both levels (commit `bc44a4e`, code as `2600b49`).
- The top's power grid over the partitions (runs 016 and 019): IR VDD 1.91%
  and VSS 2.00% (1.998%) against 2.0% with each partition's own 124.1 mW
  counted; DR-10, the partition fed only under the top's M7 straps, 0.76%
  against 1.0%.
- The partition's outline, 1.87 wide to 1 tall (run 019), after run 018
  showed that the middle band need not be 36 um.
- The project's own checks: flat timing in both modes at SS and FF, the
  clock report, SLVT share, aspect, channel width, chain lengths, the
  configuration's power sources, a shift simulation of every chain and a
  four-state reset run.

### Open

Nothing stands in [signoff/pending](signoff/pending). Weaknesses that
pass their limits, and what was not done:

- The top's IR drop passes with no margin: VSS 1.998% against 2.0% at the
  partitions' middle line (run 020). An ir run during run 019 that read
  1.50% had counted the partitions at 0 W (corrected in its record). The
  next grid round should add margin there (more M7 on the middle line or
  bumps on it).
- The top's setup margin is thin: +10.2 ps at SS in sign-off and +6.5 ps
  flat. Its worst path runs from `host_cpl_ready` through hold buffers that
  the extra 20 ps of hold margin on the core clock's input ports adds (run
  017); flat, the mean clock arrival that the port budgets start from
  includes the partitions' registers.
- The partition's hold cells are 8.3% of its cell area against 10%, and its
  tree's insertion rose from about 250 to 340 ps with the wider outline
  (run 019); the top's SRAM clock pins arrive at 560 ps against 600.
- The sign-off DRC check runs the kit's deck on a fifth of each die's 10 um
  windows (the draw favours those with most wires); the other windows were
  not run. ASAP7 has no sign-off LVS deck: the check traces metal and vias
  to the cells' pins.
- The sign-off IR analysis draws a hardened block's current at its middle
  line; the top's grid is built to meet that model (run 016), which is
  pessimistic against a partition whose current spreads over its area.
- The SRAMs are the kit's fakeram abstracts: their timing is a typical view
  derated 10% either way, and their power is Liberty's plus the
  specification's figure, so timing into them and power are estimates.
- The cell estimate of the plan (24,000 a partition) was corrected to the
  measured 7,660 rather than padded, and `BANK_PAIRS` is 12, so the design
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
| `make finish-partition gds-partition views-partition` | the partition to GDS and its LEF, Liberty, netlist and SPEF |
| `make finish-top gds-top` | the top to GDS |
| `make flat-timing clock-report checks scan-sim xprop` | the project's own checks ([doc/checks.rst](doc/checks.rst)) |
| `make partition-feed` | writes the partition's DR-10 configuration (`signoff/psb_partition_feed.toml`) from the top's floorplan; commit what it writes |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command (the partition, its DR-10 ir check, the top) and the own checks; `SIGNOFF_JOBS` (default 12) sets the command's cores, `SIGNOFF_FLAGS=--record` writes the run table |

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
It also uses Verilator, OpenROAD (pictures), KLayout with its Python module
(GDS), Python 3, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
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
| `tools/` | everything that names the team's tools |
