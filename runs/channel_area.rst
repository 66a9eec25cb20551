Partition area: sorting keys instead of descriptors
===================================================

The first synthesis of ``cme_channel`` (ASAP7 LVT at SS, SRAMs as black boxes,
before scan) gave 43,073 cells and 4,962 um2 against the plan's 26,000
instances. Yosys's per-unit statistics put most of it in two units:

================= ======== ==========
Unit              Cells    Area (um2)
================= ======== ==========
cme_sorter        15,524   1,587.2
cme_async_fifo    5,071    574.0
cme_calendar      20,074   2,882
================= ======== ==========

Cause. The insertion sorter shifted whole 70-bit entries (13-bit key and the
56-bit descriptor) through 32 places, so each entry carried a 70-bit
multiplexer. The FIFO's eight words were written through enables on every
bit.

Fix. Each walked descriptor is now written once into the slot buffer's
register file, and the sorter orders 13-bit keys with 5-bit word indices. The
slot's order list passes to the slot buffer at its end token, and the
streamer reads the register file in that order. The FIFO words and its head
register have clock gates.

================= ======== ========== ========
Unit              Cells    Area (um2)
----------------- ------------------- --------
                  before   after      after
================= ======== ========== ========
cme_sorter        15,524   3,912      439.8
cme_slot_buffer   241      490        70.6
cme_async_fifo    5,071    2,461      409.3
cme_channel       43,073   28,749     3,670.3
================= ======== ========== ========

The first descriptor of a slot now reaches ``mrg_valid`` four cycles after
the walk's end, and back-to-back slots of 25 descriptors take 27 cycles each
(26.5 before). The partition holds two slots instead of up to four, so under
backpressure its walk stops sooner. The workload run gave 1.882 descriptors
per cycle both before and after the change.

Unit benches of the sorter path and the FIFO passed before and after. They
are not part of the repository; the top-level bench covers the partition.
