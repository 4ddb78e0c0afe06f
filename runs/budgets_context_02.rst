Monitor south budgets by the rule: lane_final_09, monitor_final_13, slice_final_15
==================================================================================

On slice_final_14 the monitor's south inputs used 507.2 ps in context
against their 470 ps budget, because the top pads them with hold buffers as
well as the port buffer (runs/budgets_context_01.rst). By the partitions'
rule (worst same-path external delay in context, rounded up to 10 ps, plus
25 ps) the south inputs take 535 ps and the south outputs, at 454.6 ps,
485 ps (commit f09c07a, constraints/alb_monitor.sdc and
signoff/alb_monitor.toml). scripts/lane_budget.tcl reads the two budget
variables for the monitor's groups; with the single name of the old SDC it
had stopped with ``can't read "::south_budget": no such variable`` on the
trial's SDC (runs/monitor_budget_trial_01.rst), and it now stops the same way
on an SDC that lacks ``south_in_budget``.

The monitor and the slice were built on these budgets once, as
monitor_trial_13 and slice_trial_20, in a scratch clone made to appear at
the checkout's own path, with the same constraint and configuration files
as f09c07a and the same RTL and flow (runs/monitor_budget_trial_01.rst).
Their build folders were copied into the working checkout's build folder,
and ``make monitor-views`` and ``make slice-final`` at f09c07a kept every
stage of every level on its inputs' content hash ("inputs unchanged, kept"):
the databases are those of that run. They are named monitor_final_13 and
slice_final_15 here. The lane is lane_final_09, unchanged.

What was run
------------

In the working checkout at f09c07a:

::

   make monitor-views                                             # 2.7 min, every stage kept
   make slice-final                                               # 7 min, every stage kept
   make monitor-signoff SIGNOFF_ARGS=--record FLOW_SIGNOFF_JOBS=6 # 07:31 to 07:56
   make slice-signoff SIGNOFF_ARGS=--record FLOW_SIGNOFF_JOBS=8   # 07:35 to 08:48: SIGNOFF FAIL (levels)
   sta -no_splash -threads 2 -exit scripts/lane_budget.tcl        # 07:56 to 08:15
   BUDGET_PARTITION=alb_monitor sta -no_splash -threads 2 -exit scripts/lane_budget.tcl   # to 08:22
   make slice-flat                                                # 08:22 to 08:45
   make slice-signoff SIGNOFF_ARGS=--record FLOW_SIGNOFF_JOBS=8   # 08:50 to 09:46
   HOLD_TOP=alb_slice sta -no_splash -threads 2 -exit scripts/hold_classes.tcl
   scripts/clock_insertion.tcl for the slice and each partition (doc/integration.rst)

The first slice sign-off was started four minutes after the monitor's, and
its levels check read build/signoff/alb_monitor before the monitor's run had
written its report: "alb_monitor: no run of its own has judged this GDS".
The monitor's run then passed on the same GDS (its report's hash of
6_final.gds equals that of the view that the slice reads), ``signoff run
--only levels`` then passed, and the slice's sign-off was run again whole.
The failed run's power figure, 150.5 mW, left out the monitor's 24.5 mW. The
Makefile's ``make signoff`` starts the slice's sign-off only once both
partitions' runs have ended.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup SS / hold FF (ps)
     - Power (mW)
     - Hold buffers
     - Own checks
   * - lane_final_09 (unchanged)
     - SIGNOFF PASS, 28 passed (recorded earlier, runs/budgets_context_01.rst)
     - +28.6 / +10.7
     - 36.62
     - 760
     - pass
   * - monitor_final_13
     - SIGNOFF PASS, 28 passed
     - +28.4 / +8.1
     - 24.54
     - 415 (418 in monitor_final_12)
     - floorplan (starting utilization 56.9%, SLVT 10.8%, chains 744 to
       800), channels, clock tree (slew 48.7 ps, port registers -25.1 ps at
       SS), scan shift: pass
   * - slice_final_15
     - SIGNOFF PASS, 29 passed (DRC, levels)
     - +46.8 / +9.7
     - 175.04
     - 951 (1,110)
     - floorplan (SLVT 3.7%, top chains 331 to 385), channels (band
       9.88 um), clock tree (53.1 ps, -28.7 ps of 30 ps at SS), scan shift:
       pass

