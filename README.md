# Kaposvar-ALB

Kaposvar-ALB is the adaptive load-balancer slice of a 51.2 Tb/s fabric switch,
in ASAP7 at 833 ps (1.2 GHz) at the SS corner. Four lane partitions each take
one descriptor per cycle and return a path seven cycles later, choosing for a
new or idle flowlet the alive candidate with the least max(local byte-rate
code, remote metric). A monitor partition probes every destination and path,
times out dead paths and streams 8-bit metrics to the lanes. Top logic carries
the configuration packets, the register bus and the metric broadcast. The
specification is doc/spec.rst and the ports and registers are in
doc/interface.rst.

![Slice after routing (slice_final_07, release 1.0)](runs/slice_final.png)

## Release 1.0

Release 1.0 is commit cb0c954 (tag v1.0): one `make signoff` and one
`make handoff` in a clean checkout of it, with an empty build folder and an
empty HOME, rebuilt every level from its RTL (runs/signoff_clean_02.rst).
Its layouts are lane_final_07 (every sign-off figure equal to
lane_final_06's), monitor_final_07 and slice_final_07, and its release notes
are doc/release_notes.rst. The commits after it add the release's documents
and run records, a measurement script, and one change to the top's
clock-slew repair (commit c74ba26) that is not in the release layouts; its
trial is in runs/slice_clock_slew_01.rst.

The sign-off command gives SIGNOFF PASS with `--release` at every level
(lane and monitor 28 checks passed, slice 29) on the release layouts. Flat timing across the hierarchy passes in both modes at SS and FF (setup
+25.6 ps at SS, hold +3.8 ps at FF). Two of the project's
own checks fail and stand in signoff/pending, so the design is not signed
off by the project's own bar: the monitor's starting utilization (61.0%
against 56%, since it keeps its frozen outline with 990 more flops) and the
clock slew on the slice's output-clock leaves (85.5 ps at SS on 7 pins
against 60). The two other own-check misses of the last round are fixed:
the monitor's clock-port slew (48.5 ps) and the slice's port-register skew
(+17.1 ps).

## Targets and results

Figures come from the clean rebuild of release 1.0 (runs/signoff_clean_02.rst;
runs/signoff.csv, recorded by it) unless a run is named.

