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
