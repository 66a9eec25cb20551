Spare cells
===========

Both levels now carry spare clusters for metal-only ECOs. The placement stage
lays a grid over the core, with a cluster in every grid cell that holds
standard-cell rows, and places each cluster into free sites at the mean place
of the cell's logic after global placement. The clusters are fixed before the
scan stitch, so the spare flops are stitched, clocked by the tree and checked
like every other scan flop. ``make spare-check`` checks a level's spares in a
later database against those of its placed one.

We built the partition at 800 MHz from its sources through routing and the
finish stage, and the top through the shift-mode hold stage on the partition
views of release 1.3. The partition's routed and final databases come from the
script as it was before its last two changes, which do not touch the
partition. We placed the partition twice more, in a build of its own, with
the later scripts. The spares came out equal, and so did every other
instance but two flops that the mirroring step turned the other way in one
of the two runs.

Clusters
--------

A cluster holds two ``SDFHx1`` flops, three ``NAND2x1`` and three ``NOR2x1``,
inverters (four in the partition, three at the top), two each of
``AOI22x1``, ``OAI22x1`` and ``XOR2x1``, one ``BUFx2`` and its own tie-high
and tie-low cells, all in RVT. Clusters in grid cells without scan flops
have no flops (see below). The scan flop and the Vt are the most common ones
of the level's netlist (RVT holds 21,179 of the partition's cells and
31,989 of the top's).

======================= ============== ==============
Figure                  Partition      Top
======================= ============== ==============
Grid                    3 x 6, 28.3 um 11 x 6, 40 um
Clusters                18             42
Cells a cluster         21             20 or 18
Spare cells             378            798
Share at placement      1.31%          1.65%
Share, last stage built 1.16% (final)  1.50% (shift hold)
Farthest logic cell     19.1 um        25.0 um
Spare flops on core_clk 30             42
Spare flops on grp_clk  6              none
======================= ============== ==============

The farthest logic cell is measured from its centre to the centre of the
nearest cluster, with taps, fillers, clock tree repeaters and spares left
out. In the final partition it is 22.7 um (a hold buffer), and at the
top after the shift-mode hold stage 25.0 um.

The top's grid cells with rows are the 11 over the logic strip, the 11 over
the port-buffer strip and 20 over the FIFO band and the three channels
between the partitions. The channels and the port-buffer strip lie under
soft blockages, which keep the placer's logic out. Spares are placed there
all the same, because repair buffers go there.

The first top run gave every cluster two flops, on ``core_clk``. Its tree
stage stopped in the trunk balance::

  Error: cts.tcl, 154 spare_9_SDFHx1_0/CLK is on no tap of the clock tree

The trunk hands each of the top's sinks to the tap over its partition, so a
spare flop in the port-buffer strip or a channel took a leaf of that tap
down across the partition. The balance then found this flop under no tap
(we did not trace where the tree builder had left its clock pin). The top has no registers in those regions, so there is no clock of the
logic around such a cluster either. A grid cell without scan flops now gets
a cluster of gates only. All 18 of the partition's grid cells hold scan
flops (84 to 719 each), so the partition is not changed by this. The
second top run passed the tree and the shift-mode hold stage.

Spare flops in the flow
-----------------------

The partition's tree builder found 2,634 register sinks on ``core_clk`` and
144 on ``grp_clk``, against 2,604 and 138 in release 1.3, which is exactly the
30 and 6 spare flops. In the routed database every spare flop's clock pin is
on a leaf net of the tree (``clkbuf_leaf_*``, ``BUFx12_ASAP7_75t_L``). Two
of the 36 spare links got a hold buffer in shift mode.

The spare flops carry no dont_touch, because the tree builder cannot connect
the clock pin of a dont_touch flop. They stay in place because they are
fixed, and none of their paths is critical enough for the resizer to size
them. The gates, the tie cells and the tie nets are dont_touch, which also
keeps ``repair_tie_fanout`` off them. The ECO stage used to set every locked
cell back to placed after its detailed placement, fixed ones included, and
now frees only the cells that it locked. The Vt swap skips spares.

Timing
------

Release 1.3 is the reference without spares. The partition's sources and
flow scripts are the same in both, apart from the spare cells. The top's
sources differ by the guard limit of base revision 2.0, so its slack is no
measure of the spares alone.

