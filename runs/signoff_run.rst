Sign-off run
============

After release 1.0 the remaining misses were fixed in the flow and the bench,
and ``make signoff`` was run again from clean checkouts with an empty
``build/``, four threads a stage and three jobs::

    make -k -j3 signoff SIGNOFF_FLAGS=--record NUM_THREADS=4

First start, commit e8fb8d2
---------------------------

This run carried the partition's 35% slew margin and extra shift hold on
its core-side inputs, the partition testbench (``cme_channel_tb``), the top's
shift-mode repair in the ECO stage and 45 ps of extra shift hold on
``grp*_ready`` (closure_shift_eco.rst).

The partition (channel-route-t) routed clean, its ECO ended with no router
marker, and its sign-off run full-channel-9 gave the first SIGNOFF PASS of
``cme_channel``, with 27 checks passing::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS cme_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's clock tree stage (top-cts-t) then stopped on its own constraint
check::

    Warning: There are 57 unclocked register/latch pins.
      u_merge.g_queue[1].u_queue.even_entry[855]_reg/CLK
    Error: cts.tcl, 109 check_setup is not clean with constraints/cme_top.func.sdc

The tree builder moves each clock gate towards its registers. It had moved
the even-entry gates of entries 0 and 1 of merge queue 1, whose registers
are interleaved, to nearly one point (x = 157.831 and 157.832 um), and the
gates' tree under tap 0 then left the clock pin of one of them unconnected
(63 of its 64 gates on leaves). The partition's new views had moved the
top's placement enough for this to happen, and release 1.0's top had not met
it. A gate left open now joins the nearest ungated leaf of the net that it
was on before the tree, which the stage reports. On top-cts-t's placed
database the stage then found one such gate and passed the check.

Sign-off's lock check was N/A in the run, because a clean checkout has no
locked limits beside it to compare with. In the working tree, where they
are, ``signoff run --only lock`` passes at both levels on the same limit
files.

Second start, commit d365ee9
----------------------------

The run started again from an empty ``build/`` with the fix for open clock
gates. The partition (channel-route-u) came out as in the first start, with
its ECO route clean, and its sign-off run full-channel-10 passed again::

    SIGNOFF PASS cme_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's tree stage found no open clock gate this time. Its route stage
ended clean, but the ECO stage (top-route-u) stopped in its setup repair::

    setup SS worst     -4.0 ps  total      -8.5 ps      (extracted, before repair)
    hold  FF worst     -2.8 ps  total      -4.3 ps
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_59463_/Y' and net '_27928_' at grid (111435, 209475): found route to 1 pins, expected 2
    Error: eco.tcl, 108 RSZ-0074

Net ``_27928_`` has three pins within 0.6 um of each other, and its
incremental global route reached only one of its two loads. Release 1.0's
top had met setup with 11.0 ps to spare on its extracted wires, so its ECO
never repaired setup and never met this fault. The repair now keeps such a
net out and starts again, up to five times (commit 5354f6a). With
``make -k`` the run ended there, so the top had no sign-off run and the own
checks, which need both levels, did not run.

=========================== ============== ============== ===============
Partition                   full-channel-8 full-channel-10 Limit
                            (release 1.0)
=========================== ============== ============== ===============
Setup at SS                 +25.7 ps       +38.3 ps       >= 0
Function hold at FF         +4.8 ps        +5.1 ps        >= 0
Shift-mode hold at FF       -3.2 ps        +3.9 ps        >= 0
Worst slew at FF            0.3237 ns      0.2285 ns      0.32 ns
Clock slew at TT            54.1 ps        54.1 ps        60 ps
Mutants (all, control)      25, 18         26, 19         26 of 30, 14 of 20
Cells after routing         32,189         32,296
Hold buffers                3.80%          3.84%          8%
IR drop                     0.784%         0.784%         1%
Verdict                     FAIL           PASS
=========================== ============== ============== ===============

The mutant count includes the partition testbench, which sign-off does not
count at a release. The design's own testbench alone catches 25 of 30 (83.3%)
and 18 of 20, so ``signoff run --release`` would still fail the partition's
mutants. No release run was made of this commit.

The picture cme_channel_route.png showed the routed partition of
channel-route-u until the third start below, whose partition it now shows.

The top by hand, ECO of commit cb71225
--------------------------------------

Keeping the faulty net out (commit 5354f6a) did not help: the repair
stopped five times on the same net, because moves on its driver still build
a buffered tree from its route. From commit cb71225 the repair runs again
with sizing and Vt swaps alone after RSZ-0074. To learn how far the top is
from sign-off without a third start, the top's ECO, finish and GDS stages
were run by hand with that script on top-route-u's routed database, in a
scratch checkout, followed by the top's sign-off run (full-top-5), the scan
shift simulation and the own checks. This is not a ``make signoff`` run.

The ECO (top-route-u2) repaired setup from -4.0 to +6.4 ps at SS with one Vt
swap after the fault, hold from -2.8 to +5.1 ps at FF with 13 buffers, and
shift-mode hold with one buffer. Both routes ended clean. Sign-off gives
SIGNOFF FAIL on two checks::

    FAIL  slack        38 of 39 items passed
            fail setup/func/SS: -0.010217 ns (at least 0), host_ready to host_data[7]_reg/D; 3 of 22643 endpoints miss, by 0.01886 ns in all
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 66.241 ps (at most 60), u_output_fifo.staged_data[225]_reg/CLK; 3 of 10709 pins over
            fail slew/shift/TT: 66.241 ps (at most 60), u_output_fifo.staged_data[225]_reg/CLK; 3 of 10709 pins over

