Bazaruto-CME integration
========================

Bazaruto-CME is delivered as the hardened top ``cme_top``, which contains four
placed copies of the channel partition ``cme_channel``. The chip places
``cme_top`` as one block. The partition's views are delivered as well, because
the top's abstract timing and its flat timing both use them.

The views are built by ``make handoff`` into ``build/handoff`` from the
signed-off databases. The clock insertion table below and the read-back of
the views come from release 1.1, the ``make signoff`` run of commit 514c933,
which signed off both levels: runs top-route-w and channel-route-w, with
sign-off runs full-top-7 and full-channel-12. ``signoff run --release``
passed at both levels on the same databases.

From release 1.4 the top's views (GDS, netlists, SPEF and SDC) are those of
the top after the guard-limit ECO, sign-off configuration ``cme_top_eco``
(``cme_top_850_eco`` at 850 MHz), and the partition's views are release
1.3's, unchanged. The ECO keeps the top's ports, pins, outline, clock tree
and every placed cell but the 20 gates that it removes, so the outline,
pins, clocks, resets, scan chains and port budgets below hold as before.
The ECO's record is runs/eco_guard_limit.rst. From release 2.0 the guard
limit is in the RTL, and the top's views are again those of ``cme_top``
(``cme_top_850`` at 850 MHz), built from its sources.

Views
-----

================================== ==================================================
File                               Contents
================================== ==================================================
``cme_top.gds``                    Layout with the four partitions merged
``cme_top.v``, ``.pg.v``           Final netlist, without and with supply ports
``cme_top_{SS,TT,FF}.spef``        Extracted parasitics of the top's own nets
``cme_top.{func,shift}.sdc``       Flat SDC of each mode
``cme_channel.gds``                Partition layout
``cme_channel.lef``                Abstract with pins, obstructions and supply pins
``cme_channel_{SS,TT,FF}.lib``     Timing model of each corner
``cme_channel.v``, ``.pg.v``       Final netlist of the partition
``cme_channel_{SS,TT,FF}.spef``    Parasitics of the partition
``cme_channel.{func,shift}.sdc``   Flat SDC of each mode
``skew_schedule.rst``              The skew schedule (no offsets)
``clock_insertion.rst``            Generated clock insertion table (below)
``cme_top_spares.csv``             Spare cells of the top (section Spare cells)
``cme_channel_spares.csv``         Spare cells of the partition
================================== ==================================================

The SDC files are written flat by the timer and need no project script. Times
are in ps and capacitances in fF. Every exception and case analysis carries
its reason as a comment. Port delays are given with ``-reference_pin``, a
register clock pin near the mean arrival of the clock at SS, so a budget is
counted from where the clock actually reaches the flops.

The partition's SPEF covers only the partition's own nets. A flat analysis
reads it once into each of ``u_channel0`` to ``u_channel3``.

A Liberty view has one arc for each pair of pins. Where two paths meet at an
output, the arc can follow the slower one, so hold read on the views can be
better than it is. The partition's ``grp_ready`` is such a pin: at FF its
arc from ``grp_clk`` gives 217.1 ps, and flat timing finds 183.2 ps through
the port-open flop. Hold at the top's ``grp*_ready`` should therefore be
judged flat.

The partition's setup and hold arcs at its inputs are scalar, written for
one sharp input edge, so the views do not see what a slow edge at the pin
costs inside the partition. At ``scan_in[0]`` the first cell behind the pin
is a delay cell of the hold repair, and with 134 ps of slew there flat
timing read the path 74 ps slower than the top did on the view (full-top-5;
a further 30.6 ps came from the later mean arrival that flat port budgets
count from). An integrating top should drive
partition inputs with sharp edges, as this project's top does on its
critical ones (runs/closure_flat_ports.rst), and judge them flat.

Outline and pins
----------------

