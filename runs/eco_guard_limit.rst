Functional ECO: guard limit
===========================

Release 1.4 adds the guard limit (plan, section Functional ECO: guard limit)
to the signed-off tops of both speed grades as a functional ECO. The
partitions are release 1.3's, unchanged. This record covers the choice of
path, the start, the development runs of the ECO stages and the release run.

Path
----

On release 1.3's routed tops and their extracted wires (SS setup, hold the
worse of SS and FF), from ``report_checks`` between the registers:

============================= ========== ========== ========== ==========
Worst path                    Setup 800  Hold 800   Setup 850  Hold 850
============================= ========== ========== ========== ==========
``word`` to ``guard``         +484.1 ps  +62.5 ps   +486.5 ps  +92.6 ps
``guard`` to ``threshold``    +906.9 ps  +23.3 ps   +900.7 ps  +22.3 ps
============================= ========== ========== ========== ==========

The worst ``word`` to ``guard`` path at 800 MHz starts at ``word_valid`` and
runs through the opcode decode and two placement buffers::

    u_command_decoder.word_valid_reg/QN (SDFHx1_ASAP7_75t_L)   602.3
    _65861_/Y (AND4x1_ASAP7_75t_R)                             830.9
    place15796/Y (BUFx2_ASAP7_75t_L)                          1045.1
    guard[7]_reg/D (SDFHx1_ASAP7_75t_L)                        1171.1
    slack (MET)                                                 484.1

The limit went on ``word`` to ``guard``. Both paths have far more setup room
than a compare and a select take, the ``guard`` cone is the smaller, and
``guard`` to ``threshold`` already needs a hold buffer (``hold21158``).

Patch
-----

``eco/eco_cones.py`` simulates the start's and the patched synthesized
netlists on 4,096 random patterns at every register, macro and port. At
both grades it found the same nine changed register inputs, ``guard[0]`` to
``guard[8]``; ``guard[9]`` is unchanged because ``G_MAX`` has bit 9 set::

    ends compared: 11815
    ends changed: 9
    gates in the changed cones: 41

(42 in the 850 MHz development run, 41 in the release run's). A
structural comparison of the same netlists first marked
6,285 of 11,303 ends as changed, because ABC maps the whole top anew once
anything changes, so the comparison is by function. The patch stage copies
the cones in as ``eco_cell_1`` onward and removes the 20 start gates of the
old cones (``_65863_`` to ``_65896_``, the same names at both grades), which
``[frozen]`` lists as its exceptions.

Start
-----

Layouts are not committed, so the start has to be release 1.3's top as make
builds it (design review E2). Two ways were tried.

A fresh ``make signoff`` of 3c83520's sources in the release clone's path,
with release 1.3's command and thread count and an empty ``build/`` (runs
rebuild-1.3-800 and rebuild-1.3-850), was stopped once both partitions had
been built. The 850 MHz partition came out as release 1.3's, byte for byte
from ``synth.v`` to ``final.odb``. The 800 MHz partition did not: its
``place.odb`` differs from release 1.3's in 6 bytes, with the placer's log
the same line for line, and from the clock tree on the runs part::

    < scan links between clock leaves: 3703 before, 858 after      (rebuild)
    > scan links between clock leaves: 3701 before, 858 after      (release 1.3)

and the partition ended at +38.3 ps of setup against 38.6 ps, with 32,296
cells against 32,297. So a rebuild is not release 1.3 at 800 MHz, and the
top built on it would not be either. The cause lies in OpenROAD's placement
(README, Repeatability), and the flow was not changed for it.

The release run therefore starts from release 1.3's own build folder: the
build of the release clone in which release 1.3 was made and signed off,
copied (as hard links) under the release clone of 1.4. Every stage of
release 1.3 has the same inputs in 1.4, so make ran none of them again, and
the tops that the ECO patched are the databases that release 1.3 signed
off. The release run signed them off again with the released configurations
(``cme_top`` and ``cme_top_850``), and ``make eco-start-record`` compared
those runs' figures with release 1.3's record rows (below).

Development runs
----------------

eco-800-a took the 800 MHz top through the stages by hand. Sign-off's
logic checks passed (``equiv`` and ``rtl`` prove the ECO'd netlist against
the patched one and the patched RTL), but the patch's own nets had no wires::

    FAIL  routing      fail opens: 41 of 51925 signal nets open: eco_net_18
          (eco_cell_18/Y on M1 at 193.346 204.696 um does not reach eco_cell_19/A), ...
    FAIL  parasitics   fail SS: 41 of 51868 loaded nets have no or partial parasitics

