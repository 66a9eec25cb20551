# Bazaruto-CME

Bazaruto-CME is the calendar merge engine of a 100-port capture aggregator.
It takes timestamped packet descriptors from four MAC groups of 25 ports each,
keeps them in a calendar of 64 ns slots, and hands them to the host DMA engine
as one time-ordered stream of up to two descriptors per cycle. It is built in
ASAP7 on two levels: the channel partition `cme_channel`, hardened once and
placed four times, and the top `cme_top` with the slot sequencer, the
four-way merge, a 1,024-word output FIFO and the command decoder. There are
24 SRAMs in all. It comes in two speed grades from one commit, 800 MHz and
850 MHz, and both are signed off at release 1.3 (Status, below).

![cme_top after routing](runs/cme_top_route_small.png)

The picture is the routed 800 MHz top of release 1.3, run `top-1.3-800`
(runs/runs.rst): the output FIFO's four SRAMs on the west edge, the four
routed partitions along the south edge and the top's logic in the strip
above them.

## Status

**Release 1.3 is built from commit `3c83520`, with its record in
`970bc21`. Both speed grades are signed off at this release:
`signoff run --release` gives SIGNOFF PASS for all four configurations.** The testbench as released is that of `7015cde`.
A clean clone of `3c83520` (the release clone), beside the checkout that
holds the locked limits and with an empty `build/`, ran `make -k -j3
signoff SIGNOFF_FLAGS=--record NUM_THREADS=4 SIGNOFF_JOBS=6` for each grade
side by side (the 850 MHz one with `GRADE=850`), and `signoff run
--release` then ran on each configuration into a folder of its own
(runs/release_1_3.rst):

- `cme_channel`: SIGNOFF PASS, 29 checks; with `--release` SIGNOFF PASS,
  30 checks (release-channel-1.3);
- `cme_top`: SIGNOFF PASS, 30 checks; with `--release` SIGNOFF PASS, 31
  checks (release-top-1.3);
- `cme_channel_850`: SIGNOFF PASS, 29 checks; with `--release` SIGNOFF
  PASS, 30 checks (release-channel-850-1.3);
- `cme_top_850`: SIGNOFF PASS, 30 checks; with `--release` SIGNOFF PASS, 31
  checks
  (release-top-850-1.3);
- both make runs ended with status 0: the scan shift
  simulation, the four-state check, the resets test in both simulator
  builds and every own check passed at both grades, the summed IR check
  at 850 MHz among them (VDD 0.826% + 1.140% = 1.966% against 3%);
