Top placement: scan enable left free in functional mode
=======================================================

The first placement of ``cme_top`` (RTL as of the first full integration,
``BUCKETS`` = 32) ended with a worst setup slack of -1,292.8 ps at SS. Every
failing path started at ``scan_en``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_channel3 (rising edge-triggered flip-flop clocked by grp_clk3)
        600.0 29350.0 v input external delay
                29528.3 v u_channel3/scan_en (cme_channel)
       -464.5 28235.5   library setup time
              -1292.8   slack (VIOLATED)

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_merge.g_queue[3].u_queue.g_entry[3].odd_value[48]_reg
   117  140.4   97.2   87.7 1033.6 v place18238/Y (BUFx16f_ASAP7_75t_SL)
                          -46.1   slack (VIOLATED)

Cause. The functional SDC left ``scan_en`` free with a 600 ps core-clock
input delay. It then reached the partitions' ``scan_en`` pins, whose timing
views carry SE setup arcs to ``grp_clk`` flops, and the 8,300 SE pins of the
top's merge queues through a long repair chain.

Fix. Functional mode holds ``scan_en`` at 0 by case analysis, which is what
it is in operation, and shift mode times it at 10 ns. Because the resizer
leaves a constant net alone, the placement script frees ``scan_en`` and times
it as a 600 ps core input only while it builds the enable's buffer tree (five
levels, about 450 ps), then restores the case analysis. The partition's own
placement had shown the same chain (20 buffers in series, -0.3 ps), which the
same change removed.

========================= ============== ==============
Figure                    Before         After
========================= ============== ==============
Top WNS at SS (placed)    -1,292.8 ps    +4.0 ps
Top TNS at SS             -7,003 ps      0
Partition WNS at SS       -0.3 ps        +40.4 ps
========================= ============== ==============

Clocks were ideal and the partition views came from its placed database, so
these slacks are estimates. Hold was not checked.
