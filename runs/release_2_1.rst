Release 2.1
===========

Release 2.1 is base revision 2.0 with two fixes, laid out again at both
grades from an empty build:

- The slot sequencer's refusal reports the first base write that a hold
  decides. Before, a payload that joined a hold (``absorb``) or waited
  while another write was decided replaced the value that the refusal
  reported, so a code 31 record named the last refused write. The locked
  ``cme_slot_sequencer`` now keeps the first write in ``write_first``, and
  the model keeps the first refused value while a code 31 record is
  pending. The regenerated directed cases are unchanged, because none of
  them refuses twice before a record leaves.
- The own flat timing check and the shift rows of the offset-hold check now
  time the registers behind ``cme_clock_gate`` in shift mode. With
  ``scan_en`` held at 1 on the kit's Liberty as shipped, OpenSTA passed no
  clock edge through the ``ICGx1_ASAP7_75t_R`` gates, so those registers
  had no clock arrival and no timed path. Shift mode now reads a copy of
  the sequential Liberty without the gate arc's ``(ENA) + (!ENA * SE)``
  condition, and every load counts the registers that see a clock edge and
  fails on one that sees none.

New checks
----------

``make refusal-check`` builds a port-only bench (``cme_top_refusal_tb``)
and runs it at 1.25 and 1.176 ns. It sends SET_BASE pairs with payload
gaps of 2 to 44 cycles, once with a descriptor held in slot base + 15 and
once with an empty calendar, and triples with v2 swept from 6 to 30 cycles
after v1 and v3 two cycles after v2. The bench is an ``[[extra_bench]]`` of
both tops, so coverage and mutants run it, and ``make refusal-check`` is in
``make signoff`` and in CI. On the current RTL::

    case A held: 43 rounds, 0 failed
    case A empty: 43 rounds, 0 failed
    case B: 25 rounds, 16 with the descriptor delivered, 9 without, 0 failed
    REFUSAL CHECK PASS

With ``tests/faults/refusal_last_write.patch``, which puts back the
sequencer's old refusal value, it fails 29 rounds at each period (case A
held gaps 2 to 14, case B with v2 at 15 to 30)::

    FAIL case A held gap 2: base 00a0200, v1 01a0200, v2 02a0200: code-31 records: 02a0200, expected one with 01a0200
    FAIL case B v2 at 15, descriptor delivered: v1 01b0f00, v2 02b0f00, v3 03b0f00: code-31 records: 03b0f00, expected one with 02b0f00
    REFUSAL CHECK FAIL

That patch is a ``[[fault]]`` of both tops. Sign-off's ``faults`` check
caught it with the other three on a run of ``cme_top`` with ``--only
faults``. The top's mutant score is 90% of all and 100% of control with and
without the new bench, with the same three survivors, and its coverage with
the bench is 908 of 908 lines and 331 of 336 branches.

``make register-clocks-fault`` (in CI) times a three-flop chain with the
middle flop behind an ``ICGx1_ASAP7_75t_R`` and ``scan_en`` at 1::

    shipped Liberty: registers with a clock edge: 2 of 3, endpoints with a hold path: 5 of 8
    REGISTER CLOCKS FAIL 1 registers see no clock edge, first u_middle
    shift copy: registers with a clock edge: 3 of 3, endpoints with a hold path: 8 of 8
    REGISTER CLOCKS PASS

Refusal race
------------

Reading ``cme_counters`` shows a second way to lose a refused base: a
refusal in the cycle in which a pending code 31 record leaves clears the
flag and keeps the old value, so the new refusal is never reported.
``make refusal-race`` sweeps a second refusal (vB) across the departure of
the first one's record (vA), with reference rounds without vA placing each
round by the host stream alone. It fails at both periods::

    FAIL probe sweep 16: vA on the host 38 cycles after the closing reports, key 22, vB missing, the reference round of this key had it at 1; records vA 0 1 2 3 4 5 6 7
    rounds: 115 reference, 93 probe, 93 judged, 1 with vB missing
    FAIL probe sweep 17: vA on the host 39 cycles after the closing reports, key 22, vB missing, the reference round of this key had it at 1; records vA 0 1 2 3 4 5 6 7
    rounds: 148 reference, 102 probe, 102 judged, 1 with vB missing
    REFUSAL RACE FAIL

