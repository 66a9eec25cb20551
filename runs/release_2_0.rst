Release 2.0
===========

Base revision 2.0 is release 1.4's design with the guard limit in the RTL,
spare cells at both levels, and every tool stage run from one fixed working
directory with a listed environment (plan, section Base revision 2.0: spare
cells). Its release run is one ``make signoff`` per grade from a clean clone
of one commit beside the checkout that holds the locked limits, with an
empty ``build/`` and ``--record``, both grades side by side.

Release run
-----------

The first release run, of ``cf0af06`` in the clone ``/work/release20``,
started at 15:01 UTC and was stopped after the partitions' sign-off runs
had begun, because the 800 MHz partition's ``drc`` check failed on its GDS::

    FAIL  drc          1 of 43 items passed, 522 s
            fail gds/wires: 767915 wires, vias or pins of the database are missing from the GDS
            fail gds/cells: 234384 cells differ between the GDS and the database

The GDS stage's log named every cell as missing from the LEF files
(``Macro not found in LEF file: FILLER_ASAP7_75t_R - creating dummy
macro``). The stage writes a copy of KLayout's technology file whose LEF
paths are relative to the build folder, and it wrote them from the build
folder's real place (``../../../../opt/...``), while KLayout now runs from
the stage's fixed working directory, one folder deeper. The copy is now
written inside the stage's namespace too (``7969d0e``), and a GDS of that
run's partition written this way reported no missing macro. No stage before
the GDS changed.

The second release run is a new clone of ``7969d0e`` at ``/work/release20``,
with ``build/`` a link to an empty cache folder. Both grades were started at
15:57 UTC with::

    make -k -j3 signoff GRADE=800 SIGNOFF_FLAGS=--record NUM_THREADS=4 SIGNOFF_JOBS=6
    make -k -j3 signoff GRADE=850 SIGNOFF_FLAGS=--record NUM_THREADS=4 SIGNOFF_JOBS=6

At the same time a second clone of the same commit, at a path 31
characters longer, with its own linked build folder and started from
``env -i`` with a 6,000-character unread variable added, rebuilds the
800 MHz partition to its final database, GDS and views, and the top
through placement::

    make -j1 channel-gds channel-final-views top-place NUM_THREADS=4

Flow
----

Both grades' flows ran to their GDS without a stop. The figures are the
flow's own reports (setup at SS, hold at FF), run time and peak memory from
``reports/runtime.txt``:

============================ =========== =========== =========== ===========
Stage                        Partition   Partition   Top 800     Top 850
                             800         850
============================ =========== =========== =========== ===========
Setup after the tree         +32.1 ps    +36.5 ps    +6.5 ps     -67.5 ps
Setup, global routes         +11.9 ps    +9.7 ps     +10.4 ps    +10.3 ps
repaired
Setup, final                 +27.9 ps    +6.4 ps     +6.5 ps     +6.0 ps
Hold at FF, final            +5.2 ps     +7.6 ps     +5.8 ps     +5.3 ps
Standard cells, final        32,593      33,004      53,554      53,972
Spare cells (clusters)       378 (18)    378 (18)    798 (42)    798 (42)
Route stage                  1,112 s,    1,068 s,    2,303 s,    2,349 s,
                             6.8 GB      7.0 GB      10.4 GB     10.4 GB
ECO stage, function pass     462 s,      477 s,      886 s,      1,202 s,
                             7.3 GB      7.4 GB      11.4 GB     11.7 GB
ECO route in a new session   not needed  not needed  not needed  537 s,
                                                                 9.1 GB
Whole flow                   39.5 min    35.8 min    86.9 min    102.9 min
============================ =========== =========== =========== ===========

The 850 MHz top came out of its tree stage 67.5 ps short, on the merge
queue's ``head_valid`` to ``merge_data[35]``, where the hold repair had put a
142.7 ps delay cell on the D pin of a register that carries the grade's
+45 ps offset; release 1.3's tree stage had +8.2 ps. The repair on global
routes took it to +10.3 ps, and the last stages kept it positive.

The 850 MHz top's ECO function pass left markers in its own session, as in
release 1.3, and the new session cleared them in its first iteration::

    eco: 57 violations left after 1 routes
    eco: 57 violations after the func pass, routed in a new session
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 violations after the route in a new session

The top's ECO stage took 886 s and 1,739 s with that route (release 1.3:
4,417 s and 7,053 s), and the 800 MHz top's whole flow 86.9 minutes
(release 1.3: 167.2).

Repeatability
-------------

