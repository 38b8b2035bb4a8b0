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

**Release 1.2.1** is release 1.2's design and hand-off views, signed off
again at the top without the `[frozen]` table that had nothing to judge
there, and buildable by `make signoff` from an empty build folder
([doc/design_review.rst](doc/design_review.rst), row CR-06). No RTL, bench,
layout script or layout changed: only the top's sign-off configuration
(`signoff/laumontite_psb_eco.toml`, no `[frozen]` table, since the ECO
changed only the partition) and make's rules (release 1.1's partition views
are prerequisites of every top stage that reads them, with no view choice at
parse time). Its release run is run 032, from a clean checkout with an empty
build folder; its result is recorded after it ran (see Open until then).

**Release 1.2 is commit `202e14d` (tag `v1.2`).** It adds one rule of the
interface specification: a taken status with WP# (bit 7) at 0 ends the
program, with no re-issue whatever FAIL says, and completes it with fail = 1,
the status byte as taken and the re-issues done so far
([doc/interface.rst](doc/interface.rst), Status and Retry and completion).
Up to release 1.1 such a program was sent `RETRY_LIMIT` + 1 times. No port,
register or completion field changed.

The rule went in as an ECO on the routed layouts of release 1.1, which stay
buildable from their own files ([doc/plan.rst](doc/plan.rst), Functional
ECO): the RTL and bench changes are patches in `eco/` that make applies to a
copy, and `mk/release_eco.mk` patches the changed logic into release 1.1's
routed partition and times release 1.1's routed top with the partition's new
views.

- Frozen: both levels' pins, pin order, outlines and LEF files (the
  partition's LEF equals release 1.1's byte for byte), the partition's clock
  tree and the place of every kept cell, and the whole top: its netlist,
  placement, clock tree and DEF are release 1.1's.
- Changed by the ECO: 35 of the partition's 9,135 endpoints (the sequencers'
  state, plane index, attempt clock gate and fail bit, and the slot-release
  registers); 65 gates built and 61 swept, then 18 buffers for slew and setup
  and 34 new gates sized, with no released cell moved or resized; 1,420 nets
  routed again, the router's neighbours included. The top needed no change.

![The ECO on the partition: cells added and removed](doc/images/psb_partition_eco.png)

In a clean clone of `202e14d`, `make signoff SIGNOFF_FLAGS=--release
HANDOFF_RUN=031` (run 031) gave SIGNOFF PASS for the partition
(`psb_partition_eco`, with `frozen` judged and the ECO's goals met), the
partition's DR-10 ir check on the ECO's layout, every project check, and
release 1.1's views equal to their digests; for the top it gave SIGNOFF FAIL
on its `frozen` check alone, so make's exit status was 2 and **release 1.2 is
not signed off at the top**. That table was an error of release 1.2's
configuration, not of the command: it compared the top's layout with itself
(CR-06). Run 031's build folder also held release 1.1's layouts; from an
empty build folder release 1.2's `make signoff` stops at the top's floorplan
(`build/laumontite_psb/provisional/psb_partition.lef is missing`). Release
1.2.1 fixes both. The figures were recorded by run
030 (`make signoff SIGNOFF_FLAGS=--record` at `8abb249`, with the top's
configuration line of `689b3c5`), whose record,
[runs/030_eco_signoff.rst](runs/030_eco_signoff.rst), gives release 1.1's
beside them; run 031's record, [runs/031_release.rst](runs/031_release.rst),
gives the checksums of both releases' hand-off files.
Release 1.1 is tag `v1.1` (commit `65f0e15`, runs 026 and 027) and release
1.0 tag `v1.0` (commit `f8ba8a4`, run 024). To build release 1.1 again:
`git checkout v1.1` and `make signoff`; in release 1.2, `make
check-released` compares release 1.1's views made again with the digests of
its hand-off ([runs/release_1.1_handoff.digests](runs/release_1.1_handoff.digests), run 028).
Figures that rest on the SRAMs' abstract model (fakeram, one typical view:
timing into and out of the macros, power and IR drop) are estimates and are
marked (est.).

