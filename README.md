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

![Routed top level of release 1.4 (run 040, before fill): the west strip and four partitions, north to south](doc/images/laumontite_psb.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); integration notes are in
[doc/integration.rst](doc/integration.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the slot-ownership models
in [doc/model.rst](doc/model.rst).

## Status

**Release 1.4 is commit `bfaf77b` (tag `v1.4`), signed off from a clean
checkout.** It mends the APB crossing between `apb_clk` and `core_clk` and
lays the top out again. The partition's layout is release 1.3's, and both
LEF files stay those of release 1.2.1, which chip integration holds. What
changed, and why ([doc/integration.rst](doc/integration.rst), Release 1.4;
review rows AX-01 and AX-02; [runs/040_record.rst](runs/040_record.rst)):

- The APB register file's acknowledge follows the request alone and is not
  reset, so an answer that the core gave before a core reset is held until
  the bridge has taken it. Before, the reset made the core perform the
  access again and reload the answer while the bridge could still load it.
- A `request_ready` flop makes the register file sample the bridge's held
  address, direction and data two core edges after the request's first
  synchronizer stage, as the bridge samples the answer. An access takes one
  `core_clk` cycle more (6 `apb_clk` cycles at worst in `make test`, P8
  allows 12).
- The bench's `apb_reset` run sweeps a 3 ns core reset over 81 offsets after
  a read's acknowledge reaches the bridge, and two assertions hold the
  crossing's words. On release 1.3's RTL 134 of the 162 reads fail and both
  assertions fire.
- The top's budget view carries the partition's midpoint latency (310 ps).
  With the late latency (340 ps) the new netlist's tree came late, the
  balance delayed the partitions, and the insertion reached 638 ps.
- `make flat-timing` gives the routed setup slack of the APB crossing each
  way, and `make equivalence-top` tries the top's netlist against its RTL.
- The interface specification states the `host_desc_ready` and `host_cpl`
  rates that the design keeps and closes eight gaps at the ports. The
  integration notes and the plan give the shipped layout's figures.

In a clean clone of `bfaf77b` with `build` linked to an empty folder, an
empty HOME and no environment but PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE,
`make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=041` (run 041,
[runs/041_release.rst](runs/041_release.rst)) built both levels, the
hand-off and every check in 49 minutes and gave SIGNOFF PASS for
`psb_partition` and `laumontite_psb` (the `record` check within 2% at both),
the partition's DR-10 ir check, both LEF files equal to release 1.2.1's, and
every own check, with make's exit status 0. The hand-off's checksums are in
[runs/release_1.4_handoff.digests](runs/release_1.4_handoff.digests); the
partition's files equal release 1.3's.

| target (specification) | partition | top | flat, both levels | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 941 ps, 30 ps uncertainty | +77.5 ps | +41.4 ps | +22.6 ps | sign-off `slack`; `make flat-timing` |
| hold at SS and FF, 10 ps uncertainty | +24.0 ps / +6.6 ps (est.) | +23.6 / +7.3 ps | +23.6 ps / +6.6 ps (est.) | sign-off `slack`; `make flat-timing` |
| shift mode (10 ns), setup at SS | +5,579.5 ps | +157.7 ps | +157.4 ps | sign-off `slack`; `make flat-timing` |
| port budgets: host 500 ps, channel 380 ps, APB 5 ns | met | met | met; boundary setup +46.7 ps, hold at FF +54.7 ps or more | `sdc` and `slack` checks, flat boundary paths |
| APB crossing, one core period each way (routed, SS) | | +157.4 ps into `core_clk`, +755.3 ps into `apb_clk` | | `make flat-timing` |
| SLVT at most 28% of cells | 12.1% | 4.3% | 9.9% | `make checks` |
| insertion delay at most 600 ps (SS) | 351.3 ps | 570.9 ps | 579.1 ps | `make clock-report` |
| skew at most 100 ps flat, 80 ps within a level (SS) | 33.8 ps | 35.9 ps | 69.3 ps | `make clock-report` |
| hold buffers under 10% of cell area | 5.78% | 7.82% | 6.38% | `make clock-report` |
| static IR drop: 1.0% partition, 2.0% top, 3% a rail (est.) | 0.33% fed at every M6 pin; VDD 0.78%, VSS 0.75% fed under the top's M7 straps (DR-10) | VDD 1.34%, VSS 1.34% | VDD 2.12%, VSS 2.09% (sum of the levels) | sign-off `ir` checks |
| die area goal: 68,000 um2 partition, 345,000 um2 top | 67,290 um2 | 341,817 um2 | | sign-off `goals` |
| pins, pin order, outline and LEF of release 1.2.1 kept | kept, LEF equal | kept, LEF equal | | `make check-lef`; hand-off digests |
| partition about twice as wide as tall, 53% at the floorplan | 354.5 x 189.8 um, 1.87 wide to 1 tall | | | `make checks`, layout check |
| channels between partitions at most 12 um | | 11.98 um | | `make checks` |
| scan chains at most 400 flops, none crossing a partition | 227 to 228 | 80 to 357 | | `make checks`, `make scan-sim` |
| one beat a cycle while slots are free, one program in 16 failing | | | 1000 per mille | bench `workload` |
| no reserved slot lost | | | 0 | bench `workload` |
| write latency (P1) and read latency (P9) at most 6 cycles | | | P1 4 cycles, P9 5 cycles, worst over the 12 runs | `make test`, checkers in `tb/checks` |
| power on the sustained workload (est.) | 124.46 mW | 513.82 mW, the four partitions included | | sign-off `power` |
| cells (planned 24,000 a partition, 14,000 top) | 7,662 synthesized | 13,278 synthesized; 43,584 over both levels | | sign-off `size`, `levels` |
| spare cells | 153 in 9 clusters | 272 in 16 clusters | 884 | `make clock-report`, [doc/integration.rst](doc/integration.rst) |
| router violations, DRC, LVS | 0, clean (137 of 684 windows), clean | 0, clean (706 of 3,526 windows), clean | | sign-off runs |

The figures are those of run 040 (`make signoff SIGNOFF_FLAGS=--record` at
`1025288`, [runs/040_record.rst](runs/040_record.rst)), which the release
run 041 repeated. No design target is missed; the aims that are missed are
under Open. Release 1.3's figures stand beside these in the run 040 record;
release 1.3 is commit `5226983` (tag `v1.3`).

### Closed

- Release 1.2.1: the top's configuration without its `[frozen]`
  table, the `tool:` row and its stand-in removed, make's rules that build
  release 1.1's partition views before any top stage reads them, and the
  clean-checkout release run from an empty build folder (run 032, SIGNOFF
  PASS at both levels, make's exit status 0), tag `v1.2.1`.
- Release 1.3, tag `v1.3`, released by run 039: the
  write-protect rule in `rtl/` and `tb/`, pin files of both levels with both
  LEF files equal to release 1.2.1's, spare cells at both levels, the -15 ps
  west-edge hold budget, and the top's budget view (review row RL-05), as
  the README at the tag lists them.
- Release 1.4, tag `v1.4`:
  - The APB register file holds its answer through a core reset and samples
    the held words two core edges after the request's first synchronizer
    stage (`0736ba1`, review rows AX-01 and AX-02). `make test`: twelve runs
    pass; the `apb_reset` run's sweep (`e00a252`) and the assertions
    `answer_held` and `words_settled` fail on release 1.3's RTL (134 of 162
    reads, 79 and 416 firings) and pass now. The sign-off command's design,
    bench, coverage and mutants checks pass on the top: lines 100%, branches
    99.1%, mutants 93.3% (control 85.0%), the same five survivors as
    release 1.3.
  - The constraints' and the crossing configuration's reasons say what the
    design does; the partition tree stage's comment gives the -15 ps budget
    (its database byte-equal).
  - The top laid out again with the budget latency at 310 ps (`1025288`),
    recorded in run 040: SIGNOFF PASS at both levels, the DR-10 feed,
    `check-lef` and every own check, make's exit status 0. The APB
    crossing's routed setup slack is in `make flat-timing` (seen to fail
    with the clocks declared asynchronous).
  - The clean-checkout release run from an empty build folder (run 041):
    SIGNOFF PASS at both levels under the release bars, every own check,
    make's exit status 0, its 52 hand-off files equal to run 040's.
  - The interface specification: `host_desc_ready` may fall for up to two
    cycles while the descriptor queue refills its head, `host_cpl` drains a
    backlog at two transfers in three cycles, and the gaps on descriptor
    take-up, early beats, tag-rejected slots, a stopped `apb_clk`, the other
    channel's reads, the next program on a busy channel, plane-mask-00 runs
    and room for a rejected program are closed. The plan and review row
    DR-01 follow. The integration notes and the plan give run 040's figures,
    earlier ones only as history.