=============================== ============= =============
Partition at SS (FF for hold)   Release 1.3   With spares
=============================== ============= =============
Setup, placement                +76.8 ps      +77.0 ps
Setup, clock tree               +46.2 ps      +32.1 ps
Hold SS, clock tree             +24.0 ps      +25.7 ps
Hold FF, clock tree             +8.1 ps       +8.0 ps
Hold FF, shift-mode hold        +9.7 ps       +9.8 ps
Setup, global routes            -33.1 ps      -43.3 ps
Setup, global routes repaired   +31.3 ps      +11.9 ps
Hold FF, global routes repaired +5.4 ps       +5.9 ps
Detailed route violations       0             0
Setup, final                    +38.6 ps      +27.9 ps
Hold SS, final                  +22.3 ps      +19.2 ps
Hold FF, final                  +5.0 ps       +5.2 ps
Hold buffers, final             3.85%         3.66%
=============================== ============= =============

=============================== ============= =============
Top at SS (FF for hold)         Release 1.3   With spares
=============================== ============= =============
Setup, placement                +23.4 ps      +16.0 ps
Setup, clock tree               +6.3 ps       +5.0 ps
Hold SS, clock tree             +24.7 ps      +14.9 ps
Hold FF, clock tree             -0.1 ps       +3.9 ps
Hold FF, shift-mode hold        +10.0 ps      +10.0 ps
=============================== ============= =============

The worst setup path after the tree runs from ``group_any`` to ``free_map``
in bank 1, the bank free-list path that the 850 MHz grade already lends
time to, and no spare lies on it. The setup after the tree fell by 14 ps,
that on repaired global routes by 19 ps and the final one by 11 ps. The Vt
swap found nothing to do. Repeated runs of one commit without spares ended
between +38.3 and +38.6 ps (``channel-rep-a`` to ``channel-rep-c``), so the
loss comes with the spares, through the cells that the clusters push aside
and the tree's extra sinks. We did not run this commit without spares, so
the two are not told apart.

Checks
------

On the final partition against its placed database::

  spare cells: 378 in 18 clusters, 1.16% of 32593 standard cells (macros, taps, end caps and fillers not counted)
  farthest of 30739 logic cells from a cluster centre: 22.7 um (hold10427, cluster 17), limit 30 um
  spare gates: 306, inputs on tie nets 666 of 666, outputs open 306 of 306
  spare flops: 36, clocked 36 (core_clk 30 grp_clk 6), SE on scan_en 36, on chains 36, D tied 36
  placement stage: 378 spares, 378 with the same name, cell and location
  SPARE CHECK PASS

On the top after the shift-mode hold stage against its placed database::

  spare cells: 798 in 42 clusters, 1.50% of 53288 standard cells (macros, taps, end caps and fillers not counted)
  farthest of 50075 logic cells from a cluster centre: 25.0 um (hold21991, cluster 33), limit 30 um
  spare gates: 672, inputs on tie nets 1512 of 1512, outputs open 672 of 672
  spare flops: 42, clocked 42 (core_clk 42), SE on scan_en 42, on chains 42, D tied 42
  placement stage: 798 spares, 798 with the same name, cell and location
  SPARE CHECK PASS

Every spare flop of the top is on a leaf of the tree after the tap of its
region, and the scan reorder of the tree stage took them in with the rest.

The routed database passes as well. The design figures count the spares
apart (378 cells, 45.4 um2), so the final partition's hold buffers are 3.66%
of the area without spares and its SLVT cells 0.41%. The hand-off table of
the final partition lists the 378 spares with the clock of each flop. The
floorplan check passes on the placed partition, with 5,695 flops on its
four chains and none with SE off ``scan_en``.

``make spare-check-fault`` damages a copy of the placed database (one spare
moved by ten sites, one gate input untied, one spare flop's SI
disconnected) and passes only when the check fails on each fault and on a
missing database. It passes on the placed top as well. On the partition::

  fault: spare flop spare_0_SDFHx1_0 is off its chain (SI from a scan cell or scan_in: 0, QN to SI or scan_out: 1)
  fault: spare gate input spare_0_NAND2x1_0/A is on no tie net
  fault: spare spare_0_INVx1_0 was at placement {INVx1_ASAP7_75t_R 20.844 17.82 R0} and is {INVx1_ASAP7_75t_R 21.384 17.82 R0} (cell, x and y in um, orientation)
  SPARE CHECK FAIL 3 faults
  fault test: SPARE CHECK FAIL build/spare_fault/missing.odb is missing
  SPARE CHECK FAULT TEST PASS

Not checked
-----------

The top was not routed, so its routing, ECO, Vt swap and fill stages have
not yet run with spares, and its hand-off table has not been written.
Sign-off was not run on either level, nor the whole of ``make ci-flow``.
