Hand-off views
==============

The hand-off views of both levels were built with ``make handoff`` and
each of them read back once. The views come from run top-route-f with sign-off
run full-top-2, and from run channel-route-d with sign-off run
full-channel-5. The target ran on a copy of the build folder that held only
the final databases, the partition's views and the two sign-off folders, so
no flow stage could run. Every view was produced.

Views
-----

* GDS, netlists and SPEF are copies. The netlists and SPEF are the sign-off
  runs' own, because the sign-off SPEF was extracted from the sign-off
  database, whose names match only its netlist. The flow's ``final.v`` of the
  partition still holds its ``_L`` and ``_SL`` filler cells.
* The partition's LEF and Liberty files are the views that the top was built
  on. The LEF has 257 signal pins, all on M5, and the supply pins VDD and VSS
  as 32 M6 straps each. Its obstructions cover M1 to M6 and the threshold
  layers over the core width (1.08 to 85.86 um).
* The SDC files are written by ``write_sdc`` on the sign-off database with
  the SS parasitics, from the project's constraints. The reasons of the
  exceptions and case analyses are taken from the comments of the source
  SDC and put back in front of the written commands. The reference pins of
  the port delays are the ones that sign-off chose at SS.

Read-back
---------

========================================== ============================== ========
Check                                      Result                         Verdict
========================================== ============================== ========
Partition GDS bbox against DEF DIEAREA     0 0 86.94 171.72, equal        pass
Partition DEF pins in the GDS              259 pins, 321 shapes, all      pass
                                           labelled and drawn
Top GDS bbox against DEF DIEAREA           0 0 441.18 216.54, equal       pass
Top DEF pins in the GDS                    661 pins, 701 shapes, all      pass
                                           labelled and drawn
Partitions merged in the top GDS           4 instances of cme_channel,    pass
                                           with layout
LEF pins against the partition's netlist   257 and 257, none missing or   pass
                                           of another direction
LEF supply pins against the power netlist  VDD and VSS are ports          pass
Four SDC files read in a plain OpenSTA     no warning or error            pass
session on the hand-off netlists
Top linked on the partition's LEF          no warning                     pass
========================================== ============================== ========

In shift mode ``check_setup`` reports 3,082 unconstrained endpoints in the
partition and 7,296 at the top, all of them scan inputs behind clock gates.
The source constraints give the same result, because OpenSTA stops the clock
at a gate whose ``SE`` is held at 1. This comes from the project's SDC and
not from the hand-off.

Top timing on the partition's views against flat timing, in func mode:

============== ================== ================== ==================
Check          Views (Liberty,    Flat, both levels  Sign-off full-top-2
               LEF, hand-off SDC) as netlists
============== ================== ================== ==================
Setup at SS    +5.4 ps            +5.2 ps            +5.4 ps
Hold at SS     +25.8 ps           +21.1 ps
Hold at FF     +5.1 ps            +5.1 ps
============== ================== ================== ==================

The views agree with sign-off exactly and stay within 5 ps of the flat
result. The 4.7 ps of hold at SS is the partition's clock arrival, which
the Liberty model carries as a single number, while the flat analysis sees
each copy's own arrival.

The flat figures are those of the own checks on the same two sign-off runs
(``flow/checks/flat_timing.tcl``, FLAT_TIMING PASS at SS and FF). A second
run of that script for this comparison was stopped before it finished, so
the flat column was not measured again.

The clock insertion of both levels was measured with
``flow/scripts/handoff_clock_report.tcl``. The top's flat figures agree with
the clock tree check of the own checks to 0.1 ps (``core_clk`` 529.8 to
604.1 ps at SS).

Not checked
-----------

* The GDS was not run through DRC or LVS again. The copies are the files that
  sign-off checked.
* The SPEF files were not compared with a new extraction.
* The TT Liberty view was not used in any timing check. The top was timed on
  its views at SS and FF only.
* Shift-mode timing on the views was not run.

Release 1.0
-----------

``make handoff-check`` ran again in the release checkout, on runs
top-route-r and channel-route-r with sign-off runs full-top-4 and
full-channel-8, after ``make signoff`` had ended. Every view was produced
and every read-back passed::

    HANDOFF_VIEWS PASS cme_channel
    HANDOFF_VIEWS PASS cme_top
    HANDOFF_SDC PASS build/handoff/cme_channel/cme_channel.func.sdc
    HANDOFF_SDC PASS build/handoff/cme_channel/cme_channel.shift.sdc
    HANDOFF_SDC PASS build/handoff/cme_top/cme_top.func.sdc
    HANDOFF_SDC PASS build/handoff/cme_top/cme_top.shift.sdc