- CI (`.ci/run`), from a clean clone with an empty HOME and no environment
  but PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE: the bench (12 of 12), the
  sign-off command's lock, design, bench, coverage and mutants checks, the
  partition through placement with the spares, its layout check and
  equivalence proof (EQUIVALENT), the top's synthesis with the budget view,
  and the early checks of both levels passed at `4270404` in 7 minutes
  (exit status 0).
- Release 1.2 (tag `v1.2`, run 031) and releases 1.1 (`v1.1`, runs 026 and
  027) and 1.0 (`v1.0`, run 024), with their sign-off, hand-off and CI, as
  their READMEs at the tags list them.

### Open

These aims are missed, with no limit broken:

- Flat skew at SS is 69.3 ps against the aim of 47.2 ps (limit 100 ps),
  with insertion 579.1 ps (limit 600 ps), run 040. The balance buffers on
  the top's own subtrees spread its registers over 448.0 to 579.1 ps at SS,
  and the partitions' registers come 10.3 to 25.5 ps before the top's. In
  release 1.3 it was 89.0 ps; moving the SRAMs' clock buffers to the
  registers' mean gave 54.3 ps there but cost the host inputs up to 32 ps
  of setup, and was not kept (run 037).
- The top does not keep to the split of the 941 ps that the partition's
  constraints assume on the write bus and the APB configuration outputs
  into partitions 0 and 3: on release 1.3's placement they needed up to
  135 ps more than their 500 ps (run 037), and this was not measured again
  on release 1.4's. Timing is met because the partitions' inputs use less
  than their side: flat setup into every partition holds by +46.7 ps or
  more (run 040, +98.0 ps in release 1.3).
