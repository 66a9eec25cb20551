Release 1.2
===========

Release 1.2 signs off the 800 MHz grade (``cme_channel``, ``cme_top``) and
records the 850 MHz grade (``cme_channel_850``, ``cme_top_850``) beside it,
both built from one commit (Bazaruto-CME plan, section Speed grade 850 MHz).
Its layouts come from ``b607577``; its record and pending list are commit
``8bee869``, whose three commits after ``b607577`` add only runs/signoff.csv,
signoff/pending and the ``make grade-power`` estimate
(flow/checks/grade_power.py), none of them an input of a flow stage. The
``--release`` runs are of ``8bee869``, in the release clone. This record holds the release run first, then
the two earlier runs towards it.

Release run (b607577)
---------------------

A clean clone of ``b607577`` (the release clone), beside the checkout that
holds the locked limits, with an empty ``build/`` (a link to an empty cache
folder), ran both grades side by side from 16:51::

    make -k -j3 signoff SIGNOFF_FLAGS=--record NUM_THREADS=4 SIGNOFF_JOBS=6
    make -k -j3 signoff GRADE=850 SIGNOFF_FLAGS=--record NUM_THREADS=4 SIGNOFF_JOBS=6

The 850 MHz run ended at about 20:00 with status 2, as its sign-off runs and the
summed IR check fail on what the locked bench cannot give at 1.176 ns
(below); the 800 MHz run ended at 20:41 with status 0. Runs:
channel-1.2-800-c, top-1.2-800-c, channel-1.2-850-c and top-1.2-850-c
(runs.rst).

The clone's path differs from that of the earlier runs, so the placement
differs (runs/grade_850.rst, section Repeatability), and the tops' ECOs
started from other routed databases: at 850 MHz -27.1 ps of setup on the
extracted wires (-64.7 ps in the earlier runs), met by resizing 13 cells
with no hold buffer; at 800 MHz -22.0 ps and -3.3 ps of hold at FF, met by
resizing and 12 hold buffers, with one router stop on a pin without access
(DRT-1231) handled by the restart count and 10 markers after the function
pass, which the shift pass's route cleared, as in both earlier runs. The
partitions came out with the figures of the earlier runs (channel-route-v's
at 800 MHz; channel-850-c's with the Vt-swap stage's hold swap at 850 MHz).

Sign-off of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================= ============== ============== ============== ============== ==========
Figure (sign-off)                       cme_channel    cme_top        cme_channel    cme_top        Limit
                                                                      _850           _850
======================================= ============== ============== ============== ============== ==========
make signoff (--record)                 PASS, 28       PASS, 29       FAIL, 27:      FAIL, 25:      PASS
                                                                      record;        levels,
                                                                      coverage open  record;
                                                                                     coverage,
                                                                                     power, ir
                                                                                     open
signoff run --release                   PASS, 29       PASS, 30       FAIL, 28:      FAIL, 26:      PASS
                                                                      coverage       coverage,
                                                                                     power, ir,
                                                                                     levels
Setup at SS                             +38.6 ps       +5.3 ps        +18.2 ps       +5.6 ps        >= 0
Hold at FF, both modes                  +4.8 ps        +5.1 ps        +7.8 ps        +5.4 ps        >= 0
Cells after routing                     32,297         51,316         32,611         51,575
Cell area                               4,927.5 um2    8,058.2 um2    4,954.4 um2    8,072.9 um2
Clock slew at TT                        54.0 ps        50.7 ps        48.6 ps        48.0 ps        60 ps
IR drop                                 0.784%         1.080%         0.826%         not computed   1%, 2%
Mutants, all / control                  90% / 100%     90% / 95%      90% / 95%      90% / 95%      85% / 70%
Descriptors a cycle (top's workload)    0.486 (own     1.884          0.457 (own     1.884 at       1.86
                                        workload)                     workload)      1.25 ns
Power at TT over the workload           26.25 mW       131.52 mW      27.72 mW       see below      report
======================================= ============== ============== ============== ============== ==========