The second clone's stages are compared with the release run's by
``tests/repeat/compare_builds.py``, which now also compares the final SPEF
and GDS, as the same when they differ only in the write time that their
writer puts in (the SPEF's ``*DATE`` line and the GDS's BGNLIB and BGNSTR
records). In the first release run, of ``cf0af06``, the 800 MHz partition
came out equal at every stage, its GDS with the path fault of both clones::

    synth.v          same
    floorplan.odb    same, byte for byte
    scan.odb         same, byte for byte
    pdn.odb          same, byte for byte
    place_legal.odb  same, byte for byte
    place.odb        same, byte for byte
    cts.odb          same, byte for byte
    shift_hold.odb   same, byte for byte
    route.odb        same, byte for byte
    eco.odb          same, byte for byte
    final.odb        same, byte for byte
    final.spef       same but for the write time
    final.gds        same but for the write time
    REPEAT SAME

Its LEF, the Liberty view of each corner, the netlist and the DEF are equal
byte for byte as well. The comparison was seen to fail on a copy of the
second clone's partition with one GDS coordinate changed by one unit
(``REPEAT DIFFERS first at final.gds``, status 1), and on one with the
first net's capacitance changed in the SPEF (``REPEAT DIFFERS first at
final.spef``). The top was equal through placement::

    synth.v          same
    floorplan.odb    same, byte for byte
    scan.odb         same, byte for byte
    pdn.odb          same, byte for byte
    place_legal.odb  same, byte for byte
    place.odb        same, byte for byte
    REPEAT SAME

