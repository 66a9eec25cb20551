Bazaruto-CME interface
======================

Bazaruto-CME takes packet descriptors from four MAC groups of 25 ports each and
delivers them to the host DMA engine as one stream, ordered by time. This note
gives what is seen at the ports of both levels (``cme_top`` and its partition
``cme_channel``) and at the configuration registers, closely enough to write a
testbench from it. The units, the floorplan and the budgets are in the
Bazaruto-CME plan.

Descriptors
-----------

A descriptor is 56 bits wide.

=========== ============ ==================================================
Bits        Field        Meaning
=========== ============ ==================================================
[55:24]     ``ts``       Timestamp in ns, wraps every 2^32 ns
[23:17]     ``port``     Capture port 0 to 99; 126 and 127 are reserved
[16:0]      ``handle``   Opaque to the engine, carried unchanged
=========== ============ ==================================================

* Port 127 marks a time report. Its ``ts`` is the group's current time. It
  travels in order with the group's descriptors and is never stored or
  delivered.
* Port 126 marks a status record, which the top inserts in the host stream.
  A group must not send port 126. If it does, the descriptor is carried like
  any other.
* Every other port number is carried unchanged.

Calendar
--------

Time is cut into slots of 64 ns, so the slot of a descriptor is
``ts[31:6]``. The calendar is the window of ``BUCKETS`` open slots that starts
at the base, the oldest open slot. ``BUCKETS`` is a parameter of the partition
(16 in this design, allowed 16 to 34). Because the timestamp wraps, every comparison
is made relative to the base:

* the slot offset of a descriptor is ``rel = (ts[31:6] - base) mod 2^26``;
* a descriptor with ``rel < BUCKETS`` is accepted;
* a descriptor with ``rel >= 2^25`` is late, and one with
  ``BUCKETS <= rel < 2^25`` is early;
* group times are compared as signed 32-bit differences from the start of the
  base slot, ``base * 64``.

Late and early descriptors are dropped and counted. A descriptor is also
dropped and counted as full when its partition already holds 32 descriptors of
its slot, or when every bank of its partition is full. Until the base has been
loaded after a core reset, every descriptor is late.

With 16 buckets a partition holds at most 544 descriptors (the open slots and
the slot being walked, 32 each) in 960 bank entries, and each bucket spreads
its appends over the four banks in turn. The banks therefore never fill, and
full drops come from the cap of 32 alone.

The host stream is ordered by the key ``(rel, ts[5:0], port)``, ascending,
where ``rel`` is taken against the base at the time the slot was open.
Descriptors with equal keys may leave in either order. Their order depends on
the banks in which the partition stored them, which is not specified, so a
testbench must accept both orders. Status records are not ordered by key.
They leave between slots.

Closing slots
^^^^^^^^^^^^^

The slot sequencer in the top keeps the time of each group's last report,
which a report that goes back moves back.
Let ``d`` be the smallest signed difference ``time - base * 64`` over the
enabled groups that have reported since the core reset. The base slot is
closed once ``d >= 64 + guard``, that is, once every enabled group's reported
time is past the end of the base slot by at least the guard. The close moves
the base by one slot. At most one close is in progress at a time, and the
sequencer issues none while ``enable`` is 0, while no group is enabled, or
while a base write is in progress.

A descriptor is checked against the base within 40 ns of its transfer, or of
the end of a base-write hold that delays it, and a close is issued within
64 ns of the report that allows it while no other close or base write is in
progress.

Group times 2^31 ns or more past the base give a negative ``d``, so after the
sequencer has been stopped that long (``enable`` 0, or a full output FIFO),
no slot closes until the times come round the 2^32 ns wrap, and descriptors
meanwhile are late. A core reset restarts the engine.

A slot's descriptors reach the host in key order once the slot is closed. A
slot with no descriptors costs about 15 core cycles, mostly the round trip of
the close and its progress count between the top and the partitions.

Lateness tolerance
^^^^^^^^^^^^^^^^^^

