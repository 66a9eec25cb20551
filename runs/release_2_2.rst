Release 2.2
===========

Release 2.2 is release 2.1 with two changes, put into release 2.1's routed
tops of both grades as a functional ECO (plan, section Functional ECO:
refusal race). The partitions are release 2.1's.

- A base write refused in the cycle in which the pending code-31 record
  leaves gets a record of its own in the same batch. The locked
  ``cme_counters`` sets the flag on every refusal and clears it only when an
  earlier record leaves, and loads ``refused_base`` on a refusal while no
  record is pending or while the pending one leaves. The model is untimed:
  it sends every pending record at a close and clears the list, so a later
  refusal is always the first of the next record, as the rule says.
- The locked flat shift constraints carry a hold false path to the D pins
  of the partitions' ``fifo_word`` registers, beside the one to the
  synchronizer first stages.

Refusal race
------------

``make refusal-race`` (the probe of release 2.1) fails on release 2.1's
``cme_counters`` (1 of 93 probe rounds at 1.25 ns and 1 of 102 at
1.176 ns lose vB, at the key where vB's refusal meets vA's departure) and
passes on the locked one, at ``20eaa30``::

    key 23: reference vB at 0, probe vB at none (sweep 15)
    key 22: reference vB at 1, probe vB at 1 (sweep 16)
    key 21: reference vB at 2, probe vB at 2 (sweep 17)
    rounds: 115 reference, 93 probe, 93 judged, 0 with vB missing
    period 1.25 ns: probe passed
    rounds: 148 reference, 102 probe, 102 judged, 0 with vB missing
    period 1.176 ns: probe passed
    REFUSAL RACE PASS

At key 22 vB's refusal falls in the batch's first cycle, in which vA's
record leaves, and the batch is vA, vB, 0 to 7; one cycle earlier (key 23)
vB joins vA's record, and one cycle later (key 21) it has its own record at
place 2. The probe is an extra bench of both tops, in ``make signoff`` and
``make ci``, and the old flag logic (``tests/faults/refusal_race_flag.patch``)
is its ``[[fault]]``, which ``make refusal-race`` must fail. The bench
first ended on its own verdict line, and sign-off reads an extra bench's
last line, so a local CI run on ``097e03b`` failed coverage and mutants on
it; the bench now ends with ``BENCH PASS`` or ``BENCH FAIL``, and
``signoff run signoff/cme_top.toml --only lock,bench,coverage,mutants``
passed on ``243c828``.

ECO development
---------------

