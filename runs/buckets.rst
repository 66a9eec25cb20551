Choice of BUCKETS from the cell counts
======================================

``BUCKETS`` sets the head, tail, rotation and count tables of each bank and
the window of the calendar. We synthesized ``cme_channel`` at three values
with the partition's synthesis settings (ASAP7 LVT at SS, SRAMs as black
boxes, before scan) after the sorter change:

========= ======== ==========
BUCKETS   Cells    Area (um2)
========= ======== ==========
16        26,004   3,210
24        27,445   3,440
32        28,749   3,670
========= ======== ==========

The plan asks for the value that comes nearest 26,000 placed instances per
partition, which is 16. Placement adds taps, repair buffers and the scan
enable tree, so the placed partition stays above 26,000 at any value (see the
run table). At 16 buckets the lateness tolerance with the default guard of
128 ns is 512 ns, and the banks hold 960 entries against the 425 that 17
slots of 25 descriptors need.
