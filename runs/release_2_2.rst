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