================= ===================== ======================================
Level             Die (um)              Signal pins
================= ===================== ======================================
``cme_top``       441.18 x 216.54       M5, on the north and south edges
``cme_channel``   86.94 x 171.72        M5, on the north and south edges
================= ===================== ======================================

``cme_top``, positions along the edge from the die's west side:

===================================== ====== ==============================
Pins                                  Edge   Position (um)
===================================== ====== ==============================
``core_clk``                          north  3.0
``cmd_valid``, ``cmd_data[31:0]``     north  42.0 to 55.6
``host_valid``, ``host_data``,        north  42.2 to 56.1
``host_ready``
``scan_out[19:0]``                    north  104.4 to 143.1
``scan_en``, ``core_rst_n``,          north  139.5 to 142.8
``scan_in[19:0]``
``grpN_*``, ``grp_clkN``,             south  under partition N: 90.7 to 108.3
``grp_rst_nN``                               (N = 0), 189.7 to 207.3,
                                             288.6 to 306.2, 387.6 to 405.1
===================================== ====== ==============================

Each group's clock sits in the middle of its bus (99.8, 198.7, 297.6 and
396.6 um). The east and west edges carry no pins.

``cme_channel`` has its core-side ports (``seq_*``, ``mrg_*``, ``cfg_enable``,
``cnt_*``, ``core_clk``, ``core_rst_n``, ``scan_*``) on the north edge between
33.5 and 85.2 um, and its group side (``grp_*``, ``grp_clk``, ``grp_rst_n``)
on the south edge between 34.7 and 52.2 um. The LEF obstructs M1 to M6 over
the whole core width (1.08 to 85.86 um).

Clocks
------

================= ========== ========================= =====================
Port              Period     Entry                     Mode
================= ========== ========================= =====================
``core_clk``      1.25 ns    Top northwest corner      func
``grp_clk0..3``   3.2 ns     South edge, under         func, asynchronous
                             partition N               to ``core_clk``
``scan_clk``      10 ns      All five clock ports      shift
================= ========== ========================= =====================

The chip's clock tree balances against the insertion below, which runs from
the clock port to every register and SRAM clock pin inside the block. Each
sink counts at the mean of its early and late arrival, so the 5% OCV
derates cancel out, and the figure includes the ``BUFx4_ASAP7_75t_R`` driver
that the SDC puts on the port. Clock gates are not counted as sinks. The top
is timed flat through all four partitions, and the partition alone from its
own pins.

The table is generated by ``flow/scripts/handoff_clock_report.tcl`` from the
sign-off parasitics of full-top-7 and full-channel-12, and is written to
``build/handoff/clock_insertion.rst`` by ``make handoff``.

============ ========== ====== ====== ======== ======== ======== ========
Level        Clock      Corner  Sinks   Min ps  Mean ps   Max ps  Skew ps
============ ========== ====== ====== ======== ======== ======== ========
cme_top      core_clk   SS      29185    492.4    530.5    563.3     70.9
cme_top      core_clk   TT      29185    376.9    409.2    436.3     59.4
cme_top      core_clk   FF      29185    311.1    340.2    373.0     61.9
cme_top      grp_clk0   SS       1050    172.1    187.7    194.1     22.0
cme_top      grp_clk0   TT       1050    126.4    136.2    140.7     14.3
cme_top      grp_clk0   FF       1050    101.1    107.7    111.5     10.4
cme_top      grp_clk1   SS       1050    171.5    187.2    193.5     22.0
cme_top      grp_clk1   TT       1050    126.0    135.7    140.2     14.2
cme_top      grp_clk1   FF       1050    100.6    107.2    110.9     10.3
cme_top      grp_clk2   SS       1050    172.2    187.8    194.2     22.0
cme_top      grp_clk2   TT       1050    126.5    136.3    140.7     14.2
cme_top      grp_clk2   FF       1050    101.2    107.8    111.5     10.3
cme_top      grp_clk3   SS       1050    171.9    187.6    193.9     22.0
cme_top      grp_clk3   TT       1050    126.2    136.0    140.4     14.2
cme_top      grp_clk3   FF       1050    100.8    107.4    111.1     10.3
cme_channel  core_clk   SS       4618    282.4    300.0    324.3     41.9
cme_channel  core_clk   TT       4618    207.2    220.4    239.7     32.5
cme_channel  core_clk   FF       4618    163.6    175.7    192.1     28.5
cme_channel  grp_clk    SS       1050    167.2    182.7    189.1     21.9
cme_channel  grp_clk    TT       1050    122.9    132.7    137.1     14.2
cme_channel  grp_clk    FF       1050     98.2    104.8    108.5     10.3
============ ========== ====== ====== ======== ======== ======== ========

