Partition sign-off, first whole run
===================================

Run full-channel-1 was the first whole ``signoff run`` of ``cme_channel``, on
the routed partition of run channel-route-b16 (commit 433bd8f). Of its checks,
22 passed, among them equiv, rtl, gatesim, coverage, drc, lvs, routing,
clocks, electrical, power and ir. These failed:

.. code-block:: text

   FAIL  structure    fail undriven: 5659 undriven nets and pins ... calendar_empty_reg.SI ...
   FAIL  crossings    fail unlisted/func: 922 crossings with no [[crossing]] entry ...
   FAIL  slack        fail hold/shift/SS: -0.12279 ns, u_fifo.u_write_sync.async_in[1]_reg/QN
                      to u_fifo.u_write_sync.stage1[1]_reg/D; 119 of 6211 endpoints miss
                      fail output_hold/shift/FF: -0.001177 ns, u_fifo.write_ready_reg/QN to grp_ready
   FAIL  constrained  fail endpoints/func: 5659 endpoints are unconstrained: calendar_empty_reg/SI ...
   OPEN  mutants      25 of 30 caught (1 others proved equivalent)
   ERROR record       runs/signoff.csv has no row for cme_channel

Causes and what followed:

* structure and constrained. The scan flops are in place but the chains are
  not stitched, so every SI pin is undriven and untimed, and the scan ports
  are unused. Both stay in signoff/pending until the stitching script exists.
* crossings. The configuration named only the resets. It now lists the Gray
  pointers and the reset handshake flags as synchronizers and the FIFO words
  as qualified data, and the check passes on the same layout.
* slack. In shift mode one scan clock drives both clock ports, and the
  ``grp_clk`` tree (165 to 188 ps) reaches its flops about 115 ps before the
  ``core_clk`` tree (278 to 313 ps). The functional paths from the group side
  into the core-side synchronizers then miss hold. The flow repairs hold in
  functional mode only. Shift-mode hold repair in the flow is the next fix.
* record. runs/signoff.csv was written by the next whole run with
  ``--record``.

Run full-channel-2, the same layout with the crossings listed and the
figures recorded, ended ``SIGNOFF OPEN cme_channel``: 23 checks passed and
mutants, structure, slack and constrained are open on their pending rows.

======================== ============
Figure                   Value
======================== ============
Setup slack              +19.0 ps
Hold slack (all modes)   -122.8 ps
Power (workload, TT)     25.8 mW, 18.2 mW of it in the SRAMs
Static IR drop           0.78% (5.5 mV), against 1%
Coverage                 100% of lines, 96.7% of branches
Clock skew (signoff)     148 ps, its clock_skew_ns figure
Clock slew at TT         54.9 ps, against 60 ps
Synthesized cells        29,294
Wire length              185,230 um
======================== ============

Power and IR drop rest on the SRAMs' power in the configuration and are
estimates. DRC ran on 36 of the die's 162 windows of 10 um. LVS of the
SRAMs is of their pins only, because the kit gives them no layout.
