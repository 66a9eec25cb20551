ECO route in a new session
==========================

Release 1.3's 850 MHz top took 7,053 s in its ECO stage, most of it in the
function pass's detailed routes. The first route after the repair ended with
504 violations, its next iterations brought that to 121, and from the fourth
iteration on each one took no time and left the same 121::

    [INFO DRT-0199]   Number of violations = 128.
    [INFO DRT-0267] cpu time = 00:00:11, elapsed time = 00:00:05, ...
    [INFO DRT-0199]   Number of violations = 121.
    [INFO DRT-0267] cpu time = 00:00:00, elapsed time = 00:00:00, ...

Two more routes of the named nets and of every net within 1 um of a marker
did not clear them either (``eco: 400 nets still break the rules after 3
routes with violations``). The markers lay in the top's logic strip over
partitions 0 and 1, between x = 40 and 140 um and y = 140 and 200 um, where
the repair had resized and moved 16 cells: shorts, end-of-line keep-out and
metal spacing, 477 of the report's 719 entries on M2, 197 on M3 and 36 on
M4. The shift pass, whose route ran in a session of its own on the same
database with no change, cleared all of them in its first iteration, and the
800 MHz top's 10 markers went the same way. The markers are therefore not
held by the layout, but by the state that the routes leave in the session.

Fix
---

The ECO's passes no longer repeat a route with violations in their own
session. flow/scripts/eco_reroute.tcl runs after each pass, reads the pass's
route report, and where it lists violations routes the pass's database again
in a new session (fillers out, the incremental global route opened and
closed, a detailed route, fill). The routes of the named nets stay there for
what that route leaves, up to two.

Run eco-reroute-850 took release 1.3's 850 MHz ``eco_func.odb`` and route
report (run rebuild-1.3-850) through the new script alone, at four threads:

==================================== ================== ==================
Figure                               Release 1.3 stage  New session
==================================== ================== ==================
Violations left                      121                0
Iterations to clear                  not cleared        1 (the first)
Wall time                            7,053 s (stage)    807 s (session)
Peak memory                          11.1 GB (router)   8.8 GB (session)
==================================== ================== ==================

The release 1.3 figures are from that stage's log and runtime report, and
its time includes the repair before the routes. The new ones are from
/usr/bin/time. Timing was not read in this run, because its routes keep the
repaired cells and nets, and the release build times the whole stage.
