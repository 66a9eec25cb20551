Stage environment
=================

Every tool stage now runs through ``flow/scripts/stage.sh``. The stage's
tool runs in a mount namespace of its own, with ``/var/cache/cme-root`` as
its working directory. On that folder a tmpfs holds a bind mount of each of
the checkout's entries, and ``build/`` is mounted from the folder that it
resolves to. The tool starts from ``env -i`` with the listed variables of
the Makefile (section Stage environment) only. The repeatability study
(Speed grade 850 MHz record, section Repeatability) had found the
partition's placement to change with the checkout's path and the size of
the environment, and the wrapper removes both from the tool's inputs. This
record holds the first builds with it, the placement reruns that followed,
and the memory figures behind the slots. Every run was made at
``NUM_THREADS=4`` on one machine, with OpenROAD 26Q2.

Builds
------

Two clones of f90427b, at paths of 15 and 45 characters, built
``make channel-final-views`` and then ``make top-place`` side by side:

========== ============ ====================== ================================
Run        Path         Build folder           Environment of make
========== ============ ====================== ================================
env-a      15 chars     plain folder           ``env -i`` with PATH and HOME
env-b      45 chars     link to a cache folder the full shell environment and
                                               about 9,300 more characters in
                                               three unread variables
========== ============ ====================== ================================

We checked the tools' side in the partition's routing stage, while both ran.
The two OpenROAD processes had the same environment (1,408 bytes, one
checksum), the same working directory and the same command line, and their
script files were opened from ``/var/cache/cme-root``.

``tests/repeat/compare_builds.py`` still found the two builds to differ:

.. code-block:: text

   place.odb        differs: instances 30467 and 30467, 0 in one build only, 2 with another master or place; nets 28890 and 28890, 0 in one build only, 0 connected or routed otherwise; netlist same
     - u_calendar.u_slot_index.check_offset\[2\]_reg SDFHx1_ASAP7_75t_L + PLACED ( 60210 148500 ) FN ;
     - u_calendar.u_slot_index.check_offset\[2\]_reg SDFHx1_ASAP7_75t_L + PLACED ( 60210 148500 ) N ;
   REPEAT DIFFERS first at place.odb

Synthesis, floorplan, scan and power grid are equal byte for byte. In
placement the same two flops as in the study are mirrored otherwise
(``u_slot_buffer.u_regfile.write_data[2]_reg`` is the second), and from the
clock tree on the builds part as before:

=============== ================ ======================== ====================
Stage           Instances placed Instances in one build   Nets routed
                otherwise        only                     otherwise
=============== ================ ======================== ====================
place.odb       2                0                        0
cts.odb         67               0                        118
route.odb       71               38                       17,497
final.odb       81               58                       17,513
=============== ================ ======================== ====================

The finished partitions are channel-route-v's and channel-route-w's again:

====================== ========== ==========
Figure (flow's report) env-a      env-b
====================== ========== ==========
Setup at SS            +38.6 ps   +38.3 ps
Hold at SS and FF      +22.3 and  +23.2 and
                       +5.0 ps    +5.1 ps
Standard cells         32,297     32,296
Hold buffers           2,215      2,214
====================== ========== ==========

The abstracts are equal, so the top's floorplan and power grid are equal
byte for byte. Its placement reads the partition's Liberty views, which
differ (the SS view's area is 7,907.720 against 7,907.647 um2, and 1,204 of
its 6,326 lines differ, pin capacitances and arc values among them), so the
top's placement differs
as an input does: ``REPEAT DIFFERS first at place.odb`` with 46,717
instances placed otherwise and 95 more cells in env-b (47,643 against
47,548), and setup at SS of +17.3 against +16.3 ps.

Placement
---------

To find what still reached the partition's placement, we ran its stage
again from env-a's power-grid database, in clones of the branch, two runs at
a time. Outcome X is env-a's placed database and Y is env-b's:

========== ================================== ================= ==========
Runs       Clones                             Address           Outcomes
                                              randomization
========== ================================== ================= ==========
plain      two clones at 15 characters, make  on                X, X
           from ``env -i``
long       at 45 characters, a linked build   on                Y, Y
           folder and a plain one, the
           second from the large environment
fixed-1    the two 15-character clones        off               Y, Y
fixed-2    env-a and env-b themselves         off               X, X
fixed-3    the two 15-character clones again  off               X, Y
========== ================================== ================= ==========

With address randomization on, the first six runs looked as if the path
still counted. The fixed runs turned address randomization off
(``setarch --addr-no-randomize``), and fixed-2 and fixed-3 also set the stack
limit, so that the process's memory was laid out the same way in every
run. fixed-3 then ran
two clones of equal path, from the same make environment and the same
commit, at the same time, and they gave the two outcomes. So the partition's
placement comes out one of two ways between runs whatever the environment,
path or address layout, and the earlier findings that one path gives one
result were runs that happened to agree. The switch was taken out of the
wrapper again, because it gained nothing.

The two outcomes differ only in mirroring. OpenROAD's ``optimize_mirroring``
takes nets of equal wire length in the order of a hash table keyed by the
net's address, so a tie is broken by where the nets lie in memory. With four
threads that layout can change with the threads' timing. This fits what we
see, but we have not shown it, and a series of placements at one thread
would test it. The wrapper stays, because a stage's inputs are now exactly
its files and listed variables.

Mirroring in a session of its own
---------------------------------

We then ran the placement stage without ``optimize_mirroring``, four
clones of equal path at a time from one power-grid database, twice. All
eight placed databases were equal byte for byte, where the stage with the
step had given two outcomes in five pairs. Four sessions that each read
that database, ran ``optimize_mirroring`` alone and wrote it out, side by
side at four threads, gave one database, with the step's own figures as in
the placement session::

    [INFO DPL-0020] Mirrored 9579 instances
    [INFO DPL-0023] HPWL delta               -1.4 %

The order of the nets is therefore set by what the placement session's
threads leave in memory, and a session that starts from the written
database sees one order. The stage now writes ``place_legal.odb`` before
the step, and ``flow/scripts/place_mirror.tcl`` mirrors, checks and reports
in a new session (408ef78). Four placements with it, side by side from one
power-grid database, gave one ``place_legal.odb`` and one ``place.odb``.
The release run's second clone, at another path and from a larger
environment, is the test across clones.

Memory
------

``reports/runtime.txt`` now holds each stage's run time and peak resident
memory, which GNU time measures. env-a's figures (env-b's peaks are within
1%):

