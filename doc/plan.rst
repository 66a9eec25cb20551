Bazaruto-CME plan
=================

Bazaruto-CME is the calendar merge engine of a 100-port capture aggregator.
It takes timestamped packet descriptors from four MAC groups of 25 ports each
and hands them to the host DMA engine as one stream in time order. We build it
in ASAP7 at 800 MHz on two levels. The channel partition ``cme_channel`` is
hardened once and placed four times, one copy per MAC group. It sorts its
group's descriptors into 64 ns time slots, kept as linked lists in four SRAM
banks, and streams each closed slot out in key order. The top ``cme_top``
decides when a slot closes, merges the four sorted streams at two descriptors
per core cycle, buffers them in a 1,024-word output FIFO and decodes the
command stream. Ports and registers are specified in the Bazaruto-CME
interface and are not repeated here.

Descriptors and calendar
------------------------

The slot of a descriptor is ``ts[31:6]``. Because the timestamp wraps every
4.3 s, no comparison in the design uses raw values:

* slots are compared by their offset from the base, ``(slot - base) mod 2^26``
* group times are compared as signed 32-bit differences from ``base * 64``
* the output key is ``(offset, ts[5:0], port)``

The calendar is a window of ``BUCKETS`` open slots that starts at the base.
Each bank keeps one linked list per bucket. The bucket of a slot is the base
bucket plus the slot offset, reduced by one conditional subtraction, so no
divider is needed and ``BUCKETS`` need not be a power of two.

Drops
^^^^^

A descriptor of an enabled group that leaves the FIFO is counted once at the
top, as accepted, late, early or full:

* late if its offset is 2^25 or more, and always before the first base load
  after a core reset
* early if its offset is ``BUCKETS`` or more but below 2^25
* full if its partition already holds 32 descriptors of its slot, or if no bank
  of the partition has a free entry

The cap of 32 comes from the sorter, the slot buffer halves and the merge
credits, which all hold 32 entries. A 10GbE port starts at most one
minimum-size frame in 67.2 ns, so normal traffic brings at most 25 descriptors
per slot to a partition. Only a faulty group reaches the cap.

Sizing BUCKETS
^^^^^^^^^^^^^^

Each bucket owns one reserved entry per bank as its tail, which leaves
``4 * (256 - BUCKETS)`` entries in a partition. They must hold 25 descriptors
in each open slot and in the slot being drained:

``25 * (BUCKETS + 1) <= 4 * (256 - BUCKETS)``, which gives ``BUCKETS <= 34``

The accepted range starts at 16, so ``BUCKETS`` may be 16 to 34. The plan
started from 32 (825 entries needed against 896). The first synthesis of the
partition (ASAP7 LVT at SS, before scan) gave 26,004 cells at 16 buckets,
27,445 at 24 and 28,749 at 32, so we set 16, the value nearest the planned
26,000 instances. At 16 buckets a partition needs 425 entries and has 960.
A group that sends more than 25 descriptors per slot loses the excess over 32
to the per-slot cap. At 16 buckets a partition then holds at most 17 x 32 =
544 descriptors against 960 entries, so the banks cannot fill. The full-bank
path of the append arbiter is reached only from about 28 buckets.

Closing and lateness tolerance
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sequencer closes the base slot once all enabled groups have reported a
time at least ``guard`` past the end of that slot (the Bazaruto-CME interface,
section Closing slots). Each enabled group must report its time at least every
256 ns. A group then sees no early drops while it is less than the tolerance
ahead of the slowest enabled group:

=================== ======= ================================================
Term                ns      Reason
=================== ======= ================================================
window              +1,024  ``64 * BUCKETS`` at 16 buckets
guard               -128    Reset value of ``guard``
base slot           -64     The base slot may have almost fully elapsed
report interval     -256    Longest time between two reports
report to close     -64     Report to sequencer, close back to partitions
tolerance           512     ``64 * BUCKETS - guard - 64 - 256 - 64``
=================== ======= ================================================

Note that at 16 buckets the tolerance is ``640 - guard``, so a guard above
640 ns leaves none.

Channel partition
-----------------

The intake runs on ``grp_clk`` and everything else on ``core_clk``.

=============== ==============================================================
Unit            Function
=============== ==============================================================
intake          Group bus captured in flops at the pins
async FIFO      8 words of 114 bits, Gray pointers through ``cme_sync``
slot index      One descriptor per core cycle, window check, bucket
append arbiter  One bank per append, rotating per bucket
bank (x4)       ``cme_sram_256x64`` of {descriptor, next}, head and tail
                tables, 256-bit free-entry bitmap
drain walker    Walks the closed slot's lists, one SRAM read per cycle
sorter          32 keys with word indices in flops, one insert per cycle
slot buffer     ``cme_regfile_64x64`` as two ping-pong halves of 32 words
streamer        Each sorted slot and its end token, under 32 credits
=============== ==============================================================

Intake and FIFO. ``grp_ready`` comes from a flop at the pin and is computed a
word ahead, so the FIFO cannot overflow. The core side empties a full word in
two core cycles (400 M words/s) against 312.5 M words/s written.

Slot index. A word is split into its lanes, lane 0 first. Time reports move
down the pipeline with the descriptors and update ``seq_time`` only at the
append stage, so the top cannot see a time ahead of descriptors in flight.

A close from the top passes through the slot-index-to-append pipeline as a
token, in order with the descriptors:

* the token enters at the window check in place of a lane for one cycle
* descriptors ahead of it are checked against the old base, and the base and
  base bucket advance as the token leaves the window check
* at the append stage the token latches the base bucket's four tails, clears
  its per-slot count and starts the walk

Append. An append writes {descriptor, new entry} at the tail and moves the
tail to the new entry, so a single SRAM write completes it. The arbiter
rotates a 2-bit pointer per bucket and skips a full bank and the bank that the
walker reads in that cycle. With all banks full the descriptor is dropped as
full. If the only banks with room are being read, the append waits a cycle.
Each bank keeps its two lowest free entries ready, so the entry offered in a
cycle is not the one granted in the cycle before. A list is empty when head
equals tail.

Drain. The walker reads each bank's list from its head to the latched tail, one
read per cycle for the partition because the sorter takes one insert per cycle.
The next pointer of a read drives the same bank's address in the following
cycle. The walk leaves the head at the latched tail, because slot
``base + BUCKETS`` reuses the bucket and may be appending behind it. Freed
entries go back to the bitmap. Walker reads have priority over appends.