With ``base_pending_next`` keeping the refusal in that cycle (a trial copy
of the counters, not committed) the probe passed at both periods. The file
is locked, so the probe stays in the tree, failing, outside ``make
signoff`` and CI, and the miss stands in signoff/pending as
``refusal-race``.

Release run
-----------

The release clone is ``/work/release21`` with ``build/`` a link to an empty
cache folder, beside the checkout that holds the locked limits. The first
start, of ``a0eb80a`` at 02:36 UTC, stopped in the partition's tree stage
at both grades::

    Error: cts.tcl, 3 cannot read file build/cme_channel/final/cme_channel_FF.lib.

The goals were ``top-gds channel-final-views``, so make reached the
partition's stages first through the top's, and a partition stage took the
top's ``FAST_MACRO_LIBS`` (the partition's own fast view), which only the
top set. The partition's stages now set it empty (``c60d8aa``). Earlier
release runs began with the partition's sign-off target and never met
this. The build was emptied and both grades were started again at 02:52
UTC from ``c60d8aa``::

    make -k -j3 top-gds channel-final-views GRADE=800 NUM_THREADS=4 SIGNOFF_JOBS=6
    make -k -j3 top-gds channel-final-views GRADE=850 NUM_THREADS=4 SIGNOFF_JOBS=6

While the layouts ran, the clone was moved on to later commits of the
checks, tests and documents. None of them changes a file that a layout
stage reads (the RTL, the constraints, ``flow/`` outside ``flow/checks``),
and every stage's stamp hashes its inputs, so no stage ran again. The
partition's sign-off ran at ``ecda79f`` as soon as its views were written,
with ``--record``, and then ``signoff run --release`` of both partitions,
each into a folder of its own::

    make -k signoff-channel GRADE=800 SIGNOFF_FLAGS=--record NUM_THREADS=4 SIGNOFF_JOBS=6
    signoff run signoff/cme_channel.toml --release -j 4 --out build/release/cme_channel

Each top's sign-off is the ``--release`` run, started by the grade's ``make
signoff`` when its layout ended, with the partition's finished sign-off
taken as it stands::

    make -k -j3 signoff GRADE=800 SIGNOFF_FLAGS=--release NUM_THREADS=4 SIGNOFF_JOBS=6 -o build/signoff/cme_channel.status

A release run may not write the record, so the tops' rows of
``runs/signoff.csv`` stay those of base revision 2.0, which the release
run's ``record`` check compares within 2%.

Flow
----

Both grades' flows ran to their GDS without a stop. The figures are the
flow's own reports (setup at SS, hold at FF), run times and peak memory
from ``reports/runtime.txt``:

============================ =========== =========== =========== ===========
Stage                        Partition   Partition   Top 800     Top 850
                             800         850
============================ =========== =========== =========== ===========
Setup after the tree         +32.1 ps    +36.5 ps    -8.8 ps     -6.7 ps
Setup at the ECO's start     +27.9 ps    +12.3 ps    -8.9 ps     -41.5 ps
Setup, final                 +27.9 ps    +6.4 ps     +5.9 ps     +6.2 ps
Hold at FF, final            +5.2 ps     +7.6 ps     +5.0 ps     +5.9 ps
Standard cells, final        32,593      33,004      52,864      53,179
Route stage                  2,441 s,    2,348 s,    5,147 s,    5,186 s,
                             6.9 GB      7.0 GB      10.3 GB     10.1 GB
ECO stage, function pass     1,172 s,    1,183 s,    2,383 s,    2,347 s,
                             7.4 GB      7.5 GB      11.4 GB     11.4 GB
ECO stage, shift pass        71 s        72 s        1,472 s     1,471 s
Whole flow                   78.1 min    76.9 min    196.5 min   200.9 min
============================ =========== =========== =========== ===========