Each enabled group must send a time report at least every 256 ns. A group's
descriptors are then never dropped as early while the group is less than

``64 * BUCKETS - guard - 64 - 256 - 64`` ns

ahead of the slowest enabled group. The terms are the window, the guard, the
partly elapsed base slot, the longest interval between time reports and the
time from a report to the close that it allows. With 16 buckets and the
default guard of 128 ns the tolerance is 512 ns. A descriptor older than the
end of its group's latest report less the guard can be late.

The tolerance is ``64 * BUCKETS - guard - 384`` ns, so a guard of
``64 * BUCKETS - 384`` ns (640 ns at 16 buckets) or more would leave none.
From release 1.4 the guard in use is limited to keep one slot (64 ns) of
tolerance, which gives ``guard <= 64 * BUCKETS - 448``:

``G_MAX = 64 * BUCKETS - 448`` ns (576 ns at 16 buckets)

The guard register is still 10 bits wide. A SET_GUARD above ``G_MAX`` acts
as a SET_GUARD of ``G_MAX``. Values at or below ``G_MAX`` are taken as they
are, and the reset value stays 128 ns. The top has a ``BUCKETS`` parameter of
its own for ``G_MAX``, which must equal the partition's. The limit was added
to the signed-off tops by a functional ECO in release 1.4, and it is in the
RTL from release 2.0.

Base
^^^^

After a core reset the base is not set. Once every enabled group has sent a
time report, the sequencer loads the base with the slot of the smallest
reported time (compared as signed differences). The first load waits for
``enable`` = 1. A base write command sets the base directly. A base write
before the first load sets the base, and no load follows. It is accepted only while no descriptor is stored in any
partition and none is on its way from the asynchronous FIFO to a bank. Before
the test the top stops every partition from taking new descriptors, and lets
those in flight be stored. If the calendar is not empty the write is refused
and a status record reports it. The partitions resume in either case.

Top ``cme_top``
---------------

Ports
^^^^^

====================== ====== ======== ==========================================
Port                   Dir    Clock    Function
====================== ====== ======== ==========================================
``core_clk``           in              800 MHz core clock
``core_rst_n``         in     async    Core reset, active low
``grp_clk0..3``        in              312.5 MHz group clocks, asynchronous
``grp_rst_n0..3``      in     async    Group resets, active low
``grpN_valid[1:0]``    in     grpN     Lane valids, bit 1 only with bit 0
``grpN_data[111:0]``   in     grpN     Lane 0 in [55:0], lane 1 in [111:56]
``grpN_ready``         out    grpN     Group N can take a word
``host_valid[1:0]``    out    core     Lane valids, bit 1 only with bit 0
``host_data[111:0]``   out    core     Lane 0 in [55:0], lane 1 in [111:56]
``host_ready``         in     core     Host takes the word
``cmd_valid``          in     core     Command word valid
``cmd_data[31:0]``     in     core     Command word
``scan_en``            in     scan     Scan shift enable
``scan_in[19:0]``      in     scan     Chains 0 to 15 are the partitions' (four
                                       each, partition N on 4N to 4N+3), 16 to
                                       19 the top's own
``scan_out[19:0]``     out    scan     Chain outputs, numbered as ``scan_in``
====================== ====== ======== ==========================================

Group bus
^^^^^^^^^

A word is transferred at a rising edge of ``grp_clkN`` where ``grpN_ready``
and ``grpN_valid[0]`` are both high. Lane 0 comes before lane 1. ``valid[1]``
without ``valid[0]`` is not allowed. Each lane carries a descriptor or a time
report. A group sustains two descriptors per group cycle, 625 M/s, against a
need of 390 M/s for 25 ports of minimum-size frames.

``grpN_ready`` is low while either reset of the group's FIFO is asserted and
while the FIFO has no room. It falls asynchronously when ``core_rst_n`` or
``grp_rst_nN`` falls, so no word is taken at an edge after a reset has started.

Host port
^^^^^^^^^

