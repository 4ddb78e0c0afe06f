Kaposvar-ALB design review
==========================

Before any design work, the slice plan was reviewed independently of its
writing, from the requirements and the plan alone. The review worked concrete
cases through the plan step by step (pipeline hazards, monitor bank sharing,
reset, configuration limits, stage timing and the floorplan's sizes), and
kept only faults that it could show with a failing case. Findings 1 to 11
below come from that review, and the plan was fixed as stated before the
specification was written.

Findings 12 to 15 were found later by reading the plan and the requirements
against each other. Nothing had been run when they were found. Each was fixed
in the specification. Finding 16 came from the bench's random run at seeds
other than the one that sign-off uses, and was fixed in the specification and
the RTL. Finding 17 concerns the sweep's retry in the monitor banks and was
fixed in the specification and the RTL after the freeze, finding 18 the
register-bus end point's reset, and finding 19 the bench's own model.
Findings 20 and 21 come from the review of finding 17's change, which worked
cases from the requirements and the plan alone. Findings 22 to 24 come from
the signed-off layouts: flat timing's margin, the hold-buffer counts and the
power; finding 25 from the slice's clock arrivals at each stage of its flow;
findings 26 and 27 from the trials on release 1.1's build. Findings 28 to 30
come from cases worked from the requirements against the RTL and the budget
table after release 1.1. Later changes to the architecture get the same
review.

Sections named in the table are those of the Kaposvar-ALB slice
specification. Bench runs are named as in the testbench. The status gives the result and the run that made it, or what has not been
run yet.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 3 32 7 32 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Two descriptors of one new flow, one cycle apart, both missed and
       both chose way 0, so the flow left on paths 3 and 7. The older
       write-back was forwarded only after the younger one's key match and
       victim choice.
     - high
     - The decision judges in-flight write-backs itself. Same set and key
       are known from the L0 compare, a forwarded way is never idle, alive
       and mask come from the younger descriptor's own vectors, and a
       forwarded way counts as newer than any way as read (Flowlet decision).
     - Run flowlet: one flow, and two flows of one set, at every distance
       from 1 to 7 cycles, checked against the reference model
     - passed on RTL (bench run at commit 2311230)
   * - 2
     - The younger lookup whose bank read is sampled on the edge of the older
       write was not forwarded, so a flow at that spacing split at every
       flowlet start. The set-valid flag had the same gap, and a second first
       write to a fresh set erased the first.
     - high
     - Forwarding covers the read sampled on the write's edge. Whether a
       write-back is a set's first is decided at the decision from the flag
       flops (Flowlet table, Flowlet decision).
     - Run flowlet, at the read-on-write distance and on fresh sets right
       after reset
     - passed on RTL (bench run at commit 2311230)
   * - 3
     - A monitor word holds two entries and the banks have no write mask. A
       reply and a probe issue on one word within two cycles lost the reply.
       Separately, 256 valid flags for 1,024 words let power-up content out
       (X in four-state simulation, random paths at gate level).
     - high (power-up part medium)
     - One read-modify-write stage per bank, with its pending word forwarded
       to later reads. After reset an initialization pass writes every word
       in 256 cycles while the probe ports are held idle (Entries and banks,
       Bank schedule).
     - Run word: reply, issue and sweep on both entries of one word within
       two cycles. Run reset from a random start state, on RTL and netlist.
       Four-state simulation after reset
     - passed on RTL and four-state; netlist from random starts not run yet
   * - 4
     - A fixed priority on each monitor bank starved its lowest user: the
       sweep (no timeout found at loads below 75%) or the stream (no row
       reached the lanes).
     - high
     - A fixed schedule per bank: the sweep every other cycle (512-cycle
       pass), then pending writes, replies and issues, and the stream in the
       rest. The dead-path budget was restated (Bank schedule, Dead-path
       budget).
     - Runs dead_line and dead_light, with the dead_path_us figure
     - passed on RTL, dead_path_us 7.277
   * - 5
     - A full queue gave max(latency code, queue code) = 0xFF, so a congested
       live path read as dead and its pinned flowlets moved.
     - medium
     - Queue codes are made in the monitor and saturate at 0xFE like
       latency codes. Only the dead flag gives 0xFF (Metric stream).
     - Run queue: depth at full range, the path stays selectable
     - passed on RTL (bench run at commit 2311230)
   * - 6
     - A path timed out with no probe outstanding, so a 20 us stall of
       ``prb_req_ready``, or a register write that lengthened the probe
       round, declared every path dead.
     - medium
     - A path times out only with a probe outstanding (miss count raised at
       the request handshake). A write that leaves the timeout at or below
       one round plus the round trip and one sweep pass is refused with an
       error (Sweep, Configuration rule).
     - Run stall: ``prb_req_ready`` low past the timeout, no path dies. Run
       config: the refused write
     - passed on RTL (bench run at commit 2311230)
   * - 7
     - After reset an entry that was never written never aged, so a path dead
       across a reset was found only after its first probe (about 30 us
       against a 24 us bound).
     - high
     - Initialization sets each entry's reference time to the end of the
       pass, and the dead-path figure counts from there (Entries and banks,
       Dead-path budget).
     - Runs dead_line and dead_light, with a path dead from reset
     - passed on RTL, dead_path_us 7.277
   * - 8
     - ``last_seen`` wraps after 2^(14+TICK) cycles. A flowlet idle past the
       wrap looked recent, kept its path and pushed out an active flowlet.
     - medium
     - Idle cycles drive a scrub that sends one bank row through the
       pipeline and invalidates entries idle past the gap. Gap plus one
       scrub pass is bounded inside the wrap span, and TICK is written only
       with traffic stopped (Scrub).
     - Run wrap: a flowlet idle past the wrap span is decided afresh
     - passed on RTL (bench run at commit 2311230)
   * - 9
     - The decision and all 32 rate-estimator updates shared one cycle:
       about -32 ps at LVT before wires, -50 to -100 ps with the 100 um run
       to the estimators.
     - high
     - Chosen path and length are registered at L7, and the estimators
       update from there (Pipeline, Rate estimators).
     - Placed timing of the lane at SS with scan, clock gates, OCV and
       uncertainty
     - lane placed at -17.0 ps (lane_place_06), inside the 42 ps allowed; the worst paths are in the estimators' decay, not the decision
   * - 10
     - Three compare-select levels of the 32-way minimum in one stage took
       920 ps at LVT (-87 ps).
     - medium
     - The minimum takes three stages of at most two levels (L3 to L5). The
       decision moves to L6 and the path leaves seven edges after capture,
       inside the 8-cycle bound (Pipeline).
     - Placed timing of the lane. The bench's ``latency_cycles`` figure
     - latency_cycles 7; no path of the minimum is among the worst at placement
   * - 11
     - The heights did not add up (136 + 10 + 55 is 201, not 212). The 10 um
       band is the top's only east-west route, and a wide register bus and
       the lane scan wires filled about 73% of it.
     - medium
     - Slice about 302 x 201 um. Lane scan pins moved to each lane's north
       edge, queue depths go straight to the monitor, and each register-bus
       link has 19 wires. A track count is kept for the band (Floorplan).
     - Global route of the top: congestion in the band, with its track count
       recorded in runs/
     - band record slice_band_01: at most 40% of the free tracks used at global route
   * - 12
     - Probing resumes after ``prb_req_ready`` was held low for a while, or a
       destination is enabled long after reset. The entry's last reply is
       old, so a healthy path is declared dead as soon as a probe is
       outstanding.
     - high
     - The sweep marks an entry stale when it has no probe outstanding and is
       older than one round. The issue handshake on a stale or old entry
       restarts its timer, and the dead-path figure counts from the
       restarted time (Probes and replies, Sweep, Dead-path budget).
     - Run stall
     - passed on RTL (bench run at commit 2311230)
   * - 13
     - Probe issues and replies at the minimum interval kept some bank busy
       in the cycles left by the sweep, so the stream, which reads all four
       banks at once, could be locked out.
     - high
     - Cycle 7 of every frame of eight belongs to the stream on all four
       banks, and all paths of one destination are probed before the next
       (Bank schedule, Probes and replies).
     - Run schedule
     - passed on RTL (bench run at commit 2311230)
   * - 14
     - Five new flows of one set within six cycles left every way with an
       in-flight write, and the decision had no victim. A key match on a way
       that a later in-flight write had taken was kept.
     - high
     - When all four ways have in-flight writes, the way written earliest is
       replaced. A key match in the read data is cancelled when a later
       write has taken the way (Flowlet decision).
     - Run flowlet
     - passed on RTL (bench run at commit 2311230)
   * - 15
     - The miss limit counted probes that were merely in flight. With 8
       destinations, interval 4 (a round of 1,024 cycles), round trip 3,000,
       timeout 6,000 and limit 3, the third probe leaves before the first
       reply, and healthy paths die.
     - medium
     - The second configuration rule, (miss_limit - 1) x round >
       rtt_bound + 512, refuses such a setting (2,048 against 3,512 here)
       (Configuration rule).
     - Run config
     - passed on RTL (bench run at commit 2311230)
   * - 16
     - Urgent rows moved the stream's round-robin position to the urgent
       destination. In the random run (seeds 3 and 6) paths of destinations
       0, 8 and 9 kept dying and reviving, the position kept falling back,
       and destination 7 was not streamed again for over 8,000 cycles, so a
       lane decided from a stale row.
     - high
     - An urgent row leaves the round-robin position alone, and a
       non-urgent change reaches the lanes within 74 row slots plus the
       urgent rows meanwhile (Metric stream).
     - Run random at seeds 1 to 10
     - passed on RTL (random run at seeds 1 to 60, commit 2e48716)
   * - 17
     - A bank retried only the first sweep change that it dropped in a pass.
       Word 4k+2 took the stage in cycle 6 with a death, so the death of word
       4k+3 in cycle 0 was dropped, after a stale mark earlier in the pass
       had taken the retry. On the next pass the other entry of 4k+2 died and
       the same happened again, so the death of 4k+3 waited a third pass. Each
       such pass adds 0.43 us to a worst case of 7.93 us against 8 us.
     - high
     - Each bank keeps a mark per word in a 256-bit ring that turns with the
       sweep. A dropped death, a judgement overtaken by an update and a sweep
       read given up mark the word, and a marked word's change always enters
       at its next visit. No update is read three cycles before its stage,
       and a pending word that would hold it out in cycle 0 is written in
       that cycle in place of the sweep read, whose word is marked in turn
       (Bank schedule, Dead-path budget).
     - Run retry_drops: a dead flag dropped among many stale marks in each
       bank and pass. Runs dead_line and schedule. The end of run schedule
       drops deaths behind a pass of deaths on every bank, then sends replies
       timed to hold out or overtake the marked words in the next pass
     - retry_drops failed at d254475 (9.919 us, a dead flag refused for 23
       passes) and passes at 39e6fa8 (0.855 us, one pass late), with
       dead_line at 7.277 us (retry_drops_01). A review of the change from
       the requirements and the plan alone, with a bank-level random bench
       and checker (645 runs, no death later than one pass), found no fault
       in the bound and two wordings narrower than the RTL, which are fixed
       in the Bank schedule section. Run schedule fails on copies with the
       mark, the reserved read or the marking of a drop broken
       (mutants_survivors_01)
   * - 18
     - The register-bus end point's staging register had no reset. A write
       of byte 3 alone in the first cycle that the bus accepted after reset
       committed bytes 0 to 2 from whatever the register held at power-up,
       at every lane, the monitor and the top.
     - medium
     - The staging register and the read snapshot are reset, and a partial
       write after reset commits zeros in the bytes not written since
       (Register bus in the interface description).
     - Extra bench regbus_reset at every level, from a random start
     - failed at d254475 (20 errors at seed 3) and passes since c20ad5c
       (regbus_reset_01)
   * - 19
     - The bench's model accepted either outcome for each flowlet that a
       scrub judged while a GAP_TIMEOUT write was taking effect, without
       tying the outcomes to one switch cycle, so a mix of old and new
       timeouts that no switch cycle explains passed.
     - low
     - The model accepts only outcomes that one switch cycle explains: every
       entry judged before it with the old timeout and every one after it
       with the new.
     - Run flowlet, and a planted fault (tests/faults/scrub_gap_late.patch)
     - the old model passed the planted fault, the tied model fails it in
       every lane, and the unplanted design passes every level's bench
       (scrub_tie_01). The lanes of a write to all lanes now share one
       switch cycle, and COUNT_SCRUBBED is held to it: planted faults of one
       lane a cycle late and of a late counter pass the per-lane model and
       fail the shared one (scrub_tie_02)
   * - 20
     - The sweep marks of finding 17 add 990 flops to the monitor. At the
       plan's 56% starting utilization its die grew to 187.543 x 62.868 um
       (11,790 um2 against the frozen 10,861 um2), and the slice's height,
       which follows the monitor's, past its own outline.
     - medium
     - The monitor keeps its frozen outline. Synthesis settings alone
       reached 59.7% (monitor_utilization_01). The monitor's synthesis now
       puts registers that share an enable behind clock gates instead of
       hold multiplexers, which takes its netlist from 6,527 to 6,022 um2
       with the RTL unchanged; the gates are split by place and their test
       enable is ``scan_en``.
     - Floorplan check and sign-off's die-area goal on the monitor
     - the die-area goals pass at the monitor (10,860.9 um2) and the slice;
       the floorplan check failed at 61.0% starting utilization
       (monitor_final_06 and monitor_final_07) and passes at 56.3%
       (monitor_final_08, monitor_utilization_02)
   * - 21
     - When many paths die in one pass, a bank's sweep changes take every
       write slot for about a pass, and probe replies wait in the bank's
       queue for 496 to 568 cycles. The Sweep section said that a queued
       reply clears the dead flag a few cycles later, and the bench's own
       200-cycle check on untaken replies trips in such a run. The same holds
       before and after finding 17, and no false death was seen at the
       configuration rule's edge in four seeds.
     - medium
     - None yet. The Sweep section is to give the wait, and the bench's
       check its bound.
     - A run with half the paths dead from reset at 64 destinations and
       probe interval 4, outside the committed bench
     - open
   * - 22
     - Flat timing passed hold at FF by +2.0 ps (slice_final_09), on the slice
       input ``scan_in[5]`` into the first flop of a lane chain. The slice's
       flow and sign-off time a partition through its fast view, whose hold
       arcs hold the partition's own tree without the 5% derates, and the
       flow's 15 ps of extra minimum delay covered the descriptor and probe
       ports only.
     - medium
     - scripts/view_hold_offset.tcl measures, at every partition input pin,
       how much worse flat timing reads than the view (hold 1.9 to 13.9 ps at
       the lanes, setup about 17 ps at SS). The slice's flow adds the
       measured figures as hold and setup uncertainty at each partition's
       clock pin (lane 14 / 18 ps, monitor 13 / 23 ps).
     - Flat timing, both modes (runs/hold_recovery_01.rst)
     - fixed in release 1.1 (last sentence). Before it: flat hold +3.0 ps
       at FF (slice_final_11), on ``prb_req_ready`` into the monitor, whose
       pin feeds both a setup-critical and a hold-critical register inside
       it; the hold offsets alone gave +8.0 ps and flat setup -1.3 ps
       (slice_final_10). Third attempt: the monitor's minimum input budget
       of that port, measured in flat timing (scripts/min_input_budget.tcl,
       doc/budgets.rst), -20 ps. slice_final_12 reads flat hold +8.9 ps and
       flat setup +14.1 ps, but did not sign off for other reasons
       (runs/power_recovery_01.rst). Fixed in release 1.1
       (slice_final_13, runs/signoff_clean_05.rst): flat hold +7.3 ps
       at FF and flat setup +14.7 ps at SS, both modes.
   * - 23
     - The layouts of runs/signoff_clean_04.rst carried 838, 949 and 2,066
       hold buffers (lane, monitor, top), the top's for about 4,600 cells of
       its own logic. The monitor's clock gates sat on a tree of the tree
       builder's own, apart from the registers' tree up to the root, and the
       top repaired hold to a 20 ps margin set for views that were later
       corrected.
     - low
     - The monitor's gates move onto the registers' tree
       (flow/lib/gate_rehang.tcl). The tree step and global route repair to
       10 ps (monitor) and 12 ps (slice), and the routed ECO mends every
       endpoint under 8 or 10 ps on the extracted parasitics. The lane is
       unchanged.
     - Hold buffers by class (scripts/hold_classes.tcl), runs/hold_recovery_01.rst
     - fixed: lane 838, monitor 425 (monitor_final_09), top 796
       (slice_final_11). Release 1.1 (runs/signoff_clean_05.rst): lane 843
       (lane_final_08, 5 over the round's bound, the cost of finding 24's
       fix), monitor 412 (monitor_final_11), top 854 (slice_final_13).
       At head, in no release yet: the lane's routed ECO takes out the
       hold buffers that routing left in surplus (flow/lib/hold_recover.tcl),
       lane 822 (lane_trial_09b), top 951 (slice_trial_19),
       runs/partition_recovery_01.rst
   * - 24
     - Sign-off power of slice_final_11 rose to 180.09 mW from 179.92 while
       its hold buffers fell. The clock drew 4.80 mW in each lane, 4.35 mW
       in the monitor and 2.38 mW in the top: the tree builder's dummy loads
       (366 in a lane, 436 in the monitor) switch every cycle and serve only
       to even out its leaf loads, and the clock slew repair made drivers
       BUFx24 before it split their loads.
     - low
     - The partitions' trees are built without dummy loads
       (flow/lib/partition.mk), and the monitor's slew repair splits at
       BUFx12. The top keeps both: without dummy loads its setup before hold
       repair fell from 26.0 to 17.9 ps, and with the cap its tree step took
       863 hold buffers against 687.
     - Power by class (scripts/power_classes.py), trials at the tree step,
       runs/power_recovery_01.rst
     - fixed in release 1.1 (runs/signoff_clean_05.rst): lane 36.63 mW,
       monitor 24.49 mW, slice 175.07 mW, every level SIGNOFF PASS;
       the lane's hold buffers rose from 838 to 843 and the monitor's
       setup fell to +21.8 ps, both listed as open
   * - 25
     - The slice's tree step balanced the partitions 2 ps before the top
       registers' mean in its placement estimate, but extraction put the
       lanes 10.9 ps later against the top's registers (slice_final_12), and
       global route's estimate 19.3 ps earlier than extraction. Paths from
       the slice's inputs into the lanes lost hold after routing (the routed
       ECO mended 237 endpoints there, 1,044 top hold buffers), and the
       monitor's outputs lost setup against their reference register
       (sign-off setup +13.0 ps, through BUFx2 output port buffers).
     - medium
     - scripts/clock_estimate.tcl measures the top registers' mean and each
       partition's clock pin at the tree step, global route and on the final
       layout. The partitions are aimed 12 ps before the top registers'
       mean, output ports get BUFx4 buffers of their own, and the lanes'
       hold offset follows lane_final_08's views (12 ps).
     - Four slice trials on the signed-off partitions,
       runs/slice_recovery_01.rst
     - fixed in release 1.1 (slice_final_13): top hold buffers 854, sign-off
       setup +25.6 ps and hold +10.5 ps; the port registers lie up
       to +29.0 ps from the mean of all flops at SS, against 30 ps
   * - 26
     - The monitor's sign-off setup fell to +21.8 ps (monitor_final_11),
       under the round's +23.6 ps. The one path under it ends at a bank's
       clock gate, which hangs on the registers' tree about 104 ps ahead of
       its registers, so its enable has that much less of the cycle, through
       RVT cells of 51 to 63 ps each. The VT swap on the final database acted
       only under 10 ps.
     - low
     - The partitions' VT swap wants 25 ps of setup (flow/lib/partition.mk)
       and leaves registers, latches and clock gates alone
       (flow/lib/eco_vt.tcl): a trial that swapped the launching register
       took the monitor's hold from +8.7 to +6.9 ps.
     - Sign-off of monitor_trial_12a and 12b on release 1.1's routed
       database, runs/partition_recovery_01.rst
     - fixed at head, in no release yet: monitor_trial_12b SIGNOFF PASS,
       setup +29.2 ps, hold +8.7 ps. The next release run builds it
   * - 27
     - In a slice trial on the new partitions (slice_trial_17) the routed
       ECO's setup repair took six RVT hold buffers on ``cfg_in_last`` to
       SLVT, for a setup path into ``u_decoder.cfg_in_ready`` that shares
       them; its hold repair could not mend ``u_decoder.in_last`` within
       setup, and sign-off read -2.3 ps of hold there (flat -4.4 ps).
       With that mended, flat hold read +4.2 ps at a lane's descriptor
       input: the new lane's views read those pins about 4 ps better than
       lane_final_08's against flat timing, and the slice's hold offset at
       the lanes was still 12 ps.
     - medium
     - The slice's routed ECO keeps its hold buffers from its slew and setup
       repairs (ECO_KEEP_HOLD_BUFFERS, flow/lib/eco_timing.tcl), and the
       partitions' hold offsets are 16 ps, as scripts/view_hold_offset.tcl
       measured on the new views.
     - slice_trial_17 to 19, sign-off timing groups, flat timing and own
       checks, runs/partition_recovery_01.rst
     - fixed at head, in no release yet: slice_trial_19 SIGNOFF PASS,
       sign-off setup +28.2 ps and hold +9.6 ps, flat setup +20.6 ps and
       hold +7.6 ps, 951 top hold buffers. The next release run builds it
   * - 28
     - With PROBE_TIMEOUT at its least (10,753), every lane at line rate and
       dead flags of destinations 0 to 62 changing about once every ten
       cycles, path 5 of destination 63 was still chosen 26.8 us after its
       probe timeout. The stream took the lowest urgent destination, so
       urgent rows of lower destinations set again faster than the lanes
       drain rows (one per 126 cycles) held back a higher destination's
       urgent row, and every round-robin row, without bound. The Dead-path
       budget counted only the 64 urgent rows of one death.
     - high
     - Urgent rows are served round robin: the lowest urgent destination
       above the last urgent row started, else the lowest
       (rtl/alb_monitor_stream.v; Metric stream, Dead-path budget). An urgent
       row waits for at most the 63 others and the two rows on the way. The
       model settles an urgent version within ten row slots plus the urgent
       rows read meanwhile, and never later than 73.
     - Run retry_drops, phase urgent_order, which fails on the RTL before
       the repair, and run dead_line
     - fixed at head, in no release yet: run retry_drops passes, with path 5
       of destination 63 last chosen 2.207 us after its timeout, and fails on
       the RTL before the repair (runs/monitor_repairs_01.rst). dead_line
       reads 6.653 us
   * - 29
     - With DEST_ENABLE_LO written from {10, 23} to {10, 25, 26} while the
       prober was inside destination 23, so that the new set applied one
       cycle before the next request was due, the request went to
       destination 40 and 25 waited a whole round. From {10, 23, 30} to
       {10, 25} no request came in its cycle. After a time with no
       destination enabled, the first request went to 63 whenever 63 was
       enabled. The next destination was registered from the previous
       cycle's enable set, and held 63 while none was enabled.
     - low
     - The prober takes its next destination from the enable set in force
       in the cycle of the request (rtl/alb_monitor_prober.v; Probes and
       replies).
     - Run config, phase prober_enable, which fails on the RTL before the
       repair
     - fixed at head, in no release yet: run config passes with 5,282
       requests judged across 96 enable writes, and fails on the RTL before
       the repair (runs/monitor_repairs_01.rst)
   * - 30
     - The lane's descriptor, path and scan groups were held to the slice's
       own budgets, while the top adds port and hold buffers and clock skew
       before a lane pin: same-path external delays in context of 399.3
       (dsc), 334.6 (path), 548.0 (scan_in) and 482.8 ps (scan_out) against
       300, 300, 450 and 450 ps. The band inputs kept 350 ps on a figure of
       435.3 ps. The monitor's south ports had the slice's 420 ps, without
       the top's port buffer (42.5 ps at SS on release 1.1's worst flat
       path). Flat timing passed only on the partitions' spare slack.
     - medium
     - Every lane group takes the rule's budget without a cap (425, 360,
       575, 510, 465 and 415 ps). The monitor's south ports took the slice's
       420 ps plus the top's buffer and wire (470 ps); measured in context,
       the inputs used 507.2 ps, since the top pads them with hold buffers
       too, so by the same rule they take 535 ps and the outputs 485 ps.
       Both partitions and the slice are built and signed off against them,
       and the figures are measured again in context on the new layouts
       (doc/budgets.rst).
     - Sign-off of every level, flat timing and scripts/lane_budget.tcl on
       the new layouts
     - fixed at head, in no release yet: on lane_final_09, monitor_final_13
       and slice_final_15 every group covers its context, the lane's by
       28.0 to 162.0 ps and the monitor's south inputs and outputs by 29.1
       and 31.7 ps (runs/budgets_context_02.rst)

