Partition clock tree, routing and GDS
=====================================

The placed ``cme_channel`` (16 buckets) was taken through the clock tree,
global and detailed routing, fill, extraction and GDS with ``make
channel-gds``, and its routed views were written with ``make
channel-final-views``. Setup is repaired at SS, hold at SS and FF in the same
session. Sign-off ran the groups placement, macros, grid, routing, antenna,
slack, clocks, electrical, parasitics and corners on the result.

Clock tree
----------

The tree builder puts macros and clock gates on a tree of their own, so the
SRAM clock pins are taken off ``core_clk`` before the tree is built and joined
afterwards to the nearest ungated leaf of the register tree. A first version
also followed leaves behind clock gates and hung one bank on a sorter entry's
gated clock. The search now follows buffers only.

The flops behind the slot buffer's load gate and the sorter's entry gates
arrived 20 to 60 ps before the rest, because the builder balances gated
branches coarsely. The script now adds a buffer ahead of each gate whose flops
are more than 15 ps before the median arrival of their clock, one a round. It
placed 36 buffers. Arrival at SS (mean of early and late) on the same tree
builder settings:

================================= ============== =============
``core_clk`` sinks at SS          Without delays With delays
================================= ============== =============
Flops, earliest                   242 ps         290 ps
Flops, median                     303 ps         303 ps
Flops, latest                     327 ps         320 ps
SRAM clock pins                   311 to 335 ps  311 to 328 ps
================================= ============== =============

The first column is from the first placement and the second from the final
one, after the bank gap below. On the extracted layout the flops lie between
278 and 313 ps with a median of 295 ps, and the SRAM clock pins between 301
and 319 ps. ``grp_clk`` reaches its flops in 165 to 188 ps.

Abutted banks
-------------

The first detailed route stopped at two markers that no iteration removed:

::

  violation type: Metal Spacing
    srcs: inst:u_calendar.g_bank\[0\].u_bank.u_sram.u_macro net:u_calendar.g_bank\[1\].u_bank.sram_read_data\[0\]
    bbox = (17.7760, 85.7760) - (17.8000, 85.8240) on Layer M4

The lowest pin of a ``fakeram_256x64`` (``rd_out[0]``) lies 48 nm above the
macro's edge, and M4 asks 72 nm from wide metal, which the obstruction of the
bank below is. The floorplan now leaves one row between the two banks of a
stack (0.24 um once the pins are on the tracks). The same run also stopped in
filler placement, because fillers of one Vt cannot stand beside cells of
another. The route script now places the fillers of all three Vts.

Setup on global routes
----------------------

After the new placement the tree gave +36.6 ps at SS on the placement
estimate, and the global routes read -22.4 ps (61 endpoints). The route
script now repairs setup and hold once on the global routes and routes the
moved cells again incrementally, which took eight Vt swaps.

======================== ======== ======== ========= ======= ======
Stage                    Setup SS Hold SS  Hold FF   Hold    Hold
                         (ps)     (ps)     (ps)      buffers area
======================== ======== ======== ========= ======= ======
Clock tree               +36.6    +22.5    +8.5      954     1.46%
Global route             -22.4    +18.5    +5.3      954     1.46%
Global route, repaired   +11.9    +18.5    +5.3      954     1.46%
Extracted, final         +19.0    +19.0    +2.3      954     1.46%
======================== ======== ======== ========= ======= ======

Global routing had no overflow (19.9% of the resources used). Detailed routing
reached zero markers after five iterations, in 15 minutes on four threads.
The signal wires total 185,230 um, with 47% on M3, and nothing above M6.

Sign-off
--------

Placement, macros, grid, routing, clocks, electrical, parasitics and corners
passed, and antenna is not applicable in ASAP7. The clock slew at the
registers is 54.9 ps at TT against the limit of 60 ps. Slack failed in shift
mode only:

::

  fail hold/shift/SS: -0.12279 ns, u_fifo.u_write_sync.async_in[1]_reg/QN to u_fifo.u_write_sync.stage1[1]_reg/D; 119 of 6211 endpoints miss
  fail output_hold/shift/FF: -0.001177 ns, u_fifo.write_ready_reg/QN to grp_ready; 1 of 99 endpoints miss

In shift mode one scan clock drives both clock ports, so the paths from the
``grp_clk`` flops into the ``core_clk`` synchronizers are timed as one clock,
with the ``grp_clk`` tree about 115 ps earlier at SS. The flow repairs hold in
the functional mode only, and the shift constraints have no exception for
these crossings. The same offset puts ``grp_ready`` 1 ps short against the
mean arrival of the scan clock at FF. Both are open.

The scan chains are not stitched yet, so shift-mode paths along the chains
were not timed. DRC, LVS, power and IR drop were not run.
