Bazaruto-CME design review
==========================

The plan was reviewed by working concrete cases through it and recomputing
its budgets. Rows R1 to R12 come from the first review, S1 to S6 from the
second, G1 to G6 from a third, on the plan's section Speed grade 850 MHz,
G7 and G8 from release 1.2's records of the grade, and E1 to E5 from a
review of the plan's section Functional ECO: guard limit with the released
top RTL. The review of the plan's section Base revision 2.0: spare cells has
a table of its own below, whose rows S1 to S5 are cited with the section's
name.
Every fix listed is in the plan. Where a row's cover names a run that has not
passed yet, it says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A slot ordered group after group comes out of each stream at one per
       cycle. With 8-entry merge queues a slot then takes 68 to 85 cycles
       against 51.2, and the backlog ends in early drops.
     - serious
     - Each merge queue holds a whole slot and its end token (32 entries and
       32 credits) and fills while the slot before it merges.
     - ``+test=workload`` of the top's testbench (release run full-top-7):
       ``FIGURE descriptors_per_cycle`` of at least 1.86 (1.884), and at line
       rate every slot leaves the host port by 51.2 (n + 1) cycles after the
       first slot's last descriptor. A slot is counted from the cycle of its
       first descriptor to that of its last, both included. Under the
       line-rate load over 150 slots, with random clock phases, even or
       random places inside each quarter and the leader moving either way, a
       slot takes 48 to 61 cycles (61 in about half of 56 runs at 1.25 and
       1.176 ns), while the schedule holds with 29 cycles or more to spare.
       The assertion holds on the schedule only, and the per-slot reading is
       a listed miss. A load of 100 descriptors in every slot (1.953 per
       cycle) is sustained at about 1.887 per cycle when the last group of
       each slot leads the next, with the backlog growing about 1.8 cycles a
       slot and early drops from about slot 400. When group n mod 4 leads
       slot n, the engine keeps up with it, with no backlog over 800 slots.
   * - R2
     - With (100, 3) then (101, 4) in queue 0, (200, 30) in queue 1 and 300 at
       the other heads, picking the two smallest heads sends 100, 200, 101.
     - serious
     - Each queue shows two entries. The second pick is the smallest of the
       other heads and the entry behind the first pick.
     - ``+test=merge_appends``, order check of the scoreboard in all runs
   * - R3
     - After the close of slot S, slot S + 32 appends to the bucket being
       walked. A walk to the live tail sends those descriptors 2 us early, and
       moving the head to the live tail loses them.
     - serious
     - The four tails are latched at the close, the walk stops there and
       leaves the head at the latched tail.
     - ``+test=lag``
   * - R4
     - Entry 17 granted in cycle N is offered again in cycle N + 1, because the
       search ran on the bitmap before the bit cleared. Two lists then share
       one entry.
     - serious
     - Each bank keeps its two lowest free entries ready.
     - ``+test=merge_appends``, loss and duplicate checks of the scoreboard
   * - R5
     - At 40 buckets a partition needs 25 x 41 = 1,025 entries against 864, so
       a lagging group is dropped as full inside the window.
     - serious
     - ``BUCKETS`` is limited to 16 to 34 by 25 (B + 1) <= 4 (256 - B), and the
       arbiter skips a full bank.
     - ``+test=lag`` at 16 buckets, no full drops
   * - R6
     - Group 0 at 0xFFFF_FF00 and the others at 0x0000_0040. An unsigned
       minimum closes slots early and drops group 0 as late, and an unsigned
       key puts descriptors after the wrap first.
     - serious
     - Slots are compared mod 2^26 from the base, times as signed differences
       mod 2^32, and the key is (offset, ``ts[5:0]``, ``port``).
     - ``+test=wrap``
   * - R7
     - Base 1000 with 20 descriptors in slot 1030. Writing 998 sends them 2 us
       early, and writing 1003 leaves three slots in buckets that now mean other
       slots.
     - serious
     - The base is loaded from the first minimum time after reset, or by
       command only while the calendar is empty. Otherwise the write is
       refused with a code 31 record.
     - ``+test=commands``
   * - R8
     - After ``core_rst_n`` falls, ``grp_ready`` stays high for 2 to 3 group
       cycles and up to 6 descriptors enter a FIFO whose reader is in reset.
       Command words in reset are lost, and a reset inside a packet turns a
       payload word into a header.
     - serious
     - ``grp_ready`` falls in the cycle either reset is asserted, and release
       is sequenced. ``cmd_valid`` must be low in reset, headers carry a flag,
       and orphan payload words are discarded and counted.
     - ``+test=resets +seed=3``
   * - R9
     - The far sinks of partition 3 sit 450 to 490 ps from the port, so a
       150 ps offset there reaches 600 to 640 ps.
     - serious
     - 250 ps to a partition pin and 300 ps inside. An offset is added delay,
       allowed only where the flat insertion stays within 600 ps in the
       farthest copy. The one-cycle loops need no offsets.
     - Flat clock insertion and skew check at each corner, on sign-off runs
       full-top-7 and full-channel-12 (release 1.1): 492.4 to 563.3 ps at
       SS, skew 70.9 ps, passes at SS, TT and FF. No offset is used (doc/skew_schedule.rst).
   * - R10
     - Group buses registered at the top would put four ``grp_clk`` domains
       among the four top chains.
     - minor
     - The group buses pass through buffers to the registered partition pins,
       so the top has only ``core_clk`` flops.
     - Scan shift simulation of ``make signoff`` on top-route-w, through all
       20 chains, and the chain check of the floorplan check in CI
   * - R11
     - The 52% left the SRAMs out. Counted as OpenROAD and sign-off count it,
       the partition was at 66%.
     - minor
     - Utilization counts cells and macros over the core at the first
       placement, giving 81 x 162 um and 410 x 200 um.
     - Floorplan check in CI on the placed partition
   * - R12
     - With 32 buckets and a 128 ns guard a descriptor 1,920 ns ahead of the
       slowest group is already early, not at 2,048 ns.
     - minor
     - The tolerance is stated with the guard subtracted (extended by S5).
     - ``+test=lag``, drop counts against the tolerance
   * - S1
     - A descriptor of slot 100 passes the window check and the close of 100
       latches the tails in the next cycle. The descriptor is then written
       behind the latched tail and leaves 2 us later with slot 132.
     - serious
     - The close passes through the slot-index-to-append pipeline in order
       with the descriptors and latches the tails at the append stage.
       Descriptors behind it are checked against the new base.
     - ``+test=close_race``
   * - S2
     - A group reset asserted asynchronously into running core logic resets
       some bits of the read pointer and not others, and a stale word is
       delivered twice.
     - serious
     - The group reset reaches the core side through a synchronizer. The read
       side stops and resets first, and the write pointer is held until that
       is acknowledged. The minimum reset length includes the handshake.
     - ``+test=resets +seed=3``
   * - S3
     - The IR analysis of the top had power figures for its own SRAMs only,
       none for the four partitions.
     - serious
     - The top takes the power of each partition from the partition's
       sign-off run, which is the default of the sign-off tool for a hardened
       block.
     - IR check of the top in sign-off run full-top-7, which reads the
       partitions' power from full-channel-12 (passes)
   * - S4
     - A base write can move the base under a descriptor that is being
       appended.
     - serious
     - A base write holds the intake of all partitions, lets the appends in
       flight finish, then tests for an empty calendar and loads or refuses.
     - ``+test=commands``
   * - S5
     - The lateness tolerance ignored the interval between time reports.
     - minor
     - Reports are required at least every 256 ns, and that interval and the
       64 ns from report to close come off the tolerance.
     - ``+test=lag``
   * - S6
     - Counter reads can arrive faster than status records can leave.
     - minor
     - One pending flag per counter and one for a refused base write. Repeated
       requests before the record leaves give one record with the value when
       sent.
     - ``+test=commands``
   * - G1
     - The top's testbench offers 100 descriptors per 64 ns slot and fails
       below 1.86 a cycle. At 1.176 ns that is 1.84 offered a cycle, so the
       locked bench fails at the grade by construction, not by the design.
     - serious
     - The top's workload run measures the capacity at 1.25 ns, where the
       cycle-based RTL behaves as at either grade, against the unchanged
       1.86. The partition's bench and the top's other runs use 1.176 ns.
       The top's power at 850 MHz is an estimate scaled from its workload.
     - The grade's bench runs, written by flow/grade.py into the grade's
       design descriptions: the partition's six runs and the top's eleven
       other runs at 1.176 ns pass, and the top's workload run gives 1.884
       descriptors a cycle at 1.25 ns (``bench`` of cme_channel_850 and
       cme_top_850, runs/grade_850.rst). Sign-off adds the period of the
       design description after a run's own plusargs, and the bench reads
       the first, so the workload run names 1.25 ns itself; without it the
       run failed at 1.840. From release 1.3 the fix is G7's.
   * - G2
     - The merge head path (``odd_index`` to ``head``, +7.8 ps at 1.25 ns) is
       at -66 ps at 1.176 ns. The plan keeps the loops free of offsets, and
       an offset of 66 ps at ``head[45]_reg`` would cost twice its 33.8 ps of
       hold at FF.
     - serious
     - One rule: the three loops, the merge head paths included, meet timing
       without offsets, by Vt swap, sizing or placement.
     - The skew schedule of the grade lists no sink of a loop. The merge loop
       missed by 0.96 ps after the ECO's sizing (top-850-c) and closed by 15
       Vt swaps of the new stage on the routed database (top-850-c-vt, a
       trial by hand): sign-off setup +6.0 ps, flat setup +5.7 ps
       (runs/grade_850.rst, sections Runs and Vt swap on the routed
       database). With the top's two offsets, which serve the merge output
       and the orphan counter and no loop, the ECO's sizing met the loop at
       +6.0 ps in the flow's report with no Vt swap (top-850-d), and in
       release 1.2's second make signoff the top met it by sizing alone:
       sign-off setup +4.6 ps, flat setup +4.2 ps (top-1.2-850-b,
       runs/release_1_2.rst), and in release 1.2's release run +5.6 ps at
       sign-off and +5.5 ps flat (top-1.2-850-c). Release 1.3's release run
       met it at +6.5 ps at sign-off and flat (top-1.3-850).
   * - G3
     - The latest flat sink arrives at 563.3 ps, so an early offset made by
       delaying the rest of the tree reaches 36.7 ps, and a late one in
       partition 3 38.7 to 80.6 ps, against the 150 ps cap.
       ``fifo_stop_reg`` into the status record needs about 62 ps.
     - serious
     - The reach of an offset is the room under 600 ps at its sinks. Each
       class's shortfall against that reach is recorded before the fixes are
       chosen, and a lower tree is the way to more room.
     - The grade estimate (``make grade-estimate``, columns Room, Out of end
       and Shortfall, runs/grade_850.rst) and the project's clock check on
       the grade, which fails on a sink over 600 ps, an offset over 150 ps or
       a sink behind an offset buffer that the schedule does not list; it
       passed on top-850-c at SS, TT and FF (468.9 to 551.6 ps at SS) and
       failed on the same design with an empty schedule.
   * - G4
     - The six buffered paths into the partitions' ``scan_in`` pins had +37.6
       to +69.3 ps at 1.25 ns in function mode, so -36.4 to -4.7 ps at
       1.176 ns. Their ends are port registers, which take no offset.
     - serious
     - A class of their own in the estimate. They close by placement: the
       top's scan ports of the chains through partition N lie over
       partition N, not all over partition 0, which takes about 300 um of
       wire off the paths to partition 3. No function-mode exception.
     - Flat timing of the grade in function mode at SS: no scan class among
       the failing endpoints of top-850-c or top-850-c-vt (flat setup +5.7 ps
       in the latter).
   * - G5
     - The skew schedule gave the hold of paths that start at the sinks, but
       a late offset costs hold on the paths that end there (6.0 ps at the
       bank SRAM inputs), and in shift mode on the chain step into the leaf.
     - serious
     - A late offset's cost is the worst hold at SS and FF in both modes on
       the paths into its sinks, an early one's on the paths out of them,
       with the hold buffers it took and the level's hold-buffer share.
     - The own check ``make offset-hold`` (flow/checks/offset_hold.tcl,
       among the own checks of ``make signoff``) times the worst hold into
       each schedule row's sinks at its level, in both modes at SS and FF,
       and fails on a row that matches nothing (seen once with a misspelt
       sink). On channel-850-c the ``free_map`` row holds by +34.8 ps at SS
       and +10.3 ps at FF in both modes (2,275 hold buffers, 3.85%); on
       release 1.1's databases at 1.176 ns the same sinks held by +29.4 and
       +5.0 ps, and the top's ``merge_data`` and ``count[16]`` sinks, before
       their offsets, by +12.3 and +17.1 ps at FF. In release 1.2's second
       make signoff (own checks of channel-1.2-850 and top-1.2-850-b):
       ``free_map`` +34.8 / +10.3 ps, ``merge_data`` +34.9 / +11.2 ps,
       ``count[16]`` +27.7 / +16.2 ps at SS / FF in both modes; hold
       buffers 3.85% in the partition and 2.86% at the top. In release
       1.2's release run (channel-1.2-850-c, top-1.2-850-c): ``free_map``
       +34.8 / +10.3 ps, ``merge_data`` +34.1 / +7.2 ps, ``count[16]``
       +26.4 / +16.3 ps, hold buffers 3.85% and 2.86% (doc/
       skew_schedule_850.rst). In release 1.3's release run
       (channel-1.3-850, top-1.3-850): ``free_map`` +34.8 / +10.3 ps,
       ``merge_data`` +35.4 / +10.2 ps, ``count[16]`` +28.4 / +16.2 ps,
       hold buffers 3.85% and 2.86%.
   * - G6
     - The ``set_max_delay`` of 1,250 ps on the crossings and resets is a
       fixed number, so at 850 MHz it stays 74 ps longer than a core period.
     - minor
     - The SDC reads the core period of the grade, and the bounds on the
       crossings and resets are that period.
     - Sign-off's ``sdc`` check of cme_channel_850 on channel-850-b (passes,
       ``max_delays_ns=1.176``).
   * - G7
     - Sign-off's power check takes the workload only at the signed-off
       period, and at 1.176 ns the top's workload cannot reach 1.86
       descriptors a cycle, since each partition takes at most 25
       descriptors per 64 ns slot (1.84 a cycle at most). So cme_top_850
       had no power and no IR figure in release 1.2, and its power was an
       estimate. The 1.86 was the line rate per 1.25 ns cycle, not a need
       of its own.
     - serious
     - The bar is the line rate of 100 ports of minimum-size frames, 1.488
       descriptors per ns. The grade's locked goal is 1.75 a cycle at
       1.176 ns, and the bench's bar follows its run's period (1.86 at
       1.25 ns, as before). The top's workload, and with it power and IR,
       runs at 1.176 ns in the grade.
     - ``bench_descriptors_per_cycle``, ``power`` and ``ir`` of cme_top_850,
       from its workload run ``test=workload,period_ns=1.176``, which gives
       1.840 descriptors a cycle on the RTL (runs/release_1_3.rst).
   * - G8
     - Under the coverage build, the top bench's run ``+test=resets
       +seed=3`` at 1.176 ns asserts every reset at 7414.400 ns, the time
       step of a ``grp_clk3`` edge. The group driver reads ``grp3_ready``
       before the RTL's asynchronous reset drops it in the same time step
       and fails "grp3_ready high at a clock edge during reset". The plain
       build orders the events the other way and passes, so the verdict
       depends on the simulator build, at both levels of the grade.
     - serious
     - Every check and monitor in the benches reads the pins as a register
       clocked on that edge would, with the values from before the edge
       (``$sampled``), and the scoreboard learns of a core reset at the
       first core edge that sees it. The interface specification gives the
       outcome of a transfer at the edge where a reset asserts and of an
       access in the first cycle after it ends. The run stays, with its
       seed and its event at the coincident edge.
     - ``make resets-by-build`` (tests/builds/resets_by_build.sh): the
       resets run over seeds 3 to 10 at 1.25 and 1.176 ns in a plain and a
       coverage build, every run passing with one verdict per seed, and
       seed 3's event still at 7414.400 ns in the coverage build at
       1.176 ns. On release 1.2's bench the same script fails that run.
       The deliberate fault tests/faults/grp_ready_late.patch, which keeps
       a group's ready high up to the first edge after its reset asserts,
       is sign-off's ``faults`` check at all four configurations
       (runs/release_1_3.rst).
   * - E1
     - ``BUCKETS`` exists only as the default of ``cme_channel``, which the
       top instantiates with no override. A constant expression at the top
       cannot name ``u_channel0.BUCKETS``, and a package that the partition
       reads would change its RTL, so the partitions' sign-off (``levels``,
       same GDS and RTL) would no longer stand for the ECO'd tops.
     - serious
     - The top carries its own ``BUCKETS`` parameter for ``G_MAX``, and a
       bench of the patched tree fails at time zero unless it equals every
       ``u_channelN.BUCKETS``. The partition's RTL stays as signed off.
     - ``make eco-buckets-check``, seen to fail once with an unequal value
       (tests/faults/guard_limit_buckets.patch, a ``[[fault]]`` of both ECO
       configurations), and ``levels`` of ``cme_top_eco`` and
       ``cme_top_850_eco`` (runs/eco_guard_limit.rst).
   * - E2
     - Layouts are not committed, and placement follows the checkout's path
       and the process's environment, so an ECO on a rebuild elsewhere is
       checked by ``frozen`` only against that rebuild, and integration
       would receive a new layout described as a small change.
     - serious
     - The start is release 1.3's top, signed off with the released
       configuration in the same make run, and its figures are compared one
       by one with release 1.3's record; any difference is stated.
     - Sign-off of ``cme_top`` and ``cme_top_850`` on the start databases in
       the release run, and the comparison table in runs/eco_guard_limit.rst.
   * - E3
     - The tops hold about +5 ps of setup and hold. An ECO route can reroute
       untouched nets and move slack by several ps, a repair after fill
       finds no free site, and one after GDS leaves the GDS older than the
       database.
     - serious
     - One round in order: patch, placement of new cells with start cells
       locked, repair by Vt swap, footprint-keeping sizing and new buffers
       in free sites, route, antenna repair, fill and GDS. A repair after
       routing sends the round through route and antenna repair again
       (eco/round.sh).
     - ``slack``, ``frozen``, ``routing`` and ``drc`` of both ECO
       configurations, and the own flat timing on the ECO'd tops.
   * - E4
     - ``cmd_data`` lands in the decoder's ``word`` register, which also
       loads ``enable``, ``mask``, the base and the counter index. A limit
       ahead of ``word`` turns a ``SET_ENABLE`` header 0x9000_03FF into
       0x240 in bits 9 to 0, and a ``SET_BASE`` payload of 0x3FF into 0x240.
     - minor
     - The limit sits on ``word`` to ``guard``, qualified by the
       ``SET_GUARD`` opcode, register to register; the ``cmd_data`` pin path
       stays as released.
     - Directed cases of ``SET_ENABLE`` and ``SET_BASE`` with ones in bits 9
       to 0, and ``equiv`` and ``rtl`` of both ECO configurations.
   * - E5
     - Two tolerance formulas: ``64 * BUCKETS - guard - 64`` ns gives 384 ns
       at a guard of 576 ns, where the interface specification's ``64 *
       BUCKETS - guard - 384`` ns gives 64 ns, so a case written from the
       first fails against the RTL.
     - minor
     - The plan and the interface specification give one formula, the
       specification's, and derive ``G_MAX`` from it.
     - Directed cases at guards of 575, 576, 577 and 1,023 ns.

