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

The release ECO (run 4, and the 850 MHz finish of ``ea90cbf``):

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