| target (specification) | partition | top | flat, both levels | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 941 ps, 30 ps uncertainty | +44.4 ps | +41.4 ps | +10.6 ps | sign-off `slack`; `make flat-timing` |
| hold at SS and FF, 10 ps uncertainty | +22.2 ps / +5.9 ps (est.) | +21.9 / +7.0 ps | +21.9 ps / +5.8 ps (est.) | sign-off `slack`; `make flat-timing` |
| shift mode (10 ns), setup at SS | +5,573.4 ps | +139.8 ps | +136.0 ps | sign-off `slack`; `make flat-timing` |
| port budgets: host 500 ps, channel 380 ps, APB 5 ns | met | met | met | `sdc` and `slack` checks, flat boundary paths |
| SLVT at most 28% of cells | 9.2% | 3.5% | 7.7% | `make checks` |
| insertion delay at most 600 ps (SS) | 345.4 ps | 564.0 ps | 564.0 ps | `make clock-report` |
| skew at most 100 ps flat, 80 ps within a level (SS) | 36.4 ps | 47.2 ps | 47.2 ps | `make clock-report` |
| hold buffers under 10% of cell area | 9.67% | 5.28% | 8.39% | `make clock-report` |
| static IR drop: 1.0% partition, 2.0% top, 3% a rail (est.) | 0.34% fed at every M6 pin; VDD 0.78%, VSS 0.75% fed under the top's M7 straps (DR-10) | VDD 1.34%, VSS 1.34% | VDD 2.12%, VSS 2.09% (sum of the levels) | sign-off `ir` checks |
| die area goal: 68,000 um2 partition, 345,000 um2 top | 67,290 um2 | 341,817 um2 | | sign-off `goals` |
| ECO goals: cells added at most 100, removed 61, resized and moved 0, nets routed again at most 1,600 | 83, 61, 0, 0, 1,420 | no change: the top's netlist, LEF and SPEF have release 1.1's digests | | sign-off `frozen` and `goals` (partition); hand-off digests (top) |
| pins, pin order, outline and LEF of release 1.1 kept | kept, LEF equal | kept, LEF equal | | sign-off `frozen` (partition); `lef.diff`; hand-off digests |
| partition about twice as wide as tall, 53% at the floorplan | 354.5 x 189.8 um, 1.87 wide to 1 tall | | | `make checks`, layout check |
| channels between partitions at most 12 um | | 11.98 um | | `make checks` |
| scan chains at most 400 flops, none crossing a partition | 227 to 228 | 80 to 356 | | `make checks`, `make scan-sim` |
| one beat a cycle while slots are free, one program in 16 failing | | | 1000 per mille | bench `workload`, ECO copy |
| no reserved slot lost | | | 0 | bench `workload`, ECO copy |
| write latency (P1) and read latency (P9) at most 6 cycles | | | P1 4 cycles, P9 5 cycles, worst over the 12 runs of each copy | `make test`, checkers in `tb/checks` |
| power on the sustained workload (est.) | 124.33 mW | 513.69 mW, the four partitions included | | sign-off `power` |
| cells (planned 24,000 a partition, 14,000 top) | 7,662 synthesized | 13,542 synthesized; 43,848 over both levels | | sign-off `size`, `levels` |
| router violations, DRC, LVS | 0, clean (137 of 684 windows), clean | 0, clean (706 of 3,526 windows), clean | | sign-off runs |

No design target is missed. The thin margins are listed under Open.

### Closed

- Release 1.2, the write-protect rule, in the order its review asked for
  ([doc/design_review.rst](doc/design_review.rst), rows CR-01 to CR-05): the
  specification first (commit `7f180da`: Status, Retry and completion, P2,
  P6, the fail fields and five meeting cases), then the RTL patch
  (`eco/write_protect_rtl.patch`, two lines of the sequencer, which judge the
  status byte as taken), the bench patch (`eco/write_protect_tb.patch`: the
  channel model's status bytes keep their tag and attempt bits and take bit 7
  from a per-die protection knob switched at random, mid-program and between
  attempts, and the reference model predicts from each attempt's byte as
  sent) and directed cases in `tests/cases/` (`wp_*`, and three more for
  mutants that survived).
- `make test` runs the released bench on release 1.1's RTL and the ECO bench
  on the ECO copy, twelve runs each, all passing; on the ECO copy the
  workload gives 1000 per mille with no reserved slot lost, and P1 (4
  cycles) and P9 (5 cycles) are checked in both. The ECO bench fails on
  release 1.1's RTL (41 errors in `write_protect`; five of the six `wp_*`
  cases). The sign-off command's design, bench, coverage and mutants checks
  pass on the ECO configuration, and CI runs them with the equivalence proof
  of the ECO copy's synthesis.
