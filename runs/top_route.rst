Top through routing
===================

The top was taken through the clock tree, shift-mode hold, routing, the ECO
stage, finish and GDS twice on the routed partition of channel-route-d. The
first pass (runs ending in ``-e``) used the tree of top_clock_tree.rst and the
chains as stitched on the placement. Its whole sign-off run, full-top-1,
showed what the second pass (runs ending in ``-f``) had to change.

First pass
----------

The tree balanced well, but hold repair after it needed 8,726 buffers, 10.35%
of the top's cell area against the limit of 10%. Counting the sink behind
each hold buffer of the shift-hold database gave the cause::

    SI 7360
    partition:grp_data 448
    partition:grp_valid 8
    sram 78
    D 28

Stitched on the placement, 8,266 of the top's 10,707 chain links joined flops
on different clock leaves. On the unrepaired tree at FF, every SI hold miss
was on such a link (2,238 links within 30 ps, worst -33 ps; the 3 links
within one leaf were the synchronizer pairs). The group buses need their
hold buffers, because the partition captures them 60 to 90 ps after its
clock pin, and the top times them from the port's ideal clock.

========================= ========= ========= ========= =========
Stage (run)               Setup SS  Hold FF   Hold buf. Cells
========================= ========= ========= ========= =========
clock tree (top-cts-e)    +8.4      +6.2      10.35%    57,181
global route, repaired    +10.8     +5.2      10.44%    57,278
detailed route            -41.3     -8.2      10.44%    57,278
ECO (top-route-e)         +7.0      +5.0      10.46%    57,301
========================= ========= ========= ========= =========

Global routing had no overflow (17.5% of the resources on M1 to M7). Detailed
routing left two M4 spacing violations where the upper FIFO SRAM of each
column abuts the lower one: its ``read_data[0]`` pin lies within spacing of
the lower macro's obstruction.

Sign-off run full-top-1 read the first pass (SIGNOFF FAIL, 21 checks pass):

* electrical: 131 scan-enable pins of the merge queues over the 0.32 ns slew
  limit at SS (0.396 ns worst).
* clocks: clock slew 66.3 ps at TT on 14 flops of one leaf of the FIFO tap.
* slack: shift-mode output hold -3.5 ps from partition 0's ``scan_out[3]`` to
  the top's ``scan_out[3]``; setup +7.0 ps at SS, function hold passes.
* crossings: the resets that go straight to the partitions' pins had no
  entry, and the reset scheme expects only flip-flops behind the top's reset.
* structure: ``cmd_data[26]`` is unread, which the specification allows.
* gatesim: with random initial values the partition's RTL assertions sampled
  the first clock edge, before the reset synchronizers took hold.
* routing: the two SRAM spacing violations. levels: the partition's report
  still said FAIL from its pending row. record: no row for the top yet.

Second pass
-----------

* The chains are reordered by clock leaf after the tree (scan_reorder.tcl):
  1,257 links cross leaves, and hold repair after the tree needs 2,131
  buffers, 2.74% of the cell area.