A word is transferred at a rising edge of ``core_clk`` where ``host_ready``
and ``host_valid[0]`` are high. The outputs are registered. ``host_valid`` may
rise while ``host_ready`` is low, and a word once offered holds until it is
taken. Lane 0 comes before lane 1 in the order of the stream.
The engine delivers up to two descriptors per core cycle. The output FIFO
holds 1,024 words of two lanes. When it is full the merge stops, the
partitions' streams stop under their credits, their drain walks stop, and
later slots are not closed. Descriptors then collect in the calendar, and
once it is full further descriptors are dropped as full or early.

Throughput
^^^^^^^^^^

The engine must keep up with 100 ports of minimum-size frames, which is 1.488 G
descriptors/s or 1.86 per core cycle. The line-rate load used to check this is
defined as follows:

* every port sends one descriptor in 20 of each 21 slots, and the skipped slots
  are spread evenly over the ports (95 or 96 descriptors in a slot);
* inside a slot, each group's descriptors fall in their own 16 ns quarter, so a
  slot reaches the host group after group, and the leading group moves on by
  one with every slot, in either direction;
* ``host_ready`` stays high.

The slot time is counted in core cycles at the host port. Slots are numbered
from 0, the first slot that reaches the host under the load. The last
descriptor of slot n must be transferred no later than ``51.2 * (n + 1)``
cycles after the transfer that carries the last descriptor of slot 0. The
schedule is 51.2 cycles per slot on average, and a slot may fall behind it by
less than one slot time. A single slot can take longer than 51.2 cycles from
its first descriptor to its last when it starts before its merge queues have
filled, and this is allowed.

A load of 100 descriptors in every slot (1.953 per cycle) is above line rate.
When the last group of each slot leads the next, the engine sustains about
1.88 per cycle. The backlog then grows by about 1.8 core cycles per slot until
the calendar's tolerance is used up, and descriptors are dropped as early from
about slot 400. When group n mod 4 leads slot n, the engine keeps up with this
load, with no backlog over 800 slots.

Command stream
^^^^^^^^^^^^^^

``cmd_valid`` has no backpressure, and the decoder takes one word in every
cycle. A packet is a header word, with bit 31 set, followed by the payload
words of its opcode, with bit 31 clear.

====== =========== ======= ===========================================
Opcode Name        Payload Action
====== =========== ======= ===========================================
0      NOP         0       None
1      SET_GUARD   0       ``guard = min(hdr[9:0], G_MAX)`` (ns)
2      SET_ENABLE  0       ``enable = hdr[4]``, ``mask = hdr[3:0]``
3      SET_BASE    1       Base write of ``payload[25:0]``
4      READ_COUNT  0       Request a status record of counter
                           ``hdr[4:0]``
5-15   (reserved)  0       None
====== =========== ======= ===========================================

The opcode is ``hdr[30:27]``. Other header bits are ignored. A READ_COUNT of
an index from 17 to 31 has no effect. From release 1.4 a SET_GUARD above
``G_MAX`` sets the guard to ``G_MAX`` (see Lateness tolerance). The other
opcodes take bits 9 to 0 of their words unchanged.

* A payload word (bit 31 clear) that no open packet expects is discarded and
  counts in the command error counter.
* A header that arrives while a payload word is still expected abandons the
  open packet (the abandoned packet has no effect and is not counted) and
  starts its own.
* ``cmd_valid`` must be low during a core reset. Words before the fourth
  rising edge of ``core_clk`` at which ``core_rst_n`` is high are ignored. The
  word at that fourth edge is taken.
* A SET_BASE takes effect, or is refused, within 32 core cycles of its
  payload word. Descriptors arriving meanwhile wait in the group FIFOs.

Registers
^^^^^^^^^

======== ======= ======= =====================================================
Name     Bits    Reset   Function
======== ======= ======= =====================================================
guard    10      128     Margin in ns between a slot's end and its close, at
                         most ``G_MAX``
enable   1       1       Slot sequencer runs
mask     4       0xF     Bit N enables group N
base     26      unset   Oldest open slot, written by SET_BASE only when empty
======== ======= ======= =====================================================