- At FF the partitions sit 0.7 to 16.0 ps before the top (run 040), partly
  outside the 5 ps from which the -15 ps hold budget was derived; flat
  boundary hold at FF holds by +54.7 ps or more in all four placements.
- `make equivalence-top` (the top's final netlist against its RTL, with the
  partition a black box) ends inconclusive: the equivalence checker found
  no relation between the registers within its 1,800 s budget, on the final
  and on the synthesized netlist, and again on the final one with
  `crossings: best_effort` (`4304977`). The top's netlist is held to
  its RTL by the sign-off command's `rtl` check (a proof, with random cycles
  where it is incomplete) and its `equiv` check, which pass in runs 040 and
  041; the partition's own proof passes.

Weaknesses that pass their limits, and what was not done:

- At tag `v1.2`, `make check-released` compares SPEF files whole, and
  `make signoff` from an empty build folder stops at the top's floorplan;
  release 1.2.1 fixed both.
- Mutant survivors shown only by reasoning to be invisible at the ports or
  unreachable by legal traffic, not by a test: the clock gates' test pin
  stuck at 0 (scan held off), a free-mask compare for unit 1 in slot 23
  (unreachable), the read path's round robin and the partition's record
  order (free by the specification), the ingress steer and the APB bridge's
  release state.
- The bench has twelve runs, the command's maximum, and the write-protect
  run takes about 34 s of the design description's 40 s. Most protection
  events of the random run come from its random stream, and every
  write-protect case uses die 0.
- DRC ran on a sample of each die's 10 um windows, as the sign-off command
  draws them (706 of 3,526 windows at the top and 137 of 684 in the
  partition); the other windows were not run. LVS, as the
  command reports it: "asap7 has no LVS deck: the GDS's metal and vias were
  traced to the cells' pins, and no device was extracted", and at the top
  the partitions are "traced to their pins, and not checked inside".
- The sign-off IR analysis draws a hardened block's current at its middle
  line, and the top's grid is built to meet that model (runs 016 and 021).
- The SRAMs are the kit's fakeram abstracts with one typical view, derated
  10% either way, and Liberty's power, so timing into and out of them,
  power and IR drop are estimates.
- The hand-off's constraint check reads each SDC file against the slow
  Liberty only.