``record`` failed in the 850 MHz runs of make signoff because their
pending rows (``cme_channel_850:record``, ``cme_top_850:record``) were no
longer needed once the runs had written the grade's rows; the rows were
removed in ``2f45c9c``. The top's ``levels`` failed because the partition's
run said FAIL for that reason. The partition's sign-off then ran again
without ``--record`` on ``2f45c9c``, into its own folder, so that the
top's release run reads it: SIGNOFF OPEN, 28 checks passing, ``coverage``
open (the bench race).

The release runs (``signoff run signoff/NAME.toml --release -j 4 --out
build/release/NAME``, runs release-channel-1.2, release-top-1.2,
release-channel-850-1.2 and release-top-850-1.2) passed ``lock`` and
``record`` in all four, so the record and the pending list are exact: at
800 MHz **SIGNOFF PASS** at both levels (29 and 30 checks; cme_top in
about 60 minutes beside the other three); at 850 MHz SIGNOFF FAIL, on
the partition's ``coverage`` and on the top's ``coverage``, ``power``,
``ir`` and ``levels``, where ``levels`` reads the partition's run as OPEN
("listed at the block's level"), which a release does not take.

The failures at 850 MHz that remain are those of signoff/pending, all
from the locked bench:

* ``coverage`` (both levels): the coverage build of the top's bench, run
  ``+test=resets +seed=3`` at 1.176 ns, meets a reset in the same time step
  as a ``grp_clk3`` edge at 7414.400 ns;
* ``power`` and ``ir`` (top): the top's workload runs at 1.25 ns (design
  review G1), and sign-off takes a workload only at the signed-off period.
  It still computed the power of that run: 137.5 mW at TT on
  top-1.2-850-c (item ``total``).

Own checks of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ========================================= ========================================= =======
Check            800 MHz                                   850 MHz                                   Limit
================ ========================================= ========================================= =======
FLAT_TIMING      setup at SS +5.1 ps; hold at SS +22.4     setup at SS +5.5 ps; hold at SS +18.6     >= 0
                 ps, at FF +5.0 ps; shift hold +29.0 and   ps, at FF +5.4 ps; shift hold +18.6 and
                 +5.0 ps                                   +5.4 ps
CLOCK_TREE       ``core_clk`` SS 468.0 to 544.6 ps (skew   ``core_clk`` SS 479.3 to 592.5 ps (skew   600 ps,
                 76.6 ps), TT skew 69.1 ps, FF skew 73.9   77.0 ps with the listed offsets taken     100 ps
                 ps; ``grp_clk`` 194.6 ps, skew 22.5 ps    out, 4,242 offset sinks, all listed), TT
                 at SS                                     skew 63.1 ps, FF skew 60.2 ps;
                                                           ``grp_clk`` 194.2 ps, skew 22.5 ps at SS
DESIGN_FIGURES   hold buffers 3.85% and 2.88%, SLVT 0.49%  hold buffers 3.85% and 2.86%, SLVT 0.46%  8%, 10%;
                 and 0.95%, channels 11.988 um             and 1.20%, channels 11.988 um             25%;
                                                                                                     12 um
IR_SUM           VDD 0.784% + 1.080% = 1.864%, VSS 1.766%  fails: the top's sign-off has no IR       3%
                                                           figure (``ir`` open)
OFFSET_HOLD      no row in the 800 MHz schedule            ``free_map`` +34.8 / +10.3 ps,            >= 0
                                                           ``merge_data`` +34.1 / +7.2 ps,
                                                           ``count[16]`` +26.4 / +16.3 ps at SS /
                                                           FF, both modes
SCAN SHIFT       all 4 and all 20 chains                   all 4 and all 20 chains                   pass
FOURSTATE        2,790 samples                             2,790 samples                             pass
================ ========================================= ========================================= =======