| Target | Specification | Result | Run |
|---|---|---|---|
| Decisions per ns, four lanes | 4.76 or more | 4.7638 | bench, workload |
| Descriptor to path | 8 cycles or less | 7 | bench, every run |
| Dead path after the probe timeout | 8.0 us or less | 7.277 us (worst case 7.93 us by derivation) | bench, dead_line; review finding 17 |
| Mutants caught, all / control | 85% / 70% | lane 100%, 90%; monitor 93.3%, 85%; slice 96.7%, 100% | signoff mutants |
| Coverage, lines / branches | 90% / 90% | every level passes | signoff coverage |
| Setup at SS, 833 ps | 0 ps | lane +27.6 ps, monitor +25.6 ps, slice +37.4 ps; flat +25.6 ps | signoff slack; scripts/flat_timing.tcl |
| Hold at FF | 0 ps | lane +10.0 ps, monitor +6.4 ps, slice +14.9 ps; flat +3.8 ps | signoff slack; scripts/flat_timing.tcl |
| Slew | 320 ps (Liberty) | worst 271.3 ps (lane), 294.6 ps (monitor), 283.6 ps (slice) at SS | signoff electrical |
| Static IR drop | 1.0% a partition, 2.0% the top | lane 0.25%, monitor 0.26%, slice 1.33% | signoff ir |
| Power (SRAMs at 4 and 5 mW) | none | lane 37.6 mW, monitor 32.1 mW, slice 186.0 mW | signoff power |
| Die area | lane 11,044, monitor 10,861, slice 72,511 um2 | 10,972.7, 10,860.9, 72,212.3 um2 | signoff goals |
| Clock slew, every pin, every corner | 60 ps (own check) | lane 51.1 ps, monitor 48.5 ps, slice 85.5 ps (fails, at SS; 71.0 at TT, 65.1 at FF) | scripts/clock_tree_check.tcl |
| Port-register skew | 30 ps (own check) | lane +19.4 ps, monitor +13.3 ps, slice +17.1 ps (SS) | scripts/clock_tree_check.tcl |
| SLVT share | 25% of cells | lane 16.2%, monitor 11.0%, top 3.3% | check_floorplan |
| Scan chains | 800 flops or less | lane 603 to 654, monitor 727 to 789, top 329 to 399 | check_floorplan, scan_shift |
| Channels | 10 um or less | lanes 9.987 um apart, band 9.878 um | channel_check |
| Starting utilization | 56% | lane 56.1%, monitor 61.0% (fails) | check_floorplan |
| Hold buffers | none | lane 838, monitor 456, top 1,666 | flow summaries (runs/*_final_summary.txt) |

Figures on paths that touch an SRAM rest on its typical-only view with a 10%
derate, so they are estimates. The slice's IR figure uses feed points under an
assumed 50 um bump array (doc/spec.rst, Clock, power and test), which the
chip's bump map must replace. The slice's power is each partition's own
sign-off figure plus the top's logic.

RATE_WIDTH is 12, the bottom of the accepted range, and the lane is 28% over
its planned cell count; the monitor is 37% over and the top's own logic well
under (runs/synthesis_sizes.rst). Nothing was padded or cut.

## RTL freeze

The RTL is frozen at commit 1c40967; the specification gives the outline of
every level from the first layouts of that RTL. Two changes came just before
the freeze (runs/lane_grt_02.rst and runs/rates_equiv_01.rst; review finding
16). Three came after it, each with a test that failed before it and its
reason in the specification's list of changes after the freeze:

- the register-bus link keeps its two request-data stages, which synthesis
  had merged across the five links;
- the monitor's banks keep a mark for every word whose death they drop, in a
  256-bit ring each, so that every death is written at its first visit or one
  pass later (review finding 17, runs/retry_drops_01.rst: 9.919 us before,
  0.855 us after);
- every register-bus end point resets its staging register and read snapshot,
  so that a partial access right after reset gives zeros (review finding 18,
  runs/regbus_reset_01.rst).

The sweep marks add 990 flops to the monitor, which keeps its frozen outline
and starts at 61.0% instead of 56% (review finding 20,
runs/monitor_final_06.rst and runs/monitor_final_07.rst).

The port budgets of both partitions are in doc/budgets.rst. The lane was
rebudgeted once from flat timing (band outputs 350 to 415 ps) and rebuilt
with it, and its constraints are frozen. The monitor's scan pins moved from
the band's 350 ps to 550 ps after the slice missed `scan_out[27]`.

## What this round closed

- The sweep retry, the register-bus reset and the bench's scrub outcomes
  (runs/scrub_tie_01.rst: the old model passed a planted fault that the tied
  one fails) are fixed at their cause, each with its review finding.
- Every mutant that survived the last draws at the monitor and the slice is
  killed by a new check, shown equivalent, or gone with its line, except one
  (runs/mutants_survivors_01.rst).
- Hold buffers: the chains are regrouped by clock leaf once the tree exists,
  the monitor's SRAMs are clocked one level up the tree and the lane's metric
  table from the clock gates' leaves (runs/hold_classes_01.rst).
- The routed ECO splits every net near its slew limit, whatever its load
  count, and reports the worst slew at each corner (runs/slew_eco_01.rst).
- Every level's flow leaves `scan_en` out of setup at 833 ps, with the
  reason in its SDC, and runs/runs.csv gives the sign-off slack of both modes
  beside the flow's own figure (runs/scan_en_flow_01.rst).
- The partitions' timing views are written without a timing query before the
  model, which had put their clock-to-output up to 30 ps late.
- The monitor's clock port drives a chain of buffers to its tree's root, as
  the lane's does: its worst clock slew went from 69.6 to 48.5 ps at SS
  (runs/monitor_final_07.rst).
- The slice's tree step aims the partitions 10 ps before the top registers'
  mean, which allows for what routing adds to the lanes' branches: in the
  flat clock at SS the lanes now come 3 to 6 ps before the top's registers
  (30 ps after them before), and the port registers lie from -15.8 to
  +17.1 ps of the mean flop arrival (-32.4 ps before;
  runs/slice_balance_01.rst).
- `make handoff` builds every hand-off view from the final databases and
  reads each back (runs/handoff_01.rst), and it ran in the clean checkout of
  release 1.0 (runs/handoff_03.rst). doc/integration.rst gives the outlines,
  pins, clock insertion, supplies, scan chains and hand-off list of the
  release layouts, and doc/release_notes.rst what the release holds.
- Release 1.0: one `make signoff` and one `make handoff` in a clean
  checkout, and `signoff run --release` on every level
  (runs/signoff_clean_02.rst).

## What is open

- signoff/pending: the monitor's starting utilization (61.0% against 56%).
  The sweep marks' 990 flops came after the freeze, and the monitor keeps
  the outline that the locked die-area goal and the slice rest on.
- signoff/pending: the clock slew on the slice's output-clock leaves, 85.5 ps
  at SS on 7 pins against 60 (71.0 at TT and 65.1 at FF, one pin each). In
  the release's tree step the top's slew repair stopped after one upsize at
  an estimate of 84.8 ps that did not follow its driver; a rule that split
  such drivers instead put 40 buffers in a row before one clock gate and was
  reverted. The loads' slews read the same after every swap unless the
  driver's own slew is read around it; commit c74ba26 does that, and a trial
  of the slice in the working tree (slice_trial_08, not a release layout)
  passes the clock check (51.1 ps, skew +29.8 ps) and flat timing (setup
  +15.7 ps, hold +2.1 ps; runs/slice_clock_slew_01.rst). The slice still
  has to be rebuilt with it from a clean checkout.
- The top's scan paths still take most of its hold buffers: their natural
  hold slack is about 20 to 22 ps, right at the slice's 20 ps repair margin,
  which was set when the old views read hold 5 ps optimistic
  (runs/hold_classes_01.rst).
- The input ports' minimum delay of 0 ps is the second class of hold buffers
  at every level; the budgets are unchanged.
- After a pass in which many paths die, probe replies wait up to about a pass
  in the bank's queue (review finding 21); the bench's own 200-cycle check on
  untaken replies would trip in such a run.
- Stale-only sweep changes still give way to waiting updates and are not
  bounded; only deaths are (review finding 17).
- Monitor mutant 102 survives: it costs a write slot and breaks no promise of
  the specification.
- The register-bus bench and the run wrap (at the monitor and the slice) run
  as extra benches, outside the gate-level simulation.
- The bench's scrub check ties outcomes per lane, not across lanes, and
  COUNT_SCRUBBED is not tied to the switch cycle.
- The slice's IR figure depends on an assumed bump array (50 um pitch,
  16 um pads, origin half a pitch from the die corner).

## Layout

- rtl/: the design, one module per file. model/: the reference model and the
  behavioural models of the SRAM macros and the clock-gate cell.
- tb/: the slice testbench (twelve runs at each level, and extra benches:
  the random run at two more seeds, the run wrap, and the register-bus bench
  at the end points' own ports), the four-state check. tests/: planted faults
  and the equivalence proofs of surviving mutants.
- constraints/: one SDC per level; signoff's mode is taken from SIGNOFF_MODE.
- flow/: the flow library on OpenROAD-flow-scripts, driven by make
  (flow/flow.mk: LEVEL-synth, -floorplan, -place, -cts, -grt, -route, -eco,
  -final, -views, -signoff, -check; -final includes the VT swap on the
  extracted database). `make signoff` builds every level from
  its RTL to GDS and runs the sign-off command, the project's own checks and
  flat timing on each (2 h 20 min once the partitions are built; about
  3 h 35 min from a clean checkout when `make -j2 lane-views monitor-views`
  builds the two partitions side by side first, as in
  runs/signoff_clean_02.rst).
- signoff/, designs/: the sign-off configurations, their locked limits and
  the design descriptions.
- scripts/: the project's own checks (floorplan and scan targets, scan shift,
  clock tree, flat timing, channels, the lane's budgets in context, hold
  buffers by path class), the slice's feed points under the bumps, the SRAM
  views for sign-off and the hand-off (scripts/handoff/, `make handoff`).
- runs/: the table of runs (runs.csv), a record of each decisive run, layout
  pictures and report excerpts.
- doc/: specification, interface, integration notes, review table, budgets.

## Tests

The test command is `make ci`, which `.ci/run` calls. It runs, side by side:

- `signoff run --only lock,design,bench`, `--only coverage` and `--only mutants`
  at every level;
- the four-state simulation in Icarus, and its failure when reset is never
  applied;
- the lane's flow through global placement with its gates (unmatched or
  missing constraints, illegal macros, unconnected supplies) and
  scripts/check_floorplan.tcl;
- `signoff run --early` on every level: the lane's placed database, the
  monitor's synthesized netlist and the top's own logic with the partitions as
  black boxes (scripts/synth_top_early.tcl);
- the hand-off self-test, which damages the views of a small case one at a
  time and must see each rejected.

It takes about 20 minutes on 15 cores.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, and OpenROAD with OpenROAD-flow-scripts ($FLOW_HOME) and its asap7
platform, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and
Python 3. Only SIGNOFF PASS at every level, with the project's own scripts
passing, signs the design off.