- The read-latency checker (P9) judges only beats with nothing of their
  channel ahead of them, a few per run. The latency checkers bind into the
  RTL, so the sign-off command's bench and netlist runs do not carry them.
- The budget view's output drive and input load (`TOP_BUDGET_*` in
  `mk/layout_top.mk`) are set from a kit buffer and the partition's views of
  run 033, not measured on each layout; they steer only the top's synthesis,
  placement and tree, and every figure above is timed with the partition's
  own views.
- `runs/signoff.csv` holds run 040's figures for both levels' base
  configurations (the partition's equal to runs 035 and 038) and run 030's
  for the ECO configurations of release 1.2.1.
- The APB sweep keeps each reset 5 ps off the `apb_clk` edge and off every
  `core_clk` rising edge, because the mutants check's simulation took a
  reset in the same time step as an `apb_clk` edge a cycle late; a reset
  exactly on an edge is not simulated. Its offsets count from the edge at
  which the bridge catches the acknowledge, which it takes from a read
  without reset and checks on every read.
- The testbench does not check the bounds that the interface specification
  now gives for the next program on a busy channel (P3) and a program
  behind plane-mask-00 descriptors (P7), nor the `host_cpl` rate of two in
  three. A tag-rejected program's slots are judged by P2's 10 cycles from
  `0bc895c` on, after release 1.4's runs.
- The interface specification allows up to two `done_` credits a partition
  at the boundary, where the RTL grants at most one, backed by the
  partition's hold register.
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
| `make finish-partition gds-partition views-partition` | the partition to GDS and its LEF, Liberty, netlist and SPEF |
| `make budget-view` | the partition's budget view, which the top's synthesis, floorplan, placement and tree builder read |
| `make layout-top` | the top to GDS, after the partition's views, which it builds first |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (see [doc/integration.rst](doc/integration.rst)); `HANDOFF_RUN` names the run in the manifest |
| `make check-lef` | both hand-off LEF files compared with release 1.2.1's digests |
| `make pin-files` | writes `pins/*.csv` from a released LEF (`PIN_SOURCE`, default `build/handoff`); commit what it writes |
| `make equivalence-partition`, `make equivalence-top` | each level's latest netlist proved against its RTL (the top with the partition as a black box) |
| `make bench-check-mutants` | the latency checkers run on two patched copies of the RTL, each of which must fail |
| `make flat-timing clock-report checks scan-sim xprop` | the project's own checks ([doc/checks.rst](doc/checks.rst)) |
| `make path-split` | the worst host path at SS for the top alone and flat, side by side |
| `make partition-feed` | writes the partition's DR-10 configuration (`signoff/psb_partition_feed.toml`) from the top's floorplan; commit what it writes |
| `make signoff` | both levels from a clean checkout to GDS, the hand-off, `check-lef`, the sign-off command on each level (the partition, its DR-10 ir check, the top) and the own checks; `SIGNOFF_JOBS` (default 12) sets the command's cores, `SIGNOFF_FLAGS=--record` writes the run table, `SIGNOFF_FLAGS=--release` applies the release bars |

Every stage writes its database under `build/` (make it a link to a folder
with room, for example under `/var/cache`) and is redone only when the content
of its inputs changes. CI (`.ci/run`) runs the bench, the sign-off command's
function groups with mutants and coverage, the partition's flow through
placement with the layout check and the equivalence proof, and the early
sign-off check of both levels.

Release 1.4 is tag `v1.4` (built so in run 041); `main` has moved on
from it only in documents, the reference model's P2 lag for tag-rejected
slots (`0bc895c`) and the top's equivalence job (`4304977`). Earlier
releases build from their tags, each with its own files: `git
checkout v1.3`, `v1.2.1` (release 1.2.1, the write-protect ECO on release 1.1's
layouts), `v1.1` or `v1.0`, then `make signoff` with `build` linked to an
empty folder. Release 1.2.1 was built so in run 032 and release 1.1's layout
inputs in run 028. At `v1.2` the same command stops at the top's floorplan
(release 1.2.1 fixed that); `v1.0` was last built in run 024.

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
| `pins/` | the pin files of both levels, written by `scripts/pin_file.py` from release 1.2.1's LEF |
| `tests/latency_mutants/` | RTL patches that the latency checkers must catch |
| `tools/` | everything that names the team's tools |