In the second release run, of ``7969d0e``, the second clone's 800 MHz
partition was again equal at every stage, from ``synth.v`` to
``final.gds`` (``REPEAT SAME``, its GDS now with the cells' views), with
equal LEF, Liberty views, netlist and DEF, and its top was equal through
placement (``REPEAT SAME``). Both clones ran side by side, so this is the
rebuild in a second clone that the release asks for, made at the same time
as the release run rather than after it.

Sign-off
--------

``make signoff``'s sign-off runs, with ``--record``:

.. code-block:: text

    SIGNOFF PASS cme_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS cme_channel_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS cme_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

and ``signoff run --release``, each into a folder of its own:

.. code-block:: text

    SIGNOFF PASS cme_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cme_channel_850: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cme_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS cme_top_850: 31 passed; not applicable: frozen, antenna, rebuilt

The 850 MHz top's make sign-off run gave ``SIGNOFF PASS cme_top_850: 30
passed`` with +7.0 ps of setup, +5.3 ps of hold and 139.50 mW.

================================ ============= ============= ============= =============
Figure (sign-off)                cme_channel   cme_channel   cme_top       cme_top
                                 release 1.4   2.0           release 1.4   2.0
================================ ============= ============= ============= =============
Setup at SS                      +38.6 ps      +27.9 ps      +5.3 ps       +7.6 ps
                                                             (start),
                                                             +7.9 ps (ECO)
Hold                             +4.8 ps       +5.2 ps       +5.1 ps       +5.8 ps
Cell area                        4,927.5 um2   4,968.7 um2   8,061.3 um2   8,285.1 um2
Wire length                      216,035 um    216,001 um    535,774 um    548,180 um
Power at TT, workload            26.25 mW      26.36 mW      131.55 mW     132.39 mW
Mutants, all / control           90% / 100%    90% / 100%    90% / 95%     90% / 95%
Lines and branches               100%, 96.7%   100%, 96.7%   99.8%, 98.2%  99.8%, 98.2%
================================ ============= ============= ============= =============

At 850 MHz the partition has +6.4 ps of setup (release 1.4: +18.2 ps) and
+5.1 ps of hold (+7.8 ps), 5,003.4 um2 and 27.80 mW. The top's ``faults``
check caught all three deliberate faults (the group-ready fault, the guard
limit one ns high and an unequal ``BUCKETS``). The memory sampler read at
most 30.0 GB in use on the machine over the run. The release build took
35 GB of disk with both grades, their sign-off folders (6.5 GB at 800 MHz)
and the four release runs' folders (13 GB), with 48 GB of the disk left
free.

Own checks
----------

The 800 MHz grade's ``make signoff`` ended with status 0 at 18:52 UTC: both
sign-off runs, the scan shift simulation of every chain, the four-state
check, the BUCKETS check, the resets test in both simulator builds and every
own check passed. The 850 MHz grade's ended with status 2 at 19:09 UTC,
because the own clock check failed at every corner; everything else passed:

.. code-block:: text

    CLOCK_TREE FAIL SS: core_clk insertion 600.4 ps over 600.0, core_clk skew 129.8 ps over 100.0
    CLOCK_TREE FAIL TT: core_clk skew 112.6 ps over 100.0
    CLOCK_TREE FAIL FF: core_clk skew 104.6 ps over 100.0

The late sinks are the even half of ``u_merge.g_queue[0]`` entry 4, behind
its clock gate, at 600.4 ps, and the earliest the sequencer's ``offset``
registers at 470.7 ps. Release 1.3's 850 MHz top had 488.1 to 592.9 ps.
We traced the clock path to ``even_entry[653]`` on the flow's final SPEF at
SS in both databases:

================================ ===================== =====================
Clock path stage                 Release 1.3           Release 2.0
================================ ===================== =====================
Arrival at ``clock_tap0``        262.2 ps              260.9 ps
Leaf ahead of the gate           36.7 ps, 6.5 fF       43.4 ps, 31.5 fF
                                                       (SLVT)
Clock gate (``GCLK``)            22.7 ps               61.6 ps
Buffer levels below the gate     2 (30.0, 36.6 ps)     3 (32.0, 53.3,
                                                       39.1 ps)
Arrival at the sink              479.9 ps              561.2 ps
================================ ===================== =====================

So the sink comes 81 ps later, in the gate's own delay behind a loaded leaf
and in one more buffer level under the gate. Why the tree built the branch
so was not found in this session. The miss stands in signoff/pending as
``clock-tree-850``.

================================== ========================= =========================
Own check                          800 MHz                   850 MHz
================================== ========================= =========================
Flat setup at SS, function         +7.5 ps                   +7.0 ps
Flat hold at SS and FF, function   +20.8 and +5.2 ps         +25.9 and +5.3 ps
Flat hold at SS and FF, shift      +32.0 and +5.2 ps         +30.0 and +5.5 ps
core_clk insertion at SS, flat     478.4 to 561.4 ps         470.7 to 600.4 ps (fails)
core_clk skew at SS, TT, FF        83.0, 86.0, 91.5 ps       129.8, 112.6, 104.6 ps
                                                             (fails)
grp_clk insertion and skew at SS   194.9 ps, 22.5 ps         195.6 ps, 23.2 ps
Hold into offset sinks, worst      no offset                 +7.1 ps (``count[16]``
                                                             at FF)
Hold buffers, spares not counted   3.66% and 2.77%           3.86% and 2.74%
SLVT, spares not counted           0.41% and 0.87%           0.45% and 1.23%
Summed IR drop, VDD and VSS        1.868%, 1.748%            1.970%, 1.843%
Channels between partitions        11.988 um                 11.988 um
Spare check, both levels           pass                      pass
================================== ========================= =========================

The skew schedules were measured again with ``make skew-paths`` on the
release run's sign-off folders. At 800 MHz every level and the flat design
meet setup without an offset (partition +27.9 ps, top +7.6 ps, flat
+7.5 ps), so that schedule stays empty. At 850 MHz the three listed offsets
keep their rows and reasons, and the hold into their sinks is positive in
both modes at SS and FF (table above). The skew schedules' own tables, which
hold release 1.1's and release 1.3's path figures, were not rewritten.

Hand-off
--------

``make handoff-check`` ran in the release clone after the grade's make run
had ended, at ``9cf1ee8``: at ``7969d0e`` the top's spare-table rule named
a folder variable that the fold had removed, so make stopped (``No rule to
make target '/final.odb'``). The fix changes only that rule, and make reran
no stage. At 800 MHz it passed: the views, the SDC of both modes, and the
top timed on the partition's views against flat timing (hold at FF +5.8 ps
on the views, +5.2 ps flat). At 850 MHz it passed too, with +5.3 ps of
hold at FF on the views and flat. The spare tables hold 378 and 798 rows.

What was not run
----------------

- The 850 MHz grade misses the own clock check (section Own checks), so it
  is not signed off; the 800 MHz grade is.
- The 850 MHz grade and the top past placement were not rebuilt in a second
  clone.
- The skew schedules' tables were not rewritten with the new paths.
- The top's sign-off runs held 6 memory slots (12 GiB) in this run, while
  their process trees summed up to 18.1 GB of resident memory, sampled
  every 15 s with shared pages counted more than once. The machine had at
  most 30.0 GB in use. The weight is 9 from ``2bd0cfb`` on, and the
  partition's sign-off weight is still an estimate.
