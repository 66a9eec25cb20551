Release 1.3
===========

Release 1.3 signs off both speed grades of the same design as release 1.2.
Nothing in ``rtl/``, ``constraints/`` or the flow's stages changed. The
testbench was mended for two defects that release 1.2's records of the
850 MHz grade exposed (design review G7 and G8), and ``flow/grade.py`` now
runs every bench run of the grade at 1.176 ns. The bench as released is that
of ``7015cde``; it is locked again before the next job that pushes speed,
power or area.

The release run is a clean clone of ``3c83520``, the release clone, and the
record that it wrote is ``970bc21``.

Reset checks at a coincident edge (G8)
--------------------------------------

Under the coverage build, release 1.2's top bench failed ``+test=resets
+seed=3`` at 1.176 ns, whose reset event 12 asserts every reset at
7414.400 ns, in the time step of a ``grp_clk3`` edge::

    ERROR 7414.400 ns: grp3_ready high at a clock edge during reset
    BENCH FAIL

The group driver's edge block read ``grp3_ready`` before the RTL's
asynchronous reset dropped it in the same time step. The plain build ordered
the two the other way, and the two builds also draw the run's random
numbers in another order, so the same seed puts the event at 7305.6 ns there.

The fix reads every pin the way a flop clocked on the edge takes it. Each
edge-triggered check and monitor of both benches reads the pins with
``$sampled``: the group driver and the partition bench's group monitor
(ready, valid, data, resets), the host monitor (valid, data, ready, core
reset), the partition bench's core-side pin checks, the command driver's
reset test and the release check of each group. The scoreboard learns of
a core reset at the first ``core_clk`` edge that sees it, from the host
monitor, so a word delivered at the edge where the reset falls counts as
delivered, and a group word transferred there is lost with the rest of
the FIFO. The interface specification (section Pins at a clock edge) now
gives these outcomes, and those of an access in the first cycle after a
reset ends.

A clocking block with ``#1step`` inputs does the same, but its process
wakes in another order than the ``always`` blocks, which moved the coverage
build's event 12 to 7273.6 ns. ``$sampled`` keeps every process and every
random draw where it was, so the event stays at 7414.400 ns.

The first bench with the change failed at 1.25 ns on seeds 4, 6, 8, 9 and
10, in one build or both::

    ERROR 11200.725 ns: after core reset expected counter 16 at 0, got ts=00000001 port=126 handle=10000

A core reset pulse starts on a ``core_clk`` edge, after the command stream
drains, so a pulse that lasts a whole number of cycles (50 ns at 1.25 ns)
ends at the instant of an edge. The RTL's reset synchronizer then counts
that edge or the next, depending on the order of events, as a synchronizer
in silicon resolves either way, while the bench now counted from the next
edge only. The word meant for the third edge after the release was taken
as a payload with no header. The old bench had passed because its own
reading of the reset raced in step with the RTL's. The bench now places
the ignored word on the second edge after such a release, where both
counts ignore it, and the specification says that the third edge has no
defined outcome there. Releases between edges keep the third-edge word.

``make resets-by-build`` (tests/builds/resets_by_build.sh) builds the top
bench in a plain and a line-coverage build with sign-off's flags, runs the
resets test over seeds 3 to 10 at both periods, and fails unless every run
passes and both builds agree. On release 1.2's bench (a worktree of
``1090974``) it fails on that run alone, and seeds 4 to 10 pass in both
builds at both periods there (their lines are left out here)::

    seed  period build     event_12    verdict   first_error
    3     1.25   plain     8044.800    PASS      -
    3     1.25   coverage  7312.000    PASS      -
    3     1.176  plain     7305.600    PASS      -
    3     1.176  coverage  7414.400    FAIL      7414.400 ns: grp3_ready high at a clock edge during reset
          builds disagree at seed 3, 1.176 ns
    RESETS BY BUILD FAIL