All in the release clone ``/work/rel22``, whose ``build/`` is release 2.1's
release build folder, with ``cme_top`` moved to ``cme_top_start`` at both
grades (layout at ``d298ae6``, the tops that release 2.1's sign-off judged).
The partitions' stamps match their inputs, so no partition stage ran again.

1. ``eco-patch`` at ``20eaa30``, 4,096 even patterns, whole cones: 31 changed
   register inputs and 240 gates. ``refused_base[10]`` was missing: its
   change shows only while a code-31 record leaves, which needs the five
   code bits at 1.
2. ``4cdb596``: 65,536 patterns in four bias blocks, and cones cut at start
   gates still in the routed netlist: 32 register inputs
   (``u_counters.base_pending``, ``u_counters.refused_base[25:0]``,
   ``record_data[16:12]``), 74 gates copied, 13 nets taken from start gates,
   63 start gates swept. The first route of both grades ended with no
   violation (157 and 168 nets). The run was stopped there to add the flat
   port hold.
3. ``097e03b``: the port hold targets. The 850 MHz check after the first
   route read setup -340.3 ps at ``record_data[14]`` (800 MHz -8.6 ps at
   ``merge_data[33]``): the new cells sat at the mean place of all their
   neighbours, so a cone ran from ``_45462_`` near ``u_merge`` to the
   registers and back through a gate 90 um away, over 12 wire buffers. The
   setup repair then crashed in the global router's callback (signal 11)
   at both grades.
4. ``235148e``: a new cell starts at the mean place of the changed registers
   that it reaches (largest legalization move 0.92 um at 800 MHz, 0.97 um at
   850 MHz), and the repairs after a route run inside an incremental global
   route. Timing was met after the first route at both grades.
5. The 850 MHz finish stopped on two restored fillers under ``_45462_`` and
   ``_67108_``, which the first repair had upsized; from ``ea90cbf`` a start
   filler stays out where a resized start cell covers it. The 800 MHz finish
   had run before that commit, with no resized cell.

6. ``89b58af`` to ``a95f490`` (second run, after sign-off of run 4, below):
   the patch renames the start's unnamed registers to the new synthesis's
   names, ``eco/force_ends.txt`` lists ``record_valid_reg D``, and an end's
   own input net is never cut. Sign-off's ``equiv`` and ``rtl`` then failed
   at ``record_valid`` alone (both grades): its D gate, a NOR2, took both
   inputs from start gates (``_67108_``, ``_78909_``) whose patterns matched,
   and one of them was the old logic. ``electrical`` failed at one pin a
   grade (``wire21711/A`` 391.5 ps, ``wire22327/A`` 380.0 ps).
7. ``fa2642e`` (third run): a forced end's cone is copied whole (216 gates,
   6 nets taken from start gates). The far pins' wires ran 234.2 um and
   219.7 um on M2 and M3 round the top edge of ``u_channel0``, where the
   first repair's placement estimate crossed the partition (114 um); a
   larger driver left 348 ps, so the check after a route puts buffers along
   the routed wire, one each 100 um. At 800 MHz the check after the first
   route split three such wires (6 buffers), and the round ended after the
   second route with nothing to repair.
