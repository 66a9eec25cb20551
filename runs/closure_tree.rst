Partition clock tree and the last misses
========================================

Run full-channel-7 and the own checks on full-top-3 left flat ``core_clk``
insertion at 629.8 ps at SS, shift-mode hold at FF missing by 3.3 ps in the
partition and by 15.2 ps on the top's ``grp*_ready`` in flat timing, and 25
slew misses at the top. This round traced each of them and changed the flow
once for all four, ahead of the release run.

Partition clock tree
--------------------

We traced the partition's latest ``core_clk`` sink in channel-route-h with
its extracted wires at SS, against the same sink in an earlier partition
database that was placed with ``scan_en`` timed::

  channel-route-h
     2   17.3   66.9   42.7  667.7 v core_clk (in)
     2   10.2   24.6   54.7  722.3 v clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
     9   25.6   25.1   30.9  853.0 v clkbuf_2_2__f_core_clk/Y (BUFx12_ASAP7_75t_L)
               111.4   36.0  889.1 v clkbuf_leaf_43_core_clk/A (BUFx12_ASAP7_75t_L)
     4    8.0   22.9   56.7  945.8 v clkbuf_leaf_43_core_clk/Y (BUFx12_ASAP7_75t_L)
                           1070.5   data arrival time

  earlier database
     2    9.4   41.9   22.8  647.8 v core_clk (in)
     2    5.8   16.9   41.1  688.9 v clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
                25.2    2.5  833.7 v clkbuf_leaf_4_core_clk/A (BUFx12_ASAP7_75t_L)
     4    9.5   19.2   36.4  870.1 v clkbuf_leaf_4_core_clk/Y (BUFx12_ASAP7_75t_L)
                            964.8   data arrival time

The sink is a tail register of the calendar, behind its clock gate. From the
root buffer's input it took 403 ps in channel-route-h and 317 ps before. The
gates sit next to their registers in both (1.5 um from the centre of their
loads on average), but the calendar itself had moved. Its 144 clock gates
lay at y = 114 to 134 um before and at y = 16 to 41 um in channel-route-h, in
a partition 172 um high whose ``core_clk`` pin is on the north edge. The
tree's root then sat 85 um from the pin, and a branch buffer at y = 88 um
drove leaf buffers 50 um further south (111 ps of slew at the leaf).

The calendar moved when ``scan_en`` was left constant during global placement
(closure_scan.rst). Timed as a core input, with a tree from the resizer, it
had drawn the calendar's gates towards its own pin, which lies beside
``core_clk`` on the north edge.

channel-place-k1
  ``scan_en``'s loads taken off the net during global placement and joined
  again after it. The gates stayed in the south band (y = 17 to 41 um), so
  the net's own pull was not the cause. Not taken.

