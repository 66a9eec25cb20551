Floorplan check on a damaged partition
======================================

The floorplan check (``make check-floorplan``) reads the placed partition and
the flow's settings and fails on any miss of the floorplan and scan targets.
To see it fail, we damaged a copy of the placed partition of run
``channel-place-b32``: bank 0 was turned from MY to R0, which also moves its
outline off the west edge, and one scan flop's SE pin was disconnected from ``scan_en``.

.. code-block:: text

   FAIL bank on west edge     u_calendar.g_bank\[0\].u_bank.u_sram.u_macro at 17.8 um
   FAIL bank pins to centre   u_calendar.g_bank\[0\].u_bank.u_sram.u_macro R0, pins on its west side
   FAIL halo keep-out cells   2684 cells within 2.0 um of a macro
   FAIL halo keep-out rows    172 rows within 2.0 um of a macro
   FAIL scan enable           1 scan flops or clock gates with SE off scan_en
   Error: check_floorplan.tcl, 227 floorplan check: 5 failures

A settings file with ``signal_layers`` set to M2-M7 (one layer above the
partition's M6) fails on the signal layer setting. The undamaged database of
run ``channel-place-b16`` passes every item.

The check does not trace scan chains yet, because they are not stitched; it
prints a note with the count of open scan inputs instead of passing them.
The damaged database was made by a scratch script and is not kept.