Power of the 850 MHz top. ``make grade-power GRADE=850`` (on ``8bee869``,
reading top-1.2-850-c's sign-off folder) takes the power that sign-off
wrote for the top's workload at 1.25 ns, instance by instance, scales the
internal and switching power of the top's own cells and SRAMs by 1.25 /
1.176 and adds the partitions at their own sign-off power at 1.176 ns. It
is an estimate, and an upper bound for the top's own part, since the
workload's offered load is fixed in ns and only the clocked part of the
activity follows the clock:

=================================== ============== ==============
Part                                At 1.25 ns     At 1.176 ns
=================================== ============== ==============
Top's cells and SRAMs, internal        15.049 mW      15.996 mW
Top's cells and SRAMs, switching        3.782 mW       4.020 mW
Top's cells and SRAMs, leakage          0.574 mW       0.574 mW
Macros, power.macro_mw                  7.200 mW       7.200 mW
Partitions, 4 x 27.72 mW              110.872 mW     110.872 mW
Total                                 137.477 mW     138.661 mW
=================================== ============== ==============

So the 850 MHz top draws about 138.7 mW at TT, against 131.5 mW at 800 MHz
in release 1.1 and in this release; the partition 27.72 mW (leakage
0.67 mW), against 26.25 mW. SLVT cells are 0.46% of the partition and
1.20% of the top.

Hand-off views
~~~~~~~~~~~~~~

``make handoff-check`` (800 MHz, into ``build/handoff``) and ``make
handoff-check GRADE=850`` (into ``build/850/handoff``) ran in the release
clone on the release run's databases and sign-off runs, and both ended with
status 0. Each wrote the GDS, LEF, Liberty of each corner, netlists, SPEF
of each corner, flat SDC of both modes, the skew schedule and the clock
insertion table, and read every view back:

============================================ ======================== ========================
Read-back                                    800 MHz                  850 MHz
============================================ ======================== ========================
GDS against DEF, abstract against netlist    pass, both levels        pass, both levels
(HANDOFF_VIEWS)
Each SDC in a plain timer session            pass, 4 files            pass, 4 files
(HANDOFF_SDC)
The top timed on the partition's abstract    setup +5.3 ps at SS,     setup +5.6 ps at SS,
and Liberty views, function mode             hold +5.1 ps at FF       hold +5.4 ps at FF
The same, flat through both levels           setup +5.1 ps, hold      setup +5.5 ps, hold
                                             +5.0 ps                  +5.4 ps
============================================ ======================== ========================

The top timed on the partition's views reads hold at FF within 0.1 ps of
flat timing at both grades, so the views, written one corner a session
from constraints without a driving cell, do not hide hold at the top.

Record against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

runs/signoff.csv is now the record of this run (``8bee869``). Against
release 1.1's record:

=================== ===================== ===================== =====================
Level, figure       Release 1.1           Release 1.2           Release 1.2, 850 MHz
=================== ===================== ===================== =====================
Partition setup     +38.35 ps             +38.56 ps             +18.22 ps
Partition hold      +3.88 ps              +4.78 ps              +7.81 ps
Partition area      4,927.46 um2          4,927.53 um2          4,954.43 um2
Partition power     26.25 mW              26.25 mW              27.72 mW
Top setup           +7.78 ps              +5.26 ps              +5.59 ps
Top hold            +5.10 ps              +5.12 ps              +5.37 ps
Top area            8,069.07 um2          8,058.25 um2          8,072.89 um2
Top power           131.53 mW             131.52 mW             not recorded (about
                                                                138.7 mW, estimate)
Top wire length     535,378 um            532,795 um            537,950 um
=================== ===================== ===================== =====================

The 800 MHz partition is channel-route-v's, as the repeatability study
expects for a clone at another path than release 1.1's. The 800 MHz top has
2.5 ps less setup slack than release 1.1's (+5.26 against +7.78 ps): its
flow has changed since (the offset step with an empty schedule, the ECO's
legalization and routes, the Vt-swap stage) and its clone's path differs,
and these runs do not separate the two. The two earlier runs in another
clone, whose flows differ from this one only in the ECO's routes, gave
+5.3 and +8.7 ps.

First make signoff (26c7418)
----------------------------

A clean clone of ``26c7418``, beside the checkout that holds the locked
limits, with an empty ``build/`` (a link to an empty cache folder), ran both
grades side by side from 09:22::

    make -k -j3 signoff GRADE=850 SIGNOFF_FLAGS=--record NUM_THREADS=4 SIGNOFF_JOBS=6
    make -k -j3 signoff SIGNOFF_FLAGS=--record NUM_THREADS=4 SIGNOFF_JOBS=6

Partitions (runs channel-1.2-850 and channel-1.2-800, sign-off runs in
``build/850/signoff/cme_channel_850`` and ``build/signoff/cme_channel``):

=================================== ======================= ======================= ==========
Figure (sign-off)                   cme_channel_850         cme_channel             Limit
=================================== ======================= ======================= ==========
Verdict                             SIGNOFF FAIL: 27 pass;  SIGNOFF PASS, 28 pass   PASS
                                    ``record`` fails, since
                                    the pending row is no
                                    longer needed; coverage
                                    open (the bench race)
Setup at SS                         +18.2 ps                +38.6 ps                >= 0
Hold at FF, function / shift        +7.8 / +7.8 ps          +5.0 / +4.8 ps          >= 0
Cells after routing                 32,611                  32,297
Cell area                           4,954.4 um2             4,927.5 um2
Clock slew at TT                    48.6 ps                 54.0 ps                 60 ps
IR drop                             0.826%                  0.784%                  1%
Mutants, all / control              90% / 95%               90% / 100%              85% / 70%
Power at TT over the own workload   27.72 mW                26.25 mW                report
=================================== ======================= ======================= ==========

The 850 MHz partition is channel-850-c's database again (same setup, 32,611
cells) with one more step: the Vt-swap stage took the register file's
``write_data[28]`` register from L to R, and the worst hold at FF went from
+0.5 to +7.8 ps with setup unchanged. The 800 MHz partition has
channel-route-v's figures (+38.56 ps, 32,297 cells), as the repeatability
study predicts for a clone of this path; its Vt-swap stage made one hold
swap (``tail_row[2]`` in bank 1, for a ``free_map`` scan input at 4.98 ps)
and the worst hold stayed at +5.0 ps in function mode (+4.8 ps in shift
mode, which the stage does not time).