Base revision 2.0: spare cells
------------------------------

The plan's section Base revision 2.0: spare cells was reviewed with the whole
plan, the earlier findings and release 1.4's project.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The partition's placement, run from one power-grid database under
       ``env -i`` with the flow's variables and the same relative script
       paths, and changed only in the working directory to another clone's
       path, still differed (two flops mirrored), and every later stage with
       it. Fixing the environment and the paths alone rebuilds release 2.0
       no better than release 1.3 (6 bytes of placement, 0.3 ps of setup).
     - serious
     - Every tool stage runs with a listed environment and from one fixed
       working directory, in a private mount namespace that binds the
       checkout there (flow/scripts/stage.sh), and two clones at paths of
       different lengths must rebuild every stage byte for byte before the
       claim is made.
     - tests/repeat/compare_builds.py on two clones of one commit at paths
       of 15 and 46 characters, from environments of different sizes: the
       800 MHz partition equal at every stage to its final database, SPEF
       and GDS, and the top through placement, in both release runs of
       base revision 2.0 (runs/release_2_0.rst). The placement's mirroring step runs in a
       session of its own, since in the placement session it gave one of
       two results.
   * - S2
     - The placement stage stitches the chains right after global placement,
       so a spare flop with its clock on a tie net is taken as a scan flop on
       a clock with no chains, and the stage stops. Placed after the stitch,
       each spare clock pin is an unclocked register pin, which the
       constraint loader treats as an error, and the floorplan check fails
       its scan-enable and chain rows.
     - serious
     - Spare flops are ordinary sinks and scan cells, made before the stitch:
       clock pin on the clock of the logic around the cluster, SE on
       ``scan_en``, SI and Q in the chains, only D tied low.
     - CI's placement of the partition with the floorplan check and
       ``make spare-check``, the scan shift simulation through every chain,
       and ``make spare-check`` on both levels' final databases, all passing
       in base revision 2.0's release run at both grades (36 spare flops
       in each partition and 42 at the top, clocked and chained).
   * - S3
     - With its clock tied off, using a spare flop means connecting it to a
       clock leaf net. A route that holds the clock wires leaves that pin
       open, and one that releases the leaf lets the router move clock wires,
       as in release 1.4, where flat insertion at 850 MHz rose 4 ps to
       596.8 ps, and the new sink slows the other flops of that leaf against
       about +5 ps of hold at FF.
     - serious
     - The clocked spare flops of S2, so a metal-only ECO changes only a
       spare flop's D and Q nets.
     - Release 2.1's ``[frozen]`` ``clock_tree`` and ``base_layers``, and the
       flat clock and offset-hold checks on its tops (not yet run).
   * - S4
     - In release 1.4 the router changed 72 nets at 800 MHz and 36 at
       850 MHz that the ECO had not touched, one on the worst setup path. In
       a metal-only round a Vt swap, a resize or a new buffer each fails
       ``base_layers``, so a start path pushed negative has no repair beyond
       spare buffers and inverters.
     - moderate
     - Release 2.1's route holds every net that the patch does not change
       as special nets and routes only the patch's nets, with a goal on
       ``nets_rerouted`` equal to the patch's own count.
     - Release 2.1's goals and ``[frozen]`` table (not yet written).
   * - S5
     - Release 1.4's stages copy the cones in as new cells, legalize them,
       repair by Vt swap, sizing and new buffers, and fill gaps, and every
       one of those fails ``base_layers``. The spare gates are
       ``dont_touch``, so rewiring their inputs off the tie nets is refused
       (ODB-0370).
     - moderate
     - The 1.4 stages stay only for an ECO that may change base layers
       (eco/eco.mk says so). Release 2.1 gets a stage that maps the changed
       cones onto the spare cell types, binds them to the nearest free
       spares, lifts ``dont_touch`` on the used spares alone, and repairs
       with spare cells and wires only.
     - Release 2.1's ``[frozen]`` table with ``base_layers`` (not yet
       written).