channel-cts-k2
  ``scan_en`` timed during global placement as before, and its placement
  tree then taken apart by database edits before the loads are grouped. The
  gates came back to y = 114 to 134 um. The tree stage then stopped in the
  slew repair after the scan reorder::

      [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
      Error: cts.tcl, 197 ORD-2018

  The placement edits had left 46 nets without pins. Removing them as well
  changed nothing, nor did a full timing update ahead of the repair
  (channel-cts-k2a). The same repair passed on that placement in a fresh
  session.

channel-hold-k2b
  The reorder moved to the start of the shift hold stage's session. The
  repair then passed, but the tree stage's hold repair now ran on the
  stitched chains, whose links cross leaves, and added 3,528 hold buffers
  (5.17% of the cell area) against 1,325 in channel-route-h's tree stage.
  Not taken.

channel-hold-k2c
  The reorder stays in the tree stage, but the buffers of the old links that
  it leaves without loads are removed at the start of the shift hold
  stage's session instead of in the tree stage's. That was the trigger: the
  stage ran through, with 3 such buffers. This is the flow now.

================== ==================== ==================== ======================
Figure             channel-route-h      channel-hold-k2c     Note
================== ==================== ==================== ======================
Calendar gates, y  16 to 41 um          114 to 134 um        after placement
Tree, SS report    293.5 to 392.5 ps    270.6 to 348.8 ps    tree stage, estimate
Registers, GR      359.6 to 426.5 ps    318.1 to 365.9 ps    global routes at SS
Hold buffers       2.00%, 3.70% final   1.88%, 3.38%         tree stage, shift hold
Setup, GR          +25.0 ps             -11.6 ps             before the route repair
================== ==================== ==================== ======================

Both global routes were made by one script from the shift hold databases,
before the route stage's repairs, so only the differences count. The
latest register comes 60.6 ps earlier. Setup on the global routes is 37 ps
worse before repair, which the route stage's repair has to recover.

Shift-mode hold
---------------

The partition's FIFO word capture (``fifo_word*_reg``) met shift hold with
the common 10 ps margin in the shift hold stage and missed by 3.3 ps at FF
once routed. A 25 ps margin for every endpoint had run out of buffers. The
shift hold stage now adds 20 ps of hold uncertainty on the clock pins of
these registers alone, which moved the required time of
``fifo_word[76]_reg/D`` by exactly 20 ps in a check on channel-route-h's
database (slack 144.6 to 124.6 ps on the placement estimate at SS). The
top's ``grp*_ready`` outputs get the 20 ps that its ``scan_out`` ports already
had: flat timing measures them against the mean scan clock arrival of the
whole design, which lies in the partitions' trees, 15 ps later than the
top's own.

Top slew
--------

The 25 pins over 0.32 ns at SS in full-top-3 are mostly ``INVx1`` cells
driving one ``OA211x2`` about 80 um away in the output FIFO's read path,
plus one input buffer with 228 um of wire. Their routed slew was about 30%
above the estimate that the 15% repair on global routes had passed. On
top-route-h's shift hold database at the placement estimate:

==================== ======= ======= =============== =========================
Repair               Buffers Resized Setup after     Note
==================== ======= ======= =============== =========================
35% slew margin      138     25      +8.6 ps         100 slew misses found
50 um wire limit     3,353   0       -8.1 ps         2,252 long wires
70 um wire limit     1,663   2       +6.2 ps         1,456 long wires
==================== ======= ======= =============== =========================

Setup was +8.6 ps before the repair. The top now repairs slew with a 35%
margin after the tree and on the global routes. The partition keeps 25%
and 15%, which left no slew miss.

The same flow ran at the top through the shift hold stage (top-place-k,
top-cts-k, top-hold-k), on channel-route-h's views, to see that the
``scan_en`` placement tree (312 buffers) comes apart and that the reorder's
leftovers (7 buffers) go cleanly there too. The tree stage's slew repair
found 101 misses at 35% and added 186 buffers. Hold buffers came to 2.90%.

ECO routing
-----------

A first start of the release run, from commit ``c104de3``, was stopped after
the partition's ECO stage (channel-eco-r0). The ECO's hold buffers (21) were
routed, the router stopped once on a pin without access (DRT-1231) and
started again, and that restart used up the one further route that the
script allowed for violations. The route ended with 12 markers, 11 of them
shorts, in the calendar. The script now allows two routes after one with
violations, in which the nets of every cell within 1 um of a marker lose
their wires as well, and a DRT-1231 restart does not count.

On channel-route-h's database (channel-eco-k) that took 25 nets around the
one M2 short each time, and the short stayed. In the release run the two
extra routes took 414 nets each, and the same 12 markers came back at the
same places after each route. Sign-off's routing check (which read no
router violation), DRC and LVS passed on that layout (full-channel-8), as
they had with the one M2 short of full-channel-7, so sign-off found none of
the 12. Why the router keeps reporting them was not found. The two extra
routes cost 18 minutes and gained nothing.

Not checked here
----------------

These were judged on placement estimates and global routes only. The
routed and extracted figures of all four changes come from the release run
(release_run.rst).