On the released bench, in the 800 MHz release run (``build/resets_by_build``;
the 850 MHz run's table is the same)::

    seed  period build     event_12    verdict   first_error
    3     1.25   plain     8044.800    PASS      -
    3     1.25   coverage  7312.000    PASS      -
    3     1.176  plain     7305.600    PASS      -
    3     1.176  coverage  7414.400    PASS      -
    4     1.25   plain     7212.800    PASS      -
    4     1.25   coverage  7484.800    PASS      -
    4     1.176  plain     7148.800    PASS      -
    4     1.176  coverage  7200.000    PASS      -
    5     1.25   plain     7324.800    PASS      -
    5     1.25   coverage  7555.200    PASS      -
    5     1.176  plain     7600.000    PASS      -
    5     1.176  coverage  6899.200    PASS      -
    6     1.25   plain     7107.200    PASS      -
    6     1.25   coverage  7420.800    PASS      -
    6     1.176  plain     8089.600    PASS      -
    6     1.176  coverage  7302.400    PASS      -
    7     1.25   plain     7756.800    PASS      -
    7     1.25   coverage  7353.600    PASS      -
    7     1.176  plain     7388.800    PASS      -
    7     1.176  coverage  7558.400    PASS      -
    8     1.25   plain     7542.400    PASS      -
    8     1.25   coverage  7587.200    PASS      -
    8     1.176  plain     7529.600    PASS      -
    8     1.176  coverage  7004.800    PASS      -
    9     1.25   plain     7382.400    PASS      -
    9     1.25   coverage  7324.800    PASS      -
    9     1.176  plain     7376.000    PASS      -
    9     1.176  coverage  7804.800    PASS      -
    10    1.25   plain     7641.600    PASS      -
    10    1.25   coverage  7507.200    PASS      -
    10    1.176  plain     6931.200    PASS      -
    10    1.176  coverage  7072.000    PASS      -
    RESETS BY BUILD PASS: 8 seeds at 1.25 1.176 ns, one verdict per seed

Every run passes, the builds agree at every seed, and seed 3's event 12 is
still at 7414.400 ns in the coverage build at 1.176 ns. It is part of
``make signoff`` and ``make ci``.

The deliberate fault tests/faults/grp_ready_late.patch holds a group's
ready high up to the first ``grp_clk`` edge after its reset asserts. At the
tops it is a sign-off ``[[fault]]`` that must fail ``bench``. At the
partitions only the top's bench resets a group in mid-run, and a failing
run of an extra bench is an error of ``coverage``, not a failing item, so
the fault there must make ``make resets-by-build`` print RESETS BY BUILD
FAIL. All four passed (below). Run by hand on the RTL, the faulty bench
fails the resets run at both periods::

    ERROR 705.970 ns: grp0_ready still high after a reset was asserted
    ERROR 709.110 ns: grp0_ready high at a clock edge during reset

Throughput bar (G7)
-------------------

The top bench's bar is now the line rate at its run's period, 1.488
descriptors per ns times the core period, rounded to two decimals: 1.86 at
1.25 ns and 1.75 at 1.176 ns. The grade's top workload runs at 1.176 ns and
is sign-off's ``[power]`` workload by its name. The top bench has twelve
runs, sign-off's most, so no capacity run at 1.25 ns stays beside it.

In the release run, cme_top_850's ``report.json`` names the run behind
each figure. The goal's figure comes from the only run that prints it, and
every run applied the grade's period::

    goals  bench_descriptors_per_cycle  pass  1.84 (at least 1.75)
    bench  run/test=workload,period_ns=1.176  pass  BENCH PASS
    bench  clock/core_clk  pass  period_ns is 1.176; the runs applied 1.176 ns
    power  total  pass  138.5 mW on the run test=workload,period_ns=1.176, mode func, corner TT
    power  period/core_clk  pass  the workload test=workload,period_ns=1.176 runs core_clk at 1.176 ns,
           and the mode func signs it off at 1.176 ns
    ir     drop/VDD  pass  1.1403 % (at most 2), 7.98 mV at u_channel3 (396.366, 97.557)

The workload run's own lines::

    FIGURE descriptors_per_cycle 1.840
    FIGURE cycles 10625
    workload: 16910 descriptors delivered in 10625 core cycles, 0 errors

At 1.25 ns the same run gives 1.884, as before. Release 1.2 put the
850 MHz top at about 138.7 mW with ``make grade-power`` (138.66 mW, from
the top's workload at 1.25 ns with its own cells' dynamic power scaled by
1.25 / 1.176). Sign-off now gives 138.50 mW for the grade's own top at its
own period, 0.16 mW (0.1%) below the estimate, which was meant as an upper
bound. The estimate is retired, since its input, a top workload at another
period than the grade's, no longer exists.

Bench figures
-------------

``signoff run --only lock,design,bench,coverage,mutants`` of each
configuration on the mended bench, before the release run:

=============================== ============== ============== ============== ==============
Figure                          cme_channel    cme_top        cme_channel    cme_top
                                                              _850           _850
=============================== ============== ============== ============== ==============
Mutants, all / control          90% / 100%     90% / 95%      90% / 95%      90% / 95%
Release 1.2                     90% / 100%     90% / 95%      90% / 95%      90% / 95%
Lines / branches                100% / 96.7%   99.8% / 98.2%  100% / 96.7%   99.8% / 98.2%
Bench runs together             1.5 s          15.6 s         1.3 s          14.7 s
Descriptors a cycle (workload)  0.486          1.884          0.457          1.840
=============================== ============== ============== ============== ==============

The survivors are release 1.2's: three in the partition, and at the top
the merge's ``other_second`` term, the append arbiter's rotation bit, a
streamer reset stage and the slot sequencer's ``command_write`` reset.

Release run (3c83520)
---------------------

A clean clone of ``3c83520`` (the release clone), beside the checkout that
holds the locked limits, with an empty ``build/`` (a link to an empty cache
folder), ran both grades side by side from 22:43::

    make -k -j3 signoff SIGNOFF_FLAGS=--record NUM_THREADS=4 SIGNOFF_JOBS=6
    make -k -j3 signoff GRADE=850 SIGNOFF_FLAGS=--record NUM_THREADS=4 SIGNOFF_JOBS=6

The 800 MHz run ended at 03:25 with status 0, the 850 MHz run at
04:12, also with status 0. Runs: channel-1.3-800, top-1.3-800, channel-1.3-850 and
top-1.3-850 (runs.rst).

Three of the four levels came out with release 1.2's figures: both
partitions, and the 800 MHz top with its ECO from -22.0 ps of setup and
-3.3 ps of hold at FF, met by six Vt swaps and 12 hold buffers, whose
function pass left 13 nets with markers that the shift pass's route
cleared, as in release 1.2.
Only ``cme_top_850`` changed, and its record rows with it. Its routed
database had -64.7 ps of setup at the ECO's start (release 1.2's clone:
-27.1 ps), the placement's known dependence on the checkout's path
(grade_850.rst, section Repeatability). The ECO's repair met by 14 resized
cells (10 Vt swaps) and 3 hold buffers, after its first attempt stopped on
RSZ-0074 as in release 1.2. The function pass's detailed route then stuck
at 121 and later 419 violations in the top's logic strip, and after two
more routes of the nets around the markers::

    eco: 419 violations, 4205 nets routed again
    eco: 400 nets still break the rules after 3 routes with violations

