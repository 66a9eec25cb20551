Speed grade 850 MHz
===================

The 850 MHz grade is the same block with ``core_clk`` at 1.176 ns
(Bazaruto-CME plan, section Speed grade 850 MHz). This record holds the
repeatability study that came first, the estimate on release 1.1's routed
databases, and the runs of the grade. Every run here was made on one
machine, whose tools are those of release 1.1 (OpenROAD 26Q2, Yosys 0.69).

Repeatability
-------------

Release 1.1's partition (channel-route-w, 32,296 cells) came out one cell
different from channel-route-v (32,297 cells) with the same flow scripts, and
a clean build of 514c933 elsewhere gave channel-route-v's figures.

We built the partition of 514c933 three times on this machine at
``NUM_THREADS=4``, and compared every stage's database with
``tests/repeat/compare_builds.py``, which compares the databases byte for
byte and, where they differ, as DEF and Verilog written by OpenROAD:

=============== ====================== ================== ===================================
Run             Checkout               Build folder       Result
=============== ====================== ================== ===================================
channel-rep-a   the repeatability      cache folder a     32,297 cells, 4,927.5 um2
                clone
channel-rep-b   the same clone, at the cache folder b     every stage byte for byte equal to
                same time as rep-a                        channel-rep-a
channel-rep-a2  the same clone,        build (a link)     every stage equal to channel-rep-a
                ``make`` with its                         (the stamps hold the folder's
                default folder                            spelling, so this rebuilt it)
channel-rep-c   a clone at release     build (a link)     32,296 cells: channel-route-w
                1.1's clone path,                         again, first different at the
                four characters                           placement stage
                longer
=============== ====================== ================== ===================================

Sign-off's timing of channel-rep-a (``--only parasitics,slack``) gave setup
+38.56 ps and hold +4.78 ps, channel-route-v's figures; channel-route-w had
+38.35 and +3.88 ps.

So one commit gives one result for one checkout path, whatever the machine's
load (rep-a and rep-b ran side by side with two other builds), and the
partition changes with the path of the checkout. The first stage that
differs is placement: after it, two flops have the other mirror orientation
(``u_calendar.u_slot_index.check_offset[2]_reg`` N against FN, and
``u_slot_buffer.u_regfile.write_data[2]_reg`` S against FS), and every
other instance, net and the netlist are equal. Its log is line for line the
same. The orientations come from the detailed placement and
``optimize_mirroring`` at the end of the stage; from the tree onwards the
builds part (67 instances placed otherwise after the tree, 58 after
routing).