The tops did not finish cleanly:

* ``cme_top_850`` (run top-1.2-850-a): the extracted routed wires read
  -64.7 ps at the ECO's start (the merge loop, ``second[48]``), and the ECO's
  sizing met it on its own estimate (+6.1 ps, 14 cells resized, 3 hold
  buffers). Its route of the 44 changed nets then stopped once on a pin
  without access (DRT-1231) and ended with 121 markers; the route of the
  named nets and their neighbours (1,865 nets) left 419, and the third route
  (4,205 nets) stopped on a third DRT-1231, which the ECO counted together
  with its routes and gave up on. The top's flow stopped there.
* ``cme_top`` (run top-1.2-800-a): the ECO met setup and hold (+5.3 and
  +5.1 ps after its shift pass). Three routes of the named nets and their
  neighbours (286 nets each) kept 10 markers in the function pass, shorts
  and spacing on M2 and M3 near hold buffers of the west edge; the shift
  pass, which changed no cell, routed once more in a session of its own and
  ended with none. Sign-off (``build/signoff/cme_top``): SIGNOFF PASS, 29
  checks passing, setup +5.3 ps, hold +5.1 ps at FF in both modes, 51,316
  cells, no router violation, power 131.5 mW, IR drop 1.080%. Its own checks
  were stopped when the second run began, since that run writes the same
  sign-off folders.

The ECO's routes were changed at 63a8fb9: after a route with violations,
every signal net is routed again from its guides, and the DRT-1231
restarts are counted apart from the routes. The 800 MHz top had not needed
it, as its shift pass showed only after the change was made.

Second make signoff (63a8fb9)
-----------------------------

The same clone was brought to ``63a8fb9``, which changes only
flow/scripts/eco.tcl and the records against 26c7418, and ``make signoff``
ran again for each grade with the same command. The stamps reran the ECO
of both levels: the partitions' ECO databases came out byte for byte equal
to those of the first run (sha256), so nothing after them in the partitions
ran again, and the tops' ECOs ran on the first run's routed databases.