The other 26 checks pass, among them shift-mode hold, electrical, DRC,
LVS, routing, IR, mutants and levels, which now reads the partition's
passing run. Hold at FF is +5.1 ps. The run recorded the top's rows of
runs/signoff.csv, beside the partition's rows of full-channel-10. The setup miss is on the host port's input budget: the
budget counts from the mean ``core_clk`` arrival, which sign-off puts at
``u_counters.count[9][13]_reg`` (566.9 ps at SS), and the path from
``host_ready`` through 47 loads of one buffer ends 10.2 ps late. The FIFO
tap's branch now runs through a repair buffer (``wire19120``) between the
split and the tap, which was not there in release 1.0. The clock slew miss
is on 3 pins of the output FIFO's staging registers, on the FIFO tap's tree.
The ECO's clock slew step, which judges 75 ps at SS on the flow's own
extraction, had swapped one leaf buffer of that tap to SLVT and left these.
Both misses were diagnosed afterwards (closure_flat_ports.rst).

The pictures cme_top_route.png and cme_top_route_small.png showed the
routed top of top-route-u2 until the third start below, whose top they now
show.

After full-top-5 the scan shift simulation passed at both levels (all 24
chains, 12 and 48 synchronizer D pins held at X). Of the own checks, flat
timing passes in function mode at FF and in shift mode at SS and FF (shift
hold at FF +5.1 ps), and the clock tree check passes at SS (``core_clk``
498.2 to 586.6 ps, ``grp_clk`` 171.5 to 194.2 ps). The clock tree check at
TT and FF, the design figures and the summed IR drop were still running
when this record was written. Flat timing in function mode at SS fails::

    setup func SS: WNS -48.0 ps, TNS -281.3 ps, 16 violating endpoints
    u_channel3/u_sorter.g_entry[8].entry_key[2]_reg/SI   -48.0
    host_data[7]_reg/D                                   -40.8

The host_data endpoints are the paths that sign-off's top run finds 10.2 ps
late on the port budget. The worst endpoint is the scan input of a sorter
register in partition 3. Both were diagnosed afterwards
(closure_flat_ports.rst).

Third start, commit e6e0602
---------------------------

The run started again from an empty ``build/`` in a clean checkout, with
the fixes of closure_flat_ports.rst: long clock leaves split after the
tree, a buffer at each partition input on a critical path whose slew is
over 30 ps, and the top's -max port delays read 40 ps larger in the flow.
The partition's configuration did not change. It ran from 16:33 to 19:30,
and ``make`` ended with status 0::

    SIGNOFF PASS cme_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cme_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SCAN SHIFT PASS with 12 synchronizer D pins held at X      (cme_channel)
    SCAN SHIFT PASS with 48 synchronizer D pins held at X      (cme_top)
    FOURSTATE PASS  skip_reset=none  2790 samples
    setup func SS: WNS 5.6 ps, TNS 0.0 ps, 0 violating endpoints
    FLAT_TIMING PASS                                           (func and shift, SS and FF)
    CLOCK_TREE PASS                                            (SS, TT and FF)
    DESIGN_FIGURES PASS                                        (both levels)
    IR_SUM PASS
    make rc=0

The partition is channel-route-v with sign-off run full-channel-11, the top
top-route-v with sign-off run full-top-6. Both levels' rows of
runs/signoff.csv come from this run (``--record``). Sign-off's lock check
was N/A, as in the earlier starts, because a clean checkout has no locked
limits beside it. The top's tree stage split 14 long leaves and buffered 6
partition inputs, and the route stage 2 more; the tree's and the route
stage's timing repairs removed 5 and 2 buffers, of which some may be these
(not traced in this run). The top's ECO stage met no RSZ-0074.

=========================== =============== =============== ===============
Figure                      full-top-5      full-top-6      Limit
                            (by hand)       (make signoff)
=========================== =============== =============== ===============
Top setup at SS             -10.2 ps        +6.0 ps         >= 0
Top hold at FF, function    +5.1 ps         +5.4 ps         >= 0
Top hold at FF, shift       +5.1 ps         +5.4 ps         >= 0
Top clock slew at TT        66.2 ps         53.4 ps         60 ps
Top worst slew at SS        0.2800 ns       0.2969 ns       0.32 ns
Top mutants (all, control)  27, 19          27, 19          26 of 30, 14 of 20
Top cells after routing     51,274          51,274
Top hold buffers            2.89%           2.97%           10%
Top SLVT cells              0.9%            0.97%           25%
Top IR drop                 1.069%          1.069%          2%
Flat setup at SS, function  -48.0 ps        +5.6 ps         >= 0
Flat hold at SS, function   +18.7 ps        +0.8 ps         >= 0
Flat hold at FF, function   n/a             +4.7 ps         >= 0
Flat hold at FF, shift      +5.1 ps         +4.7 ps         >= 0
Flat core_clk insertion SS  498.2-586.6 ps  494.1-558.7 ps  600 ps, skew 100
Flat grp_clk insertion SS   171.5-194.2 ps  172.1-194.8 ps  350 ps, skew 80
Verdict, top                FAIL            PASS
=========================== =============== =============== ===============

The partition's run full-channel-11 passed with setup +38.6 ps at SS,
function hold +5.0 ps and shift-mode hold +4.8 ps at FF, clock slew 54.0 ps
at TT, worst slew 0.2284 ns at FF, mutants 26 and 19, IR drop 0.784% and
26,896 cells counted by sign-off (32,297 standard cells in the layout).
Flat ``core_clk`` insertion is 379.0 to 432.9 ps at TT, and the flat
``grp_clk`` trees stay under 195 ps at every corner. The summed IR drop of
both levels is 1.853% on VDD and 1.734% on VSS against 3%.

The mutant count includes the partition testbench, which sign-off does not
count at a release: the partition's own bench alone still catches 25 of 30,
so ``signoff run --release`` would fail there. No release run was made of
this commit.