- The ECO on the released databases, one script a stage under
  `flow/` and `mk/release_eco.mk`, content-stamped like the others: the patch
  from the two syntheses (`scripts/eco_patch.py`), the partition's two
  rounds, its views one corner a session, its GDS, and the top's stage with
  the new views. Every change is listed with the changed endpoints' slacks
  before and after ([runs/029_eco_trials.rst](runs/029_eco_trials.rst),
  [runs/030_eco_signoff.rst](runs/030_eco_signoff.rst)).
- Sign-off of release 1.2: SIGNOFF PASS for `psb_partition_eco` with
  `frozen` judged (ports, pins, pin order, outline, clock tree and placement
  kept, the 61 swept gates excepted) and the ECO's goals met, the partition's
  DR-10 ir check on the ECO's layout, and the project's own checks on the
  ECO's levels. For `laumontite_psb_eco` SIGNOFF OPEN in run 030 and FAIL
  under the release bars in run 031, on its `frozen` table alone, with every
  other check passing; release 1.2.1 drops that table (CR-06).
- Release 1.1's hand-off digests (run 028): a clean build of `a4fec74` gave
  the known LEF and netlist checksums; `make check-released` made release
  1.1's views again in runs 029 and 030 and found all 34 files of the two
  levels equal, GDS compared with their write times zeroed.
- Releases 1.1 (commit `65f0e15`, run 027) and 1.0 (commit `f8ba8a4`, run
  024), tags `v1.1` and `v1.0`, with the same sign-off under the release bars
  and the hand-off. The specification, the models, the RTL of every unit, the
  bench with its latency checkers, the constraints, both levels from RTL to
  GDS with their ECO stages, the flow's extraction equal to sign-off's (run
  025), the top's grid (run 021), the partition's floorplan (run 022), the
  hand-off and CI, as listed for release 1.1 in its README (`git show
  v1.1:README.md`).
- CI (`.ci/run`) from a clean clone with an empty HOME and no environment
  but PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE: both benches, the sign-off
  command's lock, design, bench, coverage and mutants checks on release 1.1
  and on the ECO copy, the ECO copy's equivalence proof, the partition
  through placement with its layout check and proof, and the early checks of
  both levels (commits `1145b44` and `6871bd6`, 17 to 20 minutes).

### Open

No row is pending (`signoff/pending` was removed with the top's `frozen`
table in release 1.2.1).

- Release 1.2.1's release run (run 032) is recorded after it ran; until then
  neither level of release 1.2.1 is signed off under the release bars.
- Release 1.3, the next layout of both levels (issue 17), has not started.

Weaknesses that pass their limits, and what was not done:

- At the tag, `make check-released` compares SPEF files whole, and each
  extraction writes its time into them, so `make signoff` from an empty
  build folder fails that check on the date line alone (runs 030 and 031
  copied release 1.1's layouts, so it passed there). Commit `2dfb605`, after
  the tag, compares SPEF files without that line.
- No spare cells went in with this change (review row CR-05). They belong in
  the next layout of both levels from their floorplans.
- The patch finds changed logic and reusable nets by simulation on 8,192
  random patterns, not by proof. A wrong match would show as a failed
  equivalence check, which passed (sign-off `equiv` and `rtl`, and the
  equivalence checker on the ECO copy's synthesis).
- The ECO bench has twelve runs, the command's maximum, so `+test=stress
  +seed=7` became `+test=write_protect +seed=7`, which first runs the same
  stress traffic and then the write-protect phases. The ECO runs take about
  34 s of the design description's 40 s. Most protection events of the random
  run come from its random stream rather than being forced, and every
  directed case uses die 0.
- Mutants that survive on the ECO configuration, each shown by reasoning to
  be invisible at the ports or unreachable by legal traffic, not by a test:
  the clock gates' test pin stuck at 0 (scan held off), a free-mask compare
  for unit 1 in slot 23 (unreachable), the read path's round robin and the
  partition's record order (free by the specification), the ingress steer
  and the APB bridge's release state and answer flag. The three that had a
  failing case now have a test (`model_done_pair`, `model_plane_bit_odd`,
  `model_reject_high_slots`).
- The partition's hold at FF is +5.9 ps (est.), on its write data into
  an SRAM, against +6.5 ps in release 1.1; its hold cells are 9.67% of
  its cell area against 10%.
- Flat setup at SS is +10.6 ps where the top alone has +41.4 ps: the
  top's tree clocks the partitions' registers 10 to 30 ps after its own, so
  the flat mean arrival, from which the host inputs' 500 ps budget counts,
  moves later; the worst flat path is `host_wr_valid` into
  `u_ingress.budget[9]`.
- DRC ran on a sample of each die's 10 um windows, as the sign-off command
  draws them (706 of 3,526 windows at the top and 137 of 684 in the partition, "--seed draws others"); the other windows were not run. LVS, as the command
  reports it: "asap7 has no LVS deck: the GDS's metal and vias were traced to
  the cells' pins, and no device was extracted", and at the top the
  partitions are "traced to their pins, and not checked inside".
- The sign-off IR analysis draws a hardened block's current at its middle
  line, and the top's grid is built to meet that model (runs 016 and 021).
- The SRAMs are the kit's fakeram abstracts with one typical view, derated
  10% either way, and Liberty's power, so timing into and out of them,
  power and IR drop are estimates.
- The hand-off's constraint check reads each SDC file against the slow
  Liberty only; the typical and fast views were not read with them.
- The read-latency checker (P9) judges only beats with nothing of their
  channel ahead of them, a few per run. The latency checkers bind into the
  RTL, so the sign-off command's bench and netlist runs do not carry them.
- runs/signoff.csv holds run 030's figures, and release 1.2's run compared
  with them: the sign-off command writes the record only in a run of its own.
- Release 1.1's top pins are not where release 1.0 put them (430 of 1,335
  moved by up to 48 um, within the integration notes' stretches); release
  1.2 moved none.
- The cell estimate of the plan (24,000 a partition) was corrected to the
  measured count rather than padded, and `BANK_PAIRS` is 12, so the design
  holds 98 macros rather than the 66 of the planned 8 pairs.

## Building and testing

The test command, which CI runs, is

    make test

It builds the bench in Verilator and runs its twelve runs on release 1.1's
RTL, then makes the ECO copy (`build/eco`: `rtl/` and `tb/` with the patches
in `eco/`) and runs the ECO bench's twelve runs on it, each part ending with a
line `N passed, M failed`. Other targets:

| target | what it does |
|---|---|
| `make test-four-state` | the same runs in four states |
| `make model` | the two slot-ownership models (rumur, outside CI) |
| `make synth` | synthesis of both levels |
| `make place` | the partition through placement |
| `make eco-sources` | the ECO copy of the RTL and bench in `build/eco` |
| `make eco-partition`, `make eco-top` | release 1.2's ECO: the patched logic in release 1.1's routed partition, its views and GDS (`build/psb_partition_eco`), then the top with the new views (`build/laumontite_psb_eco`); changes and slacks in their `reports/` |
| `make equivalence-partition-eco` | the ECO copy's partition synthesis proved equal to the patched RTL |
| `make check-released` | release 1.1's views made again and compared with their digests (`runs/release_1.1_handoff.digests`) |
| `make finish-partition gds-partition views-partition` | the partition to GDS and its LEF, Liberty, netlist and SPEF |
| `make finish-top gds-top` | the top to GDS |
| `make handoff` | release 1.2's hand-off views of both levels in `build/handoff/` (see [doc/integration.rst](doc/integration.rst)); `HANDOFF_RUN` names the run in the manifest, which names the ECO |
| `make bench-check-mutants` | the latency checkers run on two patched copies of the RTL, each of which must fail |
| `make flat-timing clock-report checks scan-sim xprop` | the project's own checks ([doc/checks.rst](doc/checks.rst)) |
| `make partition-feed` | writes the partition's DR-10 configuration (`signoff/psb_partition_feed.toml`) from the top's floorplan; commit what it writes |
| `make signoff` | release 1.1's layouts from a clean checkout, the ECO on them and release 1.2's hand-off, `check-released`, then the sign-off command on the ECO levels (the partition, its DR-10 ir check, the top) and the own checks; `SIGNOFF_JOBS` (default 12) sets the command's cores, `SIGNOFF_FLAGS=--record` writes the run table, `SIGNOFF_FLAGS=--release` applies the release bars |

Every stage writes its database under `build/` (make it a link to a folder
with room, for example under `/var/cache`) and is redone only when the content
of its inputs changes. CI (`.ci/run`) runs both benches, the sign-off
command's function groups with mutants and coverage on release 1.1 and on the
ECO copy, the ECO copy's equivalence proof, the partition's flow through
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
| `tests/cases/` | directed cases written by the project (`wp_*` and three more are the ECO bench's) |
| `eco/` | release 1.2's RTL and bench patches, applied by make to a copy |
| `tests/latency_mutants/` | RTL patches that the latency checkers must catch |
| `tools/` | everything that names the team's tools |