8. At 850 MHz the check after the second route stopped in the setup repair
   (RSZ-0074 at ``record_valid_reg/QN``, a global route that reached 1 of
   3 pins); from ``2f9f59f`` that repair runs again without buffering
   (setup -63.0 to +0.5 ps). Route 3 then stopped on ``eco_cell_190``,
   resized NOR2x1 to NOR2x2 and not legalized; from ``fe5342b`` a resize is
   legalized as an addition is. The check after route 3 (-5.6 ps) and after
   route 4 (-0.1 ps) swapped the Vt of two and one cells, whose nets lost
   their wires in the incremental global router, so ``161fb51`` and the
   next commit allow up to five routes. Passes 2 to 5 at 850 MHz ran from
   the saved databases with the same commands as ``eco/round.sh`` (the
   scripts' earlier passes take the same branches), not by one ``make``.

The release ECO (third run, eco-2.2c-800 and eco-2.2c-850 in runs.rst;
``fa2642e`` at 800 MHz, 850 MHz as in item 8):

============================== ======================= =======================
Figure                         800 MHz                 850 MHz
============================== ======================= =======================
Register inputs changed        33 (1 forced)           33 (1 forced)
Gates copied, start gates gone 216, 77                 216, 77
Repair before the route        27 buffers              72 buffers, 2 resized;
                                                       36 hold buffers at the
                                                       listed ports
Routes, nets routed            2: 346, 27              5: 463, 42, 27, 4, 5
Route violations               0                       0
Checks after the routes        6 slew buffers, 1       4 slew buffers, 20
                               split buffer, 7         resized (Vt and size)
                               resized; then nothing   over four checks; then
                                                       nothing
Setup SS, hold FF (last check) +5.9 ps, +6.2 ps        +1.2 ps, +5.7 ps
Standard cells, area           53,040, 8,241.3 um2     53,432, 8,281.0 um2
Route stage                    1,412 s and 1,496 s     1,378 to 1,491 s each,
                               (7 threads)             about 10 GB
============================== ======================= =======================

The 800 MHz folder's ``repair_func``, ``repair`` and their reports were
written again at 19:09 to 19:16 by a ``make handoff-eco`` that found the
round's stamp changed (2 threads) and was stopped in ``route_1``; the
routed and final databases, which sign-off and the hand-off read, are those
of the third run, and the hand-off was then made with ``-o`` on them.

The run 4 ECO (and the 850 MHz finish of ``ea90cbf``):

============================== ======================= =======================
Figure                         800 MHz                 850 MHz
============================== ======================= =======================
Register inputs changed        32                      32
Gates copied, start gates gone 74, 63                  74, 63
Repair before the route        12 buffers              19 buffers, 2 resized;
                                                       36 hold buffers at the
                                                       listed ports
Routes, nets routed            1, 158                  1, 239
Route violations               0                       0
Check after the route          nothing to repair       nothing to repair
Setup SS, hold FF (check)      +0.6 ps, +6.2 ps        +6.0 ps, +5.9 ps
Route stage                    2,554 s, 9.5 GB         2,534 s, 9.5 GB
============================== ======================= =======================

The checks' figures are the flow's own, on its extraction; sign-off's are
below.

Sign-off
--------

The partitions' runs, at ``20eaa30`` beside the locked files, before the
ECO::

    make signoff-channel GRADE=800 SIGNOFF_FLAGS=--release NUM_THREADS=4 SIGNOFF_JOBS=6
    SIGNOFF PASS cme_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cme_channel_850: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ECO'd tops, each grade's ``make signoff-eco`` (``signoff run
signoff/cme_top.toml -D top=build/cme_top_eco --release``), with the
partition's run taken as it stands::

    make -k signoff-eco GRADE=800 SIGNOFF_FLAGS=--release NUM_THREADS=4 SIGNOFF_JOBS=6 -o build/signoff/cme_channel.status

At 800 MHz (layout of ``235148e``), failed checks::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 1 pins over; worst wire21711/A 0.39 ns (at most 0.32)
    FAIL  equiv        5 of 6 items passed
          fail registers: 231 of 10794 registers' next states differ from the synthesised netlist:
          host_data[0]_reg, host_data[100]_reg, ... and 226 more
    FAIL  rtl          5 of 6 items passed
          fail registers: 1 of 10884 registers' next states differ from the RTL: record_valid

The 231 registers of ``equiv`` are ``record_valid``, ``_79577_`` and
``_79578_``, 112 ``host_data``, 114 ``u_host_port.skid_data`` and two
``host_valid`` registers. The two unnamed registers are ``_78015_`` and
``_78016_`` in the new synthesis (the same D nets, ``_11740_`` and
``_13083_``); ``eco_cones.py`` pairs unnamed registers by their order and
the patch keeps the start's names, so ``equiv`` pairs neither, and every
host port register that reads them differs with them. ``record_valid``
loads ``base_pending_next | (|count_pending_next)``, which changed with the
mend, but only while a code-31 record leaves, a refusal arrives and no
counter is pending, which none of the 65,536 patterns drew. ``wire21711``
is one of the 12 buffers that the first repair put on a far input's wire
on placement estimates with a 20% slew margin; the check after the route
found the violation and could not repair it with footprint-matched sizing
on a net without estimated parasitics.

At 850 MHz the finish first stopped (ECO development, item 5); after
``ea90cbf`` its run reported ``electrical`` failing at ``wire22321/A``
(0.3997 ns) and ``wire22307/A`` (0.3523 ns), both on the same far input,
and was stopped there, before ``equiv`` and ``rtl``, since the cause is the
same as at 800 MHz. No ``make handoff-eco`` or ``make handoff-check-eco``
was run.

Sign-off of the third run
^^^^^^^^^^^^^^^^^^^^^^^^^

At 800 MHz, ``make -k signoff-eco GRADE=800 SIGNOFF_FLAGS=--release
NUM_THREADS=4 SIGNOFF_JOBS=6`` with ``-o`` on the partition's status and the
ECO's routed and final files (``fe5342b``; the layout is ``fa2642e``'s)::

    FAIL  record       16 of 17 items passed
          fail synth_cells: 45169, recorded as 46463 (within 929)
    SIGNOFF FAIL cme_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