The partitions came out as base revision 2.0's: the same cell counts,
slacks, area and wire length, and the same sign-off figures, so their rows
of ``runs/signoff.csv`` did not move. The tops' RTL adds the
sequencer's ``write_first`` register and its logic, and their layouts differ
throughout (52,864 standard cells against 53,554 at 800 MHz, 53,179 against
53,972 at 850 MHz). Every ECO route cleared its markers
in its own session. The detailed routes ran about twice as long as in base
revision 2.0 (top route 5,147 s against 2,303 s, partition 2,441 s against
1,112 s) at the same thread count. The machine was replaced since then,
and for the first hour the partitions shared it with a CI run and two
bench builds; the stage times are not comparable across the two runs.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS cme_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS cme_channel_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS cme_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels            (--release)
    SIGNOFF PASS cme_channel_850: 30 passed; not applicable: frozen, antenna, rebuilt, levels        (--release)
    SIGNOFF FAIL cme_top (not signed off): 29 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt
    SIGNOFF FAIL cme_top_850 (not signed off): 28 passed; failed: clocks, electrical, record; not applicable: frozen, antenna, rebuilt

The tops' failing items::

    cme_top      fail slew/func/SS: 1 pins over; worst place18020/A 0.3358 ns (at most 0.32)
    cme_top      fail slew/func/TT: 64.694 ps (at most 60), u_output_fifo.staged_data[33]_reg/CLK; 3 of 10803 pins over
    cme_top_850  fail slew/func/SS: 149 pins over; worst _53958_/A 0.3643 ns (at most 0.32), _53959_/A1 0.3642 ns (at most 0.32)
    cme_top_850  fail slew/func/TT: 60.18 ps (at most 60), host_data[16]_reg/CLK; 2 of 10803 pins over
    cme_top_850  fail wire_length_um: 5.3901e+05, recorded as 5.575e+05 (within 1.12e+04)

At 800 MHz ``place18020/A`` is the single load of ``net21536``, driven by
the BUFx16f ``wire21537`` about 190 um away. At 850 MHz ``_53958_/A`` is one
of the 128 sinks of ``net22188``, driven by ``load_slew22189``, which the
route stage's repair put in on global-route wires. The flow's final
electrical report lists the same pins (``place18020/A`` at 335.78 ps,
``_53958_/A`` at 377.43 ps), but no stage after the detailed route repairs
data slew on extracted wires, and the ECO's clock leaf fix aims at 75 ps at
SS. Every timing check passed: setup +5.9 / +7.2 ps and hold +5.0 / +5.9 ps
at 800 / 850 MHz, power 132.32 / 139.25 mW, 1.884 / 1.840 descriptors a
cycle.

Own checks
----------

=============================== ========================== ==========================
Own check                       800 MHz                    850 MHz
=============================== ========================== ==========================
Flat setup at SS, function      +5.6 ps                    +6.9 ps
Flat hold at SS and FF,         +20.8 and +5.0 ps          +14.9 and +5.4 ps
function
Flat hold at SS and FF, shift   -144.0 and -151.0 ps,      -115.1 and -124.8 ps,
                                456 endpoints (fails)      456 and 473 (fails)
core_clk insertion at SS, flat  471.1 to 567.7 ps          476.3 to 584.3 ps
Clock check, SS, TT and FF      pass                       pass (4,242 listed offset
                                                           sinks)
Hold buffers                    3.66% and 2.79%            3.86% and 2.75%
Offset hold, IR sum, scan       pass                       pass
shift, four-state, refusal
check, resets in both builds
=============================== ========================== ==========================

The shift loads now time every register. On the 800 MHz layout at FF:

=============================== ============================ ============================
Load in shift mode              Liberty as shipped           Shift copy
=============================== ============================ ============================
Partition, registers clocked    2,783 of 5,704               5,704 of 5,704
Partition, worst hold           +5.4 ps                      +5.2 ps
Top, registers clocked          3,515 of 10,811              10,811 of 10,811
Top, worst hold                 +5.0 ps                      +5.0 ps
Flat, registers clocked         14,643 of 33,623             33,623 of 33,623
Flat, worst hold                +5.0 ps                      -151.0 ps (456 endpoints)
=============================== ============================ ============================

