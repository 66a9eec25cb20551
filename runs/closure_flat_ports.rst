Flat setup at the top's ports and clock slew in the FIFO's channel
==================================================================

The top of full-channel-10's partition (flow run top-route-u2, sign-off run
full-top-5) left three misses:

* sign-off's setup at SS, -10.2 ps on three ``host_data`` registers fed by
  ``host_ready``;
* sign-off's clock slew at TT, 66.2 ps against 60 ps on three output FIFO
  registers (``u_output_fifo.staged_data[225]_reg/CLK`` worst);
* the own flat timing check in function mode at SS, -48.0 ps on 16
  endpoints: ``u_channel3/u_sorter.g_entry[8].entry_key[2]_reg/SI`` (-48.0),
  ``host_data[7]_reg/D`` (-40.8), ``host_data[85]``, ``host_data[9]``,
  ``u_channel3/sort_order[26]_reg/SI`` (-22.7),
  ``u_channel2/u_sorter.g_entry[8].entry_key[2]_reg/SI`` (-14.1) and more
  ``host_data`` registers.

Causes
------

**The partition's view hides the slew at its inputs.** The worst flat path
runs from ``scan_in[12]`` to the head of chain 0 of partition 3. The top
timed it to the partition's pin with +56.7 ps (full-top-5, setup at SS). The
view's setup arc at ``scan_in[0]`` is scalar (rise -17.0 ps, fall 3.5 ps):
``write_timing_model`` wrote it for one input edge, and the arc carries no
slew index. At the top, two BUFx3 repeaters over a long wire gave the pin
93 ps of slew at the pin's driver and 134 ps at the pin, and the delay cell
that the partition's hold repair had put behind the pin then took 187 ps::

    place18082/Y (BUFx3_ASAP7_75t_L)        slew  123.2   1409.4
    u_channel3/hold10491/Y (HB4xp67_ASAP7_75t_R)  61.5  187.0  1596.3
    u_channel3/hold9888/Y (BUFx2_ASAP7_75t_R)      22.3   47.0  1643.3
    u_channel3/hold8879/Y (BUFx2_ASAP7_75t_R)      43.9   43.9  1687.3
    u_channel3/hold9889/Y (BUFx2_ASAP7_75t_R)      33.9   51.3  1738.5
    u_channel3/u_sorter.g_entry[8].entry_key[2]_reg/SI         1740.3
    slack                                                      -48.0

**Port budgets count from a later mean in the flat design.** Sign-off and
the constraints count each port budget from the mean clock arrival at the
registers (``at_mean_arrival``). At the top the registers are the top's own,
whose mean came at 566.9 ps at SS; flat, with the four partitions' flops, it
came at 597.5 ps. Every port path is therefore 30.6 ps shorter flat than at
the top, which is the whole difference on ``host_data[7]`` (-10.2 ps at the
top, -40.8 ps flat). That path crosses from the host port on the north edge
to the output stage and back, with four wires of 16 to 34 fF::

    host_ready (in)                                          1068.9
    place18395/Y (BUFx3_ASAP7_75t_L)      26.1 fF  slew  83.4   1145.0
    _68633_/Y (OR2x6_ASAP7_75t_R)                          1293.6
    place16511/Y (BUFx6f_ASAP7_75t_L)  47 loads, 33.8 fF   1329.5
    _70123_/Y (OA211x2_ASAP7_75t_R)       16.2 fF          1502.6
    place15595/Y (BUFx3_ASAP7_75t_L)      22.9 fF          1599.1
    host_data[7]_reg/D                                     1683.3

**A clock leaf 78 um long.** The three slow clock pins hang on
``clknet_leaf_11_clock_fifo_tap_clk``, whose buffer drives 20 flops and one
SRAM clock pin over 4.2 x 78.0 um in the channel between the FIFO's SRAM
columns. The tree builder had been given a clustering diameter of 30 um and
built it anyway; on top-route-u's tree database at least 15 leaves span more than
30 um, up to 83 um. The ECO's clock slew step had swapped this leaf's buffer
to SLVT, which does little for a wire this long.

Fixes
-----