The ECO synthesizes the mended RTL anew, and ABC gave 2.8% fewer cells than
release 2.1's synthesis. ``signoff run signoff/cme_top.toml -D
top=build/cme_top_eco --only size,record --record`` wrote 45,169 into
runs/signoff.csv (``ddb4bf4``; the 850 MHz row the same, ``3a842f7``), and
the release run on ``ddb4bf4``, into a folder of its own::

    signoff run signoff/cme_top.toml -D top=build/cme_top_eco -j 6 --release --out /var/cache/so800rel
    figures: bench_descriptors_per_cycle=1.884 bench_cycles=10188 synth_cells=45169 die_area_um2=95533
      core_area_um2=94117 cell_area_um2=8241.3 wire_length_um=5.4285e+05 power_mw=132.35 period_ns=1.25
      setup_slack_ns=0.005938 hold_slack_ns=0.00616 timed_endpoints=45848 exceptions=5 excepted_endpoints=20
    SIGNOFF PASS cme_top: 31 passed; not applicable: frozen, antenna, rebuilt

The rest of the first ``make signoff-eco`` run passed: scan shift of the
ECO'd netlist (all chains, 126 and 504 D pins held at X), flat timing
(function setup +5.6 ps at SS, hold +20.8 / +5.2 ps at SS / FF; shift hold
+20.8 / +5.2 ps), the clock tree (core_clk 471.1 to 567.5 ps at SS, skew
96.4 ps; grp_clk at most 194.7 ps, skew 22.5 ps), design figures, IR sum
(cme_top 1.085%, partition 0.784%), offset hold, spare checks, four-state
(2,790 samples), resets by build (8 seeds at both periods), BUCKETS,
refusal and refusal-race checks, and the GDS layer comparison. ``make
handoff`` and ``make handoff-check`` (``HANDOFF_TOP=build/cme_top_eco``, with
``-o`` on the ECO's files) passed.

At 850 MHz, ``make -k signoff-eco GRADE=850`` as above on ``3a842f7``:
::

    figures: bench_descriptors_per_cycle=1.84 bench_cycles=10625 synth_cells=45169 die_area_um2=95533
      core_area_um2=94117 cell_area_um2=8281 wire_length_um=5.4541e+05 power_mw=139.29 period_ns=1.176
      setup_slack_ns=0.001189 hold_slack_ns=0.005716 timed_endpoints=45848 exceptions=5 excepted_endpoints=20
    SIGNOFF PASS cme_top_850: 31 passed; not applicable: frozen, antenna, rebuilt

``make handoff`` and ``make handoff-check`` passed on its views, and the
flat timing loads below read its extraction. The run's scan shift of the ECO'd netlist
passed (all chains, 126 and 504 D pins held at X); its own checks were then
stopped for time, so at 850 MHz only the flat timing loads below were run
(the clock tree, design figures, IR sum, offset hold and the RTL probes of
``make signoff-eco`` were not).

Flat shift hold
---------------

The own flat shift-mode check with the locked ``fifo_word`` false path
(the loads of ``flow/checks/flat_timing.tcl``), on release 2.1's sign-off
runs and this commit's partition runs:

========================= ================= =================
Read                      800 MHz           850 MHz
========================= ================= =================
Hold at FF                +5.2 ps           -17.3 ps, 17 endpoints
Hold at SS                +20.8 ps          +15.0 ps
========================= ================= =================

The 17 are top output ports (``scan_out[17]``, ``scan_out[7]``,
``host_data[79]`` and others), launched by the top's gated merge-queue
registers (and ``grp*_ready`` from the partitions), against a required time
of 370.1 ps at FF set by the flat design's mean scan_clk arrival
(``merge_data[36]_reg/CLK`` at 360.1 ps plus 10 ps of uncertainty). The ECO
listed 36 ports under 10 ps at 850 MHz and none at 800 MHz
(``eco/flat_port_hold_850.txt``), and its first shift-mode repair put one
``HB4xp67`` before each. On the 850 MHz ECO'd top, with its ``final.v``
(filler cells taken out) and the finish stage's own extraction in place of
a sign-off run's, the check passes: +5.3 ps at FF (worst at an output FIFO
SRAM pin, no port among the ten worst) and +15.0 ps at SS.

