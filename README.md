# Bazaruto-CME

Bazaruto-CME is the calendar merge engine of a 100-port capture aggregator.
It takes timestamped packet descriptors from four MAC groups of 25 ports each,
keeps them in a calendar of 64 ns slots, and hands them to the host DMA engine
as one time-ordered stream of up to two descriptors per cycle. It is built in
ASAP7 on two levels: the channel partition `cme_channel`, hardened once and
placed four times, and the top `cme_top` with the slot sequencer, the
four-way merge, a 1,024-word output FIFO and the command decoder. There are
24 SRAMs in all. It comes in two speed grades from one commit, 800 MHz and
850 MHz. Release 1.4 adds a guard limit to both grades' tops as a
functional ECO on release 1.3's signed-off layouts (Status, below).

![cme_top after the ECO](runs/cme_top_eco_route_small.png)

The picture is the 800 MHz top of release 1.4 after the guard-limit ECO,
run `eco-1.4-800` (runs/runs.rst): the output FIFO's four SRAMs on the west
edge, the four routed partitions along the south edge and the top's logic in
the strip above them, where the ECO's 53 cells sit among the command
decoder's and the guard registers' cells.

## Status

**Release 1.4 is built from commit `0ef8b60`, with its record in
`70a6b98`. It is release 1.3's design with the guard limit added to the tops
of both speed grades as a functional ECO (plan, section Functional ECO:
guard limit): a `SET_GUARD` above 64 x `BUCKETS` - 448 ns (576 ns) acts as
that limit. `signoff run --release` gives SIGNOFF PASS for `cme_channel`, `cme_channel_850`, `cme_top_eco` and `cme_top_850_eco`, and both starts, `cme_top` and `cme_top_850` on release 1.3's databases, give SIGNOFF PASS with every recorded figure equal to release 1.3's record. Release 1.4 is signed off at both grades.**

What the product is at release 1.4:

- the partition `cme_channel` of each grade is release 1.3's, unchanged
  (same RTL, GDS and views);
- the top of each grade is release 1.3's top after the ECO: 9 of the
  guard's 10 register inputs take new cones, 53 and 57
  cells are added, 20 gates are removed, and no start cell moves or changes
  size (table The guard-limit ECO, below);
- the released RTL, testbench, constraints and stage scripts stay as they
  were; the RTL and test changes are patches in `eco/`, which make applies
  to a copy in `build/eco/src`.

