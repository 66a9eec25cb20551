Top clock tree
==============

Run top-cts-a gave the top's ``core_clk`` to the tree builder as it stands
and stopped in hold repair (RSZ-0060, -214 ps). The runs below found the
cause and built the tree that the flow now uses. Each stopped after the tree
and the balancing step, before timing repair, and was read with placement
parasitics at SS. All but top-cts-e2 and top-cts-e3 ran on the placement of
top-place-c.

Cause
-----

The tree builder puts every sink with an insertion delay on a macro tree,
here the 128 merge-queue clock gates and the four partitions::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 132 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3413 sinks.

It then lays an H-tree over the bounding box of the sinks. In top-place-c
that box was the whole die, because the placer had spread about 1,300 of the
top's flops along the 10.8 um group strip under the partitions. A leaf in the
output FIFO's band was reached through three wire buffers, seven H-tree levels
and a leaf buffer 175 ps behind its driver, at 754 ps.

Runs
----

top-cts-b
  The partitions' clock pins came off the net and got a trunk of their own,
  ``BUFx12`` every 60 um, while the tree builder clocked the top's registers
  from the port. The pins arrived at 378 to 398 ps, since the script moved
  each pin's last buffer out of the partition's halo, and the top's registers
  at 589 to 766 ps.

top-cts-c
  The top's registers hung on the trunk's middle, ``BUFx16f`` every 90 um.
  The balancing loop alternated between the two sides, since one delay
  buffer (35 to 60 ps) was larger than twice the tolerance, and both ended
  near 730 ps. The loop now delays only the side that starts early.

top-cts-d1 to d3
  Three settings of the tree builder on the same trunk. The top's registers
  had a mean of 578 to 601 ps and spread over about 110 ps in each. The
  spread came from the strip's two ends and the group strip, not from the
  settings.

top-place-d
  The top placed again with a soft blockage over the group strip. The top's
  cells stay in the north strip and the FIFO band, and setup at placement is
  +16.0 ps (the scan-port fix of scan_and_shift_hold.rst is in as well).

top-cts-e2, top-cts-e3
  The trunk ends in one point over each partition. Each point drives its
  partition's pin and a tap in the strip above, and a fifth tap at the same
  depth serves the FIFO band. The tree builder builds under the taps only.
  After balancing each tap's gated and plain branches and the partitions to
  one mean (top-cts-e3, with ``-no_obstruction_aware`` and a sink cluster
  diameter of 30 um)::

      partitions                           561.0 ps, after  0 delay stages  561.0 ps
      clock_tap0/clkbuf_regs_2_      255   460.0 ps, after  3 delay stages  561.4 ps
      clock_tap3/clkbuf_regs_3_      148   418.3 ps, after  4 delay stages  552.7 ps
      clock_tap1/clkbuf_0_clock_tap1_clk 912 506.5 ps, after 2 delay stages 573.9 ps

Results
-------

============== ================= ================= ============= ==============
Run            Partition pins    Partition flops   Top flops     Flat spread
============== ================= ================= ============= ==============
top-cts-a      not measured      not measured      351 to 818    467 ps (top)
top-cts-b      378 to 398        623 to 693        589 to 766    177 ps (top)
top-cts-d3     301 to 317        545 to 612        538 to 647    109 ps
top-cts-e3     287 to 299        531 to 594        533 to 598    67 ps
============== ================= ================= ============= ==============

Partition flops are the pin arrival plus the 244 to 295 ps of the
partition's SS view. The e3 tree is within the 100 ps skew limit, but its
slowest sinks are within a few picoseconds of the 600 ps insertion limit,
because the trunk takes about 290 ps to the pins against the plan's 250 ps.
Routed figures follow from the flat clock check of the sign-off run.

Not checked here: the FF and TT corners, routed parasitics and the gated
branches' delay buffers, which the clock tree script adds after this step.
