Skew schedule
=============

The ``core_clk`` tree of ``cme_channel`` and of the top is built for zero skew.
A scheduled offset is delay that is added after the tree by buffers on named
leaf nets, to lend time to one path at the cost of the next. The rules for an
offset are given in the Bazaruto-CME plan, section Clock plan.

The schedule is empty. Every level and the flat design meet setup at SS
without an offset, and the three one-cycle loops must meet timing without
them in any case. Late offsets have some room: in the flat design the
latest ``core_clk`` sink arrives at 558.7 ps at SS, 41.3 ps inside the
600 ps limit, and the sinks of partition 3, the farthest copy, lie between
518.2 and 558.7 ps. The figures below come from sign-off runs full-top-6
(flow run top-route-v) and full-channel-11 (flow run channel-route-v) of
commit e6e0602, the run that signed off both levels.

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
Flat and top, worst register     +5.6      595.6  484.9   Inside the merge loop, which
path: merge pick                                          closes without offsets, and
(``u_merge.g_queue[3].u_queue``                           positive (+6.0 at the top
``.odd_index[0]_reg`` to                                  alone). Into start +185.5,
``second_first[12]_reg``)                                 out of end +358.9
Drain loop (bank 2 SRAM of       +493.3    628.4  513.5   Positive by far. Stage before
``u_channel0``, clock to its                              +287.9, after +133.8
own address)
Append to the bank address       +597.0    598.7  510.5   Positive by far
(``append_bucket[6]_reg`` to
the bank 1 SRAM address)
Partition 3 to top, worst        +431.4    615.8  578.8   Positive, and the start has no
(``cnt_full_reg`` to                                      room (-15.8 ps)
``u_counters.event_pulse[14]``)
Top to partition 3, worst        +511.1    619.7  616.7   As above (-19.7 ps)
(``refuse_base[5]_reg`` to
``seq_base_q[5]_reg``)
Output FIFO SRAM address         +211.4    582.1  502.0   Positive, and its clock
(``read_pointer[5]_reg``)                                 arrives at 609.7 ps late
Partition 3 bank SRAM address    +440.2    606.4  514.1   Positive, no room (-28.4 ps)
================================ ========= ====== ======= ===============================

The ``host_ready`` input paths, which were the worst of the flat design in
release 1.0, are no longer among the ten worst: the top's flow now times
its port budgets 40 ps tighter than sign-off (runs/closure_flat_ports.rst).

The worst register paths of the flat design are merge paths at the top,
within 19 ps of each other. Hold at FF around the registers of these paths,
in the same run, shows what an offset would cost. A later clock at the bank
SRAMs, for example, would come out of the 5.4 ps of hold on their inputs,
and a later clock at ``second_first[12]_reg`` out of the 26.6 ps of hold
on the paths into it.

===================================================== ============ ==============
Sink                                                  Paths ending Paths starting
===================================================== ============ ==============
``refuse_base[5]_reg``                                20.5         24.9
``u_channel0/u_calendar.append_bucket[6]_reg``        16.9         23.1
``u_channel0/u_calendar.g_bank[1].u_bank.u_sram``     7.4          248.5
``u_channel0/u_calendar.g_bank[2].u_bank.u_sram``     5.4          256.1
``u_channel3/cnt_full_reg``                           19.5         168.1
``u_channel3/seq_base_q[5]_reg``                      13.4         15.8
``u_counters.event_pulse[14]_reg``                    28.4         32.2
``u_merge.g_queue[3].u_queue.odd_index[0]_reg``       60.8         18.7
``u_merge.second_first[12]_reg``                      26.6         17.6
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
