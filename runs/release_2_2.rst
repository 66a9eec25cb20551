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
SRAM pin, no port among the ten worst) and +15.0 ps at SS. That layout is
not signed off, so ``flat-shift-hold`` stays open.
