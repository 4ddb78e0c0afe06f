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

![Slice after routing (run slice_final_06)](runs/slice_final.png)

Every level was rebuilt in this round from the RTL of commit 39e6fa8, with
the sweep-mark and register-bus fixes and the closure changes to the flow
(lane_final_06, monitor_final_06, slice_final_06). The sign-off command gives
SIGNOFF PASS at every level, and flat timing across the hierarchy passes in
both modes at SS and FF. Three of the project's own checks fail and stand in
signoff/pending: the monitor's starting utilization (61.0% against 56%, since
it keeps its frozen outline with 990 more flops), the clock slew at the
monitor's root buffer input (69.6 ps at SS against 60) and the slice's
port-register skew (32.4 ps at SS against 30). The design is therefore not
signed off. These layouts have not yet been rebuilt by `make signoff`
from a clean checkout, and release 1.0 has not been made.

## Targets and results

Figures come from the sign-off runs of the final layouts (runs/signoff.csv,
recorded by lane_final_06, monitor_final_06 and slice_final_06) unless a run
is named. Those layouts were built by the flow, constraints and RTL of commit
0c10160, which later commits leave unchanged.

| Target | Specification | Result | Run |
|---|---|---|---|
| Decisions per ns, four lanes | 4.76 or more | 4.7638 | bench, workload |
| Descriptor to path | 8 cycles or less | 7 | bench, every run |
| Dead path after the probe timeout | 8.0 us or less | 7.277 us (worst case 7.93 us by derivation) | bench, dead_line; review finding 17 |
| Mutants caught, all / control | 85% / 70% | lane 100%, 90%; monitor 93.3%, 85%; slice 96.7%, 100% | signoff mutants |
| Coverage, lines / branches | 90% / 90% | every level passes | signoff coverage |
| Setup at SS, 833 ps | 0 ps | lane +27.6 ps, monitor +23.5 ps, slice +51.8 ps; flat +7.8 ps | signoff slack; scripts/flat_timing.tcl |
| Hold at FF | 0 ps | lane +10.0 ps, monitor +9.3 ps, slice +4.1 ps; flat +2.5 ps | signoff slack; scripts/flat_timing.tcl |
| Slew | 320 ps (Liberty) | worst 271.3 ps (lane), 290.5 ps (monitor), 297.3 ps (slice) at SS | signoff electrical |
| Static IR drop | 1.0% a partition, 2.0% the top | lane 0.25%, monitor 0.26%, slice 1.33% | signoff ir |
| Power (SRAMs at 4 and 5 mW) | none | lane 37.6 mW, monitor 32.1 mW, slice 186.6 mW | signoff power |
| Die area | lane 11,044, monitor 10,861, slice 72,511 um2 | 10,972.7, 10,860.9, 72,212.3 um2 | signoff goals |
| Clock slew, every pin, every corner | 60 ps (own check) | lane 51.1 ps, monitor 69.6 ps (fails, at SS), slice 51.1 ps | scripts/clock_tree_check.tcl |
| Port-register skew | 30 ps (own check) | lane +19.4 ps, monitor +13.8 ps, slice -32.4 ps (fails, at SS) (SS) | scripts/clock_tree_check.tcl |
| SLVT share | 25% of cells | lane 16.2%, monitor 11.1%, top 3.4% | check_floorplan |
| Scan chains | 800 flops or less | lane 603 to 654, monitor 727 to 789, top 332 to 377 | check_floorplan, scan_shift |
| Channels | 10 um or less | lanes 9.987 um apart, band 9.878 um | channel_check |
| Starting utilization | 56% | lane 56.1%, monitor 61.0% (fails) | check_floorplan |
| Hold buffers | none | lane 838, monitor 426, top 1,728 (1,805, 1,234 and 2,492 before) | runs/hold_classes_01.rst |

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
runs/monitor_final_06.rst).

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
- `make handoff` builds every hand-off view from the final databases and
  reads each back (runs/handoff_01.rst), on this round's layouts too
  (runs/handoff_02.rst). doc/integration.rst gives the outlines, pins,
  clock insertion, supplies, scan chains and hand-off list of these layouts.

## What is open

- signoff/pending: the monitor's starting utilization (61.0%) and the clock
  slew at its root buffer's input (69.6 ps at SS). The tree placed its root
  103 um from the clock pin, and the fix is the lane's clock-port buffer
  chain, which needs the monitor and then the slice rebuilt.
- signoff/pending: the slice's port-register skew. In the flat clock at SS
  the lanes' registers come about 30 ps after the top's and the monitor's,
  and four top registers sit 30.9 to 32.4 ps before the mean. The tree step
  balances on its placement estimate against the middle of the top's leaf
  groups, which spread 59 ps (runs/slice_final_06.rst).
- `make signoff` and `make handoff` from a clean checkout have not been run on
  this round's layouts, and release 1.0 has not been made.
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
  flat timing on each (2 h 15 min once the partitions are built; about
  3 h 30 min from a clean checkout when `make -j2 lane-views monitor-views`
  builds the two partitions side by side first, as in
  runs/signoff_clean_01.rst).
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