A disabled group's time reports do not count for closing or loading the base
while it is disabled. Its last report counts again, for both, once it is
enabled. Its descriptors are discarded without being counted. Descriptors that it
stored before it was disabled are delivered normally. Its FIFO keeps
draining, so ``grpN_ready`` stays high. A SET_ENABLE acts on each descriptor
as it is checked against the window, from the fourth ``core_clk`` edge after
its header is taken, so descriptors still in a group FIFO take the new mask.

Counters
^^^^^^^^

Counters are 32 bits, wrap, and are cleared only by a core reset.

========== ==============================================================
Index      Counts
========== ==============================================================
4N + 0     Group N descriptors dropped as late
4N + 1     Group N descriptors dropped as early
4N + 2     Group N descriptors dropped as full
4N + 3     Group N descriptors accepted (stored in a bank)
16         Command payload words discarded without a packet
========== ==============================================================

Time reports and discarded descriptors of a disabled group are not counted.
Every descriptor of an enabled group that enters the core side of its
partition is counted exactly once.

Status records
^^^^^^^^^^^^^^

A status record is a descriptor with ``port`` 126.

============== ===============================================================
Field          Value
============== ===============================================================
``ts``         Counter value, or the refused base in bits [25:0]
``handle``     Bits [16:12] are the code, bits [11:0] are 0
code 0 to 16   Counter of that index, value when the record is sent
code 31        The first SET_BASE refused since the last code-31 record,
               with the refused base in ``ts[25:0]`` and ``ts[31:26]`` 0
============== ===============================================================

Each code has one pending flag. A request sets it, and the record clears it
when it is sent. A request that arrives while its flag is set adds no record,
so repeated reads of one counter before its record leaves are answered by one
record, with the value at the time it is sent. Records are sent only between
slots: after the four end tokens of a slot have been taken and before any
descriptor of the next slot. A record travels alone, in lane 0 of its word.
Pending records are then sent one per cycle as a batch. Each cycle of a batch
sends code 31 if it is pending, else the lowest pending counter index, so a
request that arrives before the batch ends is answered in it. Records are not sent while
the output FIFO is full, and none leaves before a slot boundary, so with the
sequencer stopped no record is sent.

Resets
^^^^^^

========================= ====================================================
Event                     Result
========================= ====================================================
``core_rst_n`` low        Every ``grpN_ready`` falls at once. The core logic
                          of the top and all partitions resets: calendar,
                          sorters, queues, output FIFO, counters, registers
                          and base. ``host_valid`` is 0 from the second
                          ``core_clk`` edge of the reset. The group sides of
                          the FIFOs reset after a handshake. Stored
                          descriptors are lost and not counted.
``grp_rst_nN`` low        ``grpN_ready`` falls at once. Group N's FIFO is
                          emptied and the words in it are lost uncounted.
                          Nothing else changes: descriptors of group N that
                          are already stored are delivered, and the group's
                          last time report still counts.
Release                   ``grpN_ready`` rises only when both sides of the
                          FIFO are out of reset. The first word may be sent
                          in the first cycle in which ``grpN_ready`` is high.
========================= ====================================================

Each reset must stay low for at least 32 ns, which is ten cycles of a group
clock and 26 cycles of ``core_clk``. Both clocks must run during a reset. The
length covers the synchronizers and the handshake between the two sides of a
FIFO. The resets may be asserted and released in any order and at any time.

The release of a group reset is exact in cycles. Take a group reset of at
least 32 ns during which ``core_rst_n`` stays high, and let C be the third
rising edge of ``core_clk`` after ``grp_rst_nN`` rises. ``grpN_ready`` then
rises at the fourth rising edge of ``grp_clkN`` after C. It is high for the
first time in the group cycle that this edge starts, and a word may be sent in
that cycle. The count holds for the RTL when no edge of either clock falls at
the instant of the release and no ``grp_clkN`` edge falls at the instant of C.
In silicon each of the two synchronizers on the path can take one cycle more,
so the rise can come one ``core_clk`` cycle and one group cycle later.

