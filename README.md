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

![Slice after routing (run slice_final_05)](runs/slice_final.png)

Every level is signed off. The complete `signoff run` of the lane
(lane_final_05), the monitor (monitor_final_05) and the slice
(slice_final_05) each ends in SIGNOFF PASS on its routed GDS, the project's
own checks pass at every level, and flat timing across the hierarchy passes
in both modes at SS and FF (runs/slice_final_05.rst). `make signoff` was
run from a clean checkout (runs/signoff_clean_01.rst): it rebuilt every
level from its RTL, ended with every check passing, and gave final netlists
and DEFs byte for byte those of the committed layouts.

## Targets and results

Figures come from the sign-off runs of the committed layouts (runs/signoff.csv:
lane_final_05, monitor_final_05, slice_final_05) unless a run is named.

| Target | Specification | Result | Run |
|---|---|---|---|
| Decisions per ns, four lanes | 4.76 or more | 4.7638 | bench, workload |
| Descriptor to path | 8 cycles or less | 7 | bench, every run |
| Dead path after the probe timeout | 8.0 us or less | 7.277 us | bench, dead_line |
| Mutants caught, all / control | 85% / 70% | lane 100%, 90%; monitor 86.7%, 80%; slice 90%, 90% | signoff mutants |
| Coverage, lines / branches | 90% / 90% | every level passes | signoff coverage |
| Setup at SS, 833 ps | 0 ps | lane +19.5 ps, monitor +9.9 ps, slice +19.5 ps; flat +9.9 ps | signoff slack; scripts/flat_timing.tcl |
| Hold at FF | 0 ps | lane +9.5 ps, monitor +11.1 ps, slice +6.2 ps; flat +2.9 ps | signoff slack; scripts/flat_timing.tcl |
| Slew at FF | 320 ps (Liberty) | every level passes at every corner | signoff electrical |
| Static IR drop | 1.0% a partition, 2.0% the top | lane 0.26%, monitor 0.23%, slice 1.18% | signoff ir |
| Power (SRAMs at 4 and 5 mW) | none | lane 37.7 mW, monitor 28.1 mW, slice 183.1 mW | signoff power |
| Clock slew, every pin, every corner | 60 ps (own check) | lane 57.3 ps, monitor 53.7 ps, slice 57.3 ps (at SS) | scripts/clock_tree_check.tcl |
| Port-register skew | 30 ps (own check) | lane -24.2 ps, monitor +9.1 ps, slice +17.2 ps (SS) and -16.6 ps (FF) | scripts/clock_tree_check.tcl |
| SLVT share | 25% of cells | lane 16.4%, monitor 13.0%, top 4.4% | check_floorplan |
| Scan chains | 800 flops or less | lane 6 x 627, monitor 6 x 605, top 4 x 356 | check_floorplan, scan_shift |
| Channels | 10 um or less | lanes 9.941 and 9.989 um apart, band 9.686 um | channel_check |
| Starting utilization | 56% | lane 56.1%, monitor 56.1% | check_floorplan |

Figures on paths that touch an SRAM rest on its typical-only view with a 10%
derate, so they are estimates. The slice's IR figure uses feed points under an
assumed 50 um bump array (doc/spec.rst, Clock, power and test). The slice's
183.1 mW is each partition's own sign-off figure (4 x 37.74 + 28.13 =
179.07 mW) plus 4.0 mW of top logic, of which 2.3 mW is its clock. The
154.0 mW recorded for slice_final_03 cannot be broken down the same way,
since that run's report was not kept.

RATE_WIDTH is 12, the bottom of the accepted range, and the lane is 28% over
its planned cell count; the monitor is 37% over and the top's own logic well
under (runs/synthesis_sizes.rst). Nothing was padded or cut.

## RTL freeze

The RTL is frozen at commit 1c40967; the specification gives the outline of
every level from the first layouts of that RTL. Two changes came just before
the freeze, each with its reason: the lane's estimator cycle lost its
shifters (runs/lane_grt_02.rst, proven equal to the earlier RTL in
runs/rates_equiv_01.rst), and the monitor's stream stopped moving its
round-robin position on urgent rows (review finding 16, from the random run
at seeds 3, 6 and 10). One change came after it: the register-bus link keeps
its two request-data stages, which synthesis had merged across the five links
(doc/spec.rst, RTL freeze).

The port budgets of both partitions are in doc/budgets.rst. The lane was
rebudgeted once from flat timing (band outputs 350 to 415 ps) and rebuilt
with it, and its constraints are frozen. The monitor's scan pins moved from
the band's 350 ps to 550 ps after the slice missed `scan_out[27]`.

## What is open

signoff/pending is empty: no check of the sign-off command fails at any
level. Beyond it:

- The top's balance counts each partition by its mean flop clock arrival
  from its views step, which the flat clock still exceeds for the lanes: at
  SS the lanes' registers come 14 to 17 ps after the monitor's and 2 to 5 ps
  after the top's (runs/slice_final_05.rst). The port registers are within
  17.2 ps of the mean, against 30.
- The ECO splits nets near their slew limit only when they have eight loads
  or more; smaller nets go to the repair on global-route estimates, which
  the extraction can still read as over the limit (the slice had 14 such
  nets before its ECO, and none failed at sign-off).
- A second sweep change dropped in one bank within one pass is not protected
  by the retry, so the dead-path bound holds only for the first drop.
- The bench's model accepts either outcome of a scrub while a GAP_TIMEOUT
  write is in flight, without tying them to one switch cycle, so a few
  impossible mixes of outcomes are accepted.
- The register-bus end point's staging registers have no reset, so a write
  of byte 3 alone right after reset commits whatever they held (found by
  the formal comparison in runs/rates_equiv_01.rst; not tested in the
  bench).
- The slice's IR figure depends on an assumed bump array (50 um pitch,
  16 um pads, origin half a pitch from the die corner); the chip's real bump
  map must replace it.

## Layout

- rtl/: the design, one module per file. model/: the reference model and the
  behavioural models of the SRAM macros and the clock-gate cell.
- tb/: the slice testbench (twelve runs, and the random run at two more
  seeds as an extra bench at the slice) and the four-state check.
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
  clock tree, flat timing, channels, the lane's budgets in context), the
  slice's feed points under the bumps and the SRAM views for sign-off.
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
  black boxes (scripts/synth_top_early.tcl).

It takes about 20 minutes on 15 cores.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, and OpenROAD with OpenROAD-flow-scripts ($FLOW_HOME) and its asap7
platform, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and
Python 3. Only SIGNOFF PASS at every level, with the project's own scripts
passing, signs the design off.