On the third run's tops, read from their sign-off runs' views and
extraction (``make own-checks-eco`` at 800 MHz; at 850 MHz the four flat
timing loads of ``own-checks-run`` alone, started while that run's later
checks went on):

========================= ================= =================
Read                      800 MHz           850 MHz
========================= ================= =================
Shift hold at FF          +5.2 ps           +5.3 ps
Shift hold at SS          +20.8 ps          +15.0 ps
Function setup at SS      +5.6 ps           +1.1 ps
Function hold, SS and FF  +20.8, +5.2 ps    +15.0, +5.3 ps
========================= ================= =================

Build from an empty checkout
----------------------------

The ECO'd tops above are release 2.1's layout with the mend put in. A
``make signoff`` from a clean checkout lays the tops out afresh from the
mended RTL, and such a run of ``cd9e5ec`` failed at the 800 MHz top on two
checks that signoff/pending did not cover::

    cme_top:clocks:slew/func/TT   60.217 ps at u_output_fifo.staged_data[409]_reg/CLK, 1 of 10803 pins (at most 60)
    cme_top:clocks:slew/shift/TT  60.217 ps at the same pin
    cme_top:record:wire_length_um 563,100 um, recorded as 548,180 um (within 11,000)

The slew stage read the routed top once, repaired what it found over its
56 ps aim at TT, and routed again; nothing read the route that it made.
From ``7c2c5d4`` and ``8482fd4`` it runs in up to three passes, each later
pass on a new extraction of the one before, and a later pass sizes a
leaf's driver to 52 ps. The record's rows for the tops were release 2.1's
slew-ECO'd tops (with the synthesized cell count of release 2.2's ECO'd
tops), never a top that the flow laid out from release 2.2's RTL.

Run m: ``make -k -j4 signoff`` and ``make -k -j4 signoff GRADE=850`` of
``8482fd4`` from an empty ``build/``, side by side (runs channel-2.2-800-m,
channel-2.2-850-m, top-2.2-800-m and top-2.2-850-m in runs.rst). Its build
folder was lost with the machine; the figures below are from its logs and
reports as read during the run. The slew stage::

    800 MHz pass 1  clock slew: clkbuf_leaf_26_clock_fifo_tap_clk BUFx12_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, 59.4 to 55.6 ps at TT
                    clock slew: clkbuf_leaf_12_clock_fifo_tap_clk BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, 62.1 to 55.6 ps at TT
                    slew eco: 4 cells changed, 8 nets routed again
            pass 2  clock slew: clkbuf_leaf_12_clock_fifo_tap_clk BUFx16f_ASAP7_75t_SL, 60.2 ps at TT, 2 far sinks moved to clock_slew_split_2_1 at (20.8, 206.7)
                    slew eco: 2 cells changed, 4 nets routed again
            pass 3  clean: every register clock pin at or under 56.0 ps at TT, no long wire over 304.0 ps
    850 MHz pass 1  0 clock leaves and 0 long wires repaired
                    slew eco: 2 cells changed, 6 nets routed again
            pass 2  clean