At SS ``core_clk`` reaches 563.3 ps, 36.7 ps within the 600 ps limit of the
Bazaruto-CME plan (section Clock plan). The partition's own tree takes up to
324.3 ps of it, against its 300 ps budget, and the top's trunk the rest.

Resets
------

============== ======== ======================================================
Pin            Domain   Use
============== ======== ======================================================
``core_rst_n`` core     Core logic of the top and all partitions, active low
``grp_rst_nN`` grpN     Group N's side of its FIFO, active low
============== ======== ======================================================

Both resets are asynchronous. Each is synchronized in its own domain, and a
group reset reaches the core side through a handshake. The chip must meet
these rules (Bazaruto-CME interface, section Resets):

* Each reset stays low for at least 32 ns. The handshake needs 21.55 ns for a
  group reset and 17.80 ns for a core reset.
* Both clocks run while a reset is low.
* The resets can be asserted and released in any order.
* ``cmd_valid`` is low during a core reset. Command words before the fourth
  rising edge of ``core_clk`` after release are ignored.
* ``grpN_ready`` falls at once when either reset of the group falls, and
  rises only when both FIFO sides are out of reset.

In shift mode the resets must be held high.

Scan
----

Shift mode holds ``scan_en`` high and runs ``scan_clk`` (10 ns) on all five
clock ports. The ASAP7 scan flop has only a QN output, so every chain inverts
from one flop to the next. No chain mixes clocks.

========== ================== ============= ==========================
Top chain  Location           Clock         Flops
========== ================== ============= ==========================
4N + 0     Partition N        ``core_clk``  1,547
4N + 1     Partition N        ``core_clk``  1,547
4N + 2     Partition N        ``core_clk``  1,547
4N + 3     Partition N        ``grp_clkN``  1,054
16 to 18   Top                ``core_clk``  2,687 each
19         Top                ``core_clk``  2,688
========== ================== ============= ==========================

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The top has 33,529
scan flops on its 20 chains, the 186 spare flops among them. The flops of the reset synchronizers are not on
a chain. In shift mode the scan ports are budgeted at 4 ns in and out against
``scan_clk``.

The hand-off shift SDC holds ``scan_en`` at 1. With the kit's Liberty as
shipped, OpenSTA then passes no clock edge through an ``ICGx1_ASAP7_75t_R``,
whose falling CLK to GCLK arc carries the condition ``(ENA) + (!ENA * SE)``,
so every register behind a clock gate goes untimed. Shift mode must be timed
on a copy of that Liberty without the arc's condition, or with ``scan_en``
free.

Spare cells
-----------

From base revision 2.0 both levels carry spare cells for metal-only ECOs.
Each spare table lists one row per cell with its instance name, cell, the
lower left corner of its place in um, its orientation, and for a flop the
clock port that it is clocked from. A partition's instance names are the
same in all four placements, under ``u_channel0`` to ``u_channel3``.

- The gates (NAND2, NOR2, INV, AOI22, OAI22, XOR2, BUF) have their inputs on
  their cluster's tie cells, with every output resting low, and their
  outputs open. They are ``dont_touch``, which an ECO lifts on the spares
  that it uses.
