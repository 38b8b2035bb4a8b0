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

![Routed top level of release 1.3 (run 037, before fill): the west strip and four partitions, north to south](doc/images/laumontite_psb.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); integration notes are in
[doc/integration.rst](doc/integration.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the slot-ownership models
in [doc/model.rst](doc/model.rst).

## Status

**Release 1.3 is commit `5226983` (tag `v1.3`), signed off from a clean
checkout.** It is a new layout of both levels, built by make from RTL that
carries release 1.2's write-protect rule, and it keeps every pin and both
LEF files of release 1.2.1, which chip integration holds. What changed, and
why (issue 17, [doc/integration.rst](doc/integration.rst), Release 1.3):

- The write-protect patches are in `rtl/` and `tb/`; the ECO copy left main.
- Every pin is placed from a committed pin file (`pins/`), written from
  release 1.2.1's LEF, so both LEF files stay byte for byte.
- The top's synthesis, floorplan, placement and tree builder read a budget
  view of the partition written from its pin file and constraints, not the
  partition's own views, so that the top does not move with the partition's
  layout (review row RL-05, run 037); its tree is built to the partitions'
  late internal latency and balanced to them at SS and FF.
- Both levels carry spare cells for later metal-only changes: 153 in 9
  clusters in the partition, 272 in 16 at the top.
- The partition's west-edge hold budget is -15 ps, derived from the designed
  band; its hold cells fell from 9.67% to 5.78% of its cell area.

In a clean clone of `5226983` with `build` linked to an empty folder, an
empty HOME and no environment but PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE,
`make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=039` (run 039,
[runs/039_release.rst](runs/039_release.rst)) built both levels, the
hand-off and every check in 106 minutes and gave SIGNOFF PASS for
`psb_partition` and `laumontite_psb`, the partition's DR-10 ir check, both
LEF files equal to release 1.2.1's, and every own check, with make's exit
status 0. The hand-off's checksums are in
[runs/release_1.3_handoff.digests](runs/release_1.3_handoff.digests).

| target (specification) | partition | top | flat, both levels | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 941 ps, 30 ps uncertainty | +77.5 ps | +34.8 ps | +45.6 ps | sign-off `slack`; `make flat-timing` |
| hold at SS and FF, 10 ps uncertainty | +24.0 ps / +6.6 ps (est.) | +21.5 / +7.2 ps | +21.5 ps / +6.6 ps (est.) | sign-off `slack`; `make flat-timing` |
| shift mode (10 ns), setup at SS | +5,579.5 ps | +150.8 ps | +145.6 ps | sign-off `slack`; `make flat-timing` |
| port budgets: host 500 ps, channel 380 ps, APB 5 ns | met | met | met; boundary setup +98.0 ps, hold at FF +53.9 ps or more | `sdc` and `slack` checks, flat boundary paths |
| SLVT at most 28% of cells | 12.1% | 6.2% | 10.4% | `make checks` |
| insertion delay at most 600 ps (SS) | 351.3 ps | 583.5 ps | 583.5 ps | `make clock-report` |
| skew at most 100 ps flat, 80 ps within a level (SS) | 33.8 ps | 52.8 ps | 89.0 ps | `make clock-report` |
| hold buffers under 10% of cell area | 5.78% | 7.58% | 6.32% | `make clock-report` |
| static IR drop: 1.0% partition, 2.0% top, 3% a rail (est.) | 0.33% fed at every M6 pin; VDD 0.78%, VSS 0.75% fed under the top's M7 straps (DR-10) | VDD 1.34%, VSS 1.34% | VDD 2.12%, VSS 2.09% (sum of the levels) | sign-off `ir` checks |
| die area goal: 68,000 um2 partition, 345,000 um2 top | 67,290 um2 | 341,817 um2 | | sign-off `goals` |
| pins, pin order, outline and LEF of release 1.2.1 kept | kept, LEF equal | kept, LEF equal | | `make check-lef`; hand-off digests |
| partition about twice as wide as tall, 53% at the floorplan | 354.5 x 189.8 um, 1.87 wide to 1 tall | | | `make checks`, layout check |
| channels between partitions at most 12 um | | 11.98 um | | `make checks` |
| scan chains at most 400 flops, none crossing a partition | 227 to 228 | 80 to 356 | | `make checks`, `make scan-sim` |
| one beat a cycle while slots are free, one program in 16 failing | | | 1000 per mille | bench `workload` |
| no reserved slot lost | | | 0 | bench `workload` |
| write latency (P1) and read latency (P9) at most 6 cycles | | | P1 4 cycles, P9 5 cycles, worst over the 12 runs | `make test`, checkers in `tb/checks` |
| power on the sustained workload (est.) | 124.46 mW | 514.16 mW, the four partitions included | | sign-off `power` |
| cells (planned 24,000 a partition, 14,000 top) | 7,662 synthesized | 13,203 synthesized; 43,509 over both levels | | sign-off `size`, `levels` |
| spare cells | 153 in 9 clusters | 272 in 16 clusters | 884 | `make clock-report`, [doc/integration.rst](doc/integration.rst) |
| router violations, DRC, LVS | 0, clean (137 of 684 windows), clean | 0, clean (706 of 3,526 windows), clean | | sign-off runs |

The figures are those of run 038 (`make signoff SIGNOFF_FLAGS=--record` at
`bb9b60c` on run 037's layouts), which the release run 039 repeated
(its `record` check within 2% at both levels, its 52 hand-off files equal
to run 038's, digest for digest). No design target is missed; the aims of issue 17 that are
missed are under Open. Release 1.2.1's figures stand beside these in
[runs/038_record.rst](runs/038_record.rst); release 1.2.1 is commit
`bbcf7bc` (tag `v1.2.1`), the write-protect ECO on release 1.1's layouts,
signed off in run 032.

### Closed

- Release 1.2.1 (issue 16): the top's configuration without its `[frozen]`
  table, the `tool:` row and its stand-in removed, make's rules that build
  release 1.1's partition views before any top stage reads them, and the
  clean-checkout release run from an empty build folder (run 032, SIGNOFF
  PASS at both levels, make's exit status 0), tag `v1.2.1`.
- Release 1.3 (issue 17), tag `v1.3`, released by run 039:
  - The write-protect patches applied to `rtl/` and `tb/` in one commit
    (`a7a7143`); both then equal release 1.2.1's ECO copy (`diff -r` against
    what `make eco-sources` writes at `245b805`, whose sources `v1.2.1`
    keeps, is empty). The ECO copy, its
    make rules, scripts, flow stages and configurations left main.
  - `make test`: twelve runs pass, the workload gives 1000 per mille with no
    reserved slot lost, P1 4 and P9 5 cycles. The sign-off command's design,
    bench, coverage and mutants checks pass on the base configurations:
    mutants 96.7% in the partition and 93.3% at the top, equal to the ECO
    configuration's. The one new survivor (the sequencer's confirm-wait on a
    stuck `command_empty`) got a case, `model_confirm_stray_even`, seen to
    fail on that mutant.
  - Pin files of both levels (`pins/`, written by `scripts/pin_file.py` from
    release 1.2.1's LEF); the floorplans place every pin from them and stop
    on a port without a row or a row without a port. Both LEF files of the
    new layouts equal release 1.2.1's (`make check-lef`).
  - Spare cells: 153 in the partition (9 clusters), 272 at the top (16),
    placed after global placement and fixed, tied off, counted apart; the
    sign-off command's structure, equiv and rtl checks and the equivalence
    proof pass with them.
  - The west-edge hold budget of -15 ps, derived from the designed band; the
    partition's hold cells fell from 9.67% to 5.78% of its cell area and its
    setup at SS rose from +44.4 to +77.5 ps (runs 035 and 038).
  - Stability (review row RL-05, runs 034 and 037): the top's synthesis,
    floorplan, placement and tree builder read the partition's budget view
    (`scripts/budget_view.py`, `make budget-view`), written from
    `pins/psb_partition.csv` and `constraints/psb_partition_func.sdc`. Over
    partitions built with hold margins of 3, 4 and 5 ps the top's netlist,
    placement and tree are byte-equal, the top's own setup at SS spreads over
    6.0 ps (was 24.5) and flat setup over 4.3 ps (was 22.3).
  - The RL-04 split (`make path-split`, run 033): the project's own flat
    timing had read the constraints before the parasitics, which cost release
    1.2's flat figure 21.8 ps; flat setup at SS is now +45.6 ps against the
    top's own +34.8 ps.
  - Sign-off of the layouts recorded (run 038) and the clean-checkout release
    run from an empty build folder (run 039): SIGNOFF PASS at both levels,
    the DR-10 feed, `check-lef` and every own check, make's exit status 0;
    the hand-off's checksums in `runs/release_1.3_handoff.digests`.
  - Faults found on the way: the hold trim of the ECO stage stopped on a hold
    cell in a path to an output port (`9e3c396`); the own checks counted
    spare cells as unannotated drivers and tied spare flops as chain breaks
    (`c79ba51`, `bdab42c`).
- CI (`.ci/run`) with one copy of the bench, from a clean clone with an
  empty HOME and no environment but PATH, FLOW_HOME, PDK_ROOT and
  PYTHON_EXE: the bench, the sign-off command's lock, design, bench, coverage
  and mutants checks, the partition through placement with the spares, its
  layout check and equivalence proof, the top's synthesis with the budget
  view, and the early checks of both levels passed at `bb9b60c` in 13
  minutes (exit status 0).
- Release 1.2 (tag `v1.2`, run 031) and releases 1.1 (`v1.1`, runs 026 and
  027) and 1.0 (`v1.0`, run 024), with their sign-off, hand-off and CI, as
  their READMEs at the tags list them.

### Open

Release 1.3 misses these aims of issue 17, with no limit broken:

- Flat skew at SS is 89.0 ps against the aim of 47.2 ps (limit 100 ps),
  and insertion 583.5 ps (limit 600 ps), run 037. The top's two SRAM clock
  pins come about 40 ps after its registers, and once extracted the
  partitions' registers come 10.9 to 31.5 ps before the top's at SS, where
  the estimate had them within 4.6 ps, since it prices the M7 trunks as M6.
  Moving the SRAMs' clock buffers to the registers' mean gave 54 to 57 ps of
  flat skew but cost the host inputs 12 to 32 ps of setup and spread them
  over 20 ps; it was not kept. Best figure: 89.0 ps with the flow of
  record (runs 037 to 039), 54.3 ps with the SRAM balance (not released).
- The top does not keep to the split of the 941 ps that the partition's
  constraints assume on the write bus and the APB configuration outputs
  into partitions 0 and 3: on its placement they need up to 135 ps more
  than their 500 ps. The design meets timing because the partitions' inputs
  use far less than their side (flat, +98.0 ps or more into every partition
  once routed), run 037.
- At FF the partitions sit 6.2 to 24.6 ps before the top, outside the 5 ps
  from which the -15 ps hold budget was derived (flat boundary hold still
  holds by +53.9 ps or more in all four placements, run 037).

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
- `runs/signoff.csv` holds run 038's figures for the top's base
  configuration, run 035's for the partition's (the same layout) and run
  030's for the ECO configurations of release 1.2.1.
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

Release 1.3 is `main` at tag `v1.3` (built so in run 039). Earlier
releases build from their tags, each with its own files: `git
checkout v1.2.1` (release 1.2.1, the write-protect ECO on release 1.1's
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