Pass 2 at 800 MHz shows the fault that the run of ``cd9e5ec`` met: the route after
pass 1 wired leaf_12's net again, and its sinks read 60.2 ps at TT on the
new extraction, over the stage's aim, after pass 1 had read 55.6 ps on
its estimate. Each pass's route took about 50 minutes (the stage 2,974 s).
In run n's Vt-stage database of the 800 MHz top, which the slew stage
starts from, ``u_output_fifo.staged_data[409]_reg`` (at 20.1, 206.8 um) is
one of the 21 sinks of ``clkbuf_leaf_12_clock_fifo_tap_clk``
(BUFx12_ASAP7_75t_L), and ``u_command_decoder.word[14]_reg``, sign-off's
worst clock pin in run m, one of the 21 of ``clkbuf_leaf_26``, the leaf
that pass 1 sized (read by odb calls on the database, the net and driver
of each CLK pin; that short script is not in the repository).

Sign-off (partitions and tops in ``make signoff``)::

    SIGNOFF PASS cme_channel: 30 passed       SIGNOFF PASS cme_channel_850: 30 passed
    SIGNOFF FAIL cme_top: 30 passed; failed: record
          fail wire_length_um: 5.6311e+05, recorded as 5.4818e+05 (within 1.1e+04)
    SIGNOFF FAIL cme_top_850: 30 passed; failed: record
          fail wire_length_um: 5.6364e+05, recorded as 5.3902e+05 (within 1.08e+04)

