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

![Slice after routing (slice_final_15)](runs/slice_final.png)

## Current state

Head holds two repairs of the monitor's RTL, each with a bench test that
fails before it (runs/monitor_repairs_01.rst):

- urgent metric rows are served round robin, so that a dead path leaves use
  within the Dead-path budget however often other destinations change;
- the prober takes its next destination from the enable set in force when
  the request is loaded.

The partitions' port budgets include what the top adds before their pins
(doc/budgets.rst). The layouts of head are lane_final_09,
monitor_final_13 and slice_final_15 (runs/budgets_context_01.rst,
runs/budgets_context_02.rst). Every level ends in SIGNOFF PASS, every own
check passes, flat timing passes in both modes, and every partition port
group's budget covers its context.

These layouts were built in the working checkout, so they are in no release.
Release 1.1 (6714baa) carries both RTL faults.

## Releases

- Release 1.1 is commit 6714baa, built in a clean clone as
  runs/signoff_clean_05.rst describes (the partitions' views first at
  bc8acc2, whose partitions' inputs are the same, then `make signoff` and
  `make handoff` at 6714baa). Its layouts are lane_final_08,
  monitor_final_11 and slice_final_13. Its monitor has the two faults that
  head repairs.
- Release 1.0 is commit cb0c954: one `make signoff` and one `make handoff`
  in a clean checkout of it rebuilt every level from its RTL
  (runs/signoff_clean_02.rst). Its layouts are lane_final_07,
  monitor_final_07 and slice_final_07.

Both are described in doc/release_notes.rst.

## Targets and results

Figures come from lane_final_09, monitor_final_13 and slice_final_15, as
their sign-off recorded them in runs/signoff.csv
(runs/budgets_context_01.rst, runs/budgets_context_02.rst), unless a run is
named.