Numbers rechecked
-----------------

Slice height
~~~~~~~~~~~~

The lanes (136 um tall) sit on the north edge, the band is 10 um and the
monitor (55 um) is flush with the south edge, so the slice is
136 + 10 + 55 = 201 um tall. Its width is four lanes and three 10 um gaps,
4 x 68 + 3 x 10 = 302 um, which leaves 68.5 um for top logic on each side of
the 165 um monitor. These are first estimates, recomputed from the first
synthesis.

Band tracks
~~~~~~~~~~~

East-west routes in the band use the horizontal layers M4 and M6 (M2 is mostly
taken by cell rails and pin access). The ASAP7 technology LEF gives a pitch of 0.048 um on M4 and
0.064 um on M6:

* M4: 10 / 0.048 = 208 tracks
* M6: 10 / 0.064 = 156 tracks

That is 364 tracks before straps. The wires that run along the band are
counted below as if all of them crossed one section, which overstates the
load.

.. list-table::
   :header-rows: 1

   * - Wires
     - Count
   * - Metric broadcast per lane segment (dest 6, beat 2, data 64, valid 1)
     - 73
   * - Ready from the four lane output registers
     - 4
   * - Register-bus links, 19 wires each, four lanes and the monitor
     - 95
   * - Reset and clock trunk
     - 2
   * - Sum of the wires listed in the specification
     - 174
   * - ``scan_en`` to the lanes' and monitor's pins, and the monitor's eight
       scan wires, whose pins are on the edges facing the band
     - 9
   * - Total
     - 183