The release run is a clone of `0ef8b60` (the release clone), beside the
checkout that holds the locked limits. Its `build/` was release 1.3's build
folder, copied as hard links, so make ran no stage of release 1.3 again and
the ECO started from the databases that release 1.3 signed off; a fresh
rebuild differs from them at 800 MHz (runs/eco_guard_limit.rst, section
Start). It ran `make -k -j3 signoff SIGNOFF_FLAGS=--record NUM_THREADS=4
SIGNOFF_JOBS=6` for each grade side by side. The kernel's OOM killer
stopped both ECO routes and the 850 MHz start's sign-off run in that run;
they were made again in the same clone and build by `make eco-gds` and by
the make recipes' own sign-off commands, and the own checks by `make
own-checks-run` (runs/eco_guard_limit.rst, section Release run). Later the
disk filled for a few minutes, which ended the 800 MHz top's first release
run without a verdict and failed the 850 MHz start's third sign-off run.
`signoff run --release` then ran on `cme_channel`, `cme_channel_850`,
`cme_top_eco` and `cme_top_850_eco`, each into a folder of its own:

- `cme_channel`: SIGNOFF PASS, 29 checks; with `--release` SIGNOFF PASS,
  30 checks (release-channel-1.4);
- `cme_channel_850`: SIGNOFF PASS, 29 checks; with `--release` SIGNOFF
  PASS, 30 checks (release-channel-850-1.4);
- `cme_top_eco`: SIGNOFF PASS, 31 checks (frozen, equiv, rtl and the faults among them);
  with `--release` SIGNOFF PASS, 32 checks (release-eco-1.4; a first release run had
  stopped without a verdict when the disk filled);
- `cme_top_850_eco`: SIGNOFF PASS, 31 checks; with `--release` SIGNOFF PASS, 32
  checks (release-eco-850-1.4);
- the 800 MHz start, release 1.3's top: `cme_top` SIGNOFF PASS, 30
  checks, with every recorded figure equal to release 1.3's record (`make
  eco-start-record`: RECORD EQUAL in 15 figures);
- the 850 MHz start, `cme_top_850`: SIGNOFF PASS, 30 checks, in its fourth
  run (the OOM killer stopped two and a full disk failed one), with every
  recorded figure equal to release 1.3's record (RECORD EQUAL in 15);
- the own checks passed on the 800 MHz start and on the ECO'd tops at both
  grades (the 850 MHz start's own checks were still running at this status), and the scan
  shift simulation, the four-state checks of the released and the patched
  RTL, the BUCKETS check and the resets test in both simulator builds
  passed;
- `make handoff-check` passed at both grades on the partitions and the ECO'd tops (views, SDCs, and the top timed on the partition's views against flat timing: hold at FF +5.1 and +5.0 ps at 800 MHz, +5.2 and +5.3 ps at 850 MHz);
- CI (`make ci`) was not run to its end locally on this release: two starts were stopped to free the machine for the release runs.

### Release 1.4, 800 MHz

The partition's figures are release 1.3's, measured again in this run; the
top's are the ECO'd top's (`cme_top_eco`). All figures from the release run
of `0ef8b60` (runs channel-1.4-800 and eco-1.4-800, runs/runs.rst), unless
the row names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | partition PASS (29 checks; 30 with `--release`), ECO'd top PASS (31; 32 with `--release`), start PASS (30) | channel-1.4-800, eco-1.4-800, release-channel-1.4, release-eco-1.4 |
| Setup at SS | slack >= 0 | partition +38.6 ps, top +7.9 ps (start +5.3 ps) | both |
| Hold at FF, function and shift | slack >= 0 | partition +5.0 and +4.8 ps, top +5.1 and +5.1 ps | both |
| Flat timing (own check) | slack >= 0 | function setup at SS +7.7 ps, hold +22.4 ps at SS and +5.0 ps at FF; shift hold +29.0 and +5.0 ps | own checks of the ECO'd top |
| core_clk insertion and skew, flat (own check) | 600 ps, 100 ps | SS 470.1 to 546.8 ps (skew 76.8 ps), TT 365.0 to 434.1 ps (skew 69.1 ps), FF 299.1 to 372.8 ps (skew 73.7 ps) | own checks of the ECO'd top |
| grp_clk insertion and skew (own check) | 350 ps, 80 ps | 194.6 ps, 22.5 ps at SS | own checks of the ECO'd top |
| Hold buffers (own check) | < 8% partition, < 10% top | 3.85%, 2.87% | own checks of the ECO'd top |
| SLVT cells (own check) | <= 25% | 0.49%, 0.96% | own checks of the ECO'd top |
| Clock slew at TT | <= 60 ps | partition 54.0 ps, top 50.7 ps | both |
| Static IR drop | <= 1% partition, <= 2% top, <= 3% summed | 0.784%, 1.080%; summed VDD 1.864%, VSS 1.766% | both, own check |
| Channels between partitions | <= 12 um | 11.988 um, all three | own checks of the ECO'd top |
| Size | about 26,000 and 16,000 instances | partition 32,297 standard cells, top 51,349 (start 51,316) | both |
| Throughput | >= 1.86 (line rate at 1.25 ns) | 1.884 descriptors a cycle | bench of `cme_top_eco` |
| Mutants | 85% all, 70% control | partition 90% / 100%, top 90% / 95% | both |
| Coverage, lines and branches | 90% | partition 100% and 96.7%, top 99.8% and 98.2% | both |
| Power at TT, workload | report | partition 26.25 mW, top with four partitions 131.55 mW (start 131.52 mW) | both |
| Deliberate faults (`faults`) | fail their checks | caught at both levels: the group ready fault and, at the top, the guard limit moved by one and an unequal `BUCKETS` | both |
| Scan shift, four-state checks, resets in both builds, BUCKETS check | pass | all 4 and all 20 chains (start and ECO'd top); 2,790 samples on the released and the patched RTL; 8 seeds at both periods, one verdict each; 16 at the top and in each partition | the run |

### Release 1.4, 850 MHz

All figures from the release run of `0ef8b60` with `GRADE=850` (runs
channel-1.4-850 and eco-1.4-850), unless the row names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | partition PASS (29 checks; 30 with `--release`), ECO'd top PASS (31; 32 with `--release`), start PASS (30) | channel-1.4-850, eco-1.4-850, release-channel-850-1.4, release-eco-850-1.4 |
| Setup at SS | slack >= 0 | partition +18.2 ps, top +6.3 ps (start +6.5 ps) | both |
| Hold at FF, function and shift | slack >= 0 | partition +7.8 ps, top +5.2 ps | both |
| Flat timing (own check) | slack >= 0 | function setup at SS +6.3 ps, hold +17.5 ps at SS and +5.3 ps at FF; shift hold +18.2 and +6.8 ps | own checks of the ECO'd top |
| core_clk insertion and skew, flat (own check) | 600 ps; 100 ps apart from listed offsets of at most 150 ps | SS 491.9 to 596.8 ps, skew 69.0 ps with the offsets taken out; TT 375.6 to 455.0 ps (skew 52.1 ps); FF 309.5 to 386.8 ps (skew 63.0 ps). The start had 488.1 to 592.9 ps at SS | own checks of the ECO'd top |
| grp_clk insertion and skew (own check) | 350 ps, 80 ps | 194.2 ps, 22.5 ps at SS | own checks of the ECO'd top |
| Scheduled offsets | listed, within reach | as release 1.3: +35 ps at the partition's 1,024 `free_map` registers, +45 ps at the top's 114 `merge_data` registers and +35 ps at its 32 `count[16]` registers (doc/skew_schedule_850.rst) | both |
| Hold into offset sinks (own check) | slack >= 0 | `free_map` +34.8 / +10.3 ps, `merge_data` +35.2 / +10.2 ps, `count[16]` +28.4 / +16.2 ps at SS / FF, both modes | own checks of the ECO'd top |
| Hold buffers (own check) | < 8% partition, < 10% top | 3.85%, 2.86% | own checks of the ECO'd top |
| SLVT cells (own check) | <= 25% | partition 0.46%, top 1.27% | own checks of the ECO'd top |
| Clock slew at TT | <= 60 ps | partition 48.6 ps, top 49.5 ps | both |
| Static IR drop | <= 1% partition, <= 2% top, <= 3% summed | 0.826%, 1.140%; summed VDD 1.966%, VSS 1.840% | both, own check |
| Channels between partitions | <= 12 um | 11.988 um | own checks of the ECO'd top |
| Size | as at 800 MHz | partition 32,611 standard cells, top 51,622 (start 51,585) | both |
| Throughput | >= 1.75 (line rate at 1.176 ns) | 1.840 descriptors a cycle, from the top's workload at 1.176 ns | bench of `cme_top_850_eco` |
| Mutants | 85% all, 70% control | partition 90% / 95%, top 90% / 95% | both |
| Coverage, lines and branches | 90% | partition 100% and 96.7%, top 99.8% and 98.2% | both |
| Power at TT, workload at 1.176 ns | report | partition 27.72 mW, top with four partitions 138.53 mW (start 138.50 mW) | both |
| Deliberate faults (`faults`) | fail their checks | caught at both levels, as at 800 MHz | both |
| Scan shift, four-state checks, resets in both builds, BUCKETS check | pass | all 4 and all 20 chains of the start and of the ECO'd top; 2,790 samples on the released and the patched RTL; 8 seeds at both periods, one verdict each; 16 everywhere | the run |

### The guard-limit ECO

From the ECO's sign-off runs (`frozen` compares each ECO'd top with its
start) and its stage reports (runs/eco_guard_limit.rst).

| Figure | 800 MHz (`cme_top_eco`) | 850 MHz (`cme_top_850_eco`) |
|---|---|---|
| Register inputs changed | `guard[0]` to `guard[8]` | the same |
| Cells added | 53: 41 gates of the patch, 12 slew buffers before the route | 57: 41 gates, 13 slew buffers before the route and 3 after the first route |
| Cells removed | 20 gates of the old cones (listed under `[frozen]`) | the same 20 |
| Cells resized, moved | 0, 0 | 0, 0 |
| Nets routed again | 169 (97 by the ECO, the rest moved by the router) | 140 (98 and 6 by the ECO's two routes) |
| Routes | 1 | 2 |
| Setup at SS, function (start, ECO) | +5.3, +7.9 ps | +6.5, +6.3 ps |
| Hold at SS and FF, function and shift (start, ECO) | +22.4 and +5.1 ps, unchanged | +17.4 and +5.2 ps, unchanged |
| Flat timing, own check (start, ECO) | setup +5.1, +7.7 ps; hold at FF +5.0, +5.0 ps | setup +6.5, +6.3 ps; hold at FF +5.3, +5.3 ps |
| Hold-buffer share of the top (start, ECO) | 2.88%, 2.87% | 2.86%, 2.86% |
| core_clk insertion at SS, flat (start, ECO) | 468.0 to 544.6, 470.1 to 546.8 ps | 488.1 to 592.9, 491.9 to 596.8 ps |
| Standard cells, area (start, ECO) | 51,316, 8,058.2 um2; 51,349, 8,061.3 um2 | 51,585, 8,075.2 um2; 51,622, 8,078.6 um2 |
| Wire length (start, ECO) | 532,795 um, 535,774 um | 537,748 um, 540,959 um |
| Power at TT (start, ECO) | 131.52, 131.55 mW | 138.50, 138.53 mW |
| Layers changed in the GDS | base layers from well to M1, the Vt layers and the cell boundary (cells placed and removed); M2 to M7 and V1 to V6 (routing); M8, M9, V7 and V8 (the power grid) unchanged | the same layers |

### Closed and open

Done in release 1.4: the guard limit, at both grades, as a functional ECO
on release 1.3's signed-off tops, with SIGNOFF PASS for both ECO'd tops, with the specification's limit and its
derivation (interface specification, section Lateness tolerance), the
patched model, directed cases and bench, two deliberate faults that the
ECO's sign-off plants, and the design review's rows E1 to E5.

Open, each listed with its reason:

- A fresh rebuild of release 1.3 is not release 1.3 at 800 MHz: in the
  release clone's path, with the release's command, the partition's
  placement came out 6 bytes different and the partition ended 0.3 ps
  apart (runs/eco_guard_limit.rst, section Start). The ECO therefore
  started from release 1.3's own build folder, which the project does not
  keep; on another machine make would rebuild another start, and the ECO
  would apply to that.
- The 850 MHz start's own checks (flat timing and the rest on release 1.3's
  database) had not ended at this status; release 1.3 passed them on the
  same database, and they pass on the ECO'd top.
- The release run did not go through as one make run: the kernel's OOM
  killer stopped both ECO routes and the 850 MHz start's sign-off run
  (twice), and a full disk stopped a release run and failed a sign-off run.
  Those targets, the 850 MHz partition's sign-off run and the own checks on
  the ECO'd tops were made again by hand in the same clone and build, with
  the make recipes' commands.
- At 850 MHz the ECO needed a second route: the repair after the first
  route buffered three of the new cones' long nets for slew, which the
  first repair had passed on placement estimates with a 20% margin.
- The ECO's netlist comparison finds changed registers by random simulation
  (4,096 patterns), not by proof; `equiv` and `rtl` then prove the ECO'd
  netlist against the patched netlist and RTL.
- The kit has no antenna rules and no diode cell, so the ECO's antenna step
  inserts nothing (sign-off's `antenna` is N/A).
- The BUCKETS check is strict in `make eco-buckets-check`. Inside sign-off's
  coverage and mutants runs, which build the design flattened, it finds no
  probe and passes without comparing.
- A deliberate fault of the ECO patches files in `build/eco/src`, and GNU
  patch will not follow `build/` where it is a link, so it is applied by
  hand there with `-d`; sign-off's copy of the project is not affected.
- The latest `core_clk` sink at 850 MHz is 592.9 ps at SS, under the
  600 ps limit by the margin left after the top's +45 ps `merge_data`
  offset. The ECO left the clock tree as it was.
- Three partition mutants and four at the top survive, none of them
  visible at the pins under legal stimulus (Bazaruto-CME interface,
  section Sequencer interface); the scores of the patched top equal release
  1.3's.
- The bench's random draws follow the order in which Verilator runs its
  processes, so one seed gives other stimulus in the plain and the
  coverage build. The verdicts agree seed by seed.
- After a core release at the instant of a `core_clk` edge, the command
  check puts its ignored word on the second edge, so the third-edge
  boundary is checked only after releases between edges.
- At the partitions the deliberate fault of release 1.3 is caught through
  `make resets-by-build` as the fault's own command.
- The design review's slot-time check holds as a schedule, but slot by slot
  48 to 60 cycles are measured (row R1, `r1-slot-time` in signoff/pending).
- The sign-off limits plan 52,000 and 32,000 cells, twice the requirements'
  estimates (`limits-cells`).
- OpenROAD's placement of the partition comes out one of two ways from run
  to run, even with a fixed environment and working directory
  (Repeatability, below). It cannot be fixed in the project.

**Repeatability.** Every tool stage now runs from one working directory
with a listed environment, so the checkout's path and make's environment no
longer reach the tools. The partition's placement still comes out one of
two ways from run to run (two flops mirrored otherwise), even between runs
with the same inputs, environment and working directory, so two builds of one commit may differ from placement on: the
partition by one standard cell, 0.07 um2, 0.3 ps of setup and 0.9 ps of
hold, and the top, whose placement reads the partition's timing views, by
more (Stage environment record, section Placement, and Speed grade 850 MHz
record, section Repeatability). With the grade's flow the 800 MHz top's
three whole runs in two clones of release 1.2 gave setup +5.3, +8.7 and
+5.3 ps and hold +5.1, +5.4 and +5.1 ps at sign-off, so its margins are
above that spread. A release is built and signed off from one clone.

### Earlier releases

Release 1.3 (`3c83520`, record `970bc21`, runs/release_1_3.rst) signed off
both speed grades of the same design with a mended testbench (design review
G7 and G8): `signoff run --release` gave SIGNOFF PASS for `cme_channel`,
`cme_top`, `cme_channel_850` and `cme_top_850`. At 800 MHz the top had
+5.3 ps of setup and +5.1 ps of hold, at 850 MHz +6.5 and +5.2 ps; the
850 MHz grade's latest `core_clk` sink was at 592.9 ps of the 600 ps limit.
Its tops are the starts of release 1.4's ECO, and its partitions are release
1.4's.
Release 1.2 (`b607577`, record `8bee869`, runs/release_1_2.rst) signed off
the 800 MHz grade. Its 850 MHz grade met every timing, clock and physical
target and missed SIGNOFF PASS on the testbench alone (coverage at both
levels, and no power or IR figure for the top), which release 1.3 mends.
Release 1.1 (`514c933`, runs/release_1_1.rst) was the first with SIGNOFF
PASS at both levels, at 800 MHz. Release 1.0 (`10c8e7d`,
runs/release_run.rst) was SIGNOFF FAIL at both levels. RTL freeze is
declared at commit `c8e22ff` (doc/plan.rst, section RTL freeze).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It checks that the generated design descriptions and configurations are
current, and runs `signoff run --only lock,design,bench,mutants,coverage` at
both levels of the 800 MHz grade and on the guard-limit ECO's patched top
(`cme_top_eco`), the partition's flow through placement with the floorplan
and chain check, `signoff run --early` on the placed partition and the
synthesized top, the four-state reset check of the released and the patched
RTL, the ECO's BUCKETS check and the resets test in both simulator builds.

Other targets:

| Target | What it does |
|---|---|
| `make channel-place`, `make top-place` | One level through placement (the top needs the routed partition's views) |
| `make channel-gds`, `make channel-final-views` | The partition through clock tree (with the listed offsets), shift-mode hold, routing, ECO, Vt swap, finish and GDS, and its LEF and Liberty of each corner |
| `make top-gds` | The top on the partition's views, through the same stages |
| `make check-floorplan` | Holds the placed partition to the floorplan and scan targets, and follows every chain |
| `make signoff` | Both levels to GDS, `signoff run` on each, the scan shift simulation, the own checks, the four-state check, the resets test in both simulator builds, and the guard-limit ECO with its own sign-off (`make signoff-eco`) (hours, outside CI) |
| `make scan-shift`, `make own-checks` | The scan shift simulation, and the project's own checks on the sign-off runs' outputs |
| `make fourstate` | Four-state reset simulation of `cme_top` in Icarus |
| `make handoff` | The hand-off views into `build/handoff` from the sign-off runs of the partition and the ECO'd top: GDS, LEF, Liberty of each corner, netlists, SPEF of each corner, flat SDC of both modes, the skew schedule and the clock insertion table (doc/integration.rst) |
| `make skew-paths` | The measured paths behind the skew schedule, at SS and FF, on the sign-off runs |
| `make GRADE=850 ...` | Any target at the 850 MHz grade, in `build/850`, with the grade's sign-off configurations and skew schedule; `make signoff GRADE=850` signs the grade off |
| `make offset-hold` | The worst hold into each skew schedule row's sinks, at its level, in both modes at SS and FF, on the sign-off runs (also among the own checks) |
| `make resets-by-build` | The top bench's resets test over seeds 3 to 10 at 1.25 and 1.176 ns, in a plain and a line-coverage Verilator build, which must pass and agree seed by seed (also in `make signoff` and `make ci`) |
| `make eco-src` | Applies the ECO's patches in `eco/` to a copy of `rtl/`, `tb/`, `model/` and `tests/cases/` in `build/eco/src` |
| `make eco-gds` | The guard-limit ECO on the released top's database: synthesis of the patched RTL, patch, placement of the new cells, repair, route and check rounds, fill and GDS, in `build/cme_top_eco` (plan, section Functional ECO: guard limit) |
| `make signoff-eco` | The ECO'd top's sign-off run (`cme_top_eco`), its own checks, scan shift and four-state simulations, the BUCKETS check, the GDS comparison by layer and the start's figures against release 1.3's record (also in `make signoff`) |
| `make eco-buckets-check` | Fails unless the top's `BUCKETS` equals every partition's, on the patched RTL |
| `make grade-estimate` | Failing endpoints of the sign-off runs sorted by class at the grade's period (or `ESTIMATE_PERIOD_PS`), each level and flat, both modes, SS and FF, with the reach of an offset |
| `python3 flow/grade.py` | Writes the 850 MHz grade's design descriptions and sign-off configurations from the 800 MHz ones, and the ECO's design descriptions (`--check` compares, and runs in CI) |
| `python3 tests/repeat/compare_builds.py A B` | Compares two builds of a level stage by stage, for the repeatability study (`--through place.odb` for builds that stop at placement) |
| `python3 tests/cases/make_cases.py` | Regenerates the directed cases from the reference model |

`build/` holds every output and can be a link to a cache folder. Stages rerun
when the content of their inputs changes.

Every tool stage runs through `flow/scripts/stage.sh`, in a mount namespace
of its own. There the checkout's entries, and the folder that `build/`
resolves to, are mounted on a tmpfs at `/var/cache/cme-root`, which is the
tool's working directory, and the tool gets only the environment listed in
the Makefile (section Stage environment). Make must therefore run as root.
Each stage adds its run time and peak resident memory to
`reports/runtime.txt`.

The routing and ECO stages of both levels and the sign-off runs take memory
slots before they start (Makefile, section Memory slots). The slots are lock
files in `/var/lock/cme-slots`, shared by every make on the machine, so that
`make signoff GRADE=800` and `make signoff GRADE=850` can run side by side
in one clone within 48 GiB.

Tools that the project needs: `signoff` (the sign-off command of this
machine), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`),
ImageMagick for the README picture, GNU make, GNU time (`/usr/bin/time`),
`unshare`, `mount` and `flock` of util-linux, and Python 3.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `channel/`, `top/` |
| `tb/` | Self-checking top-level testbench, the partition testbench and the simulation models of the macros |
| `model/` | Reference model of the specification |
| `tests/` | Directed cases generated by the model, four-state reset check, scan shift simulation, the resets test in both simulator builds and the deliberate faults that sign-off plants |
| `constraints/` | SDC of both levels in functional and shift mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | The guard-limit ECO: RTL and test patches, the cone comparison, the ECO's stage scripts and make targets |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Plan, interface specification, design review, skew schedule and integration notes |
| `runs/` | Run table, run records and layout pictures |
