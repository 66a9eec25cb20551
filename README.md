# Bazaruto-CME

Bazaruto-CME is the calendar merge engine of a 100-port capture aggregator.
It takes timestamped packet descriptors from four MAC groups of 25 ports each,
keeps them in a calendar of 64 ns slots, and hands them to the host DMA engine
as one time-ordered stream of up to two descriptors per cycle. It is built in
ASAP7 on two levels: the channel partition `cme_channel`, hardened once and
placed four times, and the top `cme_top` with the slot sequencer, the
four-way merge, a 1,024-word output FIFO and the command decoder. There are
24 SRAMs in all. It is signed off at 800 MHz; a second speed grade of
850 MHz meets its timing, clock and physical targets but is not signed off
(Status, below).

![cme_top after routing](runs/cme_top_route_small.png)

The picture is the routed 800 MHz top of release 1.2, run `top-1.2-800-c`
(runs/runs.rst): the output FIFO's four SRAMs on the west edge, the four
routed partitions along the south edge and the top's logic in the strip
above them.

## Status

**Release 1.2 is built from commit `b607577`, with its record in `8bee869`.
The 800 MHz grade is signed off at this release; the 850 MHz grade meets
every timing, clock and physical target but is not signed off, because the
locked testbench cannot give it SIGNOFF PASS.** A clean clone of `b607577`,
beside the checkout that holds the locked limits and with an empty
`build/`, ran `make -k -j3 signoff SIGNOFF_FLAGS=--record NUM_THREADS=4
SIGNOFF_JOBS=6` for each grade side by side (the 850 MHz one with
`GRADE=850`). The three commits from there to `8bee869` add only the
record that those runs wrote, the pending list without the grade's record
rows and the power estimate of the 850 MHz top, none of them an input of a
flow stage; the `--release` runs are of `8bee869` in the same clone
(runs/release_1_2.rst):

- `cme_channel`: SIGNOFF PASS, 28 checks; with `--release` SIGNOFF PASS, 29 checks (release-channel-1.2);
- `cme_top`: SIGNOFF PASS, 29 checks; with `--release` SIGNOFF PASS, 30 checks (release-top-1.2);
- `cme_channel_850`: 27 checks passing in the make run (`record` failing on
  its unneeded row); SIGNOFF OPEN, 28 checks, run again without `--record`
  once the pending list lost that row, `coverage` open; with `--release`
  SIGNOFF FAIL, 28 checks passing, `coverage` failing
  (release-channel-850-1.2);