The total is 50% of the 364 tracks, against about 73% before finding 11 was
fixed. Straps in the band and the local wiring of the distribution stages come
off the free tracks. Both are known only after the top's power grid and global
route, so the band's track count and congestion are recorded in runs/ when
that route is made. It has not been run yet.

Decision rate
~~~~~~~~~~~~~

Four 800G ports at 64-byte frames (84 bytes on the wire with preamble and
gap) give 4 x 800 / 672 = 4.76 Gpps. At line rate the ingress presents a
descriptor to each lane in 125 of every 126 cycles, so at 0.833 ns the slice
makes
4 x (125 / 126) / 0.833 = 4.764 G decisions/s. At exactly 1.2 GHz, 125 of 126
cycles is exactly one port's packet rate, so the one idle cycle in 126 is the
whole margin. The bench's ``decision_rate_gps`` figure from run workload must
reach 4.76.

Dead-path budget
~~~~~~~~~~~~~~~~

From the reference time plus ``probe_timeout`` the specification adds:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - us at 0.833 ns
   * - Sweep writes the timeout (first visit within one pass and two monitor
       ticks, then at most one pass late)
     - 1,152
     - 0.96
   * - Two non-urgent rows ahead of the first urgent row, drained at one per
       126 cycles
     - 252
     - 0.21
   * - 64 urgent rows drained by the lanes at one per 126 cycles
     - 8,064
     - 6.72
   * - Distribution and lane pipelines
     - under 50
     - 0.04
   * - Total
     - 9,518
     - 7.93

