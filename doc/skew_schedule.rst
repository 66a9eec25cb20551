Skew schedule
=============

The ``core_clk`` tree of ``cme_channel`` and of the top is built for zero skew.
A scheduled offset is delay that is added after the tree by buffers on named
leaf nets, to lend time to one path at the cost of the next. The rules for an
offset are given in the Bazaruto-CME plan, section Clock plan.

The schedule is empty. Every level and the flat design meet setup at SS
without an offset, and the three one-cycle loops must meet timing without
them in any case. Late offsets have some room: in the flat design the
latest ``core_clk`` sink arrives at 563.3 ps at SS, 36.7 ps inside the
600 ps limit, and the sinks of partition 3, the farthest copy, lie between
519.4 and 561.3 ps. The figures below come from ``make skew-paths`` on
sign-off runs full-top-7 (flow run top-route-w) and full-channel-12 (flow
run channel-route-w) of commit 514c933, release 1.1.

Known-risk paths
----------------

Slack is setup slack at SS in function mode. Launch and capture are the
clock arrivals at the path's two registers, the launch late and the capture
early, so both include the 5% derate. For the paths across the boundary of
partition 3 both columns give the late arrivals. Into start and out of end
are the worst setup slacks of the stages before and after the path, which an
offset would take from. Room is what a later clock at the end would have
left of the 600 ps limit.

================================ ========= ====== ======= ===============================
Path                             Slack, ps Launch Capture Why no offset
================================ ========= ====== ======= ===============================
Flat and top, worst register     +7.8      597.3  474.9   Inside the merge loop, which
path: merge head                                          closes without offsets, and
(``u_merge.g_queue[2].u_queue``                           positive (+7.8 at the top
``.odd_index[1]_reg`` to                                  alone). Into start +183.0,
``head[45]_reg``)                                         out of end +405.3
Drain loop (bank 2 SRAM of       +493.0    630.4  516.1   Positive by far. Stage before
``u_channel0``, clock to its                              +295.8, after +136.3
own address)
Append to the bank address       +597.4    602.3  515.7   Positive by far
(``append_bucket[6]_reg`` to
the bank 1 SRAM address)
Partition 3 to top, worst        +469.5    614.4  621.8   Positive, and the end has no
(``cnt_accept_reg`` to                                    room (-21.8 ps)
``u_counters.accept[3]``)
Top to partition 3, worst        +391.8    605.5  616.7   As above (-16.7 ps)
(``refuse_base[6]_reg`` to
``seq_base_q[6]_reg``)
Output FIFO SRAM address         +223.7    571.5  493.3   Positive; its clock arrives
(``write_pointer[5]_reg``)                                at 598.1 ps late (1.9 ps room)
Partition 3 bank SRAM address    +443.1    607.5  524.6   Positive, no room (-38.6 ps)
================================ ========= ====== ======= ===============================

The ``host_ready`` input paths, which were the worst of the flat design in
release 1.0, are not among the ten worst: the top's flow times its port
budgets 40 ps tighter than sign-off (runs/closure_flat_ports.rst).

The ten worst register paths of the flat design lie at the top, within
10 ps of each other: eight merge paths and two from ``fifo_stop_reg`` into
the status record (+10.4 and +12.3 ps). Hold at FF around the registers of these paths,
in the same run, shows what an offset would cost. A later clock at the bank
SRAMs, for example, would come out of the 6.0 ps of hold on their inputs,
and a later clock at ``head[45]_reg`` out of the 33.8 ps of hold on the
paths into it.

===================================================== ============ ==============
Sink                                                  Paths ending Paths starting
===================================================== ============ ==============
``refuse_base[6]_reg``                                22.4         22.3
``u_channel0/u_calendar.append_bucket[6]_reg``        17.3         22.7
``u_channel0/u_calendar.g_bank[1].u_bank.u_sram``     6.0          247.4
``u_channel0/u_calendar.g_bank[2].u_bank.u_sram``     7.8          255.6
``u_channel3/cnt_accept_reg``                         13.8         17.4
``u_channel3/seq_base_q[6]_reg``                      13.5         14.3
``u_counters.accept[3]_reg``                          26.1         31.0
``u_merge.g_queue[2].u_queue.head[45]_reg``           33.8         37.8
``u_merge.g_queue[2].u_queue.odd_index[1]_reg``       25.6         15.4
===================================================== ============ ==============

Slacks are in ps at FF, the worst hold of the paths that end at the sink and
of those that start from it.

Regenerating the figures
------------------------

The tables are printed in this format by the path report. It is run from the
top of the repository on the sign-off runs' folders, at SS for setup and then
at FF for hold on the sinks that the SS run picks::

    SIGNOFF_TOP=build/signoff/cme_top SIGNOFF_CHANNEL=build/signoff/cme_channel \
      CORNER=SS sta -no_init -no_splash -exit flow/checks/skew_paths.tcl
    SIGNOFF_TOP=build/signoff/cme_top SIGNOFF_CHANNEL=build/signoff/cme_channel \
      CORNER=FF sta -no_init -no_splash -exit flow/checks/skew_paths.tcl

``make skew-paths`` runs both and keeps the logs in ``build/skew``.

Balancing buffers
-----------------

The tree builder leaves the flops behind some clock gates early. The clock
tree script puts delay buffers ahead of those gates until their flops arrive
within about one buffer delay of the median arrival of their clock. These
buffers bring the branches back to the common arrival, so they are part of
the zero-skew tree and are not listed here. The SRAM clock pins hang on the
register tree in the same way.

Entries
-------

When an offset is needed, it gets one row in the table below:

===================== ==================================================
Column                Content
===================== ==================================================
Sinks                 The leaf net and the registers or SRAMs it clocks
Path served           Start and end point of the path that gains time
Offset                Added delay at SS, in ps (positive is later)
Setup gain            Setup slack of the served path at SS, before and
                      after
Hold cost at FF       Hold slack at FF of the paths that start at the
                      sinks, before and after, and the hold buffers added
===================== ==================================================

A partition sink is checked in partition 3, its farthest copy, where its flat
insertion with the offset must stay within 600 ps.

================ ============ ====== ========== ===============
Sinks            Path served  Offset Setup gain Hold cost at FF
================ ============ ====== ========== ===============
(none)
================ ============ ====== ========== ===============