Sort. Each walked descriptor is written straight into the slot buffer, at the
next word of the half that belongs to its slot. Only the 13-bit key
{``ts[5:0]``, ``port``} and the 5-bit word index enter the sorter, an insertion
sort in which every entry compares itself with the new key and shifts by at
most one place. At the slot's end token the order list, the count and the half
pass to the slot buffer in one cycle, and the streamer reads the register file
in that order. The first descriptor of a slot reaches ``mrg_valid`` four
cycles after the walk's end, and slots of 25 follow each other every 27
cycles. The partition holds two slots at a time, one streaming and one being
walked.

Top
---

=============== ==============================================================
Unit            Function
=============== ==============================================================
slot sequencer  Latest time per group, base load, close decision
merge           Four queues of 32 entries, two picks per cycle
output FIFO     1,024 words of 128 bits in four ``cme_sram_256x128``
host port       Registered ``host_*`` outputs behind a skid buffer
command decoder Packets on ``cmd_*``, registers, status records
counters        17 counters of 32 bits fed by the ``cnt_*`` pulses
=============== ==============================================================

Slot sequencer. The minimum over the enabled groups uses signed differences
from the base and may take a few pipelined cycles. A new close waits until
``seq_progress`` of each partition matches the closes issued, so no close is
decided on stale times. The close reaches the four partitions through the same
number of register stages.

Base write. The sequencer raises ``seq_hold`` to all partitions, lets the
appends in flight finish and waits for ``seq_empty`` to come back. Only then
does it test the four ``seq_empty`` flags, and it loads the base or refuses the
write. An earlier test would let a descriptor already past the window check
land under the new base. A write that arrives during the hold joins it, and
one that arrives during the decision waits for the next hold. The base
loaded is the last write, while a refusal reports the first write since the
last code 31 record, which the sequencer keeps in a register of its own.

Merge. Each queue holds a whole slot and its end token, and shows its first two
entries. The first pick is the smallest head. The second is the smallest of the
other three heads and the second entry behind the first pick. The four end
tokens are taken in the cycle of the last picks, so a slot boundary costs no
cycle. The queues are about 7,000 flops, mostly idle, and sit behind clock
gates.

Output FIFO. Words are interleaved over the four SRAMs. A small staging buffer
steers a write around the SRAM being read, and a bypass serves the host while
the FIFO is nearly empty.

Command decoder. Words are captured at the pins, one per cycle. A counter read
sets that counter's pending flag. There are 18 flags, one per counter and one
for a refused base write. Records leave only between slots, one per cycle, code
31 first, with the value at the time of sending, so repeated requests before a
record leaves give one record.

Throughput
----------

======================================= ==================================
Quantity                                Value
======================================= ==================================
Minimum 10GbE frame on the wire         84 bytes, 67.2 ns
100 ports                               1.488 G descriptors/s
Engine at two per core cycle            1.6 G descriptors/s
Needed per core cycle                   1.488 / 0.8 = 1.86
Core cycles per 64 ns slot              51.2
Worst slot, one descriptor per port     100 in 51.2 cycles (1.95/cycle)
Group bus, needed and capacity          390 and 625 M descriptors/s
Output FIFO                             2,048 descriptors, about 20 full
                                        slots or 1.3 us of host stall
======================================= ==================================

A stream delivers one descriptor per cycle. A slot ordered group after group
therefore pops two per cycle only from queues that already hold the slot,
which is why a merge queue holds a whole slot.

One-cycle loops
---------------

Three loops are fixed at one cycle by the architecture and must close without
clock offsets. At SS the budget is 1,210 ps, the period less 40 ps of setup
uncertainty. The SRAM views are typical only, so their 218 ps clock-to-output
and 50 ps setup from the kit's Liberty become 240 and 55 ps with the 10%
derate.

======== ===================================================== ======== ========
Loop     Path                                                  Estimate Margin
======== ===================================================== ======== ========
drain    SRAM clock-to-output, next-pointer mux and wire to    375 ps   835 ps
         the same bank's address, SRAM setup
append   Tail read among ``BUCKETS`` entries, forwarding        700 ps   510 ps
         between two appends to one bucket and bank, bank
         pick, SRAM address and setup
merge    Compare four heads and a second entry, pick two, pop  800 ps   410 ps
======== ===================================================== ======== ========

Other long paths are pipelined in the RTL, at about 20 to 25 gate levels
between flops.

Clocks, resets and modes
------------------------

============================ ======== ============================================
Clock                        Period   Entry
============================ ======== ============================================
``core_clk``                 1.25 ns  Northwest corner of the top, north edge of
                                      each partition
``grp_clk0`` to ``grp_clk3`` 3.2 ns   South edge under its partition (``grp_clk``)
``scan_clk``                 10 ns    Defined on all clock ports in shift mode
============================ ======== ============================================

The group clocks are asynchronous to ``core_clk`` and to each other. The only
crossings are the FIFO pointers and the reset handshake, both through
``cme_sync``.

====== ============================== =========== ===============================
Mode   Clocks                         ``scan_en`` Resets
====== ============================== =========== ===============================
func   ``core_clk``, ``grp_clk0..3``  0           As driven
shift  ``scan_clk``                   1           Held inactive (case analysis)
====== ============================== =========== ===============================

Resets
^^^^^^

Each reset pin goes through a ``cme_reset_sync`` in its domain and is then used
as a synchronous active-high reset, because the ASAP7 scan flop has no
asynchronous reset. The two flops of each reset synchronizer are the only
asynchronous-reset flops in the design.

Either reset of a group pulls ``grp_ready`` low at once, through a reset
synchronizer on ``grp_clk`` that both pins clear. A group reset reaches the
core side only through a synchronizer. An asynchronous reset of the read
pointer while the rest of the core runs can clear some bits and not others,
and the reader then delivers a stale word twice. The handshake runs as
follows:

#. The group reset reaches the core side through a two-flop synchronizer.
#. The read side stops, holds its pointer at 0 and raises its reset flag.
#. The flag reaches the group side through a two-flop synchronizer. The write
   pointer is held until then.
#. The group side clears its write pointer and raises an acknowledge.
#. The acknowledge reaches the core side through a two-flop synchronizer.

A core reset starts at step 2. Release runs back the same way, and
``grp_ready`` rises once both sides are out of reset. We count each crossing
as three edges of the receiving clock, two flops and one for the phase:

=================================== ========== ====== ========
Step                                Clock      Edges  ns
=================================== ========== ====== ========
Group reset to the core side        core_clk   3      3.75
Read side in reset, flag raised     core_clk   1      1.25
Flag to the group side              grp_clk    3      9.60
Write pointer cleared, acknowledge  grp_clk    1      3.20
Acknowledge to the core side        core_clk   3      3.75
Group reset in total                                  21.55
Core reset in total (from step 2)                     17.80
=================================== ========== ====== ========

The minimum length of each reset is 32 ns, ten group cycles. It covers the
longer handshake with 10 ns to spare, so the handshake is complete before a
release is seen. Both clocks must run during a reset.

The top and each partition synchronize ``core_rst_n`` separately, so their
releases can differ by a cycle. This is harmless, because no group word or
command can reach the other level within a few cycles of release.

Scan
^^^^

All flops except those of the reset synchronizers are scan flops, and clock
gates are opened by ``scan_en`` on their ``SE`` pin. No chain mixes clocks.

* A partition has three chains on ``core_clk`` and one on ``grp_clk``.
* The top has four chains on ``core_clk``. The group buses pass through the
  top's buffers to the registered partition pins, so the top has no
  ``grp_clk`` flops.
* ``scan_in`` and ``scan_out`` of the top carry all 20 chains.

The ASAP7 scan flop has only a QN output, so a chain inverts from flop to flop,
and the shift simulation must expect it.

The chains are stitched on the global placement, before timing repair, so
that each link joins neighbours:

* A domain's flops are cut into vertical stripes of equal flop count, one per
  chain. A chain runs south through the west half of its stripe and back
  north through the east half, so both ends lie near the scan pins on the
  north edge.
* The two stages of a ``cme_sync`` are kept together, first stage ahead. No
  chain can then end on a first stage, and the only scan link out of a first
  stage is the functional one.
* The flow writes the order of each chain, which the floorplan check and the
  shift simulation both follow.
* After the clock tree, each chain is reordered leaf by leaf at both levels,
  so that a link joins two flops of one clock leaf wherever it can. The
  leaves follow the chain's old path, and the leaves of the first and last
  flops stay at the ends, next to the scan pins. In the partition this cut
  the links between leaves from 3,620 to 818 (channel-cts-g).

``scan_en`` reaches every scan flop and clock gate, about 5,800 loads in a
partition and 10,800 at the top. It is held constant in both modes, so the
resizer would leave it alone. During global placement it is timed as a core
input with a tree from the resizer, which draws the partition's calendar and
its clock gates towards the north edge, where ``core_clk`` enters. Without
that pull they went to the south band and the partition's tree grew by about
60 ps. That tree is taken apart after placement. The loads are then split by
place into groups of at most 24, each group gets a ``BUFx4f`` or ``BUFx6f`` at
the centre of its loads, and the resizer builds the tree from the port to
those buffers with ``scan_en`` timed again. The same repair runs after the
reorder and on the global routes. Routed slews came out up to 30% above the
estimate (single inverters on long nets in the top's output FIFO read path,
a wide scan enable net in the partition), so both levels repair with 35%
slew margin at both points.

In shift mode one scan clock reaches both trees, so the group-side flops
clock about 115 ps before the core-side synchronizers that they feed. Those
crossings and the chain links get hold buffers in a shift-mode step after the
clock tree. ``scan_en`` is left free in that step, because OpenSTA stops the
clock at a gate whose ``SE`` is held at 1. The own flat and per-level timing
checks hold ``scan_en`` at 1 and read a copy of the kit's sequential Liberty
without the gate arc's ``(ENA) + (!ENA * SE)`` condition, and each counts
the registers that see a clock edge, so that a check that loses the gated
registers fails.

At the top the partitions' ``core_clk`` pins are reached about 290 ps after
their ``grp_clk`` pins in shift mode, so flat timing sees the first stage of
every synchronizer miss hold by up to 240 ps against the other group clock.
With ``scan_en`` high the D input of a scan flop is never selected, so the
flat shift constraints carry a hold false path to those 12 first stages in
each copy. The partition's ``fifo_word`` registers, loaded from the FIFO's
``grp_clk`` words, miss in the same way (up to 151 ps at FF). The scan shift
simulation holds all of these D pins at X (126 in the partition, 504 at the
top) through a whole load and unload, and every chain still unloads what
was loaded; the flat shift constraints are locked, though, and carry the
false path to the first stages only, so the ``fifo_word`` misses stay open
in signoff/pending.

Clock plan
----------

``core_clk`` insertion is limited to 600 ps at any sink through both levels,
with at most 100 ps of skew apart from scheduled offsets. We budget it as
follows at SS:

================================================ ========
Item                                             Budget
================================================ ========
Port to a partition clock pin                    250 ps
Partition clock pin to its sinks                 300 ps
Margin                                           50 ps
Spread between the four partition pins           40 ps
Skew inside the partition                        60 ps
================================================ ========

The pin of partition 3 is about 370 um from the northwest root, about 190 ps at
SS, which leaves room to bring the nearer pins to the same arrival. The
partition is one hardened block, so its internal tree is the same in all
copies and the spread between copies comes only from the top. The sinks of the
top, the output FIFO SRAMs included, are balanced to the partition sinks at
450 to 550 ps rather than to the root, which makes most of the top tree a
delay. At both levels the SRAM clock pins hang on the register tree, not on a
separate macro tree, so their hold needs stay at the 50 ps of the kit.

Scheduled offsets of up to 150 ps either way are added after the tree by
buffers on named leaf nets:

* An offset is allowed only where the flat insertion of the sink stays within
  600 ps with it. A partition sink is checked in partition 3, its farthest
  copy, so a late offset inside the partition is about 50 to 100 ps at most.
* An early offset is made by building the rest of the tree later, and costs the
  same budget.
* Port registers carry no offset, because sign-off holds their clock arrival
  near the mean.
* The three one-cycle loops meet timing without offsets.
* The skew schedule lists each offset with the path it serves and the hold it
  costs at FF.

Top clock tree
^^^^^^^^^^^^^^

The tree builder alone does not serve the top. Given the port, it put the 128
merge-queue clock gates and the four partitions on one macro tree, and it laid
an H-tree over the whole die, most of which is partitions. The top's flops
then spread from 351 to 818 ps. The top's ``core_clk`` tree is therefore built
in two parts:

* A buffered binary trunk (``BUFx16f`` every 150 um or less) runs from the
  root at the northwest corner east along the north edge, down to the middle
  of the partition row, 8 um above the partitions' clock pins. It splits
  there, then at the middle of each pair, and ends in one point over each
  partition's clock pin, so that the four pins see the same wire and the same
  five stages. Clock nets that reach no register route on M6 and M7 (about
  12 ohm/um), where the trunk had run on M4 (20 ohm/um).