This is within the 8 us that the requirements allow, with 0.07 us left, so the
dead_line run at 64-byte line rate is the measure that counts. The two rows
ahead are one whole row in the top's four beat registers and one started in
the monitor's two. The two complete rows in the lane's buffer are already
visible to descriptors and do not count.

One more pass (512 cycles, 0.43 us) would break the bound, so the sweep term
must hold however many changes a bank drops in a pass (finding 17). In a
frame of eight cycles, words 4k to 4k+3 have their stages in cycles 2, 4, 6
and 0 of the next frame, and the pending word is written in cycles 1, 3 and
5. The argument runs over one bank:

* Cycle 1 always writes the pending word, and no update is in the stage then.
  The stage is free in cycle 2 and no update overtakes a judgement there, so
  the word read in cycle 0 is never dropped with a death, nor overtaken.
* For a marked word whose stage is in cycle 4 or 6, no update is read three
  cycles before, so none is in the stage in cycle 3 or 5. Any pending word is
  written in that cycle and nothing new becomes pending, so the stage is free
  for the marked word and its judgement is not overtaken.
* For a marked word whose stage is in cycle 0, no update is read in cycle 5,
  so none is in the stage in cycle 7. A word still pending in cycle 0 could
  not be written in cycle 7, which belongs to the stream, so it is written in
  cycle 0 in place of the sweep read.
* The word whose read is given up has its stage in cycle 2, so by the first
  point it is marked only in this way, when the word before it is marked.
  That word's change goes in at this visit, so it is not marked on the next
  pass, and the same read is never given up on two passes in a row.

A marked word's change is urgent, so it enters at the visit after the one
that dropped it. A change that only marks entries stale still gives way to
waiting updates and is not bounded this way. Bounding it too would take up to
256 writes per bank in the pass after a mass stale marking, against 192 write
cycles a pass, and stop the update queues for that pass. A late stale mark
matters only once the entry's age wraps at 4,096 ticks, since an issue
restarts the timer of an entry older than one round whether or not it is
marked.