| Target | Specification | Result | Run |
|---|---|---|---|
| Decisions per ns, four lanes | 4.76 or more | 4.7638 | bench, workload |
| Descriptor to path | 8 cycles or less | 7 | bench, every run |
| Dead path after the probe timeout | 8.0 us or less | 6.653 us (worst case 7.93 us by derivation) | bench, dead_line; review finding 17 |
| Dead path while other destinations keep changing | 8.0 us or less | 2.207 us | bench, retry_drops (phase urgent_order); review finding 28 |
| Mutants caught, all / control | 85% / 70% | lane 100%, 90%; monitor 93.3%, 90%; slice 96.7%, 100% | signoff mutants |
| Coverage, lines / branches | 90% / 90% | lane 98.9%, 98.4%; monitor 99.1%, 98.6%; slice 99.5%, 99.2% | signoff coverage |
| Setup at SS, 833 ps | 0 ps | lane +28.6 ps, monitor +28.4 ps, slice +46.8 ps; flat +28.4 ps | signoff slack; scripts/flat_timing.tcl |
| Hold at FF | 0 ps | lane +10.7 ps, monitor +8.1 ps, slice +9.7 ps; flat +5.0 ps | signoff slack; scripts/flat_timing.tcl |
| Slew | 320 ps (Liberty) | worst 295.4 ps (lane), 272.2 ps (monitor), 292.6 ps (slice) at SS | flow's final report |
| Static IR drop | 1.0% a partition, 2.0% the top | lane 0.26%, monitor 0.30%, slice 1.05% | signoff ir |
| Power (SRAMs at 4 and 5 mW) | none | lane 36.62 mW, monitor 24.54 mW, slice 175.04 mW | signoff power |
| Die area | lane 11,044, monitor 10,861, slice 72,511 um2 | 10,972.7, 10,860.9, 72,212.3 um2 | signoff goals |
| Clock slew, every pin, every corner | 60 ps (own check) | lane 51.1 ps, monitor 48.7 ps, slice 53.1 ps (SS) | scripts/clock_tree_check.tcl |
| Port-register skew | 30 ps (own check) | lane +14.4 ps, monitor -25.1 ps, slice -28.7 ps (SS) | scripts/clock_tree_check.tcl |
| SLVT share | 25% of cells | lane 16.4%, monitor 10.8%, top 3.7% | check_floorplan |
| Scan chains | 800 flops or less | lane 582 to 675, monitor 744 to 800, top 331 to 385 | check_floorplan, scan_shift |
| Channels | 10 um or less | 7 channels, none over 10 um; band 9.88 um | channel_check |
| Starting utilization | 56% | lane 56.1%, monitor 56.9% | check_floorplan |
| Lane port budgets cover their context | every group | every group, 28.0 ps (path outputs) to 162.0 ps to spare | scripts/lane_budget.tcl; doc/budgets.rst |
| Monitor port budgets cover their context | every group | south inputs 29.1 ps and outputs 31.7 ps to spare | scripts/lane_budget.tcl; doc/budgets.rst |
| Hold buffers | none | lane 760, monitor 415, top 951 | flow summaries (runs/*_final_summary.txt) |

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
16). Five came after it, each with a test that failed before it and its
reason in the specification's list of changes after the freeze:

- the register-bus link keeps its two request-data stages, which synthesis
  had merged across the five links;
- the monitor's banks keep a mark for every word whose death they drop, in a
  256-bit ring each, so that every death is written at its first visit or one
  pass later (review finding 17, runs/retry_drops_01.rst);
- every register-bus end point resets its staging register and read snapshot,
  so that a partial access right after reset gives zeros (review finding 18,
  runs/regbus_reset_01.rst);
- urgent metric rows are served round robin (review finding 28);
- the prober takes its next destination from the enable set in force
  (review finding 29; both in runs/monitor_repairs_01.rst).

The monitor's synthesis puts every group of registers that share an enable
behind a clock gate instead of a hold multiplexer
(runs/monitor_utilization_02.rst), and it starts at 56.9% of its frozen
outline.

## Port budgets

The partitions' budgets are in doc/budgets.rst, with the figures measured in
context on the current layouts. Every lane group takes the worst external
delay measured in context on the same path, rounded up to 10 ps, plus 25 ps,
from the first flat timing (review finding 30), and its constraints are
frozen. The monitor's south ports take the same rule's budgets, 535 ps for
inputs and 485 ps for outputs, from their figures on slice_final_14
(runs/budgets_context_02.rst).

## What is open

- No release holds the repairs: one `make signoff` and one `make handoff`
  from a clean checkout, and `signoff run --release` on every level, are
  still to run.
- Top hold buffers: 951 in slice_final_15, against 854 in release 1.1.
  616 of them sit on the slice's input ports, whose minimum budgets are 0 ps
  (scripts/hold_classes.tcl). The partitions' hold offsets at the slice
  (16 ps) were measured on earlier views.
- Flat hold is +5.0 ps, on a lane's descriptor input (``dsc0_hash[14]``);
  the lane alone reads 16.0 ps there.
- The bench's twelve runs take about 36 s alone, and took 54 s (monitor)
  and 46 s (slice) in the sign-offs of runs/budgets_context_02.rst, beside
  other runs; over 40 s sign-off notes that gatesim and mutants slow down.
- Port registers lie 28.7 ps (slice) and 25.1 ps (monitor) before the mean
  flop arrival at SS, against the clock check's 30 ps. The monitor's longest
  scan chain holds 800 flops, the specification's limit.
- The slice's input hold at the lanes and the decoder rests on the one
  register that the ports' budgets count from, and moves with it and with the
  partitions' views. `cfg_in_data`'s 0 ps minimum budget, which is the chip's
  interface, takes many of the top's hold buffers.
- The context takes 11.0 ps more hold at the lane's descriptor inputs,
  4.4 ps more at its scan inputs and 34.2 ps more at its band outputs than
  the lane's 0 ps minimum budgets allow for; the lane's own hold slack covers
  each (doc/budgets.rst).
- The monitor's band inputs, driven by top registers, arrive after its mean
  clock arrival in flat timing, but keep their 0 ps minimum budget: sign-off
  holds minimum input delays at 0 ps or less.
- After a pass in which many paths die, probe replies wait up to about a pass
  in the bank's queue (review finding 21); the bench's own 200-cycle check on
  untaken replies would trip in such a run.
- Stale-only sweep changes still give way to waiting updates and are not
  bounded; only deaths are (review finding 17).
- The register-bus bench and the run wrap (at the monitor and the slice) run
  as extra benches, outside the gate-level simulation.
- The bench ties COUNT_SCRUBBED to the range of switch cycles that the path
  beats leave without narrowing it, and writes to single lanes are not tied
  to each other (runs/scrub_tie_02.rst).
- urgent_order does not force the worst case of the Dead-path budget (2.2 us
  against 7.93 us by derivation); the model's 73-slot bound covers it more
  widely (runs/monitor_repairs_01.rst).
- The slice's IR figure depends on an assumed bump array (50 um pitch,
  16 um pads, origin half a pitch from the die corner).

No flow stage of this project applies a patch or a metal change made for one
layout. Every ECO is a scripted stage that runs on every build (flow/lib).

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
  flat timing on each. It builds both partitions side by side, then the
  slice while the partitions are signed off. From an empty build folder
  and HOME it took 230 minutes for every level, sign-off and flat timing
  included, on 15 cores (runs/power_recovery_01.rst, 25b269b); the 3 h
  30 min of runs/signoff_clean_04.rst was a partial rebuild. The
  slice's sign-off of slice_final_15 took 43 minutes at 8 jobs, DRC ending
  last; its mutants ended after 31.
- signoff/, designs/: the sign-off configurations, their locked limits and
  the design descriptions.
- scripts/: the project's own checks (floorplan and scan targets, scan shift,
  clock tree, flat timing, channels, the partitions' budgets in context, hold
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
