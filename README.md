# Bazaruto-CME

Bazaruto-CME is the calendar merge engine of a 100-port capture aggregator.
It takes timestamped packet descriptors from four MAC groups of 25 ports each,
keeps them in a calendar of 64 ns slots, and hands them to the host DMA engine
as one time-ordered stream of up to two descriptors per cycle. It is built in
ASAP7 at 800 MHz, with a second speed grade at 850 MHz in progress, on two levels: the channel partition `cme_channel`, hardened
once and placed four times, and the top `cme_top` with the slot sequencer, the
four-way merge, a 1,024-word output FIFO and the command decoder. There are 24
SRAMs in all.

![cme_top after routing](runs/cme_top_route_small.png)

The picture is the routed top of run `top-route-w` (runs/runs.rst): the
output FIFO's four SRAMs on the west edge, the four routed partitions along
the south edge and the top's logic in the strip above them.

## Status

**Release 1.2 (both grades from one commit): not made yet.** A clean clone
of `26c7418`, beside the locked limits and with an empty `build/`, ran
`make signoff` of both grades side by side; its 850 MHz top stopped in the
ECO's routes (a router stop, DRT-1231, counted against the routes). The same
clone, brought to `63a8fb9` (the ECO's routes only), ran `make signoff` of
both grades again: the partitions' ECO databases came out byte for byte
equal, so only the tops' ECOs and what follows them ran again
(runs/release_1_2.rst). In that clone `signoff run --release` gave SIGNOFF
PASS for `cme_channel` (29 checks) and `cme_top` (30 checks), and SIGNOFF
FAIL for `cme_channel_850` (coverage, the bench race, and record).
`--release` of the 850 MHz top, the
hand-off views of either grade and the run record against release 1.1 have
not been made for release 1.2, and the committed record (runs/signoff.csv)
is still release 1.1's. The flow has changed once more since (`df0b758`:
the ECO's in-session route of every signal net, which cleared nothing, is
dropped), so release 1.2 needs a whole run of one commit again.

