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

**Not signed off.** The partition passes its whole sign-off run; the top does
not yet. The figures below come from the runs named in the table, made on
commits up to `11c6888`; the run records are in [runs/](runs/README.rst).
Figures that rest on the SRAMs' abstract timing and power model (fakeram,
typical view only) are estimates.

| target (specification) | partition | top | flat, both levels | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 941 ps, 30 ps uncertainty | +98.7 ps | +75.4 ps | +77.8 ps | sign-off runs; `make flat-timing` |
| hold at SS and FF, 10 ps uncertainty | +24.0 / +8.2 ps | +32.1 / +5.8 ps | +21.2 / +5.1 ps | sign-off runs; `make flat-timing` |
| shift mode (10 ns), setup at SS | +5,626 ps | +190.6 ps | +177.6 ps | sign-off runs; `make flat-timing` |
| port budgets: host 500 ps, channel 380 ps, APB 5 ns | met | met | met | `sdc` and `slack` checks |
| SLVT at most 28% of cells | 4.0% | 5.7% | 4.5% | `make checks` |
| insertion delay at most 600 ps (SS) | 267 ps | 502 ps | 502 ps | `make clock-report` |
| skew at most 100 ps flat, 80 ps within a level (SS) | 29 ps | 71 ps | 78 ps | `make clock-report` |
| hold buffers under 10% of cell area | 6.5% | 5.8% | 6.3% | `make clock-report` |
| static IR drop: 1.0% partition, 2.0% top, 3% a rail (estimate) | 0.30%, fed at every M6 pin | **VDD 3.95%, VSS 2.65%** | not run | sign-off runs |
| partition about twice as wide as tall, 53% at the floorplan | **1.49**, 53.3% | | | `make checks`, layout check |
| channels between partitions at most 12 um | | 11.94 um | | `make checks` |
| scan chains at most 400 flops, none crossing a partition | 227 to 228 | 80 to 356 | | `make checks`, `make scan-sim` |
| one beat a cycle while slots are free, one program in 16 failing | | | 1000 per mille | bench `workload` |
| no reserved slot lost | | | 0 | bench `workload` |
| write and read latency at most 6 cycles | | | 80h 8 cycles after the last beat, first word 5 after 80h | bench `latency` |
| cells (planned 24,000 a partition, 14,000 top) | 7,613 (13,727 placed) | 13,246 | | sign-off `size`, run 003 |
| router violations, DRC, LVS | 0, clean, clean | 0, DRC not run to its end, LVS clean | | sign-off runs |

The partition's figures come from its whole sign-off run (run 015, on the
layout of run 012); the top's from the sign-off checks on the layout of run
013 (its whole run was stopped in DRC, see below); the flat and clock figures
from `make flat-timing clock-report checks` on those two layouts. Bold entries
miss their target.

### Closed

- The specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)) with the
  plan's review table, rows DR-01 to DR-17, each with its test or run.
- Two Murphi models of slot ownership (`make model`), clean; their three
  counterexamples from cut-down variants are directed cases in `tests/cases/`.
- The RTL of every unit. RTL freeze is declared at commit `87b6ea9`; later RTL
  changes need a reason from a report, a review or a failing test.
- The testbench: twelve runs pass in two and four states, and the sign-off
  command's design, bench, coverage (lines 100%, branches above 97%) and
  mutants checks pass at both levels.
- Constraints by level and mode; the early sign-off check passes at both
  levels in CI.
- The partition from RTL to GDS with its views: its whole sign-off run gives
  **SIGNOFF PASS** (run 015).
- The top from RTL to GDS. Its slack, clocks, electrical, routing, LVS,
  placement, macros, grid, power, equivalence, structure and crossings checks
  pass.
- The project's own checks: flat timing in both modes at SS and FF, the clock
  report, SLVT share, channel width, chain lengths, a shift simulation of
  every chain and a four-state reset run (all pass but the partition's
  aspect).

### Open

These stand in [signoff/pending](signoff/pending) with their figures.

- **Top IR drop**: VDD 3.95% and VSS 2.65% against the top's 2.0% on run
  013's layout, in the west strip. The grid committed in run 014 brings the
  strip's estimate to 1.55% and 1.44%, but with each partition's own
  123.8 mW (counted since the partition's run was recorded) the estimate is
  VDD 6.74%, so the grid over the partitions needs the next round.
- **Top layout of record**: the top's figures above are run 013's layout. The
  committed scripts now build run 014's grid, whose layout meets setup
  (+29.4 ps) and hold (+8.3 ps) but misses one `scan_en` slew (374 ps against
  320 ps), and whose IR, routing and DRC checks were not finished.
- **Top DRC**: the whole run was stopped in DRC, which needs about three
  hours on four cores at this die size; the windows checked held only the
  classes that stock blocks break and 2,634 markers under an empty rule name
  that were not judged. So the top's gatesim, goals, levels and record checks
  were not reached in a whole run either.
- **Partition aspect**: 1.49 wide to 1 tall against about 2. At 53% and 12
  pairs a 2:1 outline leaves 15 um for the bands that the read tree and the
  macro clock pins need.
- **DR-10**: the partition's IR run fed only under the top's M7 straps has not
  been run.
- **`make signoff` from a clean checkout** has not been run end to end in this
  session; every stage was run on its own from committed scripts, and CI's
  part (bench, function checks, the partition through placement,
  equivalence, early checks) was run from a clean clone with an empty HOME.
- The cell estimate of the plan (24,000 a partition) was corrected to the
  measured 7,600 rather than padded, and `BANK_PAIRS` is 12, so the design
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
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |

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
