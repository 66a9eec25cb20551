Runs
====

Each row is one run of the flow, newest last. Slacks are at SS with 5% OCV
and the locked uncertainty. Clocks are ideal until a clock tree is built, and
the top is timed on the partition's views from its placed database, so its
slacks are estimates. Areas are standard cells without taps. Hold, overflow
and DRC are given once the flow reaches the stage that measures them.

=================== ======= ============ ========== ======== ====== ======== ===== ========== ===============================
Run                 Level   Stage        WNS (ps)   TNS (ps) Hold   Overflow DRC   Area (um2) Record
=================== ======= ============ ========== ======== ====== ======== ===== ========== ===============================
channel-place-b32a  channel placement    -0.3       -0.3     n/a    n/a      n/a   not kept   top_scan_enable.rst
channel-place-b32   channel placement    +40.4      0        n/a    n/a      n/a   5,077      top_scan_enable.rst
top-place-b32a      top     placement    -1,292.8   -7,003   n/a    n/a      n/a   7,582      top_scan_enable.rst
top-place-b32       top     placement    +4.0       0        n/a    n/a      n/a   7,633      top_scan_enable.rst
channel-place-b16   channel placement    +89.3      0        n/a    n/a      n/a   4,459      buckets.rst
top-place-b16a      top     placement    +2.3       0        n/a    n/a      n/a   7,612      buckets.rst
top-place-b16       top     placement    +7.7       0        n/a    n/a      n/a   7,569      buckets.rst
channel-route-b16a  channel detail route +21.3      0        +2.1   0        2     4,786      channel_route.rst
channel-place-b16b  channel placement    +87.0      0        n/a    n/a      n/a   4,458      channel_route.rst
channel-cts-b16     channel clock tree   +36.6      0        +8.5   n/a      n/a   4,763      channel_route.rst
channel-route-b16   channel final        +19.0      0        +2.3   0        0     4,763      channel_route.rst
top-place-b16b      top     placement    +18.3      0        n/a    n/a      n/a   7,562      buckets.rst
channel-place-b16c  channel placement    +77.2      0        n/a    n/a      n/a   4,459      scan_and_shift_hold.rst
channel-cts-b16c    channel clock tree   +55.2      0        +8.1   n/a      n/a   4,955      scan_and_shift_hold.rst
channel-route-b16c  channel final        -8.3       -33.7    +3.0   0        0     5,027      scan_and_shift_hold.rst
channel-eco-b16c    channel ECO          +11.0      0        +5.4   0        0     5,027      scan_and_shift_hold.rst
top-place-c         top     placement    -1,041.0   -7,378   n/a    n/a      n/a   7,593      scan_and_shift_hold.rst
top-cts-a           top     clock tree   -1,528.8   -6,958   -214.3 n/a      n/a   not kept   scan_and_shift_hold.rst
channel-route-d     channel ECO          +11.0      0        +5.4   0        0     5,027      top_clock_tree.rst
top-cts-b           top     clock tree   n/a        n/a      n/a    n/a      n/a   not kept   top_clock_tree.rst
top-cts-c           top     clock tree   n/a        n/a      n/a    n/a      n/a   not kept   top_clock_tree.rst
top-cts-d3          top     clock tree   n/a        n/a      n/a    n/a      n/a   not kept   top_clock_tree.rst
top-place-d         top     placement    +16.0      0        n/a    n/a      n/a   7,581      top_clock_tree.rst
top-cts-e3          top     clock tree   n/a        n/a      n/a    n/a      n/a   not kept   top_clock_tree.rst
top-place-e         top     placement    +4.4       0        n/a    n/a      n/a   7,578      top_route.rst
top-cts-e           top     clock tree   +8.4       0        +6.2   n/a      n/a   8,608      top_route.rst
top-route-e         top     ECO          +7.0       0        +5.0   0        2     8,619      top_route.rst
top-cts-f           top     clock tree   +9.2       0        +6.9   n/a      n/a   7,934      top_route.rst
top-eco-fa          top     ECO          n/a        n/a      n/a    n/a      164   not kept   top_route.rst
top-route-f         top     ECO          +5.4       0        +5.1   0        0     7,923      top_route.rst
top-gr-g1           top     global route -59.7      n/a      -12.8  0        n/a   not kept   top_trunk.rst
top-gr-g2           top     global route -17.7      n/a      -3.0   0        n/a   not kept   top_trunk.rst
top-cts-g1          top     global route -41.5      n/a      -5.5   0        n/a   7,937      top_trunk.rst
top-cts-g2          top     global route -34.0      n/a      -5.6   0        n/a   not kept   top_trunk.rst
top-cts-g3          top     global route -61.9      n/a      -18.9  0        n/a   not kept   top_trunk.rst
top-cts-g4          top     global route -24.9      n/a      -5.0   0        n/a   not kept   top_trunk.rst
channel-gr-g1       channel global route -9.7       n/a      +24.0  0        n/a   not kept   top_trunk.rst
channel-gr-g2       channel global route -12.2      n/a      +24.5  0        n/a   not kept   top_trunk.rst
channel-place-g     channel placement    +106.2     0        n/a    n/a      n/a   4,488      closure_scan.rst
channel-cts-g       channel clock tree   +79.8      0        +6.4   n/a      n/a   4,818      closure_scan.rst
channel-hold-g      channel shift hold   +79.8      0        +10.0  n/a      n/a   4,899      closure_scan.rst
channel-route-h1    channel final        +33.0      0        -3.3   0        0     4,903      closure_run.rst
channel-eco-g1      channel ECO          n/a        n/a      -3.3   n/a      14    not kept   closure_scan.rst
channel-route-h     channel final        +33.0      0        -3.3   0        0     4,903      closure_run.rst
top-route-h         top     final        +10.5      0        +5.6   0        0     8,032      closure_run.rst
channel-place-k1    channel placement    +90.1      0        n/a    n/a      n/a   4,488      closure_tree.rst
channel-place-k2    channel placement    +76.8      0        n/a    n/a      n/a   4,478      closure_tree.rst
channel-cts-k2      channel clock tree   n/a        n/a      n/a    n/a      n/a   not kept   closure_tree.rst
channel-cts-k2a     channel clock tree   n/a        n/a      n/a    n/a      n/a   not kept   closure_tree.rst
channel-hold-k2b    channel shift hold   +46.7      0        +9.1   n/a      n/a   4,923      closure_tree.rst
channel-hold-k2c    channel shift hold   +46.5      0        +10.0  n/a      n/a   4,893      closure_tree.rst
channel-gr-k2c      channel global route -11.6      n/a      +24.5  0        n/a   not kept   closure_tree.rst
top-place-k         top     placement    +4.8       0        n/a    n/a      n/a   7,610      closure_tree.rst
top-cts-k           top     clock tree   +6.1       0        -0.6   n/a      n/a   8,021      closure_tree.rst
top-hold-k          top     shift hold   +6.1       0        +10.0  n/a      n/a   8,026      closure_tree.rst
channel-eco-k       channel ECO          n/a        n/a      n/a    n/a      1     not kept   closure_tree.rst
channel-eco-r0      channel ECO          n/a        n/a      n/a    0        12    not kept   closure_tree.rst
channel-route-r     channel final        +25.7      0        +4.8   0        12    4,915      release_run.rst
top-route-r         top     final        +10.9      0        +5.3   0        0     8,025      release_run.rst
channel-route-s     channel final        +38.3      0        +5.1   0        0     4,928      release_run.rst
top-eco-s1          top     ECO          +11.4      0        +5.3   0        0     8,025      closure_shift_eco.rst
top-eco-s2          top     ECO          +11.4      0        +5.3   0        0     8,026      closure_shift_eco.rst
channel-route-t     channel final        +38.6      0        +5.0   0        0     4,928      signoff_run.rst
top-cts-t           top     clock tree   n/a        n/a      n/a    n/a      n/a   not kept   signoff_run.rst
channel-route-u     channel final        +38.3      0        +5.1   0        0     4,927      signoff_run.rst
top-route-u         top     ECO          -4.0       -8.5     -2.8   0        0     8,063      signoff_run.rst
top-route-u2        top     final        +6.4       0        +4.8   0        0     8,064      signoff_run.rst
top-route-p1        top     global route n/a        n/a      n/a    n/a      n/a   not kept   closure_flat_ports.rst
top-route-p2        top     global route n/a        n/a      n/a    5,811    n/a   not kept   closure_flat_ports.rst
top-route-p3        top     final        +12.0      0        +5.2   0        0     8,067      closure_flat_ports.rst
channel-route-v     channel final        +38.6      0        +5.0   0        0     4,928      signoff_run.rst
top-route-v         top     final        +6.0       0        +5.4   0        0     8,044      signoff_run.rst
top-route-q         top     final        +5.7       0        +5.1   0        0     8,050      closure_flat_ports.rst
channel-route-w     channel final        +38.3      0        +3.9   0        0     4,927      release_1_1.rst
top-route-w         top     final        +7.8       0        +5.1   0        0     8,069      release_1_1.rst
channel-rep-a       channel final        +38.6      0        +4.8   0        0     4,928      grade_850.rst
channel-rep-b       channel final        +38.6      0        +4.8   0        0     4,928      grade_850.rst
channel-rep-c       channel final        +38.3      0        +5.1   0        0     4,927      grade_850.rst
top-rep-a           top     final        +8.5       0        +5.4   0        0     8,050      grade_850.rst
channel-850-a       channel final        +15.6      0        -3.5   0        0     4,931      grade_850.rst
top-850-a           top     ECO          +1.6       0        +5.1   0        n/a   8,120      grade_850.rst
top-850-b           top     ECO          -18.5      -18.5    +4.3   0        n/a   8,071      grade_850.rst
channel-850-b       channel final        +18.2      0        +0.4   0        0     4,950      grade_850.rst
channel-850-c       channel final        +18.2      0        +0.5   0        0     4,954      grade_850.rst
top-850-c           top     final        -1.0       -1.0     +6.0   0        0     8,069      grade_850.rst
top-850-c-vt        top     Vt swap      +6.0       0        +6.0   0        0     8,069      grade_850.rst
top-850-d           top     Vt swap      +6.0       0        +5.2   0        n/a   not kept   grade_850.rst
channel-1.2-850     channel final        +18.2      0        +7.8   0        0     4,954      release_1_2.rst
channel-1.2-800     channel final        +38.6      0        +4.8   0        0     4,928      release_1_2.rst
top-1.2-850-a       top     ECO          -64.7      -271.3   -0.1   0        n/a   not kept   release_1_2.rst
top-1.2-800-a       top     final        +5.3       0        +5.1   0        0     8,058      release_1_2.rst
top-1.2-850-b       top     final        +4.6       0        +5.9   0        0     8,075      release_1_2.rst
top-1.2-800-b       top     final        +8.7       0        +5.4   0        0     8,058      release_1_2.rst
channel-1.2-800-c   channel final        +38.6      0        +4.8   0        0     4,928      release_1_2.rst
top-1.2-800-c       top     final        +5.3       0        +5.1   0        0     8,058      release_1_2.rst
channel-1.2-850-c   channel final        +18.2      0        +7.8   0        0     4,954      release_1_2.rst
top-1.2-850-c       top     final        +5.6       0        +5.4   0        0     8,073      release_1_2.rst
channel-1.3-800     channel final        +38.6      0        +4.8   0        0     4,928      release_1_3.rst
top-1.3-800         top     final        +5.3       0        +5.1   0        0     8,058      release_1_3.rst
channel-1.3-850     channel final        +18.2      0        +7.8   0        0     4,954      release_1_3.rst
top-1.3-850         top     final        +6.5       0        +5.2   0        0     8,075      release_1_3.rst
rebuild-1.3-800     channel final        +38.3      0        +5.1   0        n/a   4,928      eco_guard_limit.rst
rebuild-1.3-850     channel final        +18.2      0        +7.8   0        n/a   4,954      eco_guard_limit.rst
eco-800-a           top     ECO final    +5.5       0        +5.1   n/a      0     8,060      eco_guard_limit.rst
eco-800-b           top     ECO route 1  +7.6       0        +5.1   n/a      0     8,061      eco_guard_limit.rst
eco-850-b           top     ECO route 1  +6.4       0        +5.2   n/a      0     8,078      eco_guard_limit.rst
channel-1.4-800     channel final        +38.6      0        +4.8   0        0     4,928      eco_guard_limit.rst
eco-1.4-800         top     ECO final    +7.9       0        +5.1   0        0     8,061      eco_guard_limit.rst
channel-1.4-850     channel final        +18.2      0        +7.8   0        0     4,954      eco_guard_limit.rst
eco-1.4-850         top     ECO final    +6.3       0        +5.2   0        0     8,079      eco_guard_limit.rst
eco-reroute-850     top     ECO reroute  n/a        n/a      n/a    n/a      0     n/a        eco_reroute.rst
channel-place-sp    channel placement    +77.0      0        n/a    n/a      n/a   4,527      spare_cells.rst
channel-cts-sp      channel clock tree   +32.1      0        +8.0   n/a      n/a   4,876      spare_cells.rst
channel-route-sp    channel final        +27.9      0        +5.2   0        0     4,969      spare_cells.rst
top-place-sp        top     placement    +16.0      0        n/a    n/a      n/a   7,800      spare_cells.rst
top-hold-sp         top     shift hold   +5.0       0        +10.0  n/a      n/a   8,253      spare_cells.rst
channel-2.0-800     channel final        +27.9      0        +5.2   0        0     4,969      release_2_0.rst
channel-2.0-850     channel final        +6.4       0        +7.6   0        0     5,003      release_2_0.rst
top-2.0-800         top     final        +6.5       0        +5.8   0        0     8,285      release_2_0.rst
top-2.0-850         top     final        +6.0       0        +5.3   0        0     8,326      release_2_0.rst
channel-2.1-800     channel final        +27.9      0        +5.2   0        0     4,969      release_2_1.rst
channel-2.1-850     channel final        +6.4       0        +7.6   0        0     5,003      release_2_1.rst
top-2.1-800         top     final        +5.9       0        +5.0   0        0     8,226      release_2_1.rst
top-2.1-850         top     final        +6.2       0        +5.9   0        0     8,255      release_2_1.rst
top-2.1-800-s       top     slew ECO     +5.9       0        +6.2   0        0     8,227      release_2_1.rst
top-2.1-850-s       top     slew ECO     +6.2       0        +5.9   0        0     8,256      release_2_1.rst
eco-2.2-800         top     ECO          +0.6       0        +6.2   0        0     8,229      release_2_2.rst
eco-2.2-850         top     ECO          +6.0       0        +5.9   0        0     8,263      release_2_2.rst
eco-2.2c-800        top     ECO          +5.9       0        +6.2   0        0     8,241      release_2_2.rst
eco-2.2c-850        top     ECO          +1.2       0        +5.7   0        0     8,281      release_2_2.rst
channel-2.2-800-m   channel final        +27.9      0        +5.2   0        0     4,969      release_2_2.rst
channel-2.2-850-m   channel final        +6.4       0        +5.1   0        0     5,003      release_2_2.rst
top-2.2-800-m       top     slew ECO     +6.2       0        +3.8   0        0     8,204      release_2_2.rst
top-2.2-850-m       top     slew ECO     +6.8       0        +5.1   0        0     8,269      release_2_2.rst
channel-2.2-800-n   channel final        +27.9      0        +5.2   0        0     4,969      release_2_2.rst
channel-2.2-850-n   channel final        +6.4       0        +5.1   0        0     5,003      release_2_2.rst
top-2.2-800-n       top     slew ECO     +6.2       0        +3.8   0        0     8,204      release_2_2.rst
top-2.2-850-n       top     slew ECO     +6.8       0        +5.1   0        0     8,269      release_2_2.rst
=================== ======= ============ ========== ======== ====== ======== ===== ========== ===============================

