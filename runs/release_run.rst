Release run
===========

Release 1.0 is the ``make signoff`` run of commit ``10c8e7d`` from a clean
checkout with an empty ``build/``, four threads a stage and three jobs::

    make -k -j3 signoff SIGNOFF_FLAGS=--record NUM_THREADS=4

It ran in one piece: the partition (channel-route-r) and its sign-off run
full-channel-8, the top (top-route-r) and its sign-off run full-top-4, the
scan shift simulation of both levels, the four-state check and the own
checks. ``signoff run --release`` then ran on both levels from the same
checkout, into folders of their own. The design is not signed off.

A first start from commit ``c104de3`` was stopped after the partition's ECO
stage, whose route had ended with 12 router markers (closure_tree.rst,
channel-eco-r0). The ECO script was changed and the run started again from an
empty ``build/``.

Partition
---------

Sign-off run full-channel-8 gives SIGNOFF FAIL with 24 checks passing::

    fail slew/func/FF: 4 pins over; worst scan_enable_group_18218/A 0.3237 ns (at most 0.32)
    fail hold/shift/FF: -0.003165 ns (at least 0), seq_hold to seq_hold_q_reg/D; 3 of 11870 endpoints miss
    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The shift-mode hold of the FIFO word capture, the miss of full-channel-7,
now passes. The three endpoints that miss are core-side inputs (``seq_hold``,
``scan_in[2]``, ``scan_in[1]``), held to the common 10 ps margin in the shift
hold step. The slew miss is at FF only (0.311 ns at SS): one ``BUFx16f`` of the
scan enable tree drives 33 group buffers over 79 um. The ECO's route left
the 12 markers of channel-eco-r0, which sign-off's routing, DRC and LVS
checks did not find.

Top
---

Sign-off run full-top-4 gives SIGNOFF FAIL with 25 checks passing::

    fail pending/*: nothing fails under the pending row cme_top:electrical: remove the row
    fail output_hold/shift/FF: -0.025044 ns (at least 0), u_channel1/scan_out[3] to scan_out[7]; 1 of 138 endpoints miss

The slew misses of full-top-3 are gone, so the electrical check fails only
on its stale pending row, which is now removed. The shift-mode hold miss is
on the one partition chain that is clocked by ``grp_clk``: ``scan_out[3]`` of
``u_channel1`` leaves the partition 236 ps after the edge at FF and reaches
the top's port through one hold buffer, against a port budget taken from
the top's mean register arrival of 315 ps. The shift hold stage had given
these ports 20 ps more than the budget on the placement estimate, and the
ECO's shift pass only reports. ``levels`` is open because the partition's
run fails.

Own checks
----------

The own checks ran as the last step of ``make signoff``:

================ ========================================================== =======
Check            Result                                                     Verdict
================ ========================================================== =======
FLAT_TIMING      func SS setup +10.5 ps, hold +11.5 ps; func FF hold        fail
                 +5.2 ps; shift SS hold +30.5 ps; shift FF hold -3.0 ps
                 on ``grp1_ready``, ``grp2_ready``, ``grp3_ready``
CLOCK_TREE       ``core_clk`` 495.3 to 574.8 ps at SS (skew 79.5 ps), 381.8  pass
                 to 448.2 ps at TT, 312.4 to 375.5 ps at FF; ``grp_clk``
                 194.8 ps, skew 22.1 ps at SS
DESIGN_FIGURES   hold buffers 3.80% and 2.83%, SLVT 0.36% and 0.85%,        pass
                 channels 11.988 um
IR_SUM           VDD 1.853%, VSS 1.734%                                     pass
SCAN SHIFT       all 4 partition chains and all 20 top chains, with the      pass
                 synchronizer first stages held at X
FOURSTATE        2,790 samples, no control output unknown after reset       pass
================ ========================================================== =======


Release runs
------------

``signoff run --release`` on both levels, from the same checkout after
``make signoff``, with pending items counted as failures::

    SIGNOFF FAIL cme_channel (not signed off): 25 passed; failed: mutants, slack, electrical
    SIGNOFF FAIL cme_top (not signed off): 26 passed; failed: slack, electrical, levels

Both compared their figures with the record that ``make signoff`` had just
written to runs/signoff.csv, and the record check passed.

After these runs a ``make skew-paths`` in the checkout started both sign-off
runs again, because the target depended on the status files of
``make signoff``. It was stopped while it had emptied the partition's
sign-off folder, and the partition's run was repeated into that folder
(same verdict, with the record check passing). The target now reads the
folders as they are. The path report also stopped on the flat design's
worst path, which starts at an input port, and was corrected and run by hand
in the checkout for doc/skew_schedule.rst.


Figures
-------

===================================== ================= ================= ===================
Figure                                full-channel-7    full-channel-8    Note
                                      full-top-3        full-top-4
===================================== ================= ================= ===================
Partition setup at SS                 +33.0 ps          +25.7 ps
Partition hold, function (FF)         +1.4 ps           +4.8 ps
Partition hold, shift mode (FF)       -3.3 ps           -3.2 ps           other endpoints
Partition slew                        passes            0.324 ns at FF    4 pins
Partition hold buffers                3.70%             3.80%
Top setup at SS                       +10.5 ps          +10.9 ps
Top hold, function (FF)               passes            +5.3 ps
Top hold, shift mode (FF)             passes            -25.0 ps          ``scan_out[7]``
Top slew at SS                        0.364 ns, 25 pins passes
Top clock slew at TT                  50.1 ps           56.3 ps           60 ps limit
Top hold buffers                      2.90%             2.83%
Top IR drop                           1.071%            1.069%
Flat ``core_clk`` insertion at SS        629.8 ps          574.8 ps          600 ps limit
Flat shift hold at FF                 -15.2 ps          -3.0 ps           ``grp*_ready``
===================================== ================= ================= ===================

Run times
---------

================ ============ ============
Stage            Partition    Top
================ ============ ============
Synthesis        56 s         52 s
Placement        203 s        568 s
Clock tree       99 s         357 s
Shift hold       40 s         54 s
Route            1,289 s      2,494 s
ECO, both passes 1,938 s      1,105 s
Finish and GDS   65 s         169 s
Sign-off run     about 12 min about 35 min
================ ============ ============

The whole ``make signoff`` took 3 hours 9 minutes. The partition's ECO
spent 18 minutes on two routes that did not clear its router markers.

A partition change after the run
--------------------------------

Both partition misses were then taken up on a copy of the release
checkout, with the partition's slew repair at 35% after the tree and on the
global routes, as at the top, and 20 ps more shift hold on its core-side
inputs. The partition was built again from synthesis to its views
(channel-route-s), and ``signoff run --only electrical,slack,routing`` passed
electrical and routing and failed slack only on its stale pending row::

    PASS  electrical   13 of 13 items passed, 152 s
    FAIL  slack        39 of 40 items passed, 152 s
            fail pending/*: nothing fails under the pending row cme_channel:slack: remove the row
    PASS  routing      6 of 6 items passed, 194 s

Its setup at SS is +38.3 ps and its ECO routed clean. That change is in
the flow after the release commit. The partition's whole sign-off run, the
top built on it and the own checks have not been run on it.