The shift pass's incremental route cleared them (``Number of violations =
0``), and sign-off's ``routing`` and ``drc`` pass on the final database.
The function pass took about two hours, where release 1.2's took 16 minutes. A route that converges only
in the second pass is a weakness of the ECO's stage, listed in the README;
the flow was not changed in this release.

======================================= ============== ============== ============== ==============
Figure (sign-off)                       cme_channel    cme_top        cme_channel    cme_top
                                                                      _850           _850
======================================= ============== ============== ============== ==============
make signoff (--record)                 PASS, 29       PASS, 30       PASS, 29       PASS, 30
signoff run --release                   PASS, 30       PASS, 31       PASS, 30       PASS, 31
Setup at SS                             +38.6 ps       +5.3 ps        +18.2 ps       +6.5 ps
Hold at FF, both modes                  +4.8 ps        +5.1 ps        +7.8 ps        +5.2 ps
Cells after routing                     32,297         51,316         32,611         51,585
Cell area                               4,927.5 um2    8,058.2 um2    4,954.4 um2    8,075.2 um2
Clock slew at TT                        54.0 ps        50.7 ps        48.6 ps        49.5 ps
IR drop, VDD                            0.784%         1.080%         0.826%         1.140%
Mutants, all / control                  90% / 100%     90% / 95%      90% / 95%      90% / 95%
Descriptors a cycle (workload)          0.486          1.884          0.457          1.840
Power at TT over the workload           26.25 mW       131.52 mW      27.72 mW       138.50 mW
Deliberate fault (``faults``)           caught         caught         caught         caught
======================================= ============== ============== ============== ==============

``faults`` planted tests/faults/grp_ready_late.patch in a copy of the
project each time: at the tops ``bench`` went from pass to fail, at the
partitions ``make resets-by-build`` printed RESETS BY BUILD FAIL. The
check took about 400 s at a partition and about 180 s at a top.

The release runs (``signoff run signoff/NAME.toml --release --out
build/release/NAME``) of the partitions and of the 800 MHz top ran on
``3c83520`` as soon as their make runs had ended, since those runs left
their record rows as they were; that of ``cme_top_850`` ran on
``970bc21``, the commit of the record that its make run wrote. ``lock``
and ``record`` passed in all four, so the record and the pending list are
exact.

