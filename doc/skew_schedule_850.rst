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
                                            ``first_group`` to              partition at 1.176     and +10.3 ps at FF       (channel-850-c and
                                            ``free_map``                    ns), +20.8 ps after    (channel-850-c and       channel-1.3-850); the
                                                                            (channel-850-c); the   channel-1.3-850),        step itself took 137
                                                                            partition's worst      against +29.4 and +5.0   clock buffers and made
                                                                            +18.2 ps               ps before                +32.8 ps
``merge_data*_reg``                         Top, merge output: the   +45    -46.8 ps before        +35.4 ps at SS and       2,266 at the top, 2.86%
                                            merge queues to                 (release 1.1's top at  +10.2 ps at FF, both     of cell area
                                            ``merge_data``                  1.176 ns); the step    modes (top-1.3-850),     (top-1.3-850); the
                                                                            made +51.3 ps; the     against +37.4 and +12.3  tree's repair took
                                                                            top's worst after it   ps before                2,204 with the offsets
                                                                            +6.5 ps, the merge                              and 2,236 without
                                                                            loop (top-1.3-850)                              (top-850-d, top-850-c)
``u_counters.count[16]*_reg``               Top, orphan counter:     +35    -30.8 ps before; the   +28.4 ps at SS and       as above
                                            ``orphan_payload`` to           step made +45.5 ps     +16.2 ps at FF, both
                                            ``count[16]``                                          modes, against +44.6
                                                                                                   and +17.1 ps before
=========================================== ======================== ====== ====================== ======================== ========================

In the flat design of top-850-c the offset sinks of all four copies, 4,096
of them, are the only sinks behind offset buffers, and ``core_clk`` reaches
every sink within 468.9 to 551.6 ps at SS, 68.6 ps of skew with the offset
taken out (runs/grade_850.rst, section Runs). That run had no top offset.
The top's two rows serve the merge output and the orphan counter, which the
estimate shows within reach (Bazaruto-CME plan, section Speed grade 850
MHz). With them, in release 1.3's release run (top-1.3-850 on
channel-1.3-850), 4,242 sinks are behind offset buffers, all listed, and
``core_clk`` reaches every sink within 488.1 to 592.9 ps at SS, 69.0 ps of
skew with the offsets taken out (runs/release_1_3.rst); release 1.2's
release run gave 479.3 to 592.5 ps and 77.0 ps, and its second make
signoff 487.8 to 595.0 ps and 70.9 ps. The
hold columns come from ``make offset-hold``, among the own checks of the
release run.