* Each point drives its partition's pin and one tap in the strip above.
  A fifth tap serves the output FIFO's band. Its branch starts with its own
  buffer at the first pair's point, so its wire is no load on that pair.
  Every sink of the top moves to the tap over it, and the tree builder builds
  a local tree under each tap and each clock gate, with at most 20 flops on a
  leaf.

Afterwards each branch under a tap is delayed, by buffers ahead of it, until
its mean arrival at SS is within 15 ps of the latest group. The partitions'
group is their pin arrival plus the mean of the minimum and maximum clock tree
paths of the partition's SS view. The tree builder balances a tap's clock
gates against its plain registers only coarsely, so the two are separate
groups. On the placed top (run top-cts-e3, placement parasitics) the pins
arrived at 287 to 299 ps, the partitions' registers at about 531 to 594 ps
and the top's registers at 533 to 598 ps. That was 67 ps of flat skew, but
the slowest sinks came within a few picoseconds of the 600 ps limit, because
the trunk to the pins took about 290 ps against its 250 ps budget. The
present trunk (top-cts-g4) brings the pins about 45 ps earlier on global
routes.

``grp_clk`` insertion is limited to 350 ps with 80 ps of skew. Its sinks sit in
the south band of the partition, next to the pin. We give 100 ps to the top,
from the port to the partition pin, and 250 ps to the partition.

Timing budgets
--------------

====== ================== =============================== =====================
Check  Corner             Derates                         Uncertainty
====== ================== =============================== =====================
Setup  SS, 0.63 V, 100 C  5% OCV early and late, 10% on   40 ps core, 100 ps
                          SRAMs                           grp and scan
Hold   SS and FF          The same                        10 ps
====== ================== =============================== =====================

Top ports are budgeted against the mean clock arrival, driven by
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF:

================================= ========= ========== ============
Port                              Delay     Clock      Left inside
================================= ========= ========== ============
``grpN_valid``, ``grpN_data`` in  1.4 ns    grp_clkN   1.7 ns
``grpN_ready`` out                1.3 ns    grp_clkN   1.8 ns
``host_valid``, ``host_data`` out 0.6 ns    core_clk   0.61 ns
``host_ready``, ``cmd_*`` in      0.5 ns    core_clk   0.71 ns
``scan_*`` in and out (shift)     4 ns      scan_clk   5.9 ns
================================= ========= ========== ============

Partition ports other than clocks and resets have a flop next to the pin, and
the top registers the other end as well. A core path across the boundary is a
flop, a wire to the partition pin, a wire across the top and a flop. Its
1,210 ps are shared out as follows:

* Partition outputs get an output delay of 600 ps for the top wire and the top
  flop setup, which leaves 610 ps for clock-to-Q and the wire to the pin.
* Partition inputs get an input delay of 600 ps for the top clock-to-Q and
  wire, which leaves 610 ps for the wire from the pin and setup.

The top places these flops in the strip just above each partition. The real
paths are a few hundred ps, so the flat timing has room for the clock skew
between the two ends.

The group bus crosses the south strip of the top, for which we allow 100 ps,
because the partitions' south edges lie within 12 um of the strip's port
buffers. The partition then gets an input delay of 1.5 ns on ``grp_valid`` and
``grp_data`` and an output delay of 1.4 ns on ``grp_ready``, which leaves 1.6
and 1.7 ns of the 3.1 ns inside.

Floorplan
---------

These are first estimates, to be redone from the first synthesis. Utilization
counts standard cells and macros over the core area, as the OpenROAD floorplan
and sign-off count it, and is measured at the first placement.

================================================= ===============
Partition                                         Estimate
================================================= ===============
Instances                                         about 26,000
Standard cells after scan                         3,800 um2
SRAMs, 4 x (16.72 x 42 um) and 8.36 x 28 um        3,043 um2
Core area at 52%, (3,800 + 3,043) / 0.52          13,160 um2
Outline at 1:2                                    81 x 162 um
Signal pins on the north and south edges          140 and 117
================================================= ===============

* The intake, FIFO, slot index and append arbiter are placed in a band along
  the south edge, where the group bus enters.
* Banks 0 and 1 stand on the west edge and banks 2 and 3 on the east edge,
  84 um of SRAM on each side. The SRAM pins are on one side of the macro
  (M4), so the west banks are mirrored (MY) to face the centre channel, which
  holds the tables, bitmaps and walkers.
* The sorter, slot buffer and streamer are placed in a band along the north
  edge, next to the ``seq_``, ``mrg_``, ``cfg_``, ``cnt_`` and scan pins and
  ``core_clk``.

The top is about 410 x 200 um:

* The four partitions stand in a row along the south edge, 0 to 3 from west to
  east, with 12 um channels (360 um).
* The output FIFO stands as a 2 x 2 block of ``fakeram_256x128`` (16.72 x 84 um
  each) in a band of about 38 um on the west edge, pins facing east, with a
  12 um channel to partition 0 (410 um in all).
* A strip of about 10 um under the partitions holds the group port buffers, and
  a strip of about 28 um above them holds the merge, sequencer and decoder,
  with the merge centred (200 um in all).
* ``core_clk`` enters at the northwest corner. The host and command ports use
  the north edge over the FIFO band.

The logic of the top (about 16,000 instances, plus the 4,000 flops of the deep
merge queues) comes to about 3,000 um2 of cells, which fills the upper strip to
about 30%.

The first placements replaced these estimates (runs channel-place-b16b and
top-place-b16b of the run table):

=========================== ====================== =========================
Figure                      Partition              Top
=========================== ====================== =========================
Cells placed, and taps      28,330 and 2,048       46,088 and 8,023
Standard-cell area          4,458 um2              7,562 um2
Die                         86.94 x 171.72 um      441.18 x 216.54 um
Utilization                 52.2%                  77.5% (partitions counted)
=========================== ====================== =========================

Both levels are larger than planned. The partition carries 16 buckets and
the scan flops, and the top carries the four whole-slot merge queues (7,300
flops) and their pick logic.

Routing and power
^^^^^^^^^^^^^^^^^

* Partitions route on M1 to M6 and the top on M1 to M7. The SRAMs obstruct M1
  to M4 only.
* The partition grid has M1 and M2 rails and M5 and M6 straps, with M5 passing
  over the SRAMs to reach their M4 supply pins. Its supply pins are the M6
  straps.
* The top grid is a mesh on M8 and M9, joined through M7 to the M6 straps of
  the partitions and to the rails of the top logic.
