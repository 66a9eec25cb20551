# Bazaruto-CME

Bazaruto-CME is the calendar merge engine of a 100-port capture aggregator.
It takes timestamped packet descriptors from four MAC groups of 25 ports each,
keeps them in a calendar of 64 ns slots, and hands them to the host DMA engine
as one time-ordered stream of up to two descriptors per cycle. It is built in
ASAP7 at 800 MHz on two levels: the channel partition `cme_channel`, hardened
once and placed four times, and the top `cme_top` with the slot sequencer, the
four-way merge, a 1,024-word output FIFO and the command decoder. There are 24
SRAMs in all.

![cme_top after placement](runs/cme_top_place.png)

The picture is the placed top of the run `top-place-b16b` (runs/runs.rst): the
output FIFO's four SRAMs on the west edge, the four partitions along the
south edge and the top's logic in the strip above them.

## Status

The design is **not signed off**. Both levels are placed at full size with
four partitions and 24 SRAMs, and placed timing at SS with scan flops, clock
gates, 5% OCV and uncertainty is met at both levels with ideal clocks. The
partition is also through its clock tree, routing, fill and GDS, with no DRC
marker from the router, and meets setup and hold in functional mode at SS and
FF on extracted parasitics. Its hold in shift mode fails. The top's clock
tree and routing, the full sign-off runs and RTL freeze are open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, partition (routed, extracted) | slack >= 0 | +19.0 ps, TNS 0 | `channel-route-b16` |
| core_clk setup at SS, top (placed, ideal clock, partition view from placement) | slack >= 0 | +18.3 ps, TNS 0 (estimate) | `top-place-b16b` |
| Hold at SS and FF, partition | slack >= 0 | func +19.0 ps (SS), +2.3 ps (FF); shift -123 ps (SS), 119 endpoints | `channel-route-b16` |
| Hold, top | slack >= 0 | not measured (no clock tree yet) | |
| core_clk insertion and skew | 600 ps, 100 ps (300 ps budgeted inside a partition) | partition alone: 278 to 313 ps at the flops, 301 to 319 ps at the SRAMs (SS); flat through the top not measured | `channel-route-b16` |
| grp_clk insertion and skew | 350 ps, 80 ps | partition alone: 165 to 188 ps (SS); flat not measured | `channel-route-b16` |
| Hold buffers | < 8% partition, < 10% top | partition 1.46% (954 cells); top not measured | `channel-route-b16` |
| SLVT cells | <= 25% | 0.3% partition (routed), 0.1% top (placed) | `channel-route-b16`, `top-place-b16b` |
| Partition utilization at first placement | 52% | 52.2% | `channel-place-b16b` |
| Channels between partitions | <= 12 um | 12 um | `top-place-b16b` |
| Static IR drop | <= 3% per rail (1% in a partition) | partition 0.78% (estimate: SRAM power as configured); top not measured | `full-channel-1` |
| Throughput (`bench_descriptors_per_cycle`) | >= 1.86 | 1.882 | bench `+test=workload` |
| Partition size | about 26,000 instances | 28,330 cells and 2,048 taps placed, 86.9 x 171.7 um | `channel-place-b16b` |
| Top size | about 16,000 instances | 46,088 cells and 8,023 taps, 441.2 x 216.5 um | `top-place-b16b` |
| Sign-off (`signoff`) | SIGNOFF PASS at both levels | partition: SIGNOFF OPEN, 23 checks pass in a whole run (equiv, rtl, gatesim, coverage, crossings, drc, lvs, routing, clocks, power, ir among them), structure, constrained, slack and mutants open in signoff/pending; top: lock, design, bench and mutants pass, the rest not run | `full-channel-2`, CI |

The layout figures come from commit `433bd8f`, whose RTL and flow built both
levels; the bench and mutant figures come from the CI run of the same commit. The partition and top sizes are above the plan's estimates. The
partition is set to 16 buckets, the value nearest the planned size
(runs/buckets.rst), and the top carries the whole-slot merge queues (7,300
flops).

### Open

- Clock tree, routing, fill and GDS of the top. The top is placed on views of
  the placed partition; the routed partition's views are built
  (`make channel-final-views`) but not yet used.
- Hold in shift mode in the partition: the single scan clock reaches the
  `grp_clk` flops about 115 ps before the `core_clk` flops, and the functional
  crossings into the core-side synchronizers miss hold by up to 123 ps at SS
  (119 endpoints). `grp_ready` misses output hold by 1.2 ps at FF in shift
  mode. The flow repairs hold in functional mode only.
- Scan chains are swapped to scan flops but not stitched, so the scan shift
  simulation has not run.
- The whole `signoff run` of the top. The partition's whole run is open on
  unstitched scan chains (structure, constrained) and shift-mode hold (slack),
  each listed in signoff/pending (runs/channel_signoff.rst). Its clock_skew_ns
  figure reads 148 ps, against 35 ps that the flow measures at the flops;
  the difference is not yet explained.
- The project's own checks of flat timing, flat clock insertion and skew,
  hold-buffer area and summed IR drop.
- Coverage is not in CI yet (it joins at RTL freeze). The partition's whole
  run gave 100% of lines and 96.7% of branches.
- Throughput under a sustained load of 100 descriptors in every 64 ns slot
  (1.953 per cycle, above the 1.86 of 100 ports of minimum-size frames): the
  engine delivers 1.88 per cycle, so the backlog grows, and a 1,000-slot run
  drops about 2,900 descriptors as early after 66 us. The design review's
  slot-time assertion of 51.2 cycles per slot is not in the bench.
- Mutants: the top's draw catches 27 of 30 and 19 of 20 in control logic
  (pass). The partition's draw catches 25 of 30 against 26 and 18 of 20, so
  its mutants check stays open in signoff/pending: the five survivors change
  nothing at the ports under the specified stimulus (two act only on a nearly
  full bank, which 16 buckets with the cap of 32 per slot never reach).
- The partition and top sign-off limits plan 52,000 and 32,000 cells, twice
  the requirements' estimates of about 26,000 and 16,000 instances. This is
  listed in signoff/pending.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
partition's flow through placement with the floorplan check, and
`signoff run --early` on the placed partition and the synthesized top, and
the four-state reset check. It takes about 11 minutes on 15 cores.

Other targets:

| Target | What it does |
|---|---|
| `make place` | Both levels through placement (partition, its views, then the top) |
| `make channel-place`, `make top-place` | One level through placement |
| `make check-floorplan` | Holds the placed partition to the floorplan and scan targets |
| `make fourstate` | Four-state reset simulation of `cme_top` in Icarus |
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
| `tb/` | Self-checking top-level bench and the simulation models of the macros |
| `model/` | Reference model of the specification |
| `tests/` | Directed cases generated by the model, four-state reset check |
| `constraints/` | SDC of both levels in functional and shift mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Plan, interface specification and design review |
| `runs/` | Run table, run records and layout pictures |
