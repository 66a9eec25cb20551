Skew schedule, speed grade 850 MHz
==================================

The ``core_clk`` trees of the 850 MHz grade are built as at 800 MHz (the
skew schedule of that grade), and then the offsets listed here are made by
the flow's offset step: after the tree and its balancing buffers, and ahead
of the timing repair, at the level that owns the sinks. The step is
flow/scripts/clock_offsets.tcl, and the offsets are the grade's settings
``clock_offsets`` in flow/channel/config_850.tcl and flow/top/config_850.tcl.
The rules for an offset are given in the Bazaruto-CME plan, sections Clock
plan and Speed grade 850 MHz: the three one-cycle loops, the merge head paths
among them, take none, and an offset's reach is the room under 600 ps at its
sinks, in the farthest copy for a partition sink.

The project's clock check (flow/checks/clock_tree.tcl) reads the table below.
It takes exactly the listed offsets out of the skew, fails where a sink
behind an offset buffer is not listed or a listed sink has none, and holds
every sink within 600 ps and every offset within 150 ps.

Entries
-------

Sinks are instance names inside their level, with wildcards; a partition's
apply to every copy. The offset is the added delay at SS in ps, positive for
later. Setup at SS is the served class's worst slack at 1.176 ns before the
offset (release 1.1's routed database) and after it (the grade's signed-off
run). A late offset costs hold on the paths into its sinks: the hold column
gives the worst hold slack of those paths at SS and FF in function and shift
mode, and the buffers column the hold buffers of the level and its
hold-buffer share of cell area after the run.

=========================================== ======================== ====== ====================== ======================== ========================
Sinks                                       Path served              Offset Setup at SS            Hold into the sinks      Hold buffers
=========================================== ======================== ====== ====================== ======================== ========================
``u_calendar.g_bank*.u_bank.free_map*_reg`` Partition, bank free     +35    -35.4 ps before        Function and shift mode  2,275 in the partition,
                                            list: ``group_any`` and         (release 1.1's         alike: +34.8 ps at SS    3.85% of cell area
                                            ``first_group`` to              partition at 1.176     and +10.3 ps at FF       (channel-850-c); the
                                            ``free_map``                    ns), +20.8 ps after    (channel-850-c), against step itself took 137
                                                                            (channel-850-c); the   +29.4 and +5.0 ps before clock buffers and made
                                                                            partition's worst                               +32.8 ps
                                                                            +18.2 ps
``merge_data*_reg``                         Top, merge output: the   +45    -46.8 ps before        Before: +37.4 ps at SS   not yet measured on a
                                            merge queues to                 (release 1.1's top at  and +12.3 ps at FF, both whole run; the tree's
                                            ``merge_data``                  1.176 ns); after: not  modes (release 1.1's top repair took 2,204
                                                                            yet measured on a      at 1.176 ns); after: not (2.79%) with the
                                                                            whole run              yet measured             offsets and 2,236
                                                                                                                            without (top-850-d,
                                                                                                                            top-850-c)
``u_counters.count[16]*_reg``               Top, orphan counter:     +35    -30.8 ps before        Before: +44.6 ps at SS   as above
                                            ``orphan_payload`` to           (release 1.1's top at  and +17.1 ps at FF, both
                                            ``count[16]``                   1.176 ns); after: not  modes; after: not yet
                                                                            yet measured on a      measured
                                                                            whole run
=========================================== ======================== ====== ====================== ======================== ========================

In the flat design of top-850-c the offset sinks of all four copies, 4,096
of them, are the only sinks behind offset buffers, and ``core_clk`` reaches
every sink within 468.9 to 551.6 ps at SS, 68.6 ps of skew with the offset
taken out (runs/grade_850.rst, section Runs). That run had no top offset.
The top's two rows serve the merge output and the orphan counter, which the
estimate shows within reach (Bazaruto-CME plan, section Speed grade 850
MHz); their figures come from the grade's release run.