To find what the path acts through, the placement stage ran three more times
on channel-rep-b's power-grid database, each from a clean environment
(``env -i`` with the flow's variables only, tests/repeat/place_env.sh), at
four threads, from 514c933's flow scripts:

========== ======================= ================================ ==========================
Run        Working directory       Environment                      Placed database
========== ======================= ================================ ==========================
env-t1     repeatability clone     the flow's variables             equal to channel-rep-b's
env-t2     repeatability clone     the same and 13 more characters  equal to channel-rep-c's
                                   in one unread variable
env-t3     release 1.1's path      the flow's variables             equal to channel-rep-c's
========== ======================= ================================ ==========================

The stage reads the same files in all three, so its result depends on the
size of the process's environment and working directory, which set where
the program's memory lies, and not on its inputs. That is the behaviour of a
read of memory that the tool has not set, or of an order taken from memory
addresses, inside OpenROAD's detailed placement or mirroring. The project
cannot fix it in the tool. A given checkout at a given path, with the same
environment, gives the same databases at every stage, at a fixed thread
count and whatever else the machine runs.

What may move, then, between two checkouts of one commit (on one machine or
on two) is everything after placement, by the amounts that channel-route-v
and channel-route-w show for the partition: one standard cell, 0.07 um2 of
cell area, 0.2 ps of setup slack and 0.9 ps of hold slack. The grade's
releases keep their hold margins above 1 ps at both levels for that reason,
and each release is built and signed off from one clone.

The top moves with its partition: release 1.1's top rebuilt in the repeatability clone on
channel-rep-a (run top-rep-a, 51,317 cells) gives setup +8.5 ps and hold
+5.4 ps in sign-off's timing (``--only parasitics,slack``), where
full-top-7 gave +7.8 and +5.1 ps.

Estimate
--------

``make grade-estimate`` (flow/checks/grade_estimate.tcl) times sign-off
runs' netlists and parasitics at a given period with the project's
constraints, and sorts every endpoint under zero slack into classes. It ran
on release 1.1's databases as rebuilt here (channel-rep-a and top-rep-a,
with sign-off's extraction) at 1.176 ns, each level alone and flat, in both
modes, at SS and FF:

================== ============================== ============================== ==========================
Level              Setup at SS, function          Hold at SS and FF, function    Shift mode, hold at SS
                                                                                 and FF
================== ============================== ============================== ==========================
cme_channel        -35.4 ps, 169 endpoints        +22.3 and +5.0 ps              +30.5 and +4.8 ps
cme_top            -65.5 ps, 139 endpoints        +16.4 and +5.4 ps              +16.4 and +5.4 ps
flat               see below                      see below                      +17.5 and +5.0 ps
================== ============================== ============================== ==========================

The classes of the two levels, with the cause read from the worst path of
each (launch and capture are the late and early clock arrivals at its two
registers, in ps):

=================================== ===== ====== =========================================== ====== =======
Class                               Count Worst  Worst path                                  Launch Capture
=================================== ===== ====== =========================================== ====== =======
Partition: ``u_calendar`` banks     169   -35.4  ``g_bank[2].u_bank.group_any[1]`` to        351.4  280.8
                                                 ``free_map[5]``
Top: ``u_merge``                    18    -65.5  ``g_queue[0].u_queue.odd_index[1]`` to      616.4  505.0
                                                 ``u_merge.beats[3]``
Top: merge queues                   51    -54.0  ``g_queue[2].u_queue.third_pointer[0]`` to  614.1  484.7
                                                 ``head[0]``
Top: merge head (``odd_index`` to   25    -53.3  ``g_queue[1].u_queue.odd_index[1]`` to      624.9  509.6
``head``)                                        ``head[39]``
Top: own registers (merge output)   16    -46.8  ``g_queue[2].u_queue.second_valid`` to      646.9  470.9
                                                 ``merge_data[62]``
Top: ``u_counters``                 8     -30.8  ``orphan_payload`` to                       579.2  481.1
                                                 ``u_counters.count[16][31]``
Port in: ``host_ready``             17    -25.1  ``host_ready`` to ``host_data[68]``         port   477.8
Top: ``u_slot_sequencer``           2     -22.9  ``write_pending`` to ``base[25]``           645.2  488.0
Port in: ``scan_in``                2     -21.1  ``scan_in[8]`` to ``u_channel2/scan_in[0]`` port   257.4
=================================== ===== ====== =========================================== ====== =======

In the partition the paths out of ``free_map`` have 283.5 ps of setup slack
and the paths into ``group_any`` 298.5 ps, so the bank free list has room on
both sides; its capture registers are clocked 47 ps before its launch
registers by the tree. The merge loop's three classes are one loop, which
takes no offset.

The flat design at 1.176 ns (the same runs, ``flow/checks/flat_timing.tcl``
and the estimate) misses setup at SS by 65.7 ps in 801 endpoints, and every
hold check of both modes passes (function +17.5 ps at SS and +5.0 ps at FF,
shift +17.5 and +5.0 ps). Its classes, with the reach of a late offset at the
worst end: Room is 600 ps less the end register's insertion (midway between
its early and late arrival, as the clock check takes it), Out of end the
setup slack of the paths out of it, and Shortfall what the worst path lacks
beyond the smaller of the two:

======================================== ===== ====== ===== ========== =========
Class                                    Count Worst  Room  Out of end Shortfall
======================================== ===== ====== ===== ========== =========
Top: ``u_merge`` (merge loop)            18    -65.7  32.3  136.2      33.4
Top: merge queues (merge loop)           51    -54.0  55.4  629.3      0.0
Merge head, ``odd_index`` to ``head``    25    -53.3  27.0  523.6      26.3
Top: merge output (``merge_data``)       16    -45.5  76.8  712.8      0.0
Partition: bank free list (4 copies)     676   -35.4  20.9  479.7      14.5
Top: ``u_counters``                      8     -30.8  67.1  854.5      0.0
Scan into a partition's ``scan_in``      3     -23.8  27.4  395.6      0.0
Top: ``u_slot_sequencer``                2     -23.1  51.8  844.8      0.0
Port in: ``host_ready``                  2     -1.5   69.3  327.7      0.0
======================================== ===== ====== ===== ========== =========

The loop classes take no offset whatever their reach. The bank free list's
worst end lies in partition 1 with 20.9 ps of room at release 1.1's tree.
The scan and port classes end at port registers, which take no offset.

Runs
----

All runs below are of the 850 MHz grade, at ``NUM_THREADS=4``, with
sign-off's own extraction where a sign-off figure is given. Setup and hold
are sign-off's worst at SS and FF unless marked as the flow's report.

============= ============= ==================================== ====================================================
Run           Commit        Change                               Result
============= ============= ==================================== ====================================================
channel-850-a 6b5d02f       The period only                      Flow report: setup +15.6 ps, hold at FF -3.5 ps (the
                                                                 slot buffer's register file write data), 32,302
                                                                 cells
top-850-a     6b5d02f       The period only, on channel-850-a    Global routes +1.6 ps with the flow's port margins;
                                                                 stopped in the ECO: two resized cells overlapped
                                                                 locked neighbours, 131 nets broke the rules after
                                                                 three routes
top-850-b     38c43b4       Scan ports over their partitions, on Clock tree -8.6 ps, global routes -18.5 ps
                            channel-850-a                        (head_valid to merge_data, 230 ps of wire); stopped
                                                                 by hand after 80 minutes in the ECO's routes (pins
                                                                 of merge-queue flops without access)
channel-850-b 9fab4bb       +35 ps offset at free_map            Sign-off: setup +18.2 ps, hold +0.4 ps; the offset
                                                                 step made +32.8 ps with 137 buffers
channel-850-c e807aa9       ECO hold margin 10 ps                Sign-off: setup +18.2 ps, hold +0.5 ps (the register
                                                                 file write data again), 32,611 cells, hold buffers
                                                                 3.85%
top-850-c     e807aa9, ECO  On channel-850-c, with the scan      Sign-off: setup -0.96 ps in 1 of 22,643 endpoints
              from 81dc308  ports over their partitions; the     (odd_index to u_merge.second_first[3], the merge
                            ECO's legalization fix taken from    loop), hold +6.0 ps; 51,502 cells, SLVT 1.2%
                            the ECO stage on
top-850-c-vt  e22f562 (by   top-850-c's ECO database through the Sign-off: setup +6.0 ps, hold +6.0 ps, all 39 slack
              hand)         new Vt-swap stage and the finish, by items pass; 15 swaps (13 R to L, 2 L to SL) on the
                            hand in a scratch folder             merge loop's paths, nothing moved or routed
============= ============= ==================================== ====================================================

channel-850-c's whole sign-off run (``signoff run
signoff/cme_channel_850.toml``, not a release run) passed 27 checks and
failed two: ``record``, since runs/signoff.csv has no row of the grade yet,
and ``coverage``, where the coverage build of the top's bench meets a race of
the locked bench at 1.176 ns (signoff/pending). Its figures: mutants 90% and
95% in control, IR drop 0.826%, power 27.72 mW at TT over the partition's
own workload at 1.176 ns (19.99 mW internal, 2.46 mW switching, 0.67 mW
leakage, of which the SRAMs take 19.00 mW), against 26.25 mW at 800 MHz.