In the second run:

* ``cme_top_850`` (run top-1.2-850-b): the ECO repeated the first run's
  repair (14 cells resized, 3 hold buffers) and its first route ended with
  the same 121 markers. The route of every signal net from its guides
  (50,383 nets) ended with the same 121, and so did the route of the named
  nets and their neighbours, so they are not a matter of routing order. They
  lie where the top's high-fanout buffer nets (20 to 64 pins, such as
  ``net17816`` and ``net16323``) cross the merge queues, near
  ``place17808``, whose global route the repair could not read (RSZ-0074:
  a route to 1 of its 44 pins); the placement is legal (check_placement).
  The shift pass then routed once more in a session of its own, and ended
  with none. The Vt-swap stage found nothing under its margins (setup
  +4.6 ps, hold +5.9 ps). runs/cme_top_850_route.png is this top after
  routing.
* ``cme_top`` (run top-1.2-800-b): the first route ended with 10 markers
  as before, the route of every signal net left the same 10, the route of
  the named nets and their neighbours did not clear them either, and the
  shift pass's route cleared them, as in the first run.

The route of every signal net was therefore dropped again from the ECO
after this run (df0b758); the restarts stay counted apart.

``signoff run --release`` on the partitions, in the same clone, on
``63a8fb9`` with the record that the second run wrote (not committed):