The incremental global router routes only nets that change between its
start and end, and the patch had made them in a session before. Connecting
a pin again in the window was not enough either (eco-800-b's first try).
The route stage now makes each net to route again inside the window, under
its own name, and the router then took all of them (``GRT-0009 rerouting``
in a test on two nets, and every ``eco_net`` with guides and wires
afterwards).

eco-800-b and eco-850-b then routed clean (0 violations, 87 and 89 nets),
but the check after the route found three and four nets over the slew
limit, the command word registers' nets with the new gates about 110 um
away, and buffered them, which sends the round through a second route. The
first repair had taken one and two such nets on placement estimates at no
margin. With a 20% margin there it takes six nets at both grades (12 and 13
buffers), which is the setting of the release run; at 35% it took 23 nets,
start nets among them.

Release run
-----------

The release clone is a clone of ``0ef8b60`` beside the checkout that holds
the locked limits, with ``build/`` a link to a copy of release 1.3's build
folder, made of hard links. Both grades ran side by side from 07:10::

    make -k -j3 signoff SIGNOFF_FLAGS=--record NUM_THREADS=4 SIGNOFF_JOBS=6
    make -k -j3 signoff GRADE=850 SIGNOFF_FLAGS=--record NUM_THREADS=4 SIGNOFF_JOBS=6

A first start of the same commands with ``--record --release`` stopped at
once, since sign-off takes no record in a release run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

make ran no stage of release 1.3: every file of its stages kept its date
and its second hard link. At 07:40 the machine ran out of memory, with both
ECO routes (9 GB each), the starts' sign-off runs and the partitions'
release runs at once, and the kernel killed both routes and then the
850 MHz start's sign-off run::

    Out of memory: Killed process 5820 (openroad.bin) total-vm:9825780kB, anon-rss:9350564kB
    Out of memory: Killed process 5396 (openroad.bin) total-vm:9089228kB, anon-rss:8657516kB
    Out of memory: Killed process 13961 (python3) total-vm:12781852kB, anon-rss:8605368kB

The rest of each make run went on (``-k``). In the same clone and build, the
ECO's stages were then made by ``make eco-gds`` (and ``GRADE=850``) from the
saved place stage, the 850 MHz start's sign-off run and each ECO'd top's
were run with the make recipes' own commands (``signoff run ... -j 4
--record``), and the own checks on them by ``make own-checks-run`` with the
ECO's top. An attempt to remake the start's run through ``make
signoff-top`` remade the partition's run first, because the status targets
depend on phony ones, and emptied its folder, so the 850 MHz partition's
sign-off run was run again the same way as well (SIGNOFF PASS, 29 checks,
figures equal to release 1.3's). At most three top-level sign-off runs were
kept running at a time after that, but the second 850 MHz start run was
killed by the OOM killer too (08:46).

At about 10:55 the disk filled, with the development builds, the sign-off
runs' copies of the project for their faults and a CI clone on it. The
800 MHz top's first release run lost its output and ended without a
verdict, and the third 850 MHz start run failed two checks that could not
write::

    ERROR drc          2 of 3 items passed, 4585 s
            error run: deck.drc stopped early: no output; see .../drc/window113.log
    ERROR faults       0 of 1 items passed, 1 s
            error grp_ready_late: the project could not be copied: [Errno 28] No space left on device

The development builds were removed, and both release runs of the ECO'd
tops and a fourth 850 MHz start run were started again.

Results
^^^^^^^

The partitions measured as in release 1.3 (SIGNOFF PASS, 29 checks, and
30 with ``--release``, at both grades). The 800 MHz start gave SIGNOFF PASS
with 30 checks, and ``make eco-start-record`` found its record rows equal::

    setup_slack_ns                       0.005257       0.005257            0
    wire_length_um                         532795         532795       -0.062
    RECORD EQUAL in 15 figures

The 850 MHz start's sign-off run was killed twice by the OOM killer and then failed on a full disk (``drc`` and ``faults`` could not write their files). The fourth run passed, and its figures equal release 1.3's record::

    SIGNOFF PASS cme_top_850: 30 passed; not applicable: frozen, antenna, rebuilt, record
    wire_length_um                         537748         537748       -0.128
    RECORD EQUAL in 15 figures

The ECO's stages, from ``reports/cones.txt``, the stage logs and the
check after each route::

    800 MHz  repair: Found 6 slew violations. Inserted 12 buffers in 6 nets.
             route_1: 97 nets routed, 0 violations; check: no repair; eco: timing met after route 1
    850 MHz  repair: Found 6 slew violations. Inserted 13 buffers in 6 nets.
             route_1: 98 nets routed, 0 violations; check: Found 3 slew violations. Inserted 3 buffers in 3 nets.
             route_2: 6 nets routed, 0 violations; check: no repair

Sign-off of the ECO'd tops (``--record``)::

    SIGNOFF PASS cme_top_eco: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS cme_top_850_eco: 31 passed; not applicable: antenna, rebuilt, record
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 20 changes
    PASS  goals        4 of 4 items passed

and with ``--release``::

    SIGNOFF PASS cme_top_850_eco: 32 passed; not applicable: antenna, rebuilt
    PASS  faults       3 of 3 items passed, 263 s
    PASS  record       17 of 17 items passed, 0 s

    SIGNOFF PASS cme_top_eco: 32 passed; not applicable: antenna, rebuilt

The 800 MHz top's first release run lost its output when the disk filled;
the lines are the second's.

Before and after, from sign-off's figures (start: the same database's run
in release 1.3 and in this run, equal):