=================== ======== ======== ==================== ======== ========
Partition stage     Time (s) Peak     Partition stage      Time (s) Peak
                             (MB)                                   (MB)
=================== ======== ======== ==================== ======== ========
synth               90       288      eco                  675      7,495
floorplan           10       513      eco_shift            60       1,607
pdn                 26       558      eco_vt               50       1,607
place               316      848      finish               62       1,776
cts                 136      1,312    abstract             5        453
shift_hold          66       1,299    timing_model_SS      23       998
route               1,635    6,963    each extraction      25       620
=================== ======== ======== ==================== ======== ========

The top through placement: synth 235 MB, floorplan 591 MB, pdn 1,127 MB and
place 1,243 MB (701 s). The partition's routing peak agrees with what its
detailed router reported in release 1.4's build (6,955 MB). The top's later
stages did not run here, so their weights come from the peaks that detailed
routing reported in release 1.4's builds of both grades: route 10,362 and
11,167 MB, ECO 11,498 MB, ECO shift pass 11,185 MB and the guard-limit ECO's
first route 10,189 MB. The sign-off runs were not measured. The top's is
taken as 10 GB, and the partition's as 7 GB.

With slots of 2 GiB, the partition's route and ECO take 4 slots (8 GiB) and
the top's route, ECO and ECO round take 6 (12 GiB), as do the top's sign-off
runs. The partition's sign-off runs take 4. The 20 slots hold 40 GiB, and
8 GiB are left for the light stages, which peaked at 1.8 GB here, and for
the system. One grade's build can hold up to 16 slots at once (the
partition's sign-off run beside the top's sign-off run and the ECO's round),
so two grades side by side are held to the 20 slots.

Checks seen to fail
-------------------

* ``tests/repeat/compare_builds.py --through place.odb`` on env-a's partition
  against a copy whose ``check_offset[2]_reg`` was flipped from FN to N by
  ``setOrient``: ``REPEAT DIFFERS first at place.odb``, one instance placed
  otherwise, status 1. On two equal copies it gives ``REPEAT SAME``, status
  0. Asked for ``--through cts.odb`` on builds that stop at placement, it
  gives ``REPEAT FAIL cts.odb is missing``, status 1.
* ``flow/scripts/stage.sh`` with a failing tool returns the tool's status
  and writes no runtime line. With a missing tool it returns 127.
* ``flow/scripts/slots.sh`` with a weight of 0, a weight above the count or
  a weight that is not a number fails with status 2. With three slots, a
  stage of weight 2 waited while another of weight 2 held its slots, and
  started when they were released.

Not checked
-----------

* ``make signoff GRADE=800`` and ``make signoff GRADE=850`` were not run side
  by side, so the slots have not been seen to hold a real build within
  48 GiB. The top's stages after placement and both sign-off runs were not
  measured through the wrapper.
* The hand-off recipes and the ECO's round run through the wrapper but were
  not run. ``make ci`` was not run with the wrapper. The skew-path and own
  checks still call their tools directly.
* Every run here used the flow of f90427b and its successors, without the
  spare cells that are being added to placement.