* Static IR drop is at most 3% per rail, split as 1% inside a partition and 2%
  at the top (7 and 14 mV at 0.7 V). The partition is estimated at 3 to 4 mV.
  The feed points of the top model the chip grid and are written in its
  sign-off configuration.
* For IR, a ``fakeram_256x64`` counts 1.0 mW, a ``fakeregfile_64x64`` 0.6 mW
  and a ``fakeram_256x128`` 1.8 mW, which is 4.6 mW of macros per partition
  and 7.2 mW at the top. The top analysis takes the power of each partition
  from that partition's sign-off run.

Cell limits
^^^^^^^^^^^

* Hold buffers stay under 8% of standard-cell area in a partition (about
  300 um2) and 10% at the top. Each SRAM input needs 50 ps of hold at every
  corner. At five small buffers per input, the 370 SRAM inputs of a partition
  would take about 140 um2, and the 550 of the top most of its allowance. An
  SRAM clock that arrives after its flops adds to this, hence the clock plan
  above.
* SLVT cells are at most 25% of cells. LVT is not limited.

Verification
------------

A reference model in Python (standard library only) follows the Bazaruto-CME
interface. For a stimulus of group streams and commands it gives the expected
host stream, with the freedom of equal keys, and the drop counts. A generator
writes directed cases and their expected results to ``tests/cases``.

The self-checking testbench drives ``cme_top`` through its ports only and is
written from the specification, not from the RTL. In all tests its scoreboard
gives each descriptor a unique handle, expects it once and in ascending key
order, and at the end flushes the slots and reads all 17 counters. Per group,
late, early, full and accepted must add up to the descriptors sent while
enabled, and accepted must equal delivered.

================================ ==========================================================
Run                              Purpose
================================ ==========================================================
``+test=workload``               One descriptor per port per slot for at least 100 slots,
                                 each slot ordered by group with a rotating leader. Prints
                                 ``FIGURE descriptors_per_cycle`` (at least 1.86) and gives
                                 the activity for power
``+test=random +seed=1``         Random traffic with some host backpressure
``+test=backpressure +seed=2``   Long host stalls that fill the output FIFO
``+test=drops``                  Late, early and full drops and the cap of 32
``+test=lag``                    One group lagging by nearly the tolerance, appends to
                                 ``base + BUCKETS`` during walks
``+test=wrap``                   Traffic across the 2^32 ns wrap
``+test=commands``               All opcodes, orphan payloads, abandoned packets, repeated
                                 counter reads, base writes accepted, refused and in traffic
``+test=merge_appends``          The merge case of two entries per queue, back-to-back
                                 appends to one bank and bucket
``+test=resets +seed=3``         Each reset alone and together at 32 ns, swept over the
                                 clock phases, and an access in the first cycle after each
``+test=close_race``             A late descriptor within a cycle or two of a close
``+test=cases``                  The directed cases of the model, compared exactly
``+test=bank_stress``            Every bucket filled to the cap, then rounds of closes and
                                 refills that scatter the banks' free entries
================================ ==========================================================

The partition has its own testbench, ``cme_channel_tb``, which is the
design testbench of ``cme_channel`` and the only one that binds for it at a
release. It drives one ``cme_channel`` through its own pins, in place of the
top's sequencer and merge. It loads bases under ``seq_hold``, closes slots by
the ``seq_progress`` rule and returns credits. It checks the ``seq_empty``
rules of the Bazaruto-CME interface (section Sequencer interface), the key
order and end token of every slot, the credit count and one event per
descriptor, and it fails when ``seq_empty`` is read high under ``seq_hold``
while an open slot still holds an accepted descriptor. The top's testbench
runs on the partition as well, as a further testbench for coverage and
mutants.

================================ ==========================================================
Run                              Purpose
================================ ==========================================================
``+test=workload``               25 descriptors per slot at the line rate of 25 ports,
                                 offered two per group cycle, with closes 128 ns after
                                 each slot and credits back within two cycles. Measures
                                 150 slots with no drop, prints
                                 ``FIGURE descriptors_per_cycle`` (about 0.49 at line rate).
                                 Its measured window gives the activity for power
``+seed=1`` to ``+seed=3``       Random traffic and holds, two base loads, descriptors at
                                 the window's edges and past the cap of 32, credit stalls
``+test=banks +seed=4`` and      Every slot filled in interleaved order, past the cap in
``+test=banks +seed=5``          the first round, then closed with the stream compared
                                 entry by entry with the order predicted from the banks.
                                 Then rounds of closes and refills that overlap
================================ ==========================================================

The runs take under a second each. For the order of equal keys the banks run
relies on the partition's own choice of banks (each bucket appends to banks 0
to 3 in turn, and a walk reads the banks in that order), which the top's
testbench must not rely on.

Sign-off
--------

The installed ``signoff`` command judges both levels, ``cme_channel`` and
``cme_top``, against the locked limits. It covers the testbench on RTL and
netlists, coverage and mutants, equivalence, clock-domain crossings, timing in
both modes at SS and FF with extracted parasitics, port budgets, electrical
limits, layout, the power grid, IR drop, DRC and LVS.

Scripts of the project cover the rest:

* flat timing, and clock insertion, skew and slew against the skew schedule,
  through the hierarchy at each corner
* hold-buffer area, SLVT share and utilization per level
* a scan shift simulation through all chains
* a four-state simulation (Icarus) in which no control output is unknown after
  reset

CI runs the lock, design and bench checks of ``signoff``, its early check on
each level, and the flow through global placement of the partition, with a
script that holds the placed partition to the floorplan and scan targets. The
full sign-off runs outside CI. Each miss stays on the pending list with its
figure until it passes.

RTL freeze
----------

The RTL is frozen at commit ``c8e22ff``, the last commit that changed
``rtl/``. The first runs through the clock tree, routing and sign-off called
for no RTL change. From here an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI.

The die sizes that the 52% utilization sets on the frozen netlist are:

============ ====================== ====================== ====================
Level        Die                    Core                   Utilization
============ ====================== ====================== ====================
Partition    86.94 x 171.72 um      84.78 x 169.56 um      52.2% at placement
Top          441.18 x 216.54 um     439.02 x 214.38 um     77.5%, partitions
                                                           counted
============ ====================== ====================== ====================

Speed grade 850 MHz
-------------------

