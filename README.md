# Bazaruto-CME

Bazaruto-CME is the calendar merge engine of a 100-port capture aggregator.
It takes timestamped packet descriptors from four MAC groups of 25 ports each,
keeps them in a calendar of 64 ns slots, and hands them to the host DMA engine
as one time-ordered stream of up to two descriptors per cycle. It is built in
ASAP7 at 800 MHz on two levels: the channel partition `cme_channel`, hardened
once and placed four times, and the top `cme_top` with the slot sequencer, the
four-way merge, a 1,024-word output FIFO and the command decoder. There are 24
SRAMs in all.

![cme_top after routing](runs/cme_top_route_small.png)

The picture is the routed top of run `top-route-v` (runs/runs.rst): the
output FIFO's four SRAMs on the west edge, the four routed partitions along
the south edge and the top's logic in the strip above them.

## Status

**Both levels are signed off.** `make signoff` of a clean checkout of
commit `e6e0602`, with an empty `build/`, three jobs and four threads a
stage (`make -k -j3 signoff SIGNOFF_FLAGS=--record NUM_THREADS=4`), ran in
one piece from 16:33 to 19:30 and ended with status 0 (runs/signoff_run.rst,
third start):

- `cme_channel`: **SIGNOFF PASS**, 27 checks passing (run channel-route-v,
  sign-off run full-channel-11);
- `cme_top`: **SIGNOFF PASS**, 28 checks passing, `levels` among them (run
  top-route-v, sign-off run full-top-6);
- the scan shift simulation of both levels, the four-state reset check and
  every own check: flat timing at SS and FF in both modes, `core_clk` and
  `grp_clk` insertion and skew at SS, TT and FF, hold-buffer area, SLVT
  share, utilization and channels of each level, and the summed IR drop.

Not applicable in that run: `lock` (a clean checkout has no locked limits
beside it; in the working tree `signoff run --only lock` compares them),
`frozen`, `antenna` (the kit has none), `rebuilt` and `faults` (none
listed), and `record` (figures written, nothing to compare). No `signoff
run --release` was made of this commit, and at a release the partition's
mutants would fail (see Open). Release 1.0 (commit `10c8e7d`,
runs/release_run.rst) remains the last release, with SIGNOFF FAIL at both
levels. RTL freeze is declared at commit `c8e22ff` (doc/plan.rst, section
RTL freeze).