The "as shipped" column comes from a copy of the loads run by hand with the
shift copy turned off, not from a committed script. The flat misses are the
D pins of each partition copy's gated ``fifo_word`` registers, launched from
the FIFO's ``grp_clk`` words::

    u_channel1/fifo_word[111]_reg/D (SDFHx1_ASAP7_75t_L)  372.1  221.1 -151.0 (VIOLATED)
    Startpoint: u_channel1/u_fifo.g_word[0].word[111]_reg (rising edge-triggered flip-flop clocked by scan_clk)

In shift mode scan_clk reaches a partition's ``grp_clk`` pin before its
``core_clk`` pin, as at the synchronizer first stages that carry a hold
false path in the flat shift constraints. With ``scan_en`` high these D
pins are never selected, but no false path is written for them until the
scan shift simulation has held them at X. The miss stands as
``flat-shift-hold`` in signoff/pending. The 850 MHz top's clock check, which
failed in base revision 2.0, passes on this layout, so ``clock-tree-850``
left signoff/pending.

What was not run
----------------

- No slew repair was made on the routed tops, so neither top is signed off.
- ``make handoff`` and ``make handoff-check`` were not run on this layout.
- The tops' rows of ``runs/signoff.csv`` were not renewed. A ``--record``
  run of each top is needed before the next release run, because the
  850 MHz top's wire length moved by more than 2%.
- The 800 MHz grade's ``make signoff`` ended with status 2 at 09:33 UTC,
  with both spare checks passing and every other own check but the flat
  shift hold passing. The 850 MHz grade's spare checks and last offset-hold
  rows were still running when this record was written; the figures above
  are those that had finished.
- No second clone rebuilt this layout.

After the release run
---------------------

Three changes followed, on the release run's layouts and not in a new
release run.

Flat shift constraints. A hold false path to the D pins of each partition
copy's ``fifo_word`` registers was written into
``constraints/cme_top.flat.shift.sdc``, for the reason given there for the
synchronizer first stages, and the scan shift simulation
(``tests/scan/scan_shift.py``) now holds them at X with the first stages.
That constraints file is locked: the project's CI failed sign-off's
``lock`` check on the change, so the file is back to its locked text and
the false path is not in force. The simulation's X hold stays. On the
release run's netlists (``tests/scan/run.sh``, outside ``make signoff``)::

    SCAN SHIFT PASS with 126 D pins (synchronizer first stages, FIFO head word) held at X   (cme_channel)
    SCAN SHIFT PASS with 504 D pins (synchronizer first stages, FIFO head word) held at X   (cme_top, 20 chains)

The flat shift hold at FF, read with the false path added, by a copy of
the flat check's loads (``/tmp`` script, not committed) on the sign-off
runs' netlists and parasitics::

    800 MHz  hold WNS +5.0 ps, 0 violating endpoints
    850 MHz  hold WNS -17.4 ps, 17 violating endpoints

    scan_out[17] (output)                 370.1  352.7  -17.4 (VIOLATED)
    Startpoint: u_merge.g_queue[1].u_queue.even_entry[835]_reg (rising edge-triggered flip-flop clocked by scan_clk)
    reference pin: merge_data[36]_reg/CLK, behind clock_offset19718 and clock_offset19755

The 17 are top output ports (``scan_out`` 17, 7, 13 and 9, eleven
``host_data`` bits, ``grp1_ready`` and ``grp3_ready``), launched by the
top's gated merge-queue registers. In the flat design the mean clock
arrival takes in the partitions' registers, and the port budgets' reference
pin lands on an offset ``merge_data`` register; sign-off's top run, whose
mean is the top's own, passes these ports (+5.9 ps of hold at FF). SS was
not read again.