* ``cme_channel``: SIGNOFF PASS, 29 checks passing;
* ``cme_channel_850``: SIGNOFF FAIL, 27 checks passing; ``coverage`` fails
  (a release takes no open row: the bench race) and ``record`` (its pending
  row is no longer needed once the record holds the grade's row).

Sign-off of the second run at 850 MHz
-------------------------------------

``cme_top_850`` (sign-off in ``build/850/signoff/cme_top_850``, on
top-1.2-850-b and channel-1.2-850): **SIGNOFF FAIL**, 25 checks passing;
failed ``coverage``, ``power``, ``ir`` and ``levels``:

* ``coverage``: the coverage build of the top's bench meets the same race
  as the partition's, at 7414.400 ns in ``+test=resets +seed=3``
  (signoff/pending, ``cme_top_850:coverage``);
* ``power``: "the workload test=workload,period_ns=1.25 runs core_clk at
  1.25 ns, and the mode func signs it off at 1.176 ns". The top's workload
  run stays at 1.25 ns because the locked bench offers its load in ns and
  reaches 1.86 descriptors a cycle only there (design review G1), so
  sign-off computes no power for the grade's top, and ``ir``, which takes
  that power, errors with it (``cme_top_850:power`` and ``cme_top_850:ir``);
* ``levels``: the grade's partition run says FAIL (its coverage).

Everything else passes, among it ``slack``, ``clocks``, ``electrical``,
``drc``, ``lvs``, ``routing``, ``bench`` (1.884 descriptors a cycle at
1.25 ns) and ``mutants`` (90% and 95% in control). Figures:

======================================= ===================== =============
Figure                                  top-1.2-850-b         Limit
======================================= ===================== =============
Setup at SS (sign-off)                  +4.6 ps               >= 0
Hold at FF, function and shift          +5.9 ps               >= 0
Clock slew at TT                        49.6 ps               60 ps
Cells after routing                     51,586 (41,603        32,000
                                        counted by sign-off)
Cell area                               8,075.3 um2
Router violations, DRC                  0, 0 (the deck on a
                                        sample of windows)
======================================= ===================== =============

The own checks of ``make signoff GRADE=850`` on these runs:

================ ========================================================== =======
Check            Result                                                     Verdict
================ ========================================================== =======
FLAT_TIMING      function: setup at SS +4.2 ps, hold +18.1 ps at SS and     pass
                 +6.0 ps at FF; shift: hold +18.1 ps at SS and +6.0 ps at
                 FF
CLOCK_TREE       ``core_clk`` 487.8 to 595.0 ps at SS, skew 70.9 ps with    pass
                 the listed offsets taken out, 4,242 sinks behind offset
                 buffers and all listed; TT 372.1 to 451.1 ps, FF 306.3 to
                 383.2 ps; ``grp_clk`` 194.2 ps, skew 22.5 ps at SS
DESIGN_FIGURES   hold buffers 3.85% (partition) and 2.86% (top), SLVT       pass
                 0.46% and 1.26%, channels 11.988 um
OFFSET_HOLD      ``free_map``: +34.8 ps at SS and +10.3 ps at FF;           pass
                 ``merge_data``: +34.9 and +11.2 ps; ``count[16]``: +27.7
                 and +16.2 ps; the same in both modes
IR_SUM           the top's sign-off has no IR figure (``ir`` errors)        fail
SCAN SHIFT       all 4 partition chains and all 20 top chains               pass
FOURSTATE        2,790 samples, no control output unknown after reset       pass
================ ========================================================== =======

The latest ``core_clk`` sink at SS is 595.0 ps, 5 ps under the limit: the
top's offsets put the ``merge_data`` registers, which sat 76.8 ps under it
in release 1.1's top, 51.3 ps later.

Power at 850 MHz. The partition's is sign-off's, over its own workload at
1.176 ns: 27.72 mW (leakage 0.67 mW), against 26.25 mW at 800 MHz. The
top's is an estimate, since sign-off computes none: the top's own cells drew
26.52 mW at 800 MHz in top-1.2-800-a (131.52 mW less four partitions at
26.25 mW), of which 0.57 mW leakage; their switching and internal power
scaled by 1.25 / 1.176 gives 28.16 mW, and with four partitions at 27.72 mW
the top draws about **139.0 mW** at 850 MHz, against 131.5 mW at release
1.1. The estimate takes the 800 MHz top's layout and activity, not the 850
MHz top's, and leaves out what the grade's own sizing and offsets change.

Sign-off of the second run at 800 MHz
-------------------------------------

``cme_channel`` (channel-1.2-800, the same database as the first run's):
SIGNOFF PASS, 28 checks passing, and 29 with ``--release`` (above).
``cme_top`` (top-1.2-800-b, sign-off in ``build/signoff/cme_top``):
**SIGNOFF PASS**, 29 checks passing, ``lock`` and ``levels`` among them:
setup +8.7 ps at SS, hold +5.4 ps at FF in both modes, 51,317 cells, clock
slew 50.7 ps at TT, no router violation, IR drop 1.080%, coverage 99.8% of
lines and 98.2% of branches, mutants 90% and 95% in control, 1.884
descriptors a cycle, power 131.5 mW at TT with four partitions. The
Vt-swap stage found nothing under its margins.

The second ``make signoff`` (800 MHz) ended with status 0: both sign-off
runs, the scan shift simulation of both levels (all 4 and all 20 chains),
the four-state check and every own check passed:

================ ========================================================== =======
Check            Result                                                     Verdict
================ ========================================================== =======
FLAT_TIMING      function: setup at SS +8.5 ps, hold +23.0 ps at SS and     pass
                 +5.0 ps at FF; shift: hold +5.0 ps at FF
CLOCK_TREE       ``core_clk`` 467.6 to 545.2 ps at SS (skew 77.6 ps), TT     pass
                 skew 69.0 ps, FF skew 72.7 ps; ``grp_clk`` 194.6 ps at SS
DESIGN_FIGURES   hold buffers 3.85% and 2.88%, SLVT 0.49% and 0.95%         pass
IR_SUM           VDD 0.784% + 1.080% = 1.864%                               pass
OFFSET_HOLD      the 800 MHz schedule lists no offset: no row to time       pass
================ ========================================================== =======

``signoff run signoff/cme_top.toml --release`` then ran in the same clone
(``63a8fb9`` with the record that the second run wrote, not committed, into
``build/release/cme_top``): **SIGNOFF PASS**, 30 checks passing, in 1,743 s.

What that run left for release 1.2 (``signoff run --release`` of the 850
MHz top, the hand-off views of either grade, and a whole run of one commit
since df0b758 changed the ECO again) was made in the release run above.
