Release 1.1
===========

Release 1.1 is commit ``514c933``. We cloned it beside the working
checkout, so that sign-off's lock check compares the limits with the locked
copy, gave it an empty ``build/`` and ran::

    make -k -j3 signoff SIGNOFF_FLAGS=--record NUM_THREADS=4

It ran in one piece from 21:26 to 00:11 (9,889 s) and ended with status 0.
It built the partition (flow run channel-route-w, sign-off run
full-channel-12), the top on it (top-route-w, full-top-7), the scan shift
simulation of both levels, the four-state check and the own checks.
``signoff run --release`` then ran on both levels from the same checkout,
each into a folder of its own (release-channel-1.1 and release-top-1.1),
followed by ``make handoff-check`` and ``make skew-paths``. The design is
signed off at this release.

What changed since the signed-off run of e6e0602:

* The partition testbench ``cme_channel_tb`` is now the partition's design
  testbench, with a line-rate workload run and bank-order runs, and the
  top's testbench is its further testbench. At a release only the design
  testbench counts, and the top's bench alone had caught 25 of 30
  partition mutants.
* Partition-input buffers are protected in the flow by a ``dont_touch`` on
  the net from the buffer to the pin, so the timing repair can size them
  but not remove them (closure_flat_ports.rst).
* The top's flow times ``core_clk`` -min input delays 20 ps smaller, because
  flat timing takes its port reference at a register whose early arrival
  came 15.8 ps before that of the top's reference at SS
  (closure_flat_ports.rst).

Sign-off
--------

::

    SIGNOFF PASS cme_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cme_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first two lines are the runs of ``make signoff`` with ``--record``,
which wrote runs/signoff.csv; sign-off refuses ``--record`` together with
``--release``. The last two are the release runs, which compared their
figures with that record. The lock check passed in all four.

The partition's mutants at the release, by its own testbench alone::

    pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Three mutants survive: an append accept cleared during a stall, bit 5 of
bank 2's refill entry, and the first stage of the group-side reset
synchronizer without reset. None of them shows at the partition's pins under
legal stimulus. The reasons are in the Bazaruto-CME interface, section
Sequencer interface.

Partition inputs
----------------

The top's tree stage buffered 6 partition inputs and its route stage none.
All 6 buffers are in the final top database (``partition_input19293`` to
``partition_input19298``, at ``scan_in[0]`` to ``scan_in[2]`` of partitions 2
and 3), one of them sized up to BUFx6f. Flat setup at SS through each of those
pins, with ``find_timing_paths -through`` on the flat design of each run:

=================================== ================== ============ =====
Flat setup at SS through            full-top-6         full-top-7   Limit
=================================== ================== ============ =====
u_channel2/scan_in[0]               +61.8              +45.6        >= 0
u_channel2/scan_in[1]               +109.2             +44.4        >= 0
u_channel2/scan_in[2]               +76.2              +37.6        >= 0
u_channel3/scan_in[0]               +90.3 (no buffer)  +69.3        >= 0
u_channel3/scan_in[1]               +59.7              +47.1        >= 0
u_channel3/scan_in[2]               +57.5              +46.4        >= 0
=================================== ================== ============ =====

The flat hold at SS at the ``scan_in[19]`` chain head is +40.9 ps, against
+0.8 ps in full-top-6. The paths through the buffered pins lost 10 to 65 ps
against full-top-6, where the route stage had left a buffer at 5 of the 6
pins, but every one keeps more than 37 ps, and the worst flat setup of the
run (+7.8 ps) is on the merge loop as before.

Own checks
----------

================ ========================================================== =======
Check            Result                                                     Verdict
================ ========================================================== =======
FLAT_TIMING      function: setup at SS +7.8 ps, hold at SS +17.7 ps and at   pass
                 FF +4.6 ps; shift: hold at SS +20.5 ps and at FF +4.6 ps
