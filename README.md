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

![Slice after routing (slice_final_13)](runs/slice_final.png)

## Current state

Release 1.1 is commit 6714baa (doc/release_notes.rst). Its layouts were built
in a clean clone with an empty build folder and an empty HOME
(runs/signoff_clean_05.rst): lane_final_08, monitor_final_11 and
slice_final_13. Every level ends in SIGNOFF PASS with `--release`, every own
check passes, and flat timing passes in both modes (figures below).

Head carries flow fixes that are in no release yet
(runs/partition_recovery_01.rst). The partitions' VT swap on the final
database now wants 25 ps of setup and leaves registers and clock gates
alone, which took the monitor's worst path, a clock gate's enable, from
+21.8 to +29.2 ps. The lane's routed ECO takes out hold buffers that
routing left in surplus (843 to 822). The slice's routed ECO keeps its hold
buffers from its setup repair, and the partitions' hold offsets follow the
new views (16 ps). Each was judged on the release's own build, every
partition signed off in full, and the slice was built again on the new
partitions (figures under What this round closed). The next release run
builds head from a clean checkout.

## Releases

- Release 1.1 is commit 6714baa, built in a clean clone as
  runs/signoff_clean_05.rst describes (the partitions' views first at
  bc8acc2, whose partitions' inputs are the same, then `make signoff` and
  `make handoff` at 6714baa). Its layouts are lane_final_08,
  monitor_final_11 and slice_final_13.
- Release 1.0 is commit cb0c954: one `make signoff` and one `make handoff`
  in a clean checkout of it rebuilt every level from its RTL
  (runs/signoff_clean_02.rst). Its layouts are lane_final_07,
  monitor_final_07 and slice_final_07. It gave SIGNOFF PASS with
  `--release` at every level, and two own checks failed in it: the
  monitor's starting utilization and the slice's clock slew.

Both are described in doc/release_notes.rst.

## Targets and results

Figures come from release 1.1's layouts, lane_final_08, monitor_final_11
and slice_final_13, as their sign-off recorded them in runs/signoff.csv
(runs/signoff_clean_05.rst), unless a run is named. Function figures are
unchanged since the RTL froze.