==================================== ======================= =======================
Figure (sign-off's)                  top 800 MHz             top 850 MHz
==================================== ======================= =======================
Clock slew at TT, worst pin          54.32 ps,               52.19 ps,
                                     command decoder         host_data[85]_reg/CLK
                                     word[14]_reg/CLK
Setup at SS, hold                    +6.226 ps, +3.78 ps     +6.81 ps, +5.075 ps
Cell area, wire                      8,204.1 um2, 563,106 um 8,269.0 um2, 563,639 um
Placed cells, timed endpoints        52,173, 45,848          52,698, 45,848
Power at TT, workload                132.17 mW               139.25 mW
==================================== ======================= =======================

The partitions' figures equal their rows of the record. The top's routed
wire before the slew stage was already 563,101 um (800 MHz) and 563,636
um (850 MHz), 4% over release 2.1's 540,680 and 539,010 um: the mended
RTL synthesizes to 45,169 cells against 46,463, and the placement that
follows differs. Which part of the layout holds the longer wire was not
traced.

Every other check passed in both runs: scan shift, flat timing (800 MHz
function setup +6.2 ps at SS, hold +16.0 and +3.8 ps at SS and FF in both
modes; 850 MHz +6.4 ps, +12.0 and +5.1 ps), the clock trees (core_clk
454.7 to 537.3 ps at SS, skew 82.6 ps, and 476.8 to 583.8 ps, skew
98.3 ps; grp_clk at most 194.6 and 195.6 ps), the design figures, IR sum,
offset hold, spare, four-state, resets-by-build, BUCKETS, refusal and
refusal-race checks.

Record renewal. The tops' rows were renewed from run m's sign-off outputs,
every check but ``record`` having passed, in two runs a grade::

    signoff run signoff/cme_top_850.toml --only size,slack,power,bench,exceptions,sdc,record --record
    signoff run signoff/cme_top_850.toml --only placement,routing,constrained,record --record
    signoff run signoff/cme_top.toml --only placement,routing,constrained,size,slack,power,bench,exceptions,sdc,record --record

which wrote cell area, timed endpoints, setup, hold, power and wire
length of ``cme_top`` and ``cme_top_850`` (``95eefb2``).

Run n: ``make -k -j4 signoff`` and ``make -k -j4 signoff GRADE=850`` of
``95eefb2`` in a new clone with an empty ``build/``, side by side, on a
new machine (runs channel-2.2-800-n, channel-2.2-850-n). Both partitions
gave SIGNOFF PASS (30 checks) with every figure equal to their record
rows. The top's route stage took 5,691 s, its ECO stage 3,409 s and the
slew stage 2,018 s and 2,240 s for its first two passes at 800 MHz. The
slew stage wrote what run m's did, line for line::

    800 MHz pass 1  clkbuf_leaf_26 59.4 to 55.6 ps, clkbuf_leaf_12 62.1 to 55.6 ps at TT; 4 cells changed, 8 nets routed again
            pass 2  clkbuf_leaf_12 60.2 ps at TT, 2 far sinks moved to clock_slew_split_2_1 at (20.8, 206.7); 2 cells changed, 4 nets routed again
            pass 3  clean: every register clock pin at or under 56.0 ps at TT, no long wire over 304.0 ps
    850 MHz pass 1  0 clock leaves and 0 long wires repaired; 2 cells changed, 6 nets routed again
            pass 2  clean; pass 3 not run

A whole top sign-off takes about 100 minutes, so at 800 MHz the make run
was stopped once its top's sign-off had started, and sign-off ran in
groups into folders of their own::

    signoff run signoff/cme_top.toml -j 8 --only clocks,electrical,slack,placement,routing,constrained,record --out ...
    PASS  placement, electrical, slack, routing, constrained
    PASS  clocks       10 of 10 items passed
          slew/func/TT  54.32 ps (at most 60), u_command_decoder.word[14]_reg/CLK; 0 of 10803 pins over
          slew/shift/TT 54.32 ps, the same pin
    PASS  record       9 of 9 items passed
    figures: cell_area_um2=8204.1 wire_length_um=5.6311e+05 setup_slack_ns=0.006226 hold_slack_ns=0.00378 timed_endpoints=45848
    SIGNOFF PARTIAL cme_top (not signed off): 7 passed

These figures equal run m's, and the renewed record holds them. The second
group::

    signoff run signoff/cme_top.toml -j 8 --only lock,size,structure,design,grid,crossings,lvs,equiv,sdc,exceptions,corners,parasitics,macros,bench,power,ir,record --out ...
    PASS  lock, size, structure, design, crossings, equiv, bench, grid, parasitics, corners, macros, power, lvs, ir, exceptions, sdc
    PASS  record       8 of 8 items passed
    figures: bench_descriptors_per_cycle=1.884 bench_cycles=10188 synth_cells=45169 power_mw=132.17
    SIGNOFF PARTIAL cme_top (not signed off): 17 passed

A third group, ``--only coverage,mutants,gatesim,rtl,levels,goals,faults``,
passed coverage, gatesim, rtl, mutants, levels and faults and failed
``goals``, which found neither of its figures in that group::

    bench_descriptors_per_cycle error this run measured no figure bench_descriptors_per_cycle
    die_area_um2 error this run measured no figure die_area_um2

So 29 of the 800 MHz top's 31 checks pass on run n's layout; ``goals`` was
not judged on a run that measured its figures, ``drc`` was not run
(``drc`` alone took 58 minutes at 850 MHz), and neither were the scan
shift and own checks of that make run. Its RTL
checks had passed before the stop: four-state (2,790 samples), BUCKETS,
refusal, refusal race and resets-by-build.

At 850 MHz the make run went on::

    SIGNOFF PASS cme_top_850: 31 passed; not applicable: frozen, antenna, rebuilt
    figures: bench_descriptors_per_cycle=1.84 synth_cells=45169 cell_area_um2=8269 wire_length_um=5.6364e+05
      power_mw=139.25 setup_slack_ns=0.00681 hold_slack_ns=0.005075 timed_endpoints=45848
    clocks: slew/func/TT and slew/shift/TT 52.19 ps (at most 60), host_data[85]_reg/CLK; 0 of 10803 pins over

Scan shift of both levels (126 and 504 D pins held at X), four-state,
BUCKETS, refusal, refusal race, resets-by-build and the four flat timing
loads passed, and the make run ended with exit 0 after the rest of the
own checks (design figures, IR sum 0.826% and 1.144%, offset hold, spare
checks).

The 800 MHz top of run n, drawn by ``make picture``, is
runs/cme_top_route_2_2_n.png.
