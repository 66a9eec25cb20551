Skew schedule
=============

The ``core_clk`` tree of ``cme_channel`` and of the top is built for zero skew.
A scheduled offset is delay that is added after the tree by buffers on named
leaf nets, to lend time to one path at the cost of the next. The rules for an
offset are given in the Bazaruto-CME plan, section Clock plan.

The schedule is empty. Every level and the flat design meet setup at SS
without an offset, and the three one-cycle loops must meet timing without
them in any case. Late offsets have little room: in the flat design the
latest ``core_clk`` sink arrives at 574.8 ps at SS, 25 ps inside the 600 ps
limit, and the far partition's sinks are within 30 ps of it. The figures
below come from sign-off runs full-top-4 (flow run top-route-r) and
full-channel-8 (flow run channel-route-r) of release 1.0.

Known-risk paths
----------------

Slack is setup slack at SS in function mode. Launch and capture are the
clock arrivals at the path's two registers, the launch late and the capture
early, so both include the 5% derate. Into start and out of end are the worst
setup slacks of the stages before and after the path, which an offset would
take from. Room is what a later clock at the end would have left of the
600 ps limit.

================================ ========= ====== ======= ===============================
Path                             Slack, ps Launch Capture Why no offset
================================ ========= ====== ======= ===============================
Flat, worst: host ready input    +10.5     port   475.6   An input budget. A later
(``host_ready`` to                                        capture clock would take from
``host_data[10]_reg``)                                    the host data outputs
Top and flat, worst register     +10.9     631.1  503.9   Inside the merge loop, which
path: merge pick                                          closes without offsets, and
(``u_merge.g_queue[1].u_queue``                           positive
``.odd_index[0]_reg`` to
``head[31]_reg``)
Partition alone, worst           +25.7     n/a    n/a     Positive
Drain loop (bank 2 SRAM of       +502.8    642.8  526.0   Positive by far. Stage before
``u_channel0``, clock to its                              +294.1, after +149.2
own address)
Append to the bank address       +589.6    615.9  525.3   Positive by far
(``append_bucket[6]_reg`` to
the bank 1 SRAM address)
Partition 3 to top, worst        +504.4    617.6  602.9   Positive, and the end has no
(``cnt_late_reg`` to                                      room (-17.6 ps)
``u_counters.event_pulse[12]``)
Top to partition 3, worst        +589.9    636.8  617.4   As above (-36.8 ps)
(``refuse_base[1]_reg`` to
``seq_base_q[1]_reg``)
Output FIFO SRAM address         +295.6    589.8  493.1   Positive, and its clock
(``write_pointer[9]_reg``)                                arrives at 597.9 ps late
Partition 3 bank SRAM address    +437.3    608.8  513.7   Positive, no room (-27.5 ps)
================================ ========= ====== ======= ===============================

The worst register paths of the flat design are merge paths at the top and
the ``host_ready`` inputs, within 13 ps of each other. Hold at FF around the
registers of these paths, in the same run, shows what an offset would cost.
A later clock at the bank SRAMs, for example, would come out of the 5.9 ps
of hold on their inputs.

===================================================== ============ ==============
Sink                                                  Paths ending Paths starting
===================================================== ============ ==============
``host_data[10]_reg``                                 14.4         12.9
``refuse_base[1]_reg``                                24.0         13.5
``u_channel0/u_calendar.append_bucket[6]_reg``        16.9         23.0
``u_channel0/u_calendar.g_bank[1].u_bank.u_sram``     5.9          249.2
``u_channel0/u_calendar.g_bank[2].u_bank.u_sram``     5.9          259.5
``u_channel3/cnt_late_reg``                           14.0         15.9
``u_channel3/seq_base_q[1]_reg``                      26.6         15.6
``u_counters.event_pulse[12]_reg``                    13.5         37.5
``u_merge.g_queue[1].u_queue.head[31]_reg``           19.2         19.8
``u_merge.g_queue[1].u_queue.odd_index[0]_reg``       15.6         35.1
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