- `cme_top_850`: 25 checks passing, `coverage`, `power` and `ir` open,
  `record` and `levels` failing on the grade's record rows that the run
  made unneeded; with `--release` SIGNOFF FAIL, 26 checks passing
  (`record` among them), failing `coverage`, `power` and `ir` (the bench)
  and `levels` (the partition's run is OPEN) (release-top-850-1.2);
- the 800 MHz make run ended with status 0 (scan shift, four-state check,
  every own check); the 850 MHz one with status 2, as its sign-off runs and
  the summed IR check (no top IR figure) fail, and every other own check
  passed;
- `make handoff-check` passed at both grades (views, SDCs, and the top timed on the partition's views within 0.1 ps of flat hold at FF).
- CI (`make ci`, from a fresh clone with an empty HOME) passed on
  `ca2e0d6`, the commit of these records, in 440 s.

What blocks SIGNOFF PASS at 850 MHz is in the locked testbench, not in the
design (signoff/pending, rows starting "bench:"): its coverage build meets a
race of a reset with a `grp_clk3` edge at 1.176 ns at both levels, and the
top's workload reaches the bench's 1.86 descriptors a cycle only at 1.25 ns
(design review G1), so sign-off computes no power or IR drop for the
grade's top. Three attempts at the grade (runs/grade_850.rst, section
Attempts) closed everything else.

### Release 1.2, 800 MHz

All figures from the release run of `b607577` (runs channel-1.2-800-c and
top-1.2-800-c, runs/runs.rst), unless the row names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | partition PASS (28 checks; 29 with `--release`), top PASS (29; 30 with `--release`) | both, and release-channel-1.2, release-top-1.2 |
| Setup at SS | slack >= 0 | partition +38.6 ps, top +5.3 ps | both |
| Hold at FF, function and shift | slack >= 0 | partition +5.0 and +4.8 ps, top +5.1 and +5.1 ps | both |
| Flat timing (own check) | slack >= 0 | function setup at SS +5.1 ps, hold +22.4 ps at SS and +5.0 ps at FF; shift hold +29.0 and +5.0 ps | own checks of the run |
| core_clk insertion and skew, flat (own check) | 600 ps, 100 ps | SS 468.0 to 544.6 ps (skew 76.6 ps), TT skew 69.1 ps, FF skew 73.9 ps | own checks of the run |
| grp_clk insertion and skew (own check) | 350 ps, 80 ps | 194.6 ps, 22.5 ps at SS | own checks of the run |
| Hold buffers (own check) | < 8% partition, < 10% top | 3.85%, 2.88% | own checks of the run |
| SLVT cells (own check) | <= 25% | 0.49%, 0.95% | own checks of the run |
| Clock slew at TT | <= 60 ps | partition 54.0 ps, top 50.7 ps | both |
| Static IR drop | <= 1% partition, <= 2% top, <= 3% summed | 0.784%, 1.080%; summed VDD 1.864%, VSS 1.766% | both, own check |
| Channels between partitions | <= 12 um | 11.988 um, all three | own checks of the run |
| Size | about 26,000 and 16,000 instances | partition 32,297 standard cells, top 51,316 (41,603 counted by sign-off) | both |
| Throughput | >= 1.86 | 1.884 descriptors a cycle | bench of `cme_top` |
| Mutants | 85% all, 70% control | partition 90% / 100%, top 90% / 95% | both |
| Power at TT, workload | report | partition 26.25 mW, top with four partitions 131.52 mW (leakage of the top's own cells 0.57 mW) | both |
| Scan shift, four-state check | pass | all 4 and all 20 chains; 2,790 samples | the run |

### Release 1.2, 850 MHz (not signed off)

All figures from the release run of `b607577` with `GRADE=850` (runs
channel-1.2-850-c and top-1.2-850-c), unless the row names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | OPEN, 28 checks; `coverage` open (bench race); with `--release` SIGNOFF FAIL, 28 checks passing, `coverage` failing | `channel-1.2-850-c`, release-channel-850-1.2 |
| Sign-off, top | SIGNOFF PASS | 25 checks passing; `coverage`, `power`, `ir` open (bench); with `--release` SIGNOFF FAIL, 26 checks passing, failing `coverage`, `power`, `ir` (bench) and `levels` (the partition's run is OPEN) | `top-1.2-850-c`, release-top-850-1.2 |
| Setup at SS | slack >= 0 | partition +18.2 ps, top +5.6 ps | both |
| Hold at FF, function and shift | slack >= 0 | partition +7.8 ps, top +5.4 ps | both |
| Flat timing (own check) | slack >= 0 | function setup at SS +5.5 ps, hold +18.6 ps at SS and +5.4 ps at FF; shift hold +18.6 and +5.4 ps | own checks of the run |
| core_clk insertion and skew, flat (own check) | 600 ps; 100 ps apart from listed offsets of at most 150 ps | SS 479.3 to 592.5 ps, skew 77.0 ps with the offsets taken out, 4,242 offset sinks all listed; TT 368.3 to 445.2 ps | own checks of the run |
| grp_clk insertion and skew (own check) | 350 ps, 80 ps | 194.2 ps, 22.5 ps at SS | own checks of the run |
| Scheduled offsets | listed, within reach | +35 ps at the partition's 1,024 `free_map` registers; +45 ps at the top's 114 `merge_data` registers and +35 ps at its 32 `count[16]` registers (doc/skew_schedule_850.rst) | both |
| Hold into offset sinks (own check) | slack >= 0 | `free_map` +34.8 / +10.3 ps, `merge_data` +34.1 / +7.2 ps, `count[16]` +26.4 / +16.3 ps at SS / FF, both modes | own checks of the run |
| Hold buffers (own check) | < 8% partition, < 10% top | 3.85%, 2.86% | own checks of the run |
| SLVT cells (own check) | <= 25% | partition 0.46%, top 1.20% | own checks of the run |
| Clock slew at TT | <= 60 ps | partition 48.6 ps, top 48.0 ps | both |
| Static IR drop | <= 1% partition, <= 2% top, <= 3% summed | partition 0.826%; the top's not computed (`power` open), so the summed check fails | `channel-1.2-850-c` |
| Channels between partitions | <= 12 um | 11.988 um | own checks of the run |
| Size | as at 800 MHz | partition 32,611 standard cells, top 51,575 | both |
| Throughput | >= 1.86 | 1.884 (top's workload at 1.25 ns, as the plan sets for the grade) | bench of `cme_top_850` |
| Mutants | 85% all, 70% control | partition 90% / 95%, top 90% / 95% | both |
| Power at TT, workload | report | partition 27.72 mW at 1.176 ns (leakage 0.67 mW), against 26.25 mW; top with four partitions about 138.7 mW, an estimate (`make grade-power`: sign-off's 137.5 mW for the top's workload at 1.25 ns, its own cells' dynamic power scaled by 1.25 / 1.176), against 131.5 mW | both |
| Scan shift, four-state check | pass | all 4 and all 20 chains; 2,790 samples | the run |

Closed for the grade: the repeatability study, the estimate on release 1.1's
databases, the plan by class, the offset step and the clock check that takes
exactly the listed offsets (and fails on an unlisted one), the offsets'
hold check, the scan ports over their partitions, the top's offsets ahead
of SLVT, the partition's thin hold raised by a slower Vt on routed wires,
design review rows G1 to G6 (doc/design_review.rst), and release 1.2 with
both grades from one commit. Open: SIGNOFF PASS at 850 MHz, blocked by the
locked bench as above; the latest `core_clk` sink at SS is 592.5 ps, 7.5 ps
under the limit, because of the top's `merge_data` offset.

**Repeatability.** One checkout at one path, with one environment, gives
the same database at every stage at a fixed thread count. OpenROAD's
placement stage changes with the size of the process's environment and the
checkout's path (two flops mirrored otherwise), so two checkouts of one
commit, on one machine or on two, may differ after placement: the
partition by one standard cell, 0.07 um2, 0.2 ps of setup and 0.9 ps of
hold, and the top by 0.7 ps of setup and 0.3 ps of hold (runs/grade_850.rst,
section Repeatability). With the grade's flow the 800 MHz top moved more:
its three whole runs in two clones (two with the same partition and placed
top, differing only in the ECO's routes) gave setup +5.3, +8.7 and +5.3 ps
and hold +5.1, +5.4 and +5.1 ps at sign-off, so its margins are above that
spread. A release is built and signed off from one clone.
In one clone the partitions' ECO databases of two make runs of two
commits were byte for byte equal, and release 1.2's clone, at another
path, gave the same partitions again.

### Release 1.1 (800 MHz), the previous release

**Release 1.1 is commit `514c933`, and the design is signed off at that
release:** `signoff run --release` gives SIGNOFF PASS for both levels. A
clean clone of `514c933`, placed beside the checkout that holds the locked
limits and given an empty `build/`, ran `make -k -j3 signoff
SIGNOFF_FLAGS=--record NUM_THREADS=4` in one piece from 21:26 to 00:11 and
ended with status 0 (runs/release_1_1.rst):

- `cme_channel`: **SIGNOFF PASS**, 28 checks passing (run channel-route-w,
  sign-off run full-channel-12), and **SIGNOFF PASS** with `--release`, 29
  checks passing (release-channel-1.1);
- `cme_top`: **SIGNOFF PASS**, 29 checks passing, `lock` and `levels` among
  them (run top-route-w, sign-off run full-top-7), and **SIGNOFF PASS** with
  `--release`, 30 checks passing (release-top-1.1);
- the scan shift simulation of both levels, the four-state reset check and
  every own check: flat timing at SS and FF in both modes, `core_clk` and
  `grp_clk` insertion and skew at SS, TT and FF, hold-buffer area, SLVT
  share, utilization and channels of each level, and the summed IR drop.

Not applicable in those runs: `frozen`, `antenna` (the kit has none),
`rebuilt` and `faults` (none listed), and `record` in the runs that wrote
the figures (sign-off refuses `--record` with `--release`; the release runs
compared their figures with that record and passed). RTL freeze is declared
at commit `c8e22ff` (doc/plan.rst, section RTL freeze). Release 1.0
(`10c8e7d`, runs/release_run.rst) was SIGNOFF FAIL at both levels.

All figures below come from the release run of `514c933` unless the row
names another. The commits after it change the flow for the 850 MHz grade
(see above). CI passed from a fresh clone with an empty HOME on `514c933`
(539 s), on `ead474c` (499 s), the commit of the release records, on
`7fd0952` (508 s), on `26c7418` (590 s), the commit of release 1.2's
first make signoff, and on `71022d5` (540 s), after the grade's sign-off
run and the ECO's route changes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off of the partition (`signoff`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks passing; 29 with `--release` | `full-channel-12`, `release-channel-1.1` |
| Sign-off of the top (`signoff`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passing; 30 with `--release` | `full-top-7`, `release-top-1.1` |
| Setup at SS (routed, extracted) | slack >= 0 | partition +38.3 ps, top +7.8 ps | `full-channel-12`, `full-top-7` |
| Hold at FF, function and shift mode | slack >= 0 | partition +5.1 and +3.9 ps, top +5.1 and +5.1 ps | `full-channel-12`, `full-top-7` |
| Slew and capacitance | kit limits (0.32 ns) | worst slew 0.2285 ns (partition, FF), 0.2791 ns (top, SS) | `full-channel-12`, `full-top-7` |
| Clock slew at TT | <= 60 ps | partition 54.1 ps, top 47.7 ps | `full-channel-12`, `full-top-7` |
| Mutants | 26 of 30, 14 of 20 in control | partition 27 and 20 by its own testbench alone, top 27 and 19 | `full-channel-12`, `full-top-7` |
| Coverage | 90% of lines and branches | partition 100% and 96.7%, top 99.8% and 98.2% | `full-channel-12`, `full-top-7` |
| Flat timing through both levels (own check) | slack >= 0 | function setup at SS +7.8 ps, function hold at SS +17.7 ps and at FF +4.6 ps, shift hold at SS +20.5 ps and at FF +4.6 ps | own checks of the run |
| core_clk insertion and skew, flat (own check) | 600 ps, 100 ps | SS 492.4 to 563.3 ps (skew 70.9 ps, 36.7 ps of room in the farthest copy), TT 376.9 to 436.3 ps | own checks of the run |
| grp_clk insertion and skew, flat (own check) | 350 ps, 80 ps | 194.2 ps and 22.0 ps at SS | own checks of the run |
| Hold buffers | < 8% partition, < 10% top | 3.84%, 2.91% | own checks of the run |
| SLVT cells | <= 25% | 0.49%, 0.93% | own checks of the run |
| Static IR drop | <= 1% partition, <= 2% top, <= 3% summed | 0.784%, 1.080%; summed VDD 1.864%, VSS 1.744% | `full-channel-12`, `full-top-7`, own check |
| Channels between partitions | <= 12 um | 11.988 um, all three | own checks of the run |
| Partition utilization | 52% at first placement | 55.9% of the core after routing; 52.4% at first placement | own checks of the run; `channel-place-g` |
| Partition size | about 26,000 instances | 32,296 standard cells after routing (26,896 counted by sign-off, buffers and ties aside), 86.94 x 171.72 um | `channel-route-w` |
| Top size | about 16,000 instances | 51,304 standard cells (41,603 counted by sign-off), 441.18 x 216.54 um | `top-route-w` |
| Throughput (`bench_descriptors_per_cycle`) | >= 1.86 | 1.884, and the line-rate slot schedule of 51.2 cycles a slot holds; the partition's own workload carries 25 descriptors a slot (0.486 a cycle) with no drop | bench `+test=workload` of each level |
| Power at TT, workload | report | partition 26.25 mW (its own workload, 25.99 mW in full-channel-11 from the top's), top with four partitions 131.5 mW | `full-channel-12`, `full-top-7` |
| Scan chains | 4 per partition, 4 at the top, 20 at the top's ports | reordered by clock leaf at both levels; the shift simulation passes through all 20 chains of the top and the 4 of the partition with the synchronizer first stages held at X | scan shift of the run |

### Closed in release 1.1's round

- Release 1.1, with `signoff run --release` passing at both levels.
- The partition testbench is the partition's design testbench, so it binds
  at a release. It gained a line-rate workload run (which also gives the
  partition's power) and bank-order runs, and alone it catches 27 of 30
  mutants and 20 of 20 in control, where the top's bench alone caught 25
  and 18.
- The partition-input buffers are protected in the flow: a `dont_touch` on
  the net to the pin stops the timing repair from removing them, and all 6
  are in the final top (runs/closure_flat_ports.rst).
- Flat function hold at SS on the top chain head `scan_in[19]` was +0.8 ps
  because flat timing's port reference lay 15.8 ps earlier at SS than the
  top's. The top's flow now times `core_clk` -min input delays 20 ps
  smaller, and the path reads +40.9 ps flat (runs/closure_flat_ports.rst).

### Open at release 1.1

- Three partition mutants survive, none of them visible at the partition's
  pins under legal stimulus (Bazaruto-CME interface, section Sequencer
  interface).
- The design review's slot-time check holds as a schedule (every slot out by
  51.2 (n + 1) cycles after the first), but slot by slot 48 to 60 cycles are
  measured, so the per-slot reading is a listed miss (doc/design_review.rst,
  row R1, and `r1-slot-time` in signoff/pending).
- The sign-off limits plan 52,000 and 32,000 cells, twice the requirements'
  estimates (`limits-cells`).
- The partition came out one cell different from channel-route-v with the
  same settings. The cause is now known: OpenROAD's placement changes with
  the checkout's path and the process's environment (see Repeatability
  above); it cannot be fixed in the project.
- The partition-input buffers cost flat setup on their own paths (worst
  +37.6 ps through partition 2's `scan_in[2]`, against +57.5 ps or more in
  full-top-6); the worst flat setup stays on the merge loop.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It checks that the 850 MHz grade's generated files are current, and runs
`signoff run --only lock,design,bench,mutants,coverage` at both levels of the
800 MHz grade, the partition's flow through placement with the floorplan and chain
check, `signoff run --early` on the placed partition and the synthesized top,
and the four-state reset check.

Other targets:

| Target | What it does |
|---|---|
| `make channel-place`, `make top-place` | One level through placement (the top needs the routed partition's views) |
| `make channel-gds`, `make channel-final-views` | The partition through clock tree (with the listed offsets), shift-mode hold, routing, ECO, Vt swap, finish and GDS, and its LEF and Liberty of each corner |
| `make top-gds` | The top on the partition's views, through the same stages |
| `make check-floorplan` | Holds the placed partition to the floorplan and scan targets, and follows every chain |
| `make signoff` | Both levels to GDS, `signoff run` on each, the scan shift simulation, the own checks and the four-state check (hours, outside CI) |
| `make scan-shift`, `make own-checks` | The scan shift simulation, and the project's own checks on the sign-off runs' outputs |
| `make fourstate` | Four-state reset simulation of `cme_top` in Icarus |
| `make handoff` | The hand-off views into `build/handoff` from the sign-off runs: GDS, LEF, Liberty of each corner, netlists, SPEF of each corner, flat SDC of both modes, the skew schedule and the clock insertion table (doc/integration.rst) |
| `make skew-paths` | The measured paths behind the skew schedule, at SS and FF, on the sign-off runs |
| `make GRADE=850 ...` | Any target at the 850 MHz grade, in `build/850`, with the grade's sign-off configurations and skew schedule; `make signoff GRADE=850` signs the grade off |
| `make offset-hold` | The worst hold into each skew schedule row's sinks, at its level, in both modes at SS and FF, on the sign-off runs (also among the own checks) |
| `make grade-power GRADE=850` | The 850 MHz top's power at 1.176 ns estimated from the per-instance power that sign-off writes for the top's workload at 1.25 ns (internal and switching power of the top's own cells scaled by the periods, the partitions at their own sign-off power) |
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
| `tests/` | Directed cases generated by the model, four-state reset check |
| `constraints/` | SDC of both levels in functional and shift mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Plan, interface specification, design review, skew schedule and integration notes |
| `runs/` | Run table, run records and layout pictures |
