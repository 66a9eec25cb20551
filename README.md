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

The picture is the routed top of run `top-route-f` (runs/runs.rst): the
output FIFO's four SRAMs on the west edge, the four routed partitions along
the south edge and the top's logic in the strip above them.

## Status

The design is **not signed off**. Both levels reach GDS in both modes. The
partition's sign-off run is SIGNOFF OPEN with only its mutant row open. The
top's run reads the second routed pass, and its misses are listed in
signoff/pending and below. RTL freeze is declared at commit `c8e22ff`, the
last commit that changed `rtl/` (doc/plan.rst, section RTL freeze); later RTL
changes need a reason from a report, a review or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, partition (routed, extracted) | slack >= 0 | +11.0 ps | `full-channel-5` |
| Setup at SS, top (partitions by their views) | slack >= 0 | +5.4 ps | `full-top-2` |
| Hold at SS and FF, partition, both modes | slack >= 0 | +0.5 ps worst (shift mode, FF) | `full-channel-5` |
| Hold, top, both modes | slack >= 0 | function passes; shift-mode output hold -8.5 ps on 3 scan outputs | `full-top-2` |
| Flat timing through both levels (own check) | slack >= 0 | function passes at SS and FF; shift-mode hold -239.8 ps (SS) on the partitions' synchronizer inputs | own checks on `full-top-2` |
| core_clk insertion and skew, flat (own check) | 600 ps, 100 ps | 529.8 to 604.1 ps at SS, skew 74.3 ps; insertion over by 4.1 ps at SS, TT and FF pass | own checks on `full-top-2` |
| grp_clk insertion and skew, flat | 350 ps, 80 ps | 193.2 ps, 22.6 ps at SS | own checks on `full-top-2` |
| Hold buffers | < 8% partition, < 10% top | partition 6.52%; top 2.67% (10.46% in the first pass) | `channel-route-d`, `top-route-f` |
| SLVT cells | <= 25% | 0.26% partition, 0.74% top | own checks on `full-top-2` |
| Partition utilization at first placement | 52% | 52.2% | `channel-place-b16c` |
| Channels between partitions | <= 12 um | 11.988 um, all three | own checks |
| Static IR drop, both levels added | <= 3% per rail | VDD 1.854%, VSS 1.735% (partition 0.784%, top 1.070%) | own checks on `full-top-2` |
| Clock slew at TT (sign-off) | <= 60 ps | partition 56.7 ps; top 63.4 ps on 11 flops of the FIFO tap | `full-channel-5`, `full-top-2` |
| Throughput (`bench_descriptors_per_cycle`) | >= 1.86 | 1.882 | bench `+test=workload` |
| Partition size | about 26,000 instances | 34,022 cells after routing, 86.94 x 171.72 um | `channel-route-d` |
| Top size | about 16,000 instances | 50,501 cells and 8,025 taps, 441.18 x 216.54 um | `top-route-f` |
| Scan chains | 4 per partition, 4 at the top, 20 at the top's ports | stitched, the top's reordered by clock leaf; shift simulation passes through all 20 chains of the top's final netlist and the 4 of the partition's | `top-route-f`, `channel-route-d` |
| Sign-off (`signoff`) | SIGNOFF PASS at both levels | partition SIGNOFF OPEN (mutants); top SIGNOFF FAIL with 21 checks passing, among them drc, lvs, routing, timing corners, ir and mutants (see below) | `full-channel-5`, `full-top-2` |

The top's layout figures come from run top-route-f on the scripts of commit
`42f2552`, and the partition's from run channel-route-d, whose result the
later script changes leave as it was (they act only at the top). The own
checks ran on sign-off runs full-top-2 and full-channel-5. CI passed on this
commit's parent from a fresh clone with an empty HOME.

### Open

- Top sign-off run full-top-2 gave SIGNOFF FAIL. Its four failures
  (structure, crossings, gatesim, routing) were pending rows of the first pass
  whose checks now pass, and those rows are removed. Open, with their figures
  in signoff/pending: slack, clocks, electrical, levels (the partition is
  OPEN) and record (no row for the top in runs/signoff.csv yet). Slew at SS reaches 0.70 ns against 0.32 ns on 138 pins and
  one flop output is over its capacitance limit. The worst is the last flop of
  chain 19, which the reorder by clock leaf took from the chain's north-west
  end to the east, so its output now also drives the `scan_out[19]` buffer
  across the die; the reorder must keep each chain's end leaf last. Other
  pins are on the scan enable's tree; a slew repair in the ECO stage left
  164 routing violations and was dropped. Shift-mode output hold misses by
  8.5 ps on three `scan_out` bits.
- Flat shift-mode hold misses by 227.8 ps at SS on the partitions'
  `grp_clk`-to-`core_clk` synchronizer inputs. In shift mode both clock ports
  carry `scan_clk`, and at the top a partition's `core_clk` pin is reached
  about 290 ps after its `grp_clk` pin. These paths carry no shift data,
  since the chains never mix clocks, but no exception with a proof covers
  them yet.
- Flat `core_clk` insertion reaches 604.1 ps at SS against 600 ps, because
  the trunk takes about 290 ps to the partitions' pins against the plan's
  250 ps. Skew (74.3 ps) and the TT and FF corners pass.
- The partition's chains are not reordered by clock leaf after the tree, as
  the top's are; about 2,400 of its 4,214 hold buffers sit on chain links.
- Mutants: the partition's draw catches 25 of 30 against 26 (listed in
  signoff/pending); the top's draw catches 27 of 30 and passes.
- The sign-off limits plan 52,000 and 32,000 cells, twice the requirements'
  estimates (listed in signoff/pending).
- Throughput under a sustained load of 100 descriptors in every 64 ns slot
  (1.953 per cycle, above the 1.86 of 100 ports of minimum-size frames): the
  engine delivers 1.88 per cycle, so the backlog grows, and a 1,000-slot run
  drops about 2,900 descriptors as early after 66 us. The design review's
  slot-time assertion of 51.2 cycles per slot is not in the bench.
- `make signoff` has not been run from a clean checkout in one piece; its
  stages were run one by one in this order.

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