Own checks of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ========================================= ========================================= =======
Check            800 MHz                                   850 MHz                                   Limit
================ ========================================= ========================================= =======
FLAT_TIMING      setup at SS +5.1 ps; hold at SS +22.4     setup at SS +6.5 ps; hold at SS +17.5     >= 0
                 ps, at FF +5.0 ps; shift hold +29.0 and   ps, at FF +5.3 ps; shift hold +18.2 and
                 +5.0 ps                                   +6.8 ps
CLOCK_TREE       ``core_clk`` SS 468.0 to 544.6 ps (skew   ``core_clk`` SS 488.1 to 592.9 ps (skew   600 ps,
                 76.6 ps), TT skew 69.1 ps, FF skew 73.9   69.0 ps with the listed offsets taken     100 ps
                 ps; ``grp_clk`` 194.6 ps, skew 22.5 ps    out, 4,242 offset sinks, all listed), TT
                 at SS                                     skew 52.2 ps, FF skew 63.0 ps;
                                                           ``grp_clk`` 194.2 ps, skew 22.5 ps at SS
DESIGN_FIGURES   hold buffers 3.85% and 2.88%, SLVT 0.49%  hold buffers 3.85% and 2.86%, SLVT 0.46%  8%, 10%;
                 and 0.95%, channels 11.988 um             and 1.26%, channels 11.988 um             25%;
                                                                                                     12 um
IR_SUM           VDD 0.784% + 1.080% = 1.864%, VSS 1.766%  VDD 0.826% + 1.140% = 1.966%, VSS 1.840%  3%
OFFSET_HOLD      no row in the 800 MHz schedule            ``free_map`` +34.8 / +10.3 ps,            >= 0
                                                           ``merge_data`` +35.4 / +10.2 ps,
                                                           ``count[16]`` +28.4 / +16.2 ps at SS /
                                                           FF, both modes
SCAN SHIFT       all 4 and all 20 chains                   all 4 and all 20 chains                   pass
FOURSTATE        2,790 samples                             2,790 samples                             pass
RESETS BY BUILD  8 seeds, 2 periods, 2 builds: 32 runs     the same table                            pass
                 pass, one verdict per seed
================ ========================================= ========================================= =======

The latest ``core_clk`` sink at 850 MHz is 592.9 ps at SS, 7.1 ps under
the limit (592.5 ps in release 1.2), behind the top's +45 ps
``merge_data`` offset. The top's 2,266 hold buffers are 2.86% of its cell
area, as in release 1.2.

Hand-off views
~~~~~~~~~~~~~~

``make handoff-check`` (800 MHz, into ``build/handoff``) and ``make
handoff-check GRADE=850`` (into ``build/850/handoff``) ran in the release
clone on the release run's databases and sign-off runs:

============================================ ======================== ========================
Read-back                                    800 MHz                  850 MHz
============================================ ======================== ========================
GDS against DEF, abstract against netlist    pass, both levels        pass, both levels
(HANDOFF_VIEWS)
Each SDC in a plain timer session            pass, 4 files            pass, 4 files
(HANDOFF_SDC)
The top timed on the partition's abstract    setup +5.3 ps at SS,     setup +6.5 ps at SS,
and Liberty views, function mode             hold +5.1 ps at FF       hold +5.2 ps at FF
The same, flat through both levels           setup +5.1 ps, hold      setup +6.5 ps, hold
                                             +5.0 ps                  +5.3 ps
============================================ ======================== ========================

Both ended with status 0. The top timed on the partition's views reads
hold at FF within 0.1 ps of flat timing at both grades.

Record against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

runs/signoff.csv is now the record of this run (``970bc21``). Only the
850 MHz top's rows moved:

=================== ===================== =====================
cme_top_850         Release 1.2           Release 1.3
=================== ===================== =====================
Setup               +5.59 ps              +6.46 ps
Hold                +5.37 ps              +5.16 ps
Cell area           8,072.89 um2          8,075.22 um2
Wire length         537,950 um            537,748 um
Power               not recorded (about   138.505 mW
                    138.7 mW, estimate)
Bench cycles        10,188 (at 1.25 ns)   10,625 (at 1.176 ns)
Descriptors a cycle 1.884 (at 1.25 ns)    1.840 (at 1.176 ns)
=================== ===================== =====================

The other three levels' rows are byte for byte those of release 1.2.

What was not run
~~~~~~~~~~~~~~~~

Not applicable in these runs: ``frozen``, ``antenna`` (the kit has none),
``rebuilt`` (none listed), ``levels`` at the partitions, and ``record`` in
the runs that wrote the figures. The 850 MHz top's ECO route was not
repeated in another clone, so whether its non-converging function pass
belongs to this clone's placement alone is not known.