* The stacked FIFO SRAMs stand 0.54 um apart.
* The ECO stage repairs slew and capacitance on the extracted wires before
  timing, at the top only, and routes a net again when the router finds no
  access point on one of its pins (DRT-1231 stopped the first ECO of this
  pass on a flop's D pin).
* The constraints and the sign-off configuration list the reset crossings
  and the unread bit, and the bench holds its assertions for the first
  10 ns of the power-on reset.

The second pass's ECO first stopped on DRT-1231 at
``u_merge.g_queue[2].u_queue.g_entry[11].odd_value[45]_reg/D``. With the
retry and a slew repair it routed on but ended at 164 violations (40 shorts
on M2, 30 on M4, 25 on M5 among them) after 64 iterations, so the slew repair
was dropped. Without it (run top-route-f) the retry routed the flop's nets
again once, and the ECO ended clean:

========================= ========= ========= ========= =========
Stage (run top-*-f)       Setup SS  Hold FF   Hold buf. Cells
========================= ========= ========= ========= =========
clock tree                +9.2      +6.9      2.74%     50,580
global route, repaired    +14.6     +5.1      n/a       n/a
detailed route            +5.4      -2.8      n/a       n/a
ECO (top-route-f)         +5.4      +5.1      2.67%     50,501
========================= ========= ========= ========= =========

Global routing had no overflow (19.3% of the resources), detailed routing
and the ECO left 0 violations, and the ECO changed 10 cells and 14 nets.

Own checks on full-top-1
------------------------

``make own-checks`` on full-top-1 and full-channel-5 (the first pass)::

    FLAT_TIMING PASS                                   (func, SS)
    FLAT_TIMING PASS                                   (func, FF)
    FLAT_TIMING FAIL hold shift SS WNS -227.8 ps (below 0.0 ps)
    FLAT_TIMING FAIL hold shift FF WNS -204.2 ps (below 0.0 ps)
    core_clk: 29185 sinks (24 SRAMs), insertion 526.1 to 597.0 ps, median 559.6 ps
      skew 71.0 ps (limit 100.0), insertion 597.0 ps (limit 600.0)
    grp_clk0: 1050 sinks (0 SRAMs), insertion 170.6 to 193.2 ps, median 187.9 ps
    CLOCK_TREE PASS                                    (SS, TT and FF)
    hold buffers: 8846, 901.5 um2, 10.46% of standard-cell area (limit 10.0%)
    DESIGN_FIGURES FAIL cme_top: hold buffers 10.46% over 10.0%
    VDD: 0.784 + 1.070 = 1.854% (limit 3.00%)
    IR_SUM PASS

The shift-mode miss is on the partitions' synchronizer inputs from
``grp_clk`` to ``core_clk`` (``u_fifo.u_write_sync.async_in`` to ``stage1``).
In shift mode both clock ports carry ``scan_clk``, and at the top a
partition's ``core_clk`` pin is reached about 290 ps after its ``grp_clk``
pin, which the partition's own shift-mode hold repair cannot see. The chains
never mix clocks, so these paths carry no shift data, but no exception or
proof for them exists yet. The partition's channel widths are 11.988 um.

Sign-off run full-top-2
-----------------------

full-top-2 read top-route-f (SIGNOFF FAIL, 21 checks passing, drc and lvs
among them). The structure, crossings, gatesim and routing checks passed, and
failed only because their pending rows from full-top-1 were still listed.
What stays open::

    fail slew/func/SS: 138 pins over; worst _78318_/A 0.7011 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst u_merge.g_queue[3].u_queue.even_entry[750]_reg/QN 47.72 fF (at most 46.08)
    fail output_hold/shift/FF: -0.008508 ns (at least 0), u_channel0/scan_out[3] to scan_out[3]; 3 of 138 endpoints miss
    fail slew/func/TT: 63.424 ps (at most 60), host_data[66]_reg/CLK; 11 of 10709 pins over
    fail cme_channel: build/signoff/cme_channel/report.json says OPEN

``_78318_`` is the output buffer of ``scan_out[19]``. The reorder took chain
19's last flop from the chain's north-west end to the merge queue of
partition 3's strip, so one QN net now crosses the die to the scan pins. The
reorder must keep each chain's last leaf at the end. The scan shift
simulation passed through all 20 chains of the top's final netlist.

The own checks on full-top-2 and full-channel-5::

    FLAT_TIMING FAIL hold shift SS WNS -239.8 ps (below 0.0 ps)
    core_clk: 29185 sinks (24 SRAMs), insertion 529.8 to 604.1 ps, median 563.9 ps
      skew 74.3 ps (limit 100.0), insertion 604.1 ps (limit 600.0)
    CLOCK_TREE FAIL SS: core_clk insertion 604.1 ps over 600.0
    CLOCK_TREE PASS                                    (TT and FF)
    hold buffers: 2087, 211.8 um2, 2.67% of standard-cell area (limit 10.0%)
    DESIGN_FIGURES PASS                                (both levels)
    IR_SUM PASS

Function passes flat at SS and FF. The reorder and the ECO moved the slowest
sink 7 ps later than in the first pass, past the 600 ps limit.