* **Long leaves are split after the tree** (``max_leaf_span`` of 40 um in
  the top's configuration, flow/scripts/clock_leaves.tcl). A leaf whose
  sinks span more is cut at the middle of its longer side, and the half away
  from its buffer gets a copy of the buffer fed from the same net, so both
  halves keep the leaf's arrival. The trunk balance runs after it.
* **Partition inputs on critical paths get a buffer at the pin**
  (``partition_input_slew``: over 30 ps of slew at SS on placement wires and
  under 100 ps of setup slack), after the tree's repair and again before
  global routing, so that the view's sharp-edge arcs hold.
* **The top's flow times its -max port delays 40 ps larger**
  (``port_budget_margin``). The flow reads the constraints through a wrapper
  that adds the margin to each -max input and output delay; sign-off reads
  them as written. 40 ps covers the 30.6 ps between the two means.

Tries that failed
-----------------

* Buffering every partition input over 40 ps, after global routing: each
  ``insert_buffer`` on global-route parasitics took about a minute, and the
  route stage had placed 370 of them after 30 minutes. Stopped.
* Buffering every partition input over 30 ps, on placement wires: 150 after
  the tree and 463 more before global routing. The group buses' buffers sat
  along the partitions' south edges, and global routing stopped on overflow
  (GRT-0116; 5,811 in all, 2,213 on M2 and 2,931 on M3, at y = 12 to 21 um).
  Those inputs have a group clock period of slack, so the buffer is now kept
  for inputs under 100 ps of slack: 6 after the tree and 1 before global
  routing.

Runs
----

The fixes were first run on the top alone, in a scratch checkout on
full-channel-10's partition (channel-route-u), from the top's floorplan
onwards: top-route-p1 (every input over 40 ps, after global routing;
stopped), top-route-p2 (every input over 30 ps; GRT-0116) and top-route-p3
(the committed fixes of e6e0602), with sign-off run full-top-p3 and the own
checks. The whole ``make signoff`` of e6e0602 (signoff_run.rst, third
start) ran beside it.

=============================== ============ ============ ============ ==========
Figure                          full-top-5   full-top-p3  full-top-6   Limit
=============================== ============ ============ ============ ==========
Top setup at SS (sign-off)      -10.2 ps     passes       +6.0 ps      >= 0
Top clock slew at TT            66.2 ps      passes       53.4 ps      60 ps
Flat setup at SS, function      -48.0 ps     -31.6 ps     +5.6 ps      >= 0
Flat endpoints under 0          16           1            0
Long leaves split               0            12           14
Partition inputs buffered       0            6 + 1        6 + 2
Top cells after routing         51,274       51,291       51,274
Top hold buffers                2.89%        2.89%        2.97%        10%
Verdict, top (sign-off)         FAIL         PASS         PASS
=============================== ============ ============ ============ ==========

In full-top-p3 the one flat miss left was the same scan input of
partition 3, -31.6 ps. The tree stage's timing repair had removed that
pin's buffer (it reports 2 buffers removed), and the route stage's repair
then drove the pin's 20.6 fF wire from a repeater (``wire21676``,
BUFx16f) away from the pin, so the delay cell behind it still took 217 ps.
In full-top-6, on its own partition and synthesis, the path met. The
buffers are not protected from that repair: a ``set_dont_touch`` on them
kept all 5 through ``repair_timing`` on top-route-u's shift hold database,
but it has not been run through the flow, and the committed flow leaves it
out. This remains a weakness of the fix: flat timing through a partition
input depends on a buffer that the timing repair may remove. Of full-top-p3
only the list of check verdicts was read (SIGNOFF PASS, 29 passed), not its
figures; its flow ran on full-channel-10's partition, not on its own.

What was not checked: the view's scalar arcs were read only at
``scan_in[0]``; other partition inputs with 30 to 100 ps of slew and more
than 100 ps of setup slack keep their slew, and flat timing is the check
that covers them.

Flat hold at the top's chain head
---------------------------------