In shift mode (``scan_en`` high) the resets are held inactive.

Pins at a clock edge
^^^^^^^^^^^^^^^^^^^^

A pin is taken at a rising edge with its value from before the edge, as a
flip-flop clocked on that edge takes it. A reset that falls in the time step
of an edge is therefore first seen at the next edge, and a reset that rises
there is still seen as asserted. The testbenches read every pin this way, so
an event at the instant of an edge is judged alike in every simulator build.
The outcomes at the edges around a reset are these.

================================== ============================================
Access                             Outcome
================================== ============================================
Group word at the edge where       ``grpN_ready`` and ``grpN_valid[0]`` were
``core_rst_n`` or ``grp_rst_nN``   high before the edge, so the word is
falls                              transferred. It is then lost uncounted with
                                   the other words in the FIFO.
Host word at the edge where        ``host_ready`` and ``host_valid[0]`` were
``core_rst_n`` falls               high before the edge, so the word is
                                   delivered.
Group word in the first cycle      Not taken, because ``grpN_ready`` stays low
after a reset ends                 until the release count above.
Command word in the first cycle    Ignored, because it arrives before the
after a core reset ends            fourth edge at which ``core_rst_n`` is high.
Host port in the first cycle after ``host_valid`` is low, because the output
a core reset ends                  FIFO is empty.
================================== ============================================

A reset that rises at the instant of an edge has no settled value there for
the reset synchronizer, which can count that edge as the first after the
release. The command stream then takes the word at the third edge that sees
``core_rst_n`` high, so a command word may only be relied on from the fourth
edge after such a release, and one is ignored only up to the second.

Ordering where requests meet
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

============================================ ================================
Requests                                     Outcome
============================================ ================================
Two descriptors with equal keys              Either order
Two appends to one bucket and one bank in    Both stored, in arrival order;
consecutive cycles                           the second sees the first's tail
A walk read and an append on one bank in     The walk reads, and the append
one cycle                                    goes to another bank or waits
Equal heads at the merge                     Either order
Output FIFO read and write on one SRAM       The write waits in the staging
                                             buffer; both complete, order kept
Base write with descriptors stored           Refused, code 31 record
Base write with the calendar empty           Accepted; descriptors that
                                             arrive after it are checked
                                             against the new base
A close and a descriptor in the pipeline     The close is ordered with the
                                             descriptors: those ahead of it
                                             are checked against the old
                                             base, those behind it against
                                             the new base
Several requests of one counter's record     One record
Payload word without a header                Discarded and counted
============================================ ================================

Partition ``cme_channel``
-------------------------

The partition is hardened once and placed four times. Every port except the
clocks and resets is driven by, or captured in, a flip-flop next to its pin.

====================== ====== ======== ============================================
Port                   Dir    Clock    Function
====================== ====== ======== ============================================
``core_clk``           in              Core clock
``core_rst_n``         in     async    Core reset, active low
``grp_clk``            in              Group clock
``grp_rst_n``          in     async    Group reset, active low
``grp_valid[1:0]``     in     grp      As ``grpN_valid``
``grp_data[111:0]``    in     grp      As ``grpN_data``
``grp_ready``          out    grp      As ``grpN_ready``
``seq_close``          in     core     One-cycle pulse: close the base slot
``seq_hold``           in     core     Take no new descriptor from the FIFO
``seq_base_load``      in     core     One-cycle pulse: base = ``seq_base``
``seq_base[25:0]``     in     core     Base for ``seq_base_load``
``seq_time[31:0]``     out    core     Latest time report stored behind its
                                       descriptors