top-850-c was timed by sign-off (``--only
parasitics,slack,clocks,electrical,sdc,constrained,exceptions``): all but
``slack`` pass, and ``slack`` misses setup in function mode at SS by
0.96 ps at one merge-loop endpoint. The project's own checks on it, with the
grade's skew schedule:

* flat timing, function mode: setup at SS -1.4 ps in one endpoint (the same
  merge-loop path), hold +19.4 ps at SS and +0.5 ps at FF; shift mode: hold
  +21.9 ps at SS and +0.5 ps at FF. The +0.5 ps is the partition's register
  file write data, under the 0.9 ps that may move between checkouts;
* clock check: ``core_clk`` 468.9 to 551.6 ps at SS (skew 68.6 ps with the
  +35 ps offset taken out; 12 ps lower at the top than release 1.1's
  563.3 ps), 356.0 to 421.1 ps at TT and 291.4 to 352.1 ps at FF; 4,096
  sinks behind offset buffers, all listed; passes at all three corners;
* the same check with the 800 MHz grade's empty schedule fails: "4096 sinks
  behind offset buffers are not in the skew schedule".

Checks of the project, seen to fail
-----------------------------------

* ``python3 flow/grade.py --check`` (in ``make ci``), on a clone where
  ``designs/cme_channel_850.json`` had 1.177 in place of 1.176: ``GRADE
  FILES FAIL: out of date with their sources: designs/cme_channel_850.json``,
  status 1.
* ``tests/repeat/compare_builds.py`` on channel-rep-a against channel-850-a:
  ``REPEAT DIFFERS first at place.odb``; on channel-rep-b against
  channel-rep-c the same verdict, with two instances mirrored otherwise.
* The clock check on top-850-c with the 800 MHz grade's empty schedule:
  ``CLOCK_TREE FAIL SS: 4096 sinks behind offset buffers are not in the skew
  schedule``.
* ``flow/checks/grade_power.py`` (``make grade-power``, retired in release
  1.3, release_1_3.rst), given /dev/null as
  the top's instance table: ``GRADE_POWER FAIL /dev/null lacks the columns
  instance, cell, internal_w, switching_w, leakage_w, total_w``, status 1;
  given the 800 MHz top's report, whose power item names no workload
  period: ``GRADE_POWER FAIL cannot read the workload period in: 131.5 mW
  on the run test=workload, mode func, corner TT``, status 1.
* The estimate crashed (status 139) on the flat design while it read path
  ends after a further timing query; ``make grade-estimate`` counts a run
  without its closing line as failed. The script now reads every end first.

Vt swap on the routed database
------------------------------

The merge loop takes no offset, and the ECO's sizing had left it 0.96 ps
short. The new Vt-swap stage (flow/scripts/eco_vt.tcl) runs between the ECO
and the finish: on the paths under 3 ps of setup slack it gives each logic
cell the next faster Vt of the same cell, which the kit draws with the same
footprint and pins, so no cell moves and no wire is routed again. Registers
and clock cells keep their Vt. It ran by hand on top-850-c's ECO database,
in a scratch folder with the flow's variables, then the finish stage, and
sign-off timed the result (run top-850-c-vt):

* 15 swaps in one round, 13 from R to L and 2 buffers from L to SL, on the
  paths under 3 ps, the merge loop's among them; the flow's setup went from -1.0 to +6.0 ps and
  its hold stayed at +6.0 ps;
* sign-off (``--only parasitics,slack``): setup +6.0 ps, hold +6.0 ps, all
  39 slack items pass;
* flat timing (own check): function setup at SS +5.7 ps, hold +19.4 ps at
  SS and +0.5 ps at FF; shift hold at FF +0.5 ps. The clock tree is the one
  that top-850-c's clock check passed, since no clock cell changed.