All figures below come from that run of `e6e0602` unless the row names
another. The commits after it leave the RTL, benches, constraints and flow
as they were in it (one flow change, `0337f6a`, was backed out again in
`0265176`, since no whole run had tried it) and change only records,
documents and the pending list. CI passed from a fresh clone with an empty
HOME on `e6e0602` (574 s) and on `3aa1469` (433 s), the first commit of
these records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off of the partition (`signoff`) | SIGNOFF PASS | SIGNOFF PASS, 27 checks passing | `full-channel-11` |
| Sign-off of the top (`signoff`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks passing | `full-top-6` |
| Setup at SS (routed, extracted) | slack >= 0 | partition +38.6 ps, top +6.0 ps | `full-channel-11`, `full-top-6` |
| Hold at FF, function and shift mode | slack >= 0 | partition +5.0 and +4.8 ps, top +5.4 and +5.4 ps | `full-channel-11`, `full-top-6` |
| Slew and capacitance | kit limits (0.32 ns) | worst slew 0.2284 ns (partition, FF), 0.2969 ns (top, SS) | `full-channel-11`, `full-top-6` |
| Clock slew at TT | <= 60 ps | partition 54.0 ps, top 53.4 ps | `full-channel-11`, `full-top-6` |
| Mutants | 26 of 30, 14 of 20 in control | partition 26 and 19 with the partition testbench (25 and 18 by the top's bench alone, which is what binds at a release), top 27 and 19 | `full-channel-11`, `full-top-6` |
| Flat timing through both levels (own check) | slack >= 0 | function setup at SS +5.6 ps, function hold at SS +0.8 ps and at FF +4.7 ps, shift hold at SS +29.9 ps and at FF +4.7 ps | own checks of the run |
| core_clk insertion and skew, flat (own check) | 600 ps, 100 ps | SS 494.1 to 558.7 ps (skew 64.7 ps, 41 ps of room in the farthest copy), TT 379.0 to 432.9 ps | own checks of the run |
| grp_clk insertion and skew, flat (own check) | 350 ps, 80 ps | 194.8 ps and 22.5 ps at SS | own checks of the run |
| Hold buffers | < 8% partition, < 10% top | 3.85%, 2.97% | own checks of the run |
| SLVT cells | <= 25% | 0.49%, 0.97% | own checks of the run |
| Static IR drop | <= 1% partition, <= 2% top, <= 3% summed | 0.784%, 1.069%; summed VDD 1.853%, VSS 1.734% | `full-channel-11`, `full-top-6`, own check |
| Channels between partitions | <= 12 um | 11.988 um, all three | own checks of the run |
| Partition utilization | 52% at first placement | 55.9% of the core after routing; 52.4% at first placement | own checks of the run; `channel-place-g` |
| Partition size | about 26,000 instances | 32,297 standard cells after routing (26,896 counted by sign-off, buffers and ties aside), 86.94 x 171.72 um | `channel-route-v` |
| Top size | about 16,000 instances | 51,274 standard cells (41,603 counted by sign-off), 441.18 x 216.54 um | `top-route-v` |
| Throughput (`bench_descriptors_per_cycle`) | >= 1.86 | 1.884, and the line-rate slot schedule of 51.2 cycles a slot holds | bench `+test=workload`, both sign-off runs |
| Power at TT, workload | report | partition 25.99 mW, top with four partitions 130.5 mW | `full-channel-11`, `full-top-6` |
| Scan chains | 4 per partition, 4 at the top, 20 at the top's ports | reordered by clock leaf at both levels; the shift simulation passes through all 20 chains of the top and the 4 of the partition with the synchronizer first stages held at X | scan shift of the run |

### Closed in this round

- The top's setup at SS on the host port's input budget (-10.2 ps in
  full-top-5), flat function setup at SS (-48.0 ps on 16 endpoints) and the
  top's clock slew at TT (66.2 ps on three output FIFO registers). Causes
  and fixes are in runs/closure_flat_ports.rst: the partition's views give
  scalar arcs at its inputs, so slow edges at the top cost setup that only
  flat timing sees, and critical partition inputs now get a buffer at the
  pin; flat port budgets count from a mean clock arrival 30.6 ps later than
  the top's, so the top's flow times its -max port delays 40 ps larger; and
  clock leaves longer than 40 um are split after the tree.
- The whole `make signoff` in one piece, with both levels and every own
  check passing.

### Open

- The fix for flat timing through partition inputs depends on buffers that
  the flow's timing repair may remove. In the trial top-route-p3 (the same
  commit on the previous partition) the tree stage's repair removed the
  buffer of partition 3's `scan_in[0]`, and flat setup at SS missed there by
  31.6 ps; in the signed-off run the path met. Protecting the buffers was
  tried only on a stored database and is not in the flow.
- At a release, sign-off counts only the design's own testbench, which
  catches 25 of 30 partition mutants against 26, so `signoff run --release`
  would fail the partition's mutants. The five survivors change nothing at
  the top's ports under legal stimulus: the order of equal keys (which the
  specification leaves free), two paths that act only on nearly full banks,
  which no legal load reaches, the first stage of the `grp_ready` reset
  synchronizer, which the FIFO's write hold masks, and the slot-index busy
  term, which only the partition's pins show.
- The design review's slot-time check holds as a schedule (every slot out by
  51.2 (n + 1) cycles after the first), but slot by slot 48 to 60 cycles are
  measured, so the per-slot reading is a listed miss (doc/design_review.rst,
  row R1).
- The sign-off limits plan 52,000 and 32,000 cells, twice the requirements'
  estimates (`limits-cells`).
- Flat function hold at SS is +0.8 ps on the head of a top chain
  (`scan_in[19]` into merge queue 2), where sign-off's top run reads
  +15.3 ps; the difference was not analysed (runs/handoff.rst).
- No release was made of the signed-off commit. Its hand-off views were
  built and read back (`make handoff-check`, runs/handoff.rst) in the run's
  checkout after the run, and the clock insertion table of
  doc/integration.rst comes from them.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the partition's flow through placement with the floorplan and chain
check, `signoff run --early` on the placed partition and the synthesized top,
and the four-state reset check.

Other targets:

| Target | What it does |
|---|---|
| `make channel-place`, `make top-place` | One level through placement (the top needs the routed partition's views) |
| `make channel-gds`, `make channel-final-views` | The partition through clock tree, shift-mode hold, routing, ECO, finish and GDS, and its LEF and Liberty of each corner |
| `make top-gds` | The top on the partition's views, through the same stages |
| `make check-floorplan` | Holds the placed partition to the floorplan and scan targets, and follows every chain |
| `make signoff` | Both levels to GDS, `signoff run` on each, the scan shift simulation, the own checks and the four-state check (hours, outside CI) |
| `make scan-shift`, `make own-checks` | The scan shift simulation, and the project's own checks on the sign-off runs' outputs |
| `make fourstate` | Four-state reset simulation of `cme_top` in Icarus |
| `make handoff` | The hand-off views into `build/handoff` from the sign-off runs: GDS, LEF, Liberty of each corner, netlists, SPEF of each corner, flat SDC of both modes, the skew schedule and the clock insertion table (doc/integration.rst) |
| `make skew-paths` | The measured paths behind the skew schedule, at SS and FF, on the sign-off runs |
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