The second speed grade runs ``core_clk`` at 1.176 ns with the same RTL,
SRAMs, outline, floorplan, partitions, port names and every other target in
ns. Its sign-off configurations are ``cme_channel_850`` and ``cme_top_850``;
``make GRADE=850`` builds it into ``build/850``, and ``make`` alone still
builds the 800 MHz grade. Both come from the same commit.

Budgets at the grade
^^^^^^^^^^^^^^^^^^^^

At SS a core path has 1,136 ps, the period less 40 ps of setup uncertainty,
74 ps less than at 800 MHz. The port budgets stay in ns, so the partition's
core-clock ports keep their 600 ps outside, and the share inside the
partition, from the pin to its flop or from the flop to the pin, falls from
610 to 536 ps. The host port keeps 0.6 ns outside and leaves 0.536 ns inside.
The bounds that stand for one core period, the ``set_max_delay`` on the
resets and on the crossings between ``grp_clk`` and ``core_clk``, are the
grade's period: the SDC reads it from ``CLOCK_PERIOD_PS``, which the sign-off
configurations and the flow set. The one-cycle loops keep their estimates
and lose 74 ps of margin each: drain 761, append 436 and merge 336 ps on the
estimates above.

Bench runs
^^^^^^^^^^

The benches are the release 1.1 benches. The top's workload offers 100
descriptors per 64 ns slot and checks at least 1.86 descriptors a cycle,
which at 1.176 ns would be only 1.84 offered. Its workload run therefore
stays at 1.25 ns, where the cycle-based RTL behaves as at either grade, and
measures the capacity per cycle against 1.86; at 850 MHz the line rate needs
1.75 a cycle. The partition's runs and the top's other runs take the grade's
period, so the partition's power is at 850 MHz. The top's switching power at
850 MHz is its workload's scaled by 1.25 / 1.176, and is marked an estimate.

Order of fixes
^^^^^^^^^^^^^^

Each class of failing paths is fixed at its cause, in this order:

1. The three one-cycle loops, the merge head paths from ``odd_index`` to
   ``head`` among them, close without offsets, by Vt swap, sizing and
   placement.
2. Other paths whose neighbouring stages have room take a scheduled offset
   first, since SLVT costs leakage. The reach of an offset is the room under
   600 ps at its sinks, in partition 3 for a partition sink, and the slack of
   the stage that it takes from; not the 150 ps cap. An early offset is made
   by delaying the rest of the tree and needs that room at every other sink,
   so the flow makes late offsets only.
3. Then Vt swap, sizing and placement, as the timing repair does them.
4. If a class needs more than an offset's reach, a lower tree that frees
   room is the fix; an RTL change needs a reason from the grade's path
   report, and then both grades are signed off on it.

A late offset costs hold on the paths into its sinks, in both modes, since
the same tree carries ``scan_clk``. Each offset is listed in the grade's skew
schedule (doc/skew_schedule_850.rst) with its sinks, the path it serves, its
setup gain at SS and its hold cost at SS and FF in both modes, with the hold
buffers it took and the level's hold-buffer share.

The offsets are made by a scripted step of the clock tree stage, after the
tree and its balancing buffers and ahead of the timing repair, at the level
that owns the sinks (flow/scripts/clock_offsets.tcl). The grade's settings
list them, and the project's clock check reads the schedule, takes exactly
the listed offsets out of the skew and fails on a sink behind an offset
buffer that the schedule does not list.

Classes and fixes
^^^^^^^^^^^^^^^^^

