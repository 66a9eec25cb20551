Release 1.2
===========

Release 1.2 is to sign off both speed grades, 800 MHz (``cme_channel``,
``cme_top``) and 850 MHz (``cme_channel_850``, ``cme_top_850``), from one
commit (Bazaruto-CME plan, section Speed grade 850 MHz). This record holds
the runs made towards it.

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

What was not run for release 1.2: ``signoff run --release`` of the 850 MHz
top, the hand-off views of either grade, and a whole run of one commit
since df0b758 changed the ECO again.