From the clock tree on, hold is the worst of SS and FF. The runs from
channel-rep-a on are of the repeatability study and the 850 MHz grade
(grade_850.rst): the rep runs time release 1.1's commit 514c933 at 1.25 ns
(sign-off's figures for channel-rep-a and top-rep-a, the flow's report for
the others), and the 850 runs time at 1.176 ns. top-850-a and top-850-b
stopped in the ECO and give their global-route figures; channel-850-b and -c
and top-850-c give sign-off's setup and hold (top-850-c: -0.96 ps), and
top-850-c-vt is top-850-c's ECO database through the Vt-swap stage, by hand.
top-850-d is top-850-c's placement with the top's two offsets, through the
Vt-swap stage, and gives the flow's report after it. The 1.2 runs are
release 1.2's first make signoff (release_1_2.rst): the partitions and
top-1.2-800-a give sign-off's figures; top-1.2-850-a stopped in the ECO's
routes and gives the extracted routed wires at the ECO's start; top-1.2-850-b
and top-1.2-800-b are the second make signoff's tops, with sign-off's
figures. The -c runs are release 1.2's release run, the make signoff of
b607577 in a clone of its own, with sign-off's figures; its release runs
are release-channel-1.2, release-top-1.2, release-channel-850-1.2 and
release-top-850-1.2. The 1.3 runs are release 1.3's release run, the make
signoff of 3c83520 in a clone of its own, with sign-off's figures; its
release runs are release-channel-1.3, release-top-1.3,
release-channel-850-1.3 and release-top-850-1.3. The rebuild runs are a
fresh make of 3c83520's partition in the release clone's path with the
release's command, for the ECO's start (flow reports; the 850 MHz one is
release 1.3's database byte for byte). The eco runs are the guard-limit
ECO's development runs on release 1.3's tops: eco-800-a left the patch's
nets unrouted, and eco-800-b and eco-850-b give the check after their first
route and stopped in the second (eco_guard_limit.rst). The 1.4 runs are
release 1.4's release run of 0ef8b60 on release 1.3's databases, with
sign-off's figures; the partitions are release 1.3's and measure as they
did, and the eco runs are the ECO'd tops. Its release runs are
release-channel-1.4, release-eco-1.4, release-channel-850-1.4 and
release-eco-850-1.4. Run
channel-route-b16a gives setup and hold on the global routes and the markers
left by the detailed router, and kept no database. Run channel-place-b16b
placed the partition again with one row between the stacked banks, and run
top-place-b16b placed the top again on that partition's placed views.

Run top-place-b16a read the top's RTL while four of its modules were being
rewritten for Icarus, so it is superseded by top-place-b16 on commit c8e22ff.
The b32 runs had 32 buckets and the sorter of channel_area.rst already in
place. Synthesis-only runs that decided something are recorded in
channel_area.rst (sorter and FIFO area) and buckets.rst (cell counts at 16, 24
and 32 buckets).

Whole sign-off runs are recorded apart: full-channel-1 (channel_signoff.rst)
is the first whole run of the partition, on channel-route-b16, and
full-channel-2 the second, which recorded runs/signoff.csv. Run
full-channel-3 (scan_and_shift_hold.rst) is the first on stitched chains.

Run channel-route-d rebuilt the partition from synthesis to its views on the
constraints that time scan chain 3 against ``grp_clk``, with 8 threads, and
came out the same as channel-route-b16c and channel-eco-b16c. Sign-off run
full-channel-4 read it: 23 checks pass, and crossings, slack and clocks pass
now (setup +11.0 ps at SS, hold +0.5 ps, clock slew 56.7 ps at TT). The top's
clock tree runs stopped before timing repair and are described in
top_clock_tree.rst.

Run top-route-e is the first top to reach GDS. Its hold buffers are 10.46% of
the cell area, and global routing had no overflow. Sign-off run full-top-1
read it (SIGNOFF FAIL, 21 checks passing), and the project's own checks ran
on full-top-1 and full-channel-5. Run top-cts-f is the second pass, with the
chains reordered by clock leaf and the FIFO SRAMs apart. Its ECO stage first
stopped on DRT-1231, then, with a slew repair added, ended with 164 routing
violations (top-eco-fa). Without the slew repair it ended clean, and
top-route-f reached GDS with 2.67% hold buffers. Sign-off run full-top-2
read it (top_route.rst).

The k runs tried the partition's placement and tree stage on the last
closure round's inputs, judged at the tree stage and on global routes, and
the top-k runs took the chosen flow through the top's shift hold stage
(closure_tree.rst). Hold in channel-gr-k2c is at SS alone. Runs
channel-route-r and top-route-r are release 1.0, with sign-off runs
full-channel-8 and full-top-4 (release_run.rst); their DRC column is the
router's markers, and sign-off's DRC found none at either level. Run
channel-route-s rebuilt the partition with the flow change that followed
the release, and had only the electrical, slack and routing checks of
sign-off. Runs top-eco-s1 and top-eco-s2 repeated the ECO's shift pass of
top-route-r with hold repair, in a scratch checkout, and had only sign-off's
slack and electrical checks and the flat timing check
(closure_shift_eco.rst). Run channel-route-t and its sign-off run full-channel-9
gave the partition's first SIGNOFF PASS, and the top's tree stage top-cts-t
stopped on 57 unclocked registers (signoff_run.rst). Run channel-route-u
and full-channel-10 passed again from a clean start, and top-route-u stopped
in its ECO stage on RSZ-0074; its row gives the extracted slacks before the
ECO's repair. Run top-route-u2 is that top's ECO, finish and GDS stages
run by hand with the ECO script of cb71225, read by sign-off run full-top-5
(SIGNOFF FAIL on setup and clock slew). Runs top-route-p1
to top-route-p3 took the top alone, from its floorplan, on channel-route-u,
in a scratch checkout, with the flat port and clock leaf fixes: p1 was
stopped in its route stage (a minute a buffer), p2 stopped on global-route
overflow, and p3 was read by sign-off run full-top-p3 (SIGNOFF PASS) and
the own checks, where flat setup at SS missed by 31.6 ps
(closure_flat_ports.rst). Runs channel-route-v and top-route-v are the
whole ``make signoff`` of e6e0602 from a clean checkout, with sign-off runs
full-channel-11 and full-top-6: SIGNOFF PASS at both levels, and every own
check passed (signoff_run.rst, third start). The top's WNS column in runs
p3 and v is the flow's own, with the top's -max port delays read 40 ps
larger than sign-off reads them.

Run top-route-q took the top alone from its tree stage to its final
database, in a scratch checkout, on channel-route-v's partition and
top-route-v's placement, with the protected partition-input buffers and the
20 ps hold margin on ``core_clk`` inputs; only sign-off's parasitics and slack
checks and flat function timing read it (closure_flat_ports.rst). Runs
channel-route-w and top-route-w are release 1.1, the ``make signoff`` run of
514c933 from a clean clone, with sign-off runs full-channel-12 and full-top-7
and the release runs release-channel-1.1 and release-top-1.1
(release_1_1.rst). Their slacks are sign-off's.

The 2.2 m runs are the ``make signoff`` of ``8482fd4`` from an empty build,
the first layout of release 2.2's RTL by the flow, and the n runs the
``make signoff`` of ``95eefb2`` from a clean clone; both give sign-off's
figures (release_2_2.rst, section Build from an empty checkout). The top's
DRC column in the m and n runs is sign-off's (run m; run n at 850 MHz);
``drc`` was not run on top-2.2-800-n, whose 0 is the router's.