In the signed-off run, flat timing read function hold at SS as +0.8 ps from
``scan_in[19]`` to ``u_merge.g_queue[2].u_queue.even_entry[262]_reg/SI``, the
head of one of the top's own chains, where sign-off's top run (full-top-6)
read +15.3 ps on the same path. Both sessions were read back with
``report_checks -format full_clock_expanded`` on full-top-6's netlists and
parasitics. The data path (121.7 ps from the port through two repeaters) and
the capturing clock (567.3 ps) are the same in both. The difference is the
register that ``at_mean_arrival`` takes as the port's reference::

    sign-off, top alone   host_data[58]_reg/CLK                                   479.8 ps
    flat                  u_merge.g_queue[3].u_queue.g_entry[10].odd_value[0]_reg/CLK  464.0 ps

``at_mean_arrival`` picks the register whose mean of early and late arrival
lies nearest the mean over all registers of the clock. In the flat design
those include the partitions' registers and SRAMs, and the register it picked
at SS is a gated merge-queue register whose early arrival lies 15.8 ps before
that of the top's reference. The -min input delay of 0 therefore starts
15.8 ps earlier in flat timing. At FF the flat reference is a partition
register (``u_channel2/calendar_time[16]_reg/CLK``, 325.3 ps) that lies later
than the top's, and the same path reads +37.8 ps flat against +17.4 ps at the
top.

The top's flow now times every ``core_clk`` -min input delay 20 ps smaller
(``port_hold_margin`` in the top's settings), so that its hold repair leaves
that room at the ports; sign-off and flat timing read the constraints as
written. A trial of the tree stage on full-top-6's placement added 20 hold
buffers (2,269 to 2,289), and the stage's own hold at SS rose from 9.0 to
13.0 ps.

Partition-input buffers kept
----------------------------

The same trial also set a ``dont_touch`` on the net from each partition-input
buffer to its pin, which stops the timing repair from removing the buffer
(the resizer never removes a buffer next to a dont_touch net) but lets it size
the buffer. All 6 buffers of the tree stage stayed, and the repair made two
of them BUFx6f (SLVT), where the committed flow had removed two of the six.
The stage's own setup at SS, with the flow's 40 ps port margin, read -17.7 ps
on ``scan_in[12]`` to partition 3's ``scan_in[0]``: the kept buffer sits at
the end of a long wire (35.3 fF) that the placement estimate times at
136.9 ps with the buffer. The later stages recovered it: the route stage's
repair read +0.1 ps on global routes, and the ECO +5.6 ps on extracted wires
(both with the 40 ps port margin).

Both changes were then run on the top alone, from the tree stage to the
final database, on channel-route-v's partition and full-top-6's placement
(run top-route-q, in a scratch checkout). Sign-off's slack check read it
(setup +5.7 ps at SS, hold +5.1 ps at FF), and so did flat timing at SS and
FF in function mode, with full-channel-11 for the partition. All 6 partition
input buffers are in its final database, two of them sized up to BUFx6f.
Flat setup at SS through each buffered pin, and flat hold at the chain head,
with ``report_checks``-style queries (``find_timing_paths -through``) on the
flat design:

=================================== ============ ============ =====
Flat figure at SS                   top-route-v  top-route-q  Limit
=================================== ============ ============ =====
Setup through u_channel2/scan_in[0] +61.8 ps     +48.2 ps     >= 0
Setup through u_channel2/scan_in[1] +109.2 ps    +100.9 ps    >= 0
Setup through u_channel2/scan_in[2] +76.2 ps     +72.3 ps     >= 0
Setup through u_channel3/scan_in[0] +90.3 ps     +104.3 ps    >= 0
Setup through u_channel3/scan_in[1] +59.7 ps     +95.2 ps     >= 0
Setup through u_channel3/scan_in[2] +57.5 ps     +74.2 ps     >= 0
Hold at the scan_in[19] chain head  +0.8 ps      +112.3 ps    >= 0
Flat setup, function (worst)        +5.6 ps      +5.3 ps      >= 0
Flat hold, function (worst)         +0.8 ps      +17.3 ps     >= 0
Flat hold at FF, function (worst)   +4.7 ps      +5.0 ps      >= 0
=================================== ============ ============ =====

In top-route-v the tree stage had removed the buffer of partition 3's
``scan_in[0]``, and its route stage inserted a new one at ``scan_in[1]``
(buffers at 5 of the 6 pins). The shift mode was not read flat on
top-route-q.