The GDS outlines, pins and the four merged partitions read back as before,
and the LEF still has 257 signal pins on M5 and 32 M6 straps for each
supply.

============== ================== ================== ===================
Check          Views (Liberty,    Flat, both levels  Sign-off full-top-4
               LEF, hand-off SDC) as netlists
============== ================== ================== ===================
Setup at SS    +10.9 ps           +10.5 ps           +10.9 ps
Hold at SS     +11.6 ps           +11.5 ps           +11.6 ps
Hold at FF     +5.3 ps            +5.2 ps            +5.3 ps
============== ================== ================== ===================

The views agree with sign-off exactly and with flat timing to 0.4 ps, in
func mode. The shift mode and the TT view were not timed on the views.

Commit e6e0602, signed off
--------------------------

``make handoff-check`` ran in the checkout of the ``make signoff`` run of
e6e0602, after that run had ended, on runs top-route-v and channel-route-v
with sign-off runs full-top-6 and full-channel-11; no flow stage ran again.
It ended with status 0, and every view was produced and read back::

    HANDOFF_VIEWS PASS cme_channel
    HANDOFF_VIEWS PASS cme_top
    HANDOFF_SDC PASS build/handoff/cme_channel/cme_channel.func.sdc
    HANDOFF_SDC PASS build/handoff/cme_channel/cme_channel.shift.sdc
    HANDOFF_SDC PASS build/handoff/cme_top/cme_top.func.sdc
    HANDOFF_SDC PASS build/handoff/cme_top/cme_top.shift.sdc
    FLAT_TIMING PASS                                       (SS and FF)

The GDS outlines equal the DEF die areas (86.94 x 171.72 um and
441.18 x 216.54 um), all 259 and 661 pins are labelled, the four partitions
are merged, and the LEF has 257 signal pins on M5 and 32 M6 straps for each
supply.

============== ================== ================== ===================
Check          Views (Liberty,    Flat, both levels  Sign-off full-top-6
               LEF, hand-off SDC) as netlists
============== ================== ================== ===================
Setup at SS    +6.0 ps            +5.6 ps            +6.0 ps
Hold at SS     +15.3 ps           +0.8 ps            +15.3 ps
Hold at FF     +5.4 ps            +4.7 ps            +5.4 ps
============== ================== ================== ===================

The views agree with sign-off, in func mode. Flat hold at SS is 14.5 ps
below what the views give, on the same endpoint: the head of a top chain,
``scan_in[19]`` to ``u_merge.g_queue[2].u_queue.even_entry[262]_reg/SI``,
which sign-off's top run passes with +15.3 ps and flat timing with +0.8 ps.
Why the two differ there was not analysed.
The shift mode and the TT view were not timed on the views. The clock
insertion table of doc/integration.rst was taken from this run.

Release 1.1
-----------

``make handoff-check`` ran in the release checkout of 514c933 after its
``make signoff`` and the two ``--release`` runs, on runs top-route-w and
channel-route-w with sign-off runs full-top-7 and full-channel-12; no flow
stage ran again. It ended with status 0, and every view was produced and read
back::

    HANDOFF_VIEWS PASS cme_channel
    HANDOFF_VIEWS PASS cme_top
    HANDOFF_SDC PASS build/handoff/cme_channel/cme_channel.func.sdc
    HANDOFF_SDC PASS build/handoff/cme_channel/cme_channel.shift.sdc
    HANDOFF_SDC PASS build/handoff/cme_top/cme_top.func.sdc
    HANDOFF_SDC PASS build/handoff/cme_top/cme_top.shift.sdc
    FLAT_TIMING PASS                                       (SS and FF)

All 259 and 661 pins are labelled in the GDS, and the LEF and the netlist of
the partition both have 257 signal pins.

============== ================== ================== ===================
Check          Views (Liberty,    Flat, both levels  Sign-off full-top-7
               LEF, hand-off SDC) as netlists
============== ================== ================== ===================
Setup at SS    +7.8 ps            +7.8 ps            +7.8 ps
Hold at SS     +16.3 ps           +17.7 ps           +16.3 ps
Hold at FF     +5.1 ps            +4.6 ps            +5.1 ps
============== ================== ================== ===================

Flat hold at SS is now above what the views give, where it was 14.5 ps below
in full-top-6 (the port reference of closure_flat_ports.rst). The shift mode
and the TT view were not timed on the views. The clock insertion table of
doc/integration.rst was taken from this run. The hand-off copy of the skew
schedule is the one committed in 514c933, since ``make skew-paths`` ran after
``make handoff``.
