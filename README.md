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

![Slice after routing (run slice_final_04)](runs/slice_final.png)

The lane is signed off: its complete `signoff run` passes (SIGNOFF PASS) on
its routed GDS (lane_final_04), with every own check passing. The monitor's
run (monitor_final_04) passes every check but one, the slew limit at FF on 21
scan-enable pins of one routed net. The slice is routed to GDS on both views
(slice_final_04). Its sign-off run meets setup, hold, IR drop, DRC and LVS,
and fails only on the monitor's level, on figures recorded from the previous
layout and on two pending rows that no longer fail. The slice's own clock check still fails on three drawn
clock pins and on the monitor's port registers, which come 46 ps early, and
flat timing misses 11.7 ps on the monitor's scan inputs for the same reason.

## Targets and results

Figures come from the sign-off runs of the committed layouts (runs/signoff.csv:
lane_final_04, monitor_final_04, slice_final_04) unless a run is named.

| Target | Specification | Result | Run |
|---|---|---|---|
| Decisions per ns, four lanes | 4.76 or more | 4.7638 | bench, workload |
| Descriptor to path | 8 cycles or less | 7 | bench, every run |
| Dead path after the probe timeout | 8.0 us or less | 7.277 us | bench, dead_line |
| Mutants caught, all / control | 85% / 70% | lane 100%, 90%; monitor 86.7%, 80%; slice 90%, 90% | signoff mutants |
| Coverage, lines / branches | 90% / 90% | every level passes | signoff coverage |
| Setup at SS, 833 ps | 0 ps | lane +16.4 ps, monitor +10.0 ps, slice +12.8 ps | signoff slack |
| Hold at FF | 0 ps | lane +8.0 ps, monitor +11.3 ps, slice +8.4 ps | signoff slack |
| Slew at FF | 320 ps (Liberty) | monitor 336.6 ps on 21 scan-enable pins (fails); lane and slice pass | signoff electrical |
| Static IR drop | 1.0% a partition, 2.0% the top | lane 0.26%, monitor 0.23%, slice 1.18% | signoff ir |
| Power (SRAMs at 4 and 5 mW) | none | lane 37.7 mW, monitor 28.1 mW, slice 182.7 mW | signoff power |
| Clock slew, every pin, every corner | 60 ps (own check) | lane 57.7 ps, monitor 53.6 ps; slice 77.5 ps at SS on three drawn-tree pins (fails) | scripts/clock_tree_check.tcl |
| Port-register skew | 30 ps (own check) | lane -27.2 ps, monitor +9.3 ps; slice -46.1 ps at the monitor's port registers (fails) | scripts/clock_tree_check.tcl |
| SLVT share | 25% of cells | lane 16.4%, monitor 13.0%, top 4.1% | check_floorplan |
| Scan chains | 800 flops or less | lane 6 x 627, monitor 6 x 605, top 4 x 356 | check_floorplan, scan_shift |
| Channels | 10 um or less | lanes 9.941 and 9.989 um apart, band 9.686 um | channel_check |
| Starting utilization | 56% | lane 56.1%, monitor 56.1% | check_floorplan |

Figures on paths that touch an SRAM rest on its typical-only view with a 10%
derate, so they are estimates. The slice's IR figure uses feed points under an
assumed 50 um bump array (doc/spec.rst, Clock, power and test). The slice's
power rose from 154.0 mW (slice_final_03) to 182.7 mW; the larger clock
drivers of the top's tree and the lanes' clock-pin buffers are in that
difference, which has not been broken down.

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

Every miss of the sign-off command stands in signoff/pending with its figure.
Beyond those:

- The monitor's scan-enable net in bank 0 must be split by an ECO on its
  routed database (runs/monitor_final_04.rst). That changes its GDS, so the
  slice must then be built and signed off again; until then the slice's
  level check fails on the monitor.
- The slice's own clock check (runs/slice_final_04.rst): the drawn side
  buffers `clk_west` and `clk_east` and one clock gate see up to 77.5 ps at
  SS against 60, where the placement estimate read under 50 ps, and the
  monitor's port registers come up to 46 ps before the mean flop arrival
  against 30 ps. The balance uses each partition's insertion delay from its
  Liberty view, which puts the lanes' mean flop arrival later than the view
  suggests. The same early monitor clock fails flat timing in the functional
  mode at SS by 11.7 ps, from the slice's `scan_in` pins into the monitor's
  first scan flops; every path through a lane meets it (+16.4 ps).
- The slice's complete sign-off run of slice_final_04 also failed record (its
  figures were recorded from slice_final_03) and two pending rows that no
  longer fail; runs/signoff.csv and signoff/pending are updated, and a run of
  those checks alone is in the run record. The complete run was not repeated.
- The ECO stage repairs on the global route's estimate with margins (20% on
  slew, 25 ps on setup), because the resizer cannot update extracted
  parasitics; the final VT swap works on the extraction but only swaps
  threshold, so a slew miss in a routed wire (the monitor's) stays.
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
- `make signoff` was not run from a clean checkout; it rebuilds every level
  and takes about four hours.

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
  flat timing on each.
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