| Target | Specification | Result | Run |
|---|---|---|---|
| Decisions per ns, four lanes | 4.76 or more | 4.7638 | bench, workload |
| Descriptor to path | 8 cycles or less | 7 | bench, every run |
| Dead path after the probe timeout | 8.0 us or less | 7.277 us (worst case 7.93 us by derivation) | bench, dead_line; review finding 17 |
| Mutants caught, all / control | 85% / 70% | lane 100%, 90%; monitor 93.3%, 90%; slice 96.7%, 100% | signoff mutants |
| Coverage, lines / branches | 90% / 90% | every level passes | signoff coverage |
| Setup at SS, 833 ps | 0 ps | lane +31.1 ps, monitor +21.8 ps, slice +25.6 ps; flat +14.7 ps | signoff slack; scripts/flat_timing.tcl |
| Hold at FF | 0 ps | lane +11.3 ps, monitor +8.7 ps, slice +10.5 ps; flat +7.3 ps | signoff slack; scripts/flat_timing.tcl |
| Slew | 320 ps (Liberty) | worst 284.7 ps (lane), 255.6 ps (monitor), 277.3 ps (slice) at SS | flow's final report |
| Static IR drop | 1.0% a partition, 2.0% the top | lane 0.25%, monitor 0.24%, slice 1.05% | signoff ir |
| Power (SRAMs at 4 and 5 mW) | none | lane 36.63 mW, monitor 24.49 mW, slice 175.07 mW | signoff power |
| Die area | lane 11,044, monitor 10,861, slice 72,511 um2 | 10,972.7, 10,860.9, 72,212.3 um2 | signoff goals |
| Clock slew, every pin, every corner | 60 ps (own check) | lane 50.5 ps, monitor 48.8 ps, slice 50.5 ps (SS) | scripts/clock_tree_check.tcl |
| Port-register skew | 30 ps (own check) | lane +23.4 ps, monitor +12.5 ps, slice +29.0 ps (SS) | scripts/clock_tree_check.tcl |
| SLVT share | 25% of cells | lane 16.2%, monitor 11.9%, top 3.8% | check_floorplan |
| Scan chains | 800 flops or less | lane 603 to 654, monitor 734 to 797, top 340 to 386 | check_floorplan, scan_shift |
| Channels | 10 um or less | lanes 9.987 um apart, band 9.878 um | channel_check |
| Starting utilization | 56% | lane 56.1%, monitor 56.3% | check_floorplan |
| Hold buffers | none | lane 843, monitor 412, top 854 | flow summaries (runs/*_final_summary.txt) |

The hold recovery's own targets, against runs/signoff_clean_04.rst, as
release 1.1 meets them (runs/hold_recovery_01.rst,
runs/power_recovery_01.rst, runs/slice_recovery_01.rst):

| Figure | Before (signoff_clean_04) | Target | Release 1.1 | Met |
|---|---|---|---|---|
| Flat hold at FF, both modes | +2.0 ps | +5.0 ps or more | +7.3 ps | yes |
| Top hold buffers | 2,066 | 1,000 or fewer | 854 | yes |
| Monitor hold buffers | 949 | 500 or fewer | 412 | yes |
| Lane hold buffers | 838 | no more | 843 | no (What is open) |
| Flat setup at SS | +12.6 ps | +10.0 ps or more | +14.7 ps | yes |
| Sign-off setup / hold, lane | +27.6 / +10.0 ps | positive, down 5 ps at most | +31.1 / +11.3 ps | yes |
| Sign-off setup / hold, monitor | +28.6 / +6.8 ps | positive, down 5 ps at most | +21.8 / +8.7 ps | no: setup 1.8 ps under (What is open) |
| Sign-off setup / hold, slice | +24.2 / +13.2 ps | positive, down 5 ps at most | +25.6 ps / +10.5 ps | yes |
| Power, lane / monitor / slice | 37.6 / 25.5 / 179.9 mW | each given; the slice's falls | 36.63 / 24.49 / 175.07 mW | yes |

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
and started at 61.0% instead of 56% (review finding 20,
runs/monitor_final_06.rst and runs/monitor_final_07.rst). Since its synthesis
puts every group of registers that share an enable behind a clock gate
instead of a hold multiplexer, it starts at 56.3%, with the RTL unchanged
(runs/monitor_utilization_02.rst).

The port budgets of both partitions are in doc/budgets.rst. The lane was
rebudgeted once from flat timing (band outputs 350 to 415 ps) and rebuilt
with it, and its constraints are frozen. The monitor's scan pins moved from
the band's 350 ps to 550 ps after the slice missed `scan_out[27]`.

## What this round closed

- Partition recovery (runs/partition_recovery_01.rst), at head and in no
  release yet; every figure here comes from trial builds that started from
  release 1.1's own build:
  - Monitor setup: the worst path ended at a bank's clock gate, whose
    enable has about 104 ps less of the cycle than a register's input. The
    partitions' VT swap on the final database now wants 25 ps of setup and
    leaves registers, latches and clock gates alone (flow/lib/eco_vt.tcl,
    flow/lib/partition.mk): monitor_trial_12b signs off with setup
    +29.2 ps and hold +8.7 ps (was +21.8 / +8.7).
  - Lane hold buffers: the lane's routed ECO takes out hold buffers that
    routing left with 18 ps or more of slack beyond their own delay, off the
    port paths (flow/lib/hold_recover.tcl): 843 to 822. The ECO's new
    routing made two nets to the metric table 21 ps slower (sign-off setup
    +12.7 ps, lane_trial_09a); the 25 ps VT swap mends them
    (lane_trial_09b: SIGNOFF PASS, setup +31.7 ps, hold +11.0 ps).
  - The slice's routed ECO had swapped hold buffers on `cfg_in_last` to
    SLVT for a setup path that shares them (sign-off hold -2.3 ps,
    slice_trial_17); it now keeps its hold buffers from its slew and setup
    repairs. The partitions' hold offsets follow the new views, 16 ps.
    slice_trial_19: SIGNOFF PASS (29 checks), top hold buffers 951,
    sign-off setup +28.2 ps and hold +9.6 ps, flat setup +20.6 ps and hold
    +7.6 ps, power 175.05 mW, every own check passing.
  - flow/stage.sh: the final report follows the GDS stage, since it was kept
    when only the VT swap had changed the database.
- Slice recovery (runs/slice_recovery_01.rst): scripts/clock_estimate.tcl
  showed that extraction puts the lanes about 11 ps later against the top's
  registers than the tree step's estimate, on which the partitions are
  balanced. The partitions are now aimed 12 ps before the top registers'
  mean, output ports get BUFx4 buffers of their own
  (flow/lib/output_buffers.tcl), and the lanes' hold offset is 12 ps as
  their new views measure. On the same partitions the top's hold buffers
  went from 1,044 to 854 and the slice's sign-off setup from +13.0 to
  +25.6 ps. Two of four trials were dropped and are recorded with their
  figures.
- Power recovery (runs/power_recovery_01.rst): power measured by class
  (scripts/power_classes.py); the partitions' trees without the tree
  builder's dummy loads and the monitor's slew repair split at BUFx12; the
  monitor's `prb_req_ready` with a -20 ps minimum budget measured in flat
  timing (scripts/min_input_budget.tcl, doc/budgets.rst), which took that
  port's flat hold path from +3.0 to +38.3 ps (slice_final_12). Flat hold
  in release 1.1 is +7.3 ps, on a lane's descriptor input.
- Release 1.1 (runs/signoff_clean_05.rst, doc/release_notes.rst).

- Hold recovery (runs/hold_recovery_01.rst): the hold buffers were classed
  again on the signed-off layouts and each large class traced to its cause.
  The monitor's clock gates sat on a tree of the tree builder's own, which
  shares nothing with the registers' tree below the root; they now hang on
  the registers' tree (flow/lib/gate_rehang.tcl), and the monitor's paths
  between gates and free registers took 67 buffers instead of 240. The
  slice's flow timed the partitions through views whose hold arcs carry no
  derate; scripts/view_hold_offset.tcl measures how much worse flat timing
  reads at every partition pin, and the flow adds those figures at the
  partitions' clock pins instead of a wide margin. Hold repair before
  routing now aims at 10 ps (monitor) and 12 ps (slice), and the routed ECO
  mends what routing takes under 8 and 10 ps on the extracted parasitics.
  Hold buffers: lane 838, monitor 949 to 425, top 2,066 to 796. Four other
  trials were measured and dropped, each recorded with its count.
- scripts/flat_timing.tcl prints the worst setup and hold path of each mode
  and corner and keeps each in full beside its log.
- Release 1.0 is named by its commit, since a clone has no tag.

- The sweep retry, the register-bus reset and the bench's scrub outcomes
  (runs/scrub_tie_01.rst: the old model passed a planted fault that the tied
  one fails) are fixed at their cause, each with its review finding.
- Every mutant that survived the last draws at the monitor and the slice is
  killed by a new check, shown equivalent, or gone with its line
  (runs/mutants_survivors_01.rst). The last, monitor mutant 102, is killed by
  a check in run schedule that compares the reply port's timing after a
  merged write with that after a plain one (runs/mutant_102_01.rst).
- The bench's model ties the scrub outcomes of a GAP_TIMEOUT write to all
  lanes to one switch cycle across the four lanes, and COUNT_SCRUBBED to it;
  two planted faults pass the per-lane model and fail the shared one
  (runs/scrub_tie_02.rst).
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
- The slice's port-register skew: release 1.0's tree step aimed the
  partitions 10 ps before the top registers' mean, which took the skew from
  -32.4 to +17.1 ps (runs/slice_balance_01.rst). From slice_final_08 to
  slice_final_12 the aim was 2 ps before it, reached within about 1 ps by
  sized delay buffers, and the port registers lay within +18.6 ps of the
  mean flop arrival (runs/slice_clock_slew_01.rst); since slice_final_13 it
  is 12 ps (runs/slice_recovery_01.rst).
- `make handoff` builds every hand-off view from the final databases and
  reads each back (runs/handoff_01.rst), and it ran in the clean checkout of
  release 1.0 (runs/handoff_03.rst). doc/integration.rst gives the outlines,
  pins, clock insertion, supplies, scan chains and hand-off list of the
  release layouts, and doc/release_notes.rst what the release holds.
- Release 1.0: one `make signoff` and one `make handoff` in a clean
  checkout, and `signoff run --release` on every level
  (runs/signoff_clean_02.rst).
- The monitor's starting utilization: its synthesis puts every group of
  eight or more registers that share an enable behind an integrated clock
  gate (Yosys's clockgate pass, in the flow's canonicalize hook), the gates
  are split by place into groups of at most 64 registers, their test enable
  goes on `scan_en`, and the monitor's tree step repairs clock slew as the
  slice's does. The netlist fell from 6,527 to 6,022 um2 (61.0% to 56.3%)
  with the RTL unchanged, equiv and rtl prove the gates as enables, and the
  monitor's power fell from 32.1 to 25.5 mW (runs/monitor_utilization_02.rst;
  trials A and B and the two causes of their clock skew are recorded there).
- `signoff run --release` passes on every level in the clean checkout of
  3ccd632: lane_final_07 and monitor_final_08 with 28 checks each,
  slice_final_09 with 29 (DRC, levels and record included), with the
  bench's newer checks (runs/signoff_clean_04.rst).
- `make signoff` builds both partitions side by side and then the slice
  while the partitions are signed off; a flow that needs a level's build
  folder while another holds it waits instead of failing.
- The slice's clock slew: the tree step's slew repair reads each driver's
  slew around its repair (commit c74ba26), moves a single slow load of the
  tree builder towards its driver instead of adding a level, and the balance
  sizes the last two delay buffers of each chain, so that the lanes land
  together. Slew went from 85.5 to 51.1 ps at SS with the port-register skew
  at +18.6 ps, in a clean rebuild (runs/slice_clock_slew_01.rst,
  runs/signoff_clean_03.rst).

## What is open

- Release 1.1 was built in two steps in its clean clone: the partitions'
  views at bc8acc2, then `make signoff` at 6714baa, which kept every
  partition stage on its unchanged inputs (runs/signoff_clean_05.rst). A
  single `make signoff` from an empty build folder at a release commit,
  with `make handoff` and `signoff run --release` on every level, has not
  been run since 25b269b (230 minutes); head's fixes need that run before
  any release holds them.
- Lane hold buffers: 843 in release 1.1 against 838 at most; 822 at head
  (lane_trial_09b), in no release yet.
- Monitor sign-off setup: +21.8 ps in release 1.1 against +23.6 ps at the
  least; +29.2 ps at head (monitor_trial_12b), in no release yet.
- Head's slice (slice_trial_19) carries 951 top hold buffers against 1,000
  at most, 97 more than release 1.1's: the lanes' and the monitor's new
  hold offsets (16 ps) took the routed ECO from 41 to 199 endpoints.
- The slice's port registers lie up to +29.0 ps from the mean of all flops
  at SS in release 1.1 (+23.6 ps in slice_trial_18), against the clock
  check's 30 ps: the cost of aiming the partitions 12 ps early. Aimed 8 ps
  early they had 9 ps more room, but an input hold path fell to +1.0 ps
  (slice_trial_16).
- The slice's input hold at the lanes and the decoder rests on the one
  register that the ports' budgets count from (the register nearest the
  mean at every corner), and moves with it and with the partitions' views:
  with the new lane, flat hold fell to +4.2 ps until the hold offsets
  followed (slice_trial_18). `cfg_in_data` takes 220 of release 1.1's 854
  top hold buffers against that port's 0 ps minimum budget, which is the
  chip's interface.
- The monitor's band inputs, driven by top registers, arrive 23.6 ps after
  its mean clock arrival or later in flat timing, but keep their 0 ps
  minimum budget: sign-off holds minimum input delays at 0 ps or less.
- The monitor's registers behind its clock gates still hang two buffer
  levels under the gate.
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
  flat timing on each. It builds both partitions side by side, then the
  slice while the partitions are signed off. From an empty build folder
  and HOME it took 230 minutes for every level, sign-off and flat timing
  included, on 15 cores (runs/power_recovery_01.rst, 25b269b); the 3 h
  30 min of runs/signoff_clean_04.rst was a partial rebuild. The slice's
  mutants take 40 of its sign-off's 47 minutes.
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