================================= =========== =========== =========== ===========
Figure                            800 start   800 ECO     850 start   850 ECO
================================= =========== =========== =========== ===========
Setup at SS, function             +5.26 ps    +7.92 ps    +6.46 ps    +6.32 ps
Setup at FF, function             +295.15 ps  +295.70 ps  +266.14 ps  +265.87 ps
Hold at SS, both modes            +22.43 ps   +22.43 ps   +17.35 ps   +17.35 ps
Hold at FF, both modes            +5.12 ps    +5.12 ps    +5.16 ps    +5.16 ps
Flat setup at SS (own check)      +5.1 ps     +7.7 ps     +6.5 ps     +6.3 ps
Flat hold at FF, function         +5.0 ps     +5.0 ps     +5.3 ps     +5.3 ps
core_clk insertion at SS, flat    468.0-544.6 470.1-546.8 488.1-592.9 491.9-596.8
Standard cells                    51,316      51,349      51,585      51,622
Cell area (um2)                   8,058.2     8,061.3     8,075.2     8,078.6
Hold buffers (own check)          2.88%       2.87%       2.86%       2.86%
SLVT cells (own check)            0.95%       0.96%       1.26%       1.27%
Wire length (um)                  532,795     535,774     537,748     540,959
Power at TT (mW)                  131.52      131.55      138.50      138.53
Cells added / removed             .           53 / 20     .           57 / 20
Cells resized / moved             .           0 / 0       .           0 / 0
Nets routed again                 .           169         .           140
================================= =========== =========== =========== ===========

The ECO routed 97 (98, and 6) nets of its own; ``frozen`` counts 169 (140)
nets whose wires changed, because the detailed router also moves
neighbouring wires while it clears its violations. One of them is on the
800 MHz top's worst setup path, the merge loop from ``odd_index[1]`` of
queue 3 to ``second_first[12]``, which went from +5.3 to +7.9 ps. The
router moved clock wires too: the tree's cells, places and sinks are
unchanged (``frozen`` keeps ``clock_tree``), but flat ``core_clk`` insertion
rose by about 2 ps at 800 MHz and 4 ps at 850 MHz at every corner, and the
latest sink at 850 MHz is now 596.8 ps, 3.2 ps under the limit.

Layers
^^^^^^

``make eco-layers`` compares the start's and the ECO'd GDS by layer: the top
cell's own shapes by XOR, and its placed cells and vias by name and place.
At 800 MHz::

    placed cells and vias: 1269428 in the start, 1271229 in the ECO; 1287 placements only in the start, 3088 only in the ECO
        layer      start um2        eco um2  differs um2  polygons by cells
        20/0        3626.424       3631.754      17.2186      1057      yes
        30/0        3272.689       3276.952      11.5417      1487      yes
        40/0        2993.110       3019.950      43.1804       764      yes
        50/0        2548.219       2553.350       6.1274       338      yes
        60/0        5159.291       5196.235      77.2015       178      yes
        70/0        9670.805       9670.900       0.0952         9      yes
        80/0       13915.904      13915.904       0.0000         0       no
        90/0       14407.546      14407.546       0.0000         0       no

So the ECO changed the base layers (well to M1, the Vt layers and the cell
boundary) where cells were placed and removed, the routing on M2 to M7
(20/0 to 70/0) and the vias V1 to V6 that the GDS places as cells, and left
M8, M9, V7 and V8, the top's power grid, as they were. At 850 MHz the same layers changed (M2 to M6 by 18.2, 11.2, 49.5, 6.3 and 50.8 um2, M7 by 0.16 um2, M8 and M9 not at all).
There were no spare cells in the released layout, so a metal-only ECO was
not possible.

What failed or went unchecked
-----------------------------

* The release run needed more than one make run, because of the OOM
  killer and a full disk (section Release run).
* The 850 MHz start's own checks were still running when this record was
  written; they pass on the ECO'd top.
* A fresh rebuild of release 1.3 is not release 1.3 at 800 MHz (section
  Start); the ECO applies to release 1.3's own build folder.
* The 850 MHz ECO needed a second route.
* The router moved clock wires, and the latest 850 MHz sink rose to
  596.8 ps.
* The changed registers are found by simulation on random patterns, not by
  proof; ``equiv`` and ``rtl`` prove the result.
* The kit has no diode cell and no antenna rules, so the antenna step
  inserted nothing.
* The BUCKETS check compares nothing inside sign-off's coverage and mutants
  runs, which build the design flattened; ``make eco-buckets-check`` is the
  strict form, and it passed at both grades.
* ``signoff run --release`` was not run on the starts in this release; they
  passed it in release 1.3 on the same databases (release-top-1.3 and
  release-top-850-1.3).