Record is not applicable under ``--record``, which renewed runs/signoff.csv.
The monitor's and the slice's sign-offs ran head's bench, with run queue's
phase round_robin_share. Mutants: monitor 93.3% and 90% (28 of 30, two
others proved equivalent), slice 96.7% and 100%. The bench's twelve runs took 54 s at the
monitor and 46 s at the slice, beside other runs on the machine; sign-off
notes that over 40 s gatesim and mutants slow down. Static IR drop: monitor
0.30% (``VSS``), slice 1.05% (``VDD``).

Flat timing (``make slice-flat``, scripts/flat_timing.tcl) passes in both
modes (runs/slice_final_15_flat_setup.txt and _hold.txt):

::

   func  SS     all                28.4       17.4
   func  SS     worst setup +28.4 ps from u_monitor/u_regs.replies[1]$_SDFF_PP0_/QN to u_monitor/u_regs.replies[30]$_SDFF_PP0_/D
   func  FF     all               163.2        5.0
   func  FF     worst hold  +5.0 ps from dsc0_hash[14] to u_lane0/l0_hash[14]$_DFF_P_/D
   shift SS     all              2418.9       17.4
   shift FF     all              3775.7        5.0
   flat timing: PASS

The worst setup path lies inside the monitor. The worst hold path enters at
``dsc0_hash[14]`` with its 0 ps minimum delay, counted from a register of
``u_lane2`` clocked at 303.8 ps, and passes the top's port buffer and five
buffers of the lane to a register of ``u_lane0`` clocked at 360.0 ps: +5.0 ps
against 8 ps of uncertainty. The lane alone reads 16.0 ps of hold on its
descriptor inputs; slice_final_14 read flat hold +7.6 ps inside the monitor.

Budgets in context
------------------

scripts/lane_budget.tcl timed the slice flat at SS and FF with these
layouts and each partition alone under its own constraints
(runs/lane_budget_context.rst, runs/monitor_budget_context.rst; the tables
are in doc/budgets.rst):

::

   Group      Budget  Alone  u_lane0  u_lane1  u_lane2  u_lane3  Same-path A_ext  Same-path budget
   dsc        425     180.4  233.3    232.3    231.7    230.2    387.2            415
   path       360     248.6  277.2    278.5    283.8    286.1    332.0            365
   scan_in    575     33.5   89.5     87.9     92.5     90.4     537.7            565
   scan_out   510     81.4   121.4    122.6    128.1    130.4    475.0            505
   band_in    465     35.1   334.7    367.8    369.5    218.3    303.0            335
   band_out   415     225.7  312.0    363.2    408.1    423.2    328.7            355

   south_in   535     46.9   104.4 (u_monitor)                   505.9            535
   south_out  485     50.7   88.8 (u_monitor)                    453.3            485

Every group covers its context: the lane's by 28.0 ps (path outputs) to
162.0 ps (band inputs), the monitor's south inputs by 29.1 ps and its south
outputs by 31.7 ps. The rule on these figures gives the monitor the same
budgets again. It gives the lane's path outputs 365 ps against their 360 ps;
they are covered with 28.0 ps to spare and the lane's constraints stay
frozen after their one rebudget.

In flat hold at FF the context takes 11.0 ps (descriptor inputs), 4.4 ps
(scan inputs) and 34.2 ps (band outputs) more hold than the lane's 0 ps
minimum budgets allow for; the lane's own hold slack covers each (16.0, 10.7
and 54.0 ps alone). The monitor's south groups take none (+4.8 and +1.1 ps).

Hold buffers
------------

The top took 951 hold buffers against 1,110 in slice_final_14 (842 at the
tree step, 101 at global route, the rest by the routed ECO).
scripts/hold_classes.tcl at FF in the flow's mode puts 616 of them on the
slice's input ports, 172 on paths out of a partition, 151 on scan paths, 7
on reset and 5 elsewhere.

What was not run
----------------

- The lane's sign-off was not run again: lane_final_09's recorded run used
  the bench before run queue's phase round_robin_share.
- ``signoff run --release`` and ``make handoff`` on these layouts in this
  checkout.
- scripts/view_hold_offset.tcl on the new views.