Slew ECO stage. ``flow/scripts/eco_slew.tcl`` (``make top-eco-slew``) now
runs between the top's Vt stage and its finish stage. Read on the release
run's 800 MHz top with the extracted wires at TT, before the stage existed
(``/tmp`` probe, not committed), the two late leaves behave differently::

    clkbuf_leaf_27_clock_fifo_tap_clk BUFx12_ASAP7_75t_L: 60.9 ps, 23 sinks; BUFx16f_ASAP7_75t_L 55.8 ps
    clkbuf_leaf_10_clock_fifo_tap_clk BUFx12_ASAP7_75t_L: 64.7 ps, 6 sinks; best size BUFx24 61.8 ps
      driver at y = 180.2 um, u_output_fifo.staged_data[33]_reg at y = 110.6 um

So the stage upsizes a driver where a size suffices and otherwise moves the
sinks over the target to a new buffer at their centre. At 850 MHz the late
leaf (``clkbuf_leaf_30``, already SLVT) needs BUFx16f SLVT (55.7 ps). The
first start of the stage, on the release build at ``d2357a2``, stopped at
both grades while it read the TT Liberty after the scenes were defined
(STA-0103); the script now reads it before them. The script's clock part
alone (the script cut before its repair section, ``/tmp`` copy) then ran on
the release run's tops::

    800 MHz  clock slew: clkbuf_leaf_27_clock_fifo_tap_clk BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, 60.9 to 55.8 ps at TT
             clock slew: clkbuf_leaf_10_clock_fifo_tap_clk BUFx12_ASAP7_75t_L, 64.7 ps at TT, 1 far sinks moved to clock_slew_split1 at (20.6, 110.6)
    850 MHz  clock slew: clkbuf_leaf_30_clock_fifo_tap_clk BUFx12_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL, 60.2 to 55.7 ps at TT

A first form of that part also took the clock gates' CLK pins, and found
three ``clock_tap0`` leaves with two merge-queue gates each at 68.7 to
74.2 ps at TT, which sign-off's clock check passes; a buffer there would
move every register behind the gate, so the stage now leaves gates, SRAMs
and partitions out. The partition's finish
stage ran again with the new script and wrote a ``final.odb`` equal byte
for byte to its Vt stage's output, so its views were not rebuilt. At that
point the stage had not run to its end (section Slew ECO runs).

Slew ECO runs
-------------

The slew ECO stage then ran to its end on the release run's tops, in the
release run's build, from the Vt stage's databases (runs top-2.1-800-s and
top-2.1-850-s, runs/runs.rst). Two faults of its first full start were
mended before the runs that count:

- The stage sourced the back-end stages' corner setup, which reads the FF
  Liberty and defines SS and FF, after the TT Liberty was read, and then
  defined SS and FF again. A second ``define_scene`` under a name in use
  adds a scene rather than replacing it, so the resizer saw two stale
  scenes whose library lists mixed TT cells into SS and FF. Its hold repair
  found 507 endpoints at up to -41.6 ps at 800 MHz, which none of the real
  scenes showed (SS +26.4, FF +5.0, TT +16.3 ps), and put in 463 hold
  buffers (612 at 850 MHz). That start was stopped in its route, and the
  stage now defines each scene once and stops on any other set (703d7fe);
  its hold repair on the same database then finds none.
- At 800 MHz the pin that failed ``electrical`` sits at the end of a 183 um
  wire from a BUFx16f to one load. repair_design, which estimates the nets
  that it makes without wires when the wires come from an extraction, put
  a BUFx2 next to the driver and left it the whole wire: the flow's final
  report read 0.362 ns at ``place18020/A``, worse than before. The stage
  now splits such a wire itself (d298ae6)::

    data slew: wire21537 BUFx16f_ASAP7_75t_R, 335.8 ps, 1 sinks moved to data_slew_split1 at (87.0, 124.6)

The runs that count, from the stage's log::

    800 MHz  clock slew: clkbuf_leaf_27_clock_fifo_tap_clk BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, 60.9 to 55.8 ps at TT
             clock slew: clkbuf_leaf_10_clock_fifo_tap_clk BUFx12_ASAP7_75t_L, 64.7 ps at TT, 1 far sinks moved to clock_slew_split1 at (20.6, 110.6)
             data slew: 1 long wires split
             hold repair: 1 hold buffer
             slew eco: 4 cells changed, 8 nets routed again
             detailed route: 107 violations, then 0
    850 MHz  clock slew: clkbuf_leaf_30_clock_fifo_tap_clk BUFx12_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL, 60.2 to 55.7 ps at TT
             data slew: 0 long wires split
             repair_design: 3 slew violations, 2 buffers in 3 nets; no setup or hold repair
             slew eco: 3 cells changed, 6 nets routed again
             detailed route: 118 violations, then 1, then 0