CLOCK_TREE       ``core_clk`` 492.4 to 563.3 ps at SS (skew 70.9 ps), 376.9  pass
                 to 436.3 ps at TT; ``grp_clk`` 194.2 ps, skew 22.0 ps at SS
DESIGN_FIGURES   hold buffers 3.84% and 2.91%, SLVT 0.49% and 0.93%,        pass
                 channels 11.988 um
IR_SUM           VDD 1.864%, VSS 1.744%                                     pass
SCAN SHIFT       all 4 partition chains and all 20 top chains, with the      pass
                 synchronizer first stages held at X
FOURSTATE        2,790 samples, no control output unknown after reset       pass
================ ========================================================== =======

Figures
-------

======================================= ================ ================ ============
Figure                                  full-channel-11  full-channel-12  Limit
                                        full-top-6       full-top-7
======================================= ================ ================ ============
Partition setup at SS                   +38.6 ps         +38.3 ps         >= 0
Partition hold at FF, function / shift  +5.0 / +4.8 ps   +5.1 / +3.9 ps   >= 0
Partition clock slew at TT              54.0 ps          54.1 ps          60 ps
Partition mutants, all / control       26 / 19 (both    27 / 20 (own     26 / 14
                                        benches)         bench alone)
Partition power at TT, workload         25.99 mW         26.25 mW         report
Top setup at SS                         +6.0 ps          +7.8 ps          >= 0
Top hold at FF, function / shift        +5.4 / +5.4 ps   +5.1 / +5.1 ps   >= 0
Top worst slew                          0.2969 ns        0.2791 ns        0.32 ns
Top clock slew at TT                    53.4 ps          47.7 ps          60 ps
Top IR drop                             1.069%           1.080%           2%
Top power at TT, workload               130.5 mW         131.5 mW         report
Top cells after routing                 51,274           51,304
Top hold buffers                        2.97%            2.91%            10%
Flat setup at SS, function              +5.6 ps          +7.8 ps          >= 0
Flat hold at SS, function               +0.8 ps          +17.7 ps         >= 0
Flat ``core_clk`` insertion at SS       558.7 ps         563.3 ps         600 ps
======================================= ================ ================ ============

The partition's power is no longer read from the top's workload run with
the partition in place as channel 0 (25.99 mW in full-channel-11), but from
its own workload run, over the window in which it offers 25 descriptors a
slot (26.25 mW over 1,374 to 10,974 ns; 26.09 mW over the whole run in a
trial). The partition differs from channel-route-v by one cell (32,296 standard
cells against 32,297) although its flow scripts changed only in procedures
that it does not call, so the flow is not exactly repeatable across these two
runs.

Hand-off
--------

``make handoff-check`` (00:14 to 00:28) built every view from these runs
and read it back, and passed (handoff.rst, section Release 1.1). The clock
insertion table of the integration notes comes from it. ``make skew-paths``
then ran on the same sign-off folders and passed, and the skew schedule's
figures come from it; the schedule is still empty.

Stage times of the top, with four threads: placement 521 s, tree 318 s,
route 2,317 s, ECO 916 s and its shift pass 912 s, finish 113 s. The
partition took about 30 minutes from synthesis to GDS and its sign-off run
about 9 minutes; the top's sign-off run took about 30 minutes. Nothing
failed in the run, so there are no tool lines of a failure to record.

Left open
---------

signoff/pending holds two rows of the project's own, neither of which a
sign-off check fails on:

* ``limits-cells``: the locked limits plan 52,000 and 32,000 cells, twice
  the requirements' estimates of about 26,000 and 16,000 instances. The
  measured sizes are 26,896 and 41,603 cells as sign-off counts them.
* ``r1-slot-time``: the design review's slot-time check holds as a schedule,
  but slot by slot 48 to 60 cycles are measured against 51.2. This row was
  added after the release commit; the miss itself is older (design review,
  row R1).

What was not run: the ``--release`` runs were not repeated after the
hand-off targets, the shift mode was not timed on the hand-off views, and the
flat queries through the buffered partition pins were made in function mode
at SS only.