Hold by a slower Vt on routed wires
-----------------------------------

The partition's thinnest hold, the register file write data (+0.5 ps at FF),
rests on the ECO's estimate of wires that it then routes again (below,
section Where the grade stood before release 1.2). The Vt-swap stage now
also raises hold where it is under 5 ps on the extracted wires of the ECO's
output: the next slower Vt of each cell on the path, the launching register
first, one at a time, as long as the worst setup does not fall. The kit
draws a cell's three Vt flavours with one footprint and one set of pins, so
nothing moves or is routed again. On channel-850-c's ECO database, by hand
with the committed stage (flow/scripts/eco_vt.tcl at 729a51a):

* one swap, ``u_slot_buffer.u_regfile.write_data[28]_reg`` from
  SDFHx1 L to R: the path went from +0.53 to +11.3 ps at FF, the worst
  hold of the partition from +0.5 to +7.8 ps, and the worst setup stayed
  at +18.2 ps;
* on top-850-c's ECO database the same stage made the 15 setup swaps of
  top-850-c-vt again (setup -1.0 to +6.0 ps) and no hold swap, since the
  top's worst hold was +6.0 ps.

Top offsets (top-850-d)
-----------------------

The plan gives the merge output and the orphan counter late offsets ahead
of any SLVT. The flow's offset step made them at the top: +51.3 ps at the
114 ``merge_data`` registers for the listed +45 ps, and +45.5 ps at the 32
``count[16]`` registers for +35 ps, with 108 buffers (the step adds one
buffer to each of the sinks' leaves a round, so it overshoots by up to a
buffer's delay). Run top-850-d took top-850-c's placement and partition
views (channel-850-c), and ran the tree, the shift hold step, the route and
the ECO of commit 9575cbf. Against top-850-c, which differs only by the two
offsets:

=================================== ==================== ====================
Flow report, function mode          top-850-c            top-850-d
=================================== ==================== ====================
After the tree's repair             setup +8.2 ps, hold  setup +8.2 ps, hold
                                    +8.0 ps at FF, 2,236 +8.0 ps at FF, 2,204
                                    hold buffers (2.84%) hold buffers (2.79%)
Global routes, before repair        -89.5 ps, TNS        -97.1 ps, TNS
                                    -1,970.0 ps          -1,737.8 ps
Global routes, after repair         +4.3 ps, hold +5.2   +8.5 ps, hold +5.7
                                    ps                   ps
Extracted routed wires (the ECO's   -50.3 ps, TNS -296.1 -14.4 ps, TNS -38.3
start)                              ps, hold -2.5 ps     ps, hold +2.6 ps
After the ECO, on its own           -1.0 ps, hold +6.0   +6.0 ps, hold +5.2
extraction (the Vt-swap stage's     ps                   ps, 2,269 hold
start)                                                   buffers (2.86%)
Vt-swap stage                       by hand: 15 setup    no swap
                                    swaps, +6.0 ps       
=================================== ==================== ====================

The offsets took no hold buffers in the tree's repair (32 fewer), and the
ECO's sizing met the merge loop, the one class that takes no offset, with
6 ps to spare, so the top needed no Vt swap on the routed database.
top-850-d was stopped after the Vt-swap stage, since release 1.2 builds the
same flow from its own clone.

Where the grade stood before release 1.2
----------------------------------------

This section is the state at commit 5c21fcd. Items 1 and 2 were closed
since (above, sections Hold by a slower Vt on routed wires and Top offsets),
and item 3 is release 1.2 (release_1_2.rst).

Before release 1.2 (commit 5c21fcd), both levels and the flat design met
setup and hold at 1.176 ns in sign-off's
timing and the own flat check, the partition with the listed +35 ps offset
and the top with the Vt swaps of the new stage (top-850-c-vt, a trial by
hand, not a whole run of the committed flow). Still open, in order:

1. Hold at the partition's register file write data is +0.5 ps, under the
   0.9 ps that may move between checkouts. Timed by hand on
   channel-850-c's databases with the flow's constraints, the path
   ``write_data[28]`` to ``u_regfile.u_macro/wdata_in[28]`` reads -2.85 ps at
   FF on the routed wires that the ECO starts from, and +0.53 ps on the
   ECO's output with its own extraction, the same as the final. The ECO's
   hold repair, which reported +10.0 ps as its worst, added nothing on this
   path itself: the 3.4 ps came from the clock (the register file's clock
   moved 2.8 ps earlier). Replayed by hand on the routed database with the
   ECO's constraints and wires, the same repair reads the path at +10.3 ps
   afterwards without a buffer on it: the flop's output and the inverter
   after it come out 8.1 and 4.9 ps slower, most likely because the repair
   changes the nets that they drive (its hold buffers on their other
   loads), which it times on estimated wires; the replay did not list
   those buffers.
   Once those nets are routed, the wires are shorter and the path falls
   back to +0.5 ps. So the path's hold rests on the estimate of wires that
   the ECO routes again, and raising the ECO's hold margin from 5 to 10 ps
   (channel-850-c) did not help. The fix is a hold pass on the wires
   extracted after the ECO's routes, which the partition's ECO now runs only
   as a report in shift mode.
2. The top's merge output and counters close by sizing at present; the plan
   gives them late offsets ahead of SLVT, which the estimate shows within
   reach (shortfall 0).
3. Whole runs of both grades, 850 MHz and 800 MHz, from one clone of one
   commit with the committed flow (the Vt-swap stage included), the
   ``--release`` runs, the hand-off views, and release 1.2. The coverage
   race of the locked bench (signoff/pending) keeps the partition's
   configuration, and probably the top's, from SIGNOFF PASS at the grade.

Attempts
--------

The grade was closed in three attempts, each with its own fix at the cause
that the one before it showed:

1. The period alone, then the scan ports over their partitions
   (channel-850-a, top-850-a, top-850-b, commits 6b5d02f and 38c43b4). The
   partition met setup but missed hold at FF by 3.5 ps on its register
   file write data; the top's merge loop missed by 18.5 ps at global route,
   and both tops stopped in the ECO's routes.
2. The partition's bank free list took the +35 ps offset at ``free_map``
   that the estimate showed within reach, and the ECO's hold margin rose to
   10 ps (channel-850-b, channel-850-c); the top on it met setup after the
   new Vt-swap stage on the routed database (top-850-c, top-850-c-vt).
   Setup and hold were met at both levels and flat, but the partition's
   hold was +0.5 ps, under what may move between checkouts.
3. The top's merge output and orphan counter took their late offsets ahead
   of any SLVT, and the Vt-swap stage raised thin hold with slower Vt on the
   routed wires (top-850-d; channel-1.2-850). Three whole runs of both
   grades followed, the last of them release 1.2's release run
   (release_1_2.rst): setup +18.2 and +5.6 ps, hold +7.8 and +5.4 ps at
   sign-off, flat setup +5.5 ps and hold +5.4 ps at FF, and every clock,
   offset, hold-buffer, SLVT, channel and scan target met.

What limits the grade after the third attempt is the locked testbench
alone: its coverage build meets a race of a reset with a ``grp_clk3`` edge
at 1.176 ns at both levels, and the top's workload reaches 1.86
descriptors a cycle only at 1.25 ns, so sign-off computes no power or IR
drop for the grade's top and the summed IR check has no top figure. These
are the rows of signoff/pending that start with "bench:". Beyond them, the
latest ``core_clk`` sink at SS is 592.5 ps in the release run, 7.5 ps under
the 600 ps limit, because of the top's +45 ps ``merge_data`` offset; a
later tree that grows would need that offset lowered first.