The stage took 46 min at 800 MHz (2,766 s, 12.2 GB peak), most of it the
detailed route's passes over the whole die. At 850 MHz the stage's database
at d298ae6 equals byte for byte that of 703d7fe, since no long wire was
found there, so the finish and GDS stages did not run again. The flow's
final reports::

                          800 MHz                 850 MHz
    setup at SS           +5.9 ps                 +6.2 ps
    hold at SS and FF     +26.4 and +6.2 ps       +14.0 and +5.9 ps
    standard cells        52,867, 8,226.5 um2     53,181, 8,256.0 um2
    slew violators        none                    none

Sign-off after the slew ECO
---------------------------

The 850 MHz top's ``--record`` run (in ``make signoff``, on 703d7fe, with
the partition's run of the release run kept by ``make -o``) passed 29
checks, ``electrical`` and ``clocks`` among them, and failed ``levels``
alone::

    FAIL  levels       0 of 1 items passed, 0 s
            fail cme_channel: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL cme_top_850 (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, record

    setup +7.2 ps, hold +5.9 ps (FF), clock slew 59.7 ps at TT, 539,021 um of wire

The partition's finish stage ran again when the flow gained the slew
stage, and its GDS stage with it. The database came out equal to the one
that sign-off had judged, but the GDS did not (its bytes hold the time it
was written), so no partition run had judged the GDS that the top holds.
The same failure ended the 800 MHz top's ``--release`` run. Its record rows
were not kept, because with ``levels`` failing the top's power leaves out
the partitions (28.06 mW). The partitions' sign-off runs and then the tops'
runs were started again on these layouts.

Second runs. Each partition's sign-off ran again on its unchanged layout
(a plain run in ``make signoff-channel``), and then each top's in ``make
signoff`` with that partition run kept (``make -o``): the 800 MHz top with
``--release`` and the 850 MHz top with ``--record``, all on 57e7ba4, whose
flow files equal d298ae6's::

    SIGNOFF PASS cme_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cme_channel_850: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cme_top: 31 passed; not applicable: frozen, antenna, rebuilt            (--release)
    SIGNOFF PASS cme_top_850: 30 passed; not applicable: frozen, antenna, rebuilt, record (--record)

                              800 MHz top          850 MHz top
    setup at SS               +5.9 ps              +7.2 ps
    hold (FF)                 +6.2 ps              +5.9 ps
    clock slew at TT          59.4 ps              59.7 ps      (limit 60 ps)
    standard cells            52,867, 8,226.5 um2  53,181, 8,256.0 um2
    wire                      540,685 um           539,021 um
    power at TT, workload     132.33 mW            139.25 mW    (with four partitions)

The 850 MHz ``--record`` run rewrote the top's rows of runs/signoff.csv
(wire 539,021 um against 557,500 um before). Its ``--release`` run followed
in its own folder, on 6c7a604 with the renewed rows::

    SIGNOFF PASS cme_top_850: 31 passed; not applicable: frozen, antenna, rebuilt
The own checks in the same ``make signoff`` runs passed at both grades
except the flat shift hold (800 MHz -144.0 and -151.0 ps at SS and FF,
850 MHz -115.1 and -124.8 ps, as in the release run). ``make handoff-check``
at 800 MHz passed: views of both levels, the four hand-off SDC files, and
flat function timing on the hand-off views (setup +5.6 ps at SS, hold
+5.2 ps at FF). It was not run at 850 MHz.

The clock slew at TT sits 0.6 and 0.3 ps under sign-off's limit, though the
stage read every register clock pin under 56 ps at TT on the flow's
extraction; which pin sign-off reads and why the two reads differ was not
traced.

Not run after the release run: the flat shift check at SS with the false
path added.
