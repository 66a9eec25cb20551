Skew schedule
=============

The ``core_clk`` tree of ``cme_channel`` and of the top is built for zero skew.
A scheduled offset is delay that is added after the tree by buffers on named
leaf nets, to lend time to one path at the cost of the next. The rules for an
offset are given in the Bazaruto-CME plan, section Clock plan.

The schedule is empty. No path of the partition needs borrowed time. After
the clock tree and timing repair the worst setup slack at SS is positive
without any offset, and the three one-cycle loops must meet timing without
them in any case.

Balancing buffers
-----------------

The tree builder leaves the flops behind some clock gates early. The clock
tree script puts delay buffers ahead of those gates until their flops arrive
within about one buffer delay of the median arrival of their clock. These
buffers bring the branches back to the common arrival, so they are part of
the zero-skew tree and are not listed here. The SRAM clock pins hang on the
register tree in the same way.

Entries
-------

When an offset is needed, it gets one row in the table below:

===================== ==================================================
Column                Content
===================== ==================================================
Sinks                 The leaf net and the registers or SRAMs it clocks
Path served           Start and end point of the path that gains time
Offset                Added delay at SS, in ps (positive is later)
Setup gain            Setup slack of the served path at SS, before and
                      after
Hold cost at FF       Hold slack at FF of the paths that start at the
                      sinks, before and after, and the hold buffers added
===================== ==================================================

A partition sink is checked in partition 3, its farthest copy, where its flat
insertion with the offset must stay within 600 ps.

================ ============ ====== ========== ===============
Sinks            Path served  Offset Setup gain Hold cost at FF
================ ============ ====== ========== ===============
(none)
================ ============ ====== ========== ===============