- `make handoff-check` passed at both grades (views, SDCs, and the top
  timed on the partition's views within 0.1 ps of flat hold at FF);
- CI (`make ci`, from a fresh clone with an empty HOME) passed on
  `3c83520`, the release commit, in 683 s.

Release 1.3 mends the testbench, not the design (design review G7 and G8):
every edge-triggered check and monitor reads the pins as a register clocked
on that edge would, so the reset race that failed the 850 MHz grade's
coverage build in release 1.2 is judged alike in every simulator build, and
the top's throughput bar is the line rate at the run's period (1.75
descriptors a cycle at 1.176 ns), so the grade's top workload runs at
1.176 ns and sign-off measures its power and IR drop there.

### Release 1.3, 800 MHz

All figures from the release run of `3c83520` (runs channel-1.3-800 and
top-1.3-800, runs/runs.rst), unless the row names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | partition PASS (29 checks; 30 with `--release`), top PASS (30; 31 with `--release`) | both, and release-channel-1.3, release-top-1.3 |
| Setup at SS | slack >= 0 | partition +38.6 ps, top +5.3 ps | both |
| Hold at FF, function and shift | slack >= 0 | partition +5.0 and +4.8 ps, top +5.1 and +5.1 ps | both |
| Flat timing (own check) | slack >= 0 | function setup at SS +5.1 ps, hold +22.4 ps at SS and +5.0 ps at FF; shift hold +29.0 and +5.0 ps | own checks of the run |
| core_clk insertion and skew, flat (own check) | 600 ps, 100 ps | SS 468.0 to 544.6 ps (skew 76.6 ps), TT 363.2 to 432.2 ps (skew 69.1 ps), FF 297.3 to 371.1 ps (skew 73.9 ps) | own checks of the run |
| grp_clk insertion and skew (own check) | 350 ps, 80 ps | 194.6 ps, 22.5 ps at SS | own checks of the run |
| Hold buffers (own check) | < 8% partition, < 10% top | 3.85%, 2.88% | own checks of the run |
| SLVT cells (own check) | <= 25% | 0.49%, 0.95% | own checks of the run |
| Clock slew at TT | <= 60 ps | partition 54.0 ps, top 50.7 ps | both |
| Static IR drop | <= 1% partition, <= 2% top, <= 3% summed | 0.784%, 1.080%; summed VDD 1.864%, VSS 1.766% | both, own check |
| Channels between partitions | <= 12 um | 11.988 um, all three | own checks of the run |
| Size | about 26,000 and 16,000 instances | partition 32,297 standard cells, top 51,316 (41,603 counted by sign-off) | both |
| Throughput | >= 1.86 (line rate at 1.25 ns) | 1.884 descriptors a cycle | bench of `cme_top` |
| Mutants | 85% all, 70% control | partition 90% / 100%, top 90% / 95% | both |
| Coverage, lines and branches | 90% | partition 100% and 96.7%, top 99.8% and 98.2% | both |
| Power at TT, workload | report | partition 26.25 mW, top with four partitions 131.52 mW (leakage of the top's own cells 0.57 mW) | both |
| Deliberate fault (`faults`) | fails its check | caught at both levels | both |
| Scan shift, four-state check, resets in both builds | pass | all 4 and all 20 chains; 2,790 samples; 8 seeds at both periods, one verdict each | the run |

### Release 1.3, 850 MHz

All figures from the release run of `3c83520` with `GRADE=850` (runs
channel-1.3-850 and top-1.3-850), unless the row names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | partition PASS (29 checks; 30 with `--release`), top PASS (30; 31 with `--release`) | both, and release-channel-850-1.3, release-top-850-1.3 |
| Setup at SS | slack >= 0 | partition +18.2 ps, top +6.5 ps | both |
| Hold at FF, function and shift | slack >= 0 | partition +7.8 ps, top +5.2 ps | both |
| Flat timing (own check) | slack >= 0 | function setup at SS +6.5 ps, hold +17.5 ps at SS and +5.3 ps at FF; shift hold +18.2 and +6.8 ps | own checks of the run |
| core_clk insertion and skew, flat (own check) | 600 ps; 100 ps apart from listed offsets of at most 150 ps | SS 488.1 to 592.9 ps, skew 69.0 ps with the offsets taken out, 4,242 offset sinks all listed; TT 372.3 to 451.8 ps (skew 52.2 ps); FF 306.5 to 383.8 ps (skew 63.0 ps) | own checks of the run |
| grp_clk insertion and skew (own check) | 350 ps, 80 ps | 194.2 ps, 22.5 ps at SS | own checks of the run |
| Scheduled offsets | listed, within reach | +35 ps at the partition's 1,024 `free_map` registers; +45 ps at the top's 114 `merge_data` registers and +35 ps at its 32 `count[16]` registers (doc/skew_schedule_850.rst) | both |
| Hold into offset sinks (own check) | slack >= 0 | `free_map` +34.8 / +10.3 ps, `merge_data` +35.4 / +10.2 ps, `count[16]` +28.4 / +16.2 ps at SS / FF, both modes | own checks of the run |
| Hold buffers (own check) | < 8% partition, < 10% top | 3.85%, 2.86% | own checks of the run |
| SLVT cells (own check) | <= 25% | partition 0.46%, top 1.26% | own checks of the run |
| Clock slew at TT | <= 60 ps | partition 48.6 ps, top 49.5 ps | both |
| Static IR drop | <= 1% partition, <= 2% top, <= 3% summed | 0.826%, 1.140%; summed VDD 1.966%, VSS 1.840% | both, own check |
| Channels between partitions | <= 12 um | 11.988 um | own checks of the run |
| Size | as at 800 MHz | partition 32,611 standard cells, top 51,585 | both |
| Throughput | >= 1.75 (line rate at 1.176 ns) | 1.840 descriptors a cycle, from the top's workload at 1.176 ns | bench of `cme_top_850` |
| Mutants | 85% all, 70% control | partition 90% / 95%, top 90% / 95% | both |
| Coverage, lines and branches | 90% | partition 100% and 96.7%, top 99.8% and 98.2% | both |
| Power at TT, workload at 1.176 ns | report | partition 27.72 mW (leakage 0.67 mW), top with four partitions 138.50 mW (leakage of the top's own cells 0.57 mW), against release 1.2's estimate of 138.7 mW | both |
| Deliberate fault (`faults`) | fails its check | caught at both levels | both |
| Scan shift, four-state check, resets in both builds | pass | all 4 and all 20 chains; 2,790 samples; 8 seeds at both periods, one verdict each | the run |

### Closed and open

Closed in release 1.3: the testbench's reset race at a coincident clock
edge and its throughput bar (design review G7 and G8), with the bench's
verdict now the same in the plain and the coverage build over eight seeds
at both periods (`make resets-by-build`), a deliberate fault that sign-off's
`faults` check plants at all four configurations, the 850 MHz top's power
and IR drop from sign-off, and the summed IR check at both grades. The
power estimate of release 1.2 (`make grade-power`) is retired, since
sign-off now measures that power at the grade's period.

Open, each listed with its reason:

- The latest `core_clk` sink at 850 MHz is 592.9 ps at SS, under the
  600 ps limit by the margin left after the top's +45 ps `merge_data`
  offset.
- The 850 MHz top's ECO routes left 719 violations on 400 nets after the
  function pass's three routes in the release clone, where release 1.2's
  clone routed the grade's ECO clean in one pass. The shift pass's route
  then cleared them all, and sign-off's `routing` and `drc` pass, but the
  ECO's route converged only in that second pass, after about two hours
  (runs/release_1_3.rst). The flow was not changed in this release.
- The 800 MHz top's setup moved between whole runs of release 1.2 (+5.3,
  +8.7 and +5.3 ps); release 1.3 gave +5.3 ps again.
- Three partition mutants and four at the top survive, none of them
  visible at the pins under legal stimulus (Bazaruto-CME interface,
  section Sequencer interface); the scores equal release 1.2's.
- The bench's random draws follow the order in which Verilator runs its
  processes, so one seed gives other stimulus in the plain and the
  coverage build (seed 3's reset event 12 is at 7305.6 ns in one and
  7414.400 ns in the other). The verdicts agree seed by seed, but the two
  builds do not run the same case.
- After a core release at the instant of a `core_clk` edge, the command
  check puts its ignored word on the second edge, so the third-edge
  boundary is checked only after releases between edges.
- At the partitions the deliberate fault is caught through `make
  resets-by-build` as the fault's own command, because only the top's
  bench resets a group in mid-run and an extra bench's failing run is an
  error of `coverage` rather than a failing item.
- The design review's slot-time check holds as a schedule, but slot by slot
  48 to 60 cycles are measured (row R1, `r1-slot-time` in signoff/pending).
- The sign-off limits plan 52,000 and 32,000 cells, twice the requirements'
  estimates (`limits-cells`).
- OpenROAD's placement changes with the checkout's path and the process's
  environment (Repeatability, below); it cannot be fixed in the project.

**Repeatability.** One checkout at one path, with one environment, gives
the same database at every stage at a fixed thread count. OpenROAD's
placement stage changes with the size of the process's environment and the
checkout's path (two flops mirrored otherwise), so two checkouts of one
commit, on one machine or on two, may differ after placement: the
partition by one standard cell, 0.07 um2, 0.2 ps of setup and 0.9 ps of
hold, and the top by 0.7 ps of setup and 0.3 ps of hold (runs/grade_850.rst,
section Repeatability). With the grade's flow the 800 MHz top moved more:
its three whole runs in two clones of release 1.2 gave setup +5.3, +8.7 and
+5.3 ps and hold +5.1, +5.4 and +5.1 ps at sign-off, so its margins are
above that spread. A release is built and signed off from one clone.

### Earlier releases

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

It checks that the 850 MHz grade's generated files are current, and runs
`signoff run --only lock,design,bench,mutants,coverage` at both levels of the
800 MHz grade, the partition's flow through placement with the floorplan and chain
check, `signoff run --early` on the placed partition and the synthesized top,
the four-state reset check and the resets test in both simulator builds.

Other targets:

| Target | What it does |
|---|---|
| `make channel-place`, `make top-place` | One level through placement (the top needs the routed partition's views) |
| `make channel-gds`, `make channel-final-views` | The partition through clock tree (with the listed offsets), shift-mode hold, routing, ECO, Vt swap, finish and GDS, and its LEF and Liberty of each corner |
| `make top-gds` | The top on the partition's views, through the same stages |
| `make check-floorplan` | Holds the placed partition to the floorplan and scan targets, and follows every chain |
| `make signoff` | Both levels to GDS, `signoff run` on each, the scan shift simulation, the own checks, the four-state check and the resets test in both simulator builds (hours, outside CI) |
| `make scan-shift`, `make own-checks` | The scan shift simulation, and the project's own checks on the sign-off runs' outputs |
| `make fourstate` | Four-state reset simulation of `cme_top` in Icarus |
| `make handoff` | The hand-off views into `build/handoff` from the sign-off runs: GDS, LEF, Liberty of each corner, netlists, SPEF of each corner, flat SDC of both modes, the skew schedule and the clock insertion table (doc/integration.rst) |
| `make skew-paths` | The measured paths behind the skew schedule, at SS and FF, on the sign-off runs |
| `make GRADE=850 ...` | Any target at the 850 MHz grade, in `build/850`, with the grade's sign-off configurations and skew schedule; `make signoff GRADE=850` signs the grade off |
| `make offset-hold` | The worst hold into each skew schedule row's sinks, at its level, in both modes at SS and FF, on the sign-off runs (also among the own checks) |
| `make resets-by-build` | The top bench's resets test over seeds 3 to 10 at 1.25 and 1.176 ns, in a plain and a line-coverage Verilator build, which must pass and agree seed by seed (also in `make signoff` and `make ci`) |
| `make grade-estimate` | Failing endpoints of the sign-off runs sorted by class at the grade's period (or `ESTIMATE_PERIOD_PS`), each level and flat, both modes, SS and FF, with the reach of an offset |
| `python3 flow/grade.py` | Writes the 850 MHz grade's design descriptions and sign-off configurations from the 800 MHz ones (`--check` compares, and runs in CI) |
| `python3 tests/repeat/compare_builds.py A B` | Compares two builds of a level stage by stage, for the repeatability study |
| `python3 tests/cases/make_cases.py` | Regenerates the directed cases from the reference model |

`build/` holds every output and can be a link to a cache folder. Stages rerun
when the content of their inputs changes.

Tools that the project needs: `signoff` (the sign-off command of this
machine), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`),
ImageMagick for the README picture, GNU make and Python 3.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `channel/`, `top/` |
| `tb/` | Self-checking top-level testbench, the partition testbench and the simulation models of the macros |
| `model/` | Reference model of the specification |
| `tests/` | Directed cases generated by the model, four-state reset check, scan shift simulation, the resets test in both simulator builds and the deliberate faults that sign-off plants |
| `constraints/` | SDC of both levels in functional and shift mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Plan, interface specification, design review, skew schedule and integration notes |
| `runs/` | Run table, run records and layout pictures |