**Speed grade 850 MHz: open; it cannot give SIGNOFF PASS with the locked
testbench.** The grade (`core_clk` at 1.176 ns, sign-off configurations
`cme_channel_850` and `cme_top_850`, `make GRADE=850`) meets every timing,
clock and physical target at both levels and flat, but sign-off fails on
what the locked bench cannot give at 1.176 ns: its coverage build meets a
race of a reset with a `grp_clk3` edge at both levels, and the top's
workload passes only at 1.25 ns, so sign-off computes no power or IR drop
for the grade's top (signoff/pending, rows `cme_channel_850:*` and
`cme_top_850:*`). Figures from release 1.2's second `make signoff
GRADE=850` (commit `63a8fb9`; partition `channel-1.2-850`, top
`top-1.2-850-b`), one clone, not a release:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | FAIL: 27 pass; `coverage` (bench race) and `record` (no row of the grade in the committed record) | `channel-1.2-850` |
| Sign-off, top | SIGNOFF PASS | FAIL: 25 pass; `coverage` (bench race), `power` and `ir` (workload at 1.25 ns), `levels` (the partition's FAIL) | `top-1.2-850-b` |
| Setup at SS | slack >= 0 | partition +18.2 ps, top +4.6 ps (sign-off) | both |
| Hold at FF, function and shift | slack >= 0 | partition +7.8 ps, top +5.9 ps (sign-off) | both |
| Flat timing (own check) | slack >= 0 | function setup at SS +4.2 ps, hold +18.1 ps at SS and +6.0 ps at FF; shift hold +18.1 and +6.0 ps | own checks of the run |
| core_clk insertion and skew, flat (own check) | 600 ps; 100 ps apart from listed offsets of at most 150 ps | SS 487.8 to 595.0 ps, skew 70.9 ps with the offsets taken out, 4,242 offset sinks all listed; TT 372.1 to 451.1 ps | own checks of the run |
| grp_clk insertion and skew (own check) | 350 ps, 80 ps | 194.2 ps, 22.5 ps at SS | own checks of the run |
| Scheduled offsets | listed, within reach | +35 ps at the partition's 1,024 `free_map` registers; +45 ps at the top's 114 `merge_data` registers and +35 ps at its 32 `count[16]` registers (doc/skew_schedule_850.rst) | both |
| Hold into offset sinks (own check) | slack >= 0 | `free_map` +34.8 / +10.3 ps, `merge_data` +34.9 / +11.2 ps, `count[16]` +27.7 / +16.2 ps at SS / FF, both modes | own checks of the run |
| Hold buffers (own check) | < 8% partition, < 10% top | 3.85%, 2.86% | own checks of the run |
| SLVT cells (own check) | <= 25% | partition 0.46%, top 1.26% | own checks of the run |
| Clock slew at TT | <= 60 ps | partition 48.6 ps, top 49.6 ps | both |
| Static IR drop | <= 1% partition, <= 2% top, <= 3% summed | partition 0.826%; the top's not computed (`power`), so the summed check fails | `channel-1.2-850` |
| Channels between partitions | <= 12 um | 11.988 um | own checks of the run |
| Throughput | >= 1.86 | 1.884 (top's workload run at 1.25 ns, as the plan sets for the grade) | bench of `cme_top_850` |
| Mutants | 85% all, 70% control | partition 90% / 95%, top 90% / 95% | both |
| Power at TT, workload | report | partition 27.72 mW at 1.176 ns (26.25 mW at 800 MHz), leakage 0.67 mW; top with four partitions about 139.0 mW, an estimate (the 800 MHz top's own power with its switching and internal power scaled by 1.25 / 1.176, and four partitions at 27.72 mW), against 131.5 mW | `channel-1.2-850`, `top-1.2-800-a` |
| Scan shift, four-state check | pass | pass | the run |

Closed for the grade: the repeatability study, the estimate on release 1.1's
databases, the plan by class, the offset step and the clock check that takes
exactly the listed offsets (and fails on an unlisted one), the offsets'
hold check (`make offset-hold`, among the own checks), the scan ports over
their partitions, the top's offsets ahead of SLVT (the top then met the
merge loop by sizing, with no Vt swap), the thin partition hold raised by a
slower Vt on routed wires, and design review rows G1 to G6
(doc/design_review.rst). Open: SIGNOFF PASS (blocked by the locked bench, as
above), `--release`, the hand-off views and release 1.2.

**Repeatability.** One checkout at one path, with one environment, gives
the same database at every stage at a fixed thread count. OpenROAD's
placement stage changes with the size of the process's environment and the
checkout's path (two flops mirrored otherwise), so two checkouts of one
commit, on one machine or on two, may differ after placement: the
partition by one standard cell, 0.07 um2, 0.2 ps of setup and 0.9 ps of
hold, and the top by 0.7 ps of setup and 0.3 ps of hold (runs/grade_850.rst,
section Repeatability). A release is built and signed off from one clone.
In release 1.2's clone the partitions' ECO databases of two make runs of
two commits were byte for byte equal.

**The 800 MHz grade** is signed off at release 1.1 (below). On the changed
flow (the period from `CLOCK_PERIOD_PS`, the scan ports over their
partitions, the offset step, the ECO's legalization, the Vt-swap stage),
the first make signoff of release 1.2 (`26c7418`) gave SIGNOFF PASS at both
levels: partition 28 checks, setup +38.6 ps, hold +4.8 ps; top 29 checks,
setup +5.3 ps, hold +5.1 ps, 51,316 cells, 131.5 mW (runs/release_1_2.rst).
Its own checks were stopped for the second run and did not finish. The
second run (`63a8fb9`) gave SIGNOFF PASS at both levels again: partition
28 checks (29 with `--release`), top 29 checks (top-1.2-800-b: setup
+8.7 ps, hold +5.4 ps, 51,317 cells, 131.5 mW, IR drop 1.080%), and the
run ended with status 0: scan shift, the four-state check and every own
check passed (flat setup +8.5 ps, flat hold +5.0 ps at FF, `core_clk` 467.6
to 545.2 ps at SS), and `signoff run --release` of that top in the same
clone gave SIGNOFF PASS, 30 checks. These are runs of `63a8fb9` with an
uncommitted record, not release 1.2.

### Release 1.1 (800 MHz)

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