- The flops are scan flops in the chains, clocked by the tree, with SE on
  ``scan_en`` and D on their cluster's tie-low net, so using one changes only
  its D and QN nets. Its QN drives the next flop's SI, and must still do so
  after an ECO, because the chain passes through it. With D tied low, QN
  rests high in function mode.
- The top's clusters in the port-buffer strip and in the channels between
  the partitions hold gates only.

An ECO should take the nearest free spares of the needed types and route
only their nets, so that the base layers stay as released.

Power
-----

================== =========================================================
Level              Grid
================== =========================================================
``cme_channel``    M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch) and
                   M6 straps (0.288 um, 5.4 um pitch). The supply pins are
                   the 32 horizontal M6 straps of each net.
``cme_top``        The same rails and M5/M6 straps over its own logic, M7
                   straps (0.544 um, 10.8 um pitch) that cross the
                   partitions and join their M6 pins, and an M8/M9 mesh
                   (1.6 um wide, 21.6 um pitch)
================== =========================================================

The supply pins of ``cme_top`` are its 21 vertical M9 straps per net, which
run the full die height from y = 1.07 to 215.47 um. Their centers lie at
x = 3.08 + 21.6k um (VSS) and 5.48 + 21.6k um (VDD), k = 0 to 20. The chip's
M8 and M9 mesh must land on these straps. Signals at the top are routed up
to M7, so M8 and M9 are free for the chip's grid.

Static IR drop is budgeted at 3% of the 0.7 V supply per rail, split as 1%
(7 mV) inside a partition and 2% (14 mV) at the top. Sign-off found the
partition at 0.784% and the top at 1.070%, so 1.854% (VDD) and 1.735% (VSS)
in total.

Port budgets
------------

The ports of ``cme_top`` are budgeted against the mean arrival of their
clock, with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load. Every minimum
delay is 0.

=================================== ====== ========== ==========
Ports                               Dir    Clock      Max delay
=================================== ====== ========== ==========
``grpN_valid``, ``grpN_data``       in     grp_clkN   1.4 ns
``grpN_ready``                      out    grp_clkN   1.3 ns
``host_valid``, ``host_data``       out    core_clk   0.6 ns
``host_ready``, ``cmd_valid``,      in     core_clk   0.5 ns
``cmd_data``
``scan_in``, ``scan_out`` (func)    both   core_clk,  0.6 ns
                                           grp_clkN
                                           for 4N + 3
All data ports (shift)              both   scan_clk   4 ns
=================================== ====== ========== ==========

The resets are bounded to 1,250 ps from the port with clock latency
ignored, and have no hold check. The partition's own budgets are derived in
the Bazaruto-CME plan, section Timing budgets.

SRAM timing views
-----------------

The kit's ``fakeram_256x64``, ``fakeregfile_64x64`` and ``fakeram_256x128``
have a typical view only. Every corner uses it with a cell-delay derate of
0.90 early and 1.10 late, which turns the 218 ps clock-to-output and 50 ps
setup of the view into 240 ps and 55 ps. These figures are an estimate and
must be replaced once a real SRAM is chosen. The partition's Liberty views
carry the derated SRAM delays in their arcs.

What was run
------------

* Sign-off runs full-channel-12 and full-top-7 of commit 514c933 (both
  SIGNOFF PASS, and SIGNOFF PASS again with ``--release``), from which the
  clock table comes and on which the views were read back.
* Flat timing through both levels passes in function and shift mode at SS
  and FF (function setup at SS +7.8 ps, function hold at SS +17.7 ps and at
  FF +4.6 ps, shift hold at FF +4.6 ps). The flat shift constraints carry a
  hold false path to the 12 synchronizer first stages of each copy, proved
  by the scan shift simulation with their D pins held at X.
* Every hand-off view was read back once (``make handoff-check``). The
  results are in the run record Hand-off views.

Not run: DRC and LVS of the top with a chip-level seal or fill, timing with a
real SRAM view, dynamic IR drop, and any check at a corner other than SS, TT
and FF.