The estimate timed release 1.1's routed databases (the partition of
channel-rep-a and the top on it, both from 514c933; runs/grade_850.rst,
section Estimate) at 1.176 ns with ``make grade-estimate``. Hold and shift
mode lose nothing at the grade: every hold check and every shift-mode check
of both levels passes with release 1.1's margins. Setup at SS fails as
follows (count of endpoints, worst slack; launch and capture are the clock
arrivals at the path's two registers):

=============================== ============== ============================= ===============================
Class                           Estimate       Cause                         Fix and figure to reach
=============================== ============== ============================= ===============================
Partition: bank free list       169, -35.4 ps  ``free_map`` clocked 47 ps    Late offset of +35 ps at all
(``group_any``, ``first_group``                before ``group_any`` (280.8   1,024 ``free_map`` registers of
to ``free_map``)                               against 327.6 ps), and 15     each partition; the paths out
                                               logic levels                  of them keep 283.5 ps. Then
                                                                             sizing: setup >= +10 ps
Top: merge loop (heads, pick,   94, -65.5 ps   Loop path at 1.25 ns +7.8 ps  No offset (a loop). Vt swap
pop; ``odd_index`` and                         and 74 ps less now            and sizing by the repair at the
``third_pointer`` to ``head``,                                               grade: setup >= 0 with the
``beats``)                                                                   flow's 5 ps margin
Top: merge output (queue to     16, -46.8 ps   ``merge_data`` clocked 176 ps Late offset of +45 ps at the
``merge_data``)                                before the queue registers    114 ``merge_data`` registers;
                                               (470.9 against 646.9 ps)      the paths out of them keep
                                                                             712.8 ps. Then sizing:
                                                                             setup >= 0
Top: orphan counter             8, -30.8 ps    ``count[16]`` clocked 98 ps   Late offset of +35 ps at the
(``orphan_payload`` to                         before the launch             32 ``count[16]`` registers;
``count[16]``)                                                               the paths out keep 854.5 ps.
                                                                             Then sizing: setup >= 0
Top: sequencer                  2, -22.9 ps    Logic depth                   Sizing
(``write_pending`` to ``base``)
Port in: ``host_ready``         17, -25.1 ps   0.5 ns outside leaves 536 ps  No offset (port registers).
                                               inside                        Sizing and placement; the
                                                                             flow times the budget 40 ps
                                                                             tighter
Port in: ``scan_in`` to a       2, -21.1 ps    300 um of wire from the       The chains' scan ports over
partition (function mode)                      scan ports over partition 0   their partition (G4); no
                                               to partitions 2 and 3         exception
=============================== ============== ============================= ===============================

The first grade runs took the partition's offset and the scan port
placement, and left the top's classes to the repair at the grade, to see how
far sizing and Vt swap reach before any top offset is chosen. The merge loop
came out 0.96 ps short after the ECO's sizing; a Vt-swap stage on the routed
database (R to L to SL on the paths under 3 ps, same footprints and pins, so
nothing moves or is routed again) closes it, as the loop rule allows. The
merge output and the orphan counter then took their late offsets, as the
order of fixes asks, ahead of the sizing that had met them. Their results
are in runs/grade_850.rst, section Runs.

The same stage raises thin hold the other way: on a path under 5 ps of hold
slack on the routed wires, the next slower Vt of its cells, the launching
register first, as long as the worst setup does not fall. The partition's
register file write data, which the ECO's hold repair meets only on the
estimated wires of nets that it routes again, is held so.

At the top a slew stage follows (``flow/scripts/eco_slew.tcl``). The ECO
judges clock slew against 75 ps at SS and data slew on global-route wires,
and sign-off judges clock-pin slew at TT against 60 ps and data slew on the
extracted wires, where a long leaf wire or a wide net behind a route-stage
buffer can pass the first and fail the second. The stage reads the
extracted wires at SS, FF and TT; a leaf whose worst register clock pin
reads over 56 ps at TT (clock gates, SRAMs and partitions aside, since a
buffer ahead of them would move every sink behind them) takes the first stronger driver that brings it
under, or, where no size does, its far sinks move to a new BUFx6f at their
centre. A data net of one or two sinks whose driver is already a BUFx12 or
larger, and whose sink reads over 304 ps (the limit less 5%) at any corner,
gets its slew from the wire in the same way, and a BUFx6f halfway between
the driver and the sinks takes them. Data slew and capacitance are then
repaired with 5% margin, setup and hold after them, and the changed nets
are routed again. The resizer estimates the nets that it makes without
wires when the wires come from an extraction, which is why the long wires
are not left to it: it put a BUFx2 beside such a driver and left it the
whole wire. The three scenes are each defined once, since a second
definition under a name in use adds a scene rather than replacing it. The
partition needs no such stage: its release layout meets both limits.

Functional ECO: guard limit
---------------------------

From release 1.4 the guard in use never exceeds ``G_MAX = 64 * BUCKETS - 448``
ns, 576 ns at 16 buckets. With the tolerance of section Closing and lateness
tolerance, ``64 * BUCKETS - guard - 384`` ns, that keeps one slot (64 ns) of
tolerance. A ``SET_GUARD`` above ``G_MAX`` acts as ``G_MAX``, and values at or
below it, and the reset value of 128 ns, act as before. Before the limit a
guard of 640 ns or more left no tolerance, so one mistyped command could drop
every descriptor of a group ahead of the slowest as early, with no counter
to say why. No port, register width, opcode or counter changes.

The change is made as a functional ECO on the signed-off tops of both speed
grades, so release 1.3's RTL, bench, constraints and stage scripts stay as
they are, and make still rebuilds its databases. The RTL and test changes are
patches in ``eco/``, which ``make eco-src`` applies to a copy of the sources in
``build/eco/src``.

RTL change
^^^^^^^^^^

The limit is combinational, with no new register, so the scan chains, clock
gates and clock tree stay as released. The decoder's ``word`` register feeds
``guard`` through a compare with ``G_MAX`` and a select, qualified by the
``SET_GUARD`` opcode as before. The ``cmd_data`` pin path into ``word`` stays
as released, because ``word`` also loads ``enable``, ``mask``, the base and the
counter index. The other candidate was ``guard`` to the sequencer's
``threshold`` register. On the released databases both have far more room
than the compare needs:

============================= ========== ========== ========== ==========
Worst path                    Setup 800  Hold 800   Setup 850  Hold 850
============================= ========== ========== ========== ==========
``word`` to ``guard``         +484.1 ps  +62.5 ps   +486.5 ps  +92.6 ps
``guard`` to ``threshold``    +906.9 ps  +23.3 ps   +900.7 ps  +22.3 ps
============================= ========== ========== ========== ==========

Setup is at SS and hold the worse of SS and FF, on release 1.3's routed tops
and their extracted wires. We take ``word`` to ``guard``: the compare costs
about three gates, its cone is the smaller (the guard's ten registers and
their decode, against the threshold's adder), and its hold room leaves the
new gates no hold buffer to need, where ``guard`` to ``threshold`` already
holds by a hold buffer. The partition's RTL
stays byte for byte as signed off, so the top carries its own ``BUCKETS``
parameter for ``G_MAX``, and the patched bench checks at time zero that it
equals every partition's.

ECO stages
^^^^^^^^^^

The ECO starts from release 1.3's top database of each grade and runs these
stages, each saving a database in ``build/cme_top_eco`` (``build/850/...``):

#. ``synth``: the patched RTL through the released synthesis script.
#. ``patch``: eco/eco_cones.py simulates the start's and the patched
   netlists on random patterns at every register, macro and port, and lists
   the register inputs whose functions differ. Their cones are copied from
   the patched netlist into the start's database with new names, the
   registers' inputs are moved to them, and start gates that no longer reach
   a load are removed.
#. ``place``: each new cell is legalized into free sites near the mean of
   the cells on its nets, with every start cell locked.
#. Repair, route and check (eco/round.sh): repair by Vt swap and
   footprint-keeping sizing of any cell and new buffers in free sites; an
   incremental global route of the changed and touched nets, antenna repair
   with start cells locked, and a detailed route; then extraction in a
   session of its own and a timing check in both modes. A repair at the
   check sends the round through route and antenna repair again, up to
   three times.
#. ``finish``: the start's fillers go back under their names wherever no new
   cell covers them, the gaps get new fillers, and the final database, DEF,
   netlist, SPEF and GDS are written.

The ECO's sign-off configurations ``cme_top_eco`` and ``cme_top_850_eco``
include the grade's locked limits and hold the ECO'd top to the start with a
``[frozen]`` table (ports, pins, pin order, outline, clock tree and
placement). Their own goals bound the cells added and the nets routed again.

From release 2.0 the guard limit is in the RTL, and the bench, model and
directed cases are the patched ones. The guard-limit patches and the
configurations ``cme_top_eco`` and ``cme_top_850_eco`` are gone, and release
1.4 builds from its own commit, 0ef8b60. The ECO stages and ``make eco-src``
stay for a later ECO, which brings its own patches in ``eco/`` and its own
configurations.

Base revision 2.0: spare cells
------------------------------

Release 1.4 put the guard limit into both tops as a functional ECO. The
released layouts held no spare cells, so that change moved base layers, and
its start could not be rebuilt from committed files: a fresh rebuild of
release 1.3 at 800 MHz differed by six bytes of partition placement and
0.3 ps of setup. Release 2.0 is the next revision of the base layers. It
holds the guard limit in the RTL, carries spare cells at both levels, and is
rebuilt from its commit.

Spare cells
^^^^^^^^^^^

A cluster holds about 20 cells of the level's main Vt: two-input NAND and NOR
gates, inverters, AOI22, OAI22, XOR2, a buffer, two flops of the level's scan
flop type, and a tie-high and a tie-low cell of its own. The flow counts the
Vt and the scan flop type from the netlist at placement. The clusters stand
on a square grid over the core, one in every grid cell that has standard-cell
rows, and the pitch is set so that every logic cell lies within 30 um of a
cluster: a pitch ``p`` leaves at most ``p / sqrt(2)`` from a cell to the
centre of its grid cell, so ``p`` is at most 42 um, and we keep some margin
for the cluster's own spread. The spares then come to 1% to 2% of the
level's standard cells. In the partition the grid covers the centre channel
and the bands between the SRAM columns; at the top it covers the logic strip,
the port-buffer strip, the channels between partitions and the FIFO band.

- A cluster stands at the mean place of its grid cell's logic after global
  placement, or at the centre of the cell's rows where the placer left them
  empty. Its cells go into the nearest free sites and are fixed.
- A spare gate has every input tied (NAND, NOR, INV, AOI22 and OAI22 high,
  XOR2 and the buffer low, so every output rests low) and its output open.
  The gates, tie cells and tie nets are ``dont_touch``.
- A spare flop is an ordinary sink and scan cell. A grid cell that holds no
  scan flop (the top's port-buffer strip and channels) gets a cluster of
  gates only, because the top's clock trunk has no tap there, and a spare
  flop under partition 3 stopped the tree stage. A spare flop's clock pin
  is on the clock port that most scan flops of its grid cell use (``core_clk``, or the
  group's ``grp_clk`` in the partition's intake band), SE is on ``scan_en``,
  and only D is tied low. The spares are made before the scan stitch, so
  the stitch, the tree, the constraint checks and the floorplan check treat
  the flops as they treat the rest. A metal-only ECO that uses one changes
  only its D and Q nets. The flops are not ``dont_touch``, because such a
  flop stops the tree builder (ODB-0370).
- Repair, hold fixing, scan reordering, the ECO stage, the Vt swap and fill
  never move, size or remove a spare.

``make spare-check`` holds each level's final database to this: the count by
type and the share of standard cells, the largest distance from a logic cell
to its nearest cluster, tied inputs and open outputs, clocked, chained and
tied flops, and every spare of the placement stage in place by name, cell
and location. The hand-off lists every spare with its cell, place and, for
flops, its clock.

Rebuilt from the commit
^^^^^^^^^^^^^^^^^^^^^^^

The placement stage's result follows the size of the process's environment
and its working directory, not only its inputs (record Speed grade 850 MHz,
section Repeatability), so every tool stage runs through flow/scripts/stage.sh,
with a listed environment and from one fixed working directory, in a private
mount namespace that binds the checkout there. Two clones at paths of
different lengths must rebuild every stage byte for byte at one thread count
before the claim is made.

The heavy stages (the routes, the ECO stages and the top's sign-off runs)
take a weight from a shared count of memory slots, sized from each stage's
measured peak, so that both grades built side by side stay within the
machine's memory. A make run that stops is continued by the same command in
the same build.

Closure
^^^^^^^

Both grades close on the same locked limits, budgets, offsets and own checks
as release 1.3. The skew schedules are measured again on the new trees.

The spare cells are there for a metal-only ECO, which would map a changed
cone onto the spare cell types, bind it to the nearest free spares and
route only the patch's nets. That stage is not built. Release 2.2's ECO
(section Functional ECO: refusal race) changes base layers with the release
1.4 stages.

Functional ECO: refusal race
----------------------------

Release 2.2 puts the mended code-31 flag logic of ``cme_counters``
(Bazaruto-CME interface, section Status records) into release 2.1's routed
tops of both grades as a functional ECO, with release 2.1's partitions
unchanged. A base write refused in the cycle in which the pending code-31
record leaves now sets the flag again and loads ``refused_base``, so it gets
a record of its own in the same batch.

Start and sources
^^^^^^^^^^^^^^^^^

The RTL in ``rtl/`` is the mended one, so the ECO synthesizes it as it is,
and its start is release 2.1's top build folder (layout at ``d298ae6``),
which ``make top-gds`` at release 2.1's commit builds, moved to
``build/cme_top_start``. Make never rebuilds the start; each file that the
ECO reads from it has a rule that only fails when the file is missing.

Cones
^^^^^

``eco/eco_cones.py`` compares the cones of every register input and output
port between the start's synthesis and the new one on 65,536 random
patterns, a quarter of them with each leaf biased to 1/2, 7/8, 1/8 and
15/16, because the change shows only while a code-31 record leaves, which
needs five code bits at 1. A changed cone is cut at every net whose
patterns equal those of a start gate still in the routed netlist, so the
patch copies only the logic that the start lacks. ``record_valid`` loads
``base_pending_next | (|count_pending_next)``, which changed only while a
code-31 record leaves, a refusal arrives and no counter is pending, so no
pattern shows it: ``eco/force_ends.txt`` lists its D pin as changed, and a
listed end's cone is copied whole, since a start net with the same patterns
may be the old logic. Yosys leaves two registers unnamed, numbered like
gates; they are paired by their order in the netlists, and the patch
renames the start's to the new synthesis's names. Sign-off's ``equiv`` and
``rtl`` checks prove the result.

Placement, repair and route
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A new cell starts at the mean place of the changed registers that it
reaches and is legalized with every start cell locked. The repair before
the first route buffers the new cells' far inputs on placement estimates
with a 20% slew margin, then repairs hold in shift mode. Each route is
extracted in a session of its own and checked in both modes, with setup
and hold repair inside an incremental global route, and a round ends when a
check changes nothing. Placement's estimate crosses a partition where the
routed wire goes round its edge, up to twice as long, so a load pin still
over its slew limit after a route gets buffers along the routed wire, one
each 100 um of it. A setup repair that stops on a net whose global route
reaches only some of its pins (RSZ-0074) runs again without buffering, and
every addition or resize is legalized with the start cells locked.

Flat shift-mode hold at the top's ports
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The own flat timing check in shift mode times the top's output ports
against the flat design's mean scan_clk arrival, which lies later than the
top's own, and at 850 MHz 17 ports of release 2.1 missed hold there by up
to 17.3 ps while the top's sign-off passed them. ``make eco-port-hold-list``
lists, from the start's sign-off runs, each output port under 10 ps of flat
slack at FF. The first shift-mode repair sets each listed port's hold
target to its arrival in the top's view less its flat slack plus 10 ps,
which is the delay that the flat check needs, and every later check keeps
those targets. At 800 MHz no port is listed.