``seq_time_valid``     out    core     A time report has passed since reset
``seq_progress[1:0]``  out    core     Closes completed, mod 4
``seq_empty``          out    core     No descriptor stored or on its way
``mrg_valid``          out    core     Stream entry valid
``mrg_end``            out    core     The entry is the slot's end token
``mrg_data[55:0]``     out    core     Descriptor
``mrg_credit``         in     core     One-cycle pulse: one queue entry freed
``cfg_enable``         in     core     Group enabled
``cnt_late``           out    core     One-cycle pulse per late drop
``cnt_early``          out    core     One-cycle pulse per early drop
``cnt_full``           out    core     One-cycle pulse per full drop
``cnt_accept``         out    core     One-cycle pulse per stored descriptor
``scan_en``            in     scan     Scan shift enable
``scan_in[3:0]``       in     scan     Chains 0 to 2 on core_clk, 3 on grp_clk
``scan_out[3:0]``      out    scan     Chain outputs
====================== ====== ======== ============================================

Sequencer interface
^^^^^^^^^^^^^^^^^^^

* ``seq_time`` changes only when a time report reaches the append stage, so
  every descriptor that came before the report in the group's stream has been
  stored or dropped by then.
* The top issues ``seq_close`` only when ``seq_progress`` of every partition
  equals the count of closes it has issued, mod 4. The partition latches the
  base bucket's four tails when the close reaches the append stage, moves its
  base, walks the slot and counts the close in ``seq_progress`` once the last
  read of the walk is done.
* ``seq_base_load`` is issued only while ``seq_hold`` is high and
  ``seq_empty`` has been seen high. The partition loads the base and restarts
  its bucket numbering at bucket 0.
* ``seq_empty`` is high when no descriptor is stored in the banks, none is
  between the FIFO and the banks, and no walk is in progress. It is
  registered. For every descriptor taken from the FIFO, ``seq_empty`` is low
  at the edge of ``core_clk`` at which the descriptor's event pulse
  (``cnt_late``, ``cnt_early``, ``cnt_full`` or ``cnt_accept``) is sampled,
  and at the three edges before it.
* Let H be the first edge at which ``seq_hold`` is sampled high. The partition
  takes no word from the FIFO after edge H, and ``seq_empty`` is valid from
  edge H + 2 for as long as ``seq_hold`` stays high. If it is sampled high
  then, no event pulse comes before edge R + 6, where R is the first edge at
  which ``seq_hold`` is sampled low again.

These two rules were measured on the RTL at the partition's pins. The
partition testbench ``cme_channel_tb`` checks them there in every run, with the
bench in place of the top's sequencer. It is the partition's design
testbench, so it alone binds at a release, and the top's testbench counts for
coverage and mutants of the partition as a further testbench.

The partition testbench catches every drawn mutant that changes the pins for
some legal stimulus. Three of the 30 over all modules do not, and they are left
as survivors:

* ``append_accept`` cleared while the append stage stalls. An accepted
  descriptor stalls only when every bank with a reserved entry is being
  walked, and every bank keeps two reserved entries because the banks never
  come near full (see Calendar).
* Bit 5 of the refill entry lost in bank 2 when an append takes its last
  reserved entry. The bank must then be within two entries of full, which the
  same bound rules out.
* The first stage of the group-side reset synchronizer left without reset. It
  releases the synchronizer one group cycle early, but ``grp_ready`` also
  waits for the FIFO's reset handshake, which is longer for every reset of at
  least 32 ns.

Stream
^^^^^^

For every close the partition sends the slot's descriptors in key order,
then one entry with ``mrg_end`` high. An empty slot sends only the end token.
The partition starts with 32 credits after a core reset, spends one on every
entry it sends, end tokens included, and gets one back with each
``mrg_credit`` pulse. A slot holds at most 32 descriptors in one partition.

Descriptors with equal keys leave in bank order (0 to 3), and in arrival
order within a bank. While no walk runs and no bank is full, each bucket
sends its appends to banks 0 to 3 in turn, starting at bank 0 after a core
reset. The partition testbench checks this order, and the top must not rely
on it.

Events
^^^^^^

Each descriptor of an enabled group that leaves the partition's FIFO gives
exactly one of ``cnt_late``, ``cnt_early``, ``cnt_full`` or ``cnt_accept``,
at most one event per cycle. A disabled group's descriptors and every time
report give none.
