Power recovery and the third flat-hold attempt
===============================================

After runs/hold_recovery_01.rst two targets of the hold recovery were still
missed: the slice's sign-off power had risen from 179.92 mW (slice_final_09)
to 180.09 mW (slice_final_11), and flat hold at FF was +3.0 ps against
+5.0 ps. This round read the power of each level by class, traced the clock
power to its causes, tried each fix at the tree step alone on the committed
placements, and measured the monitor's minimum input budgets in flat timing
as the third attempt on flat hold. The RTL, the testbench and the lane's
constraints are unchanged. The fixes went into one clean build of every level
(Clean rebuild, below).

Power by class on the signed-off layouts
----------------------------------------

Sign-off's power figures (``report.json`` of each level's sign-off run, the
workload test in functional mode at TT), in mW:

.. list-table::
   :header-rows: 1

   * - Level (run)
     - Total
     - Clock
     - Sequential
     - Combinational
     - Macros
   * - Lane (lane_final_07)
     - 37.63
     - 4.80
     - 5.85
     - 2.94
     - 24.05
   * - Monitor (monitor_final_09)
     - 25.48
     - 4.35
     - 4.01
     - 1.11
     - 16.01
   * - Slice (slice_final_11)
     - 180.09
     - 2.38
     - 1.21
     - 0.48
     - 176.02
   * - Slice in release 1.0 (cb0c954)
     - 185.95
     - 1.64
     - 1.21
     - 0.46
     - 182.64

The slice's macros are its four lanes and its monitor. The top's own power
rose from 3.93 to 4.07 mW between slice_final_09 and slice_final_11 although
its hold buffers fell from 2,066 to 796: those buffers switch with their
data and drew 0.29 and 0.19 mW, while the clock switches every cycle.

Sign-off's instance table (``power/instances.tsv``), summed by the cells'
names, gave the clock by kind:

.. list-table::
   :header-rows: 1

   * - Clock cells
     - Lane
     - Monitor
     - Top of the slice
   * - Leaf buffers of the tree builder
     - 350, 3.14 mW
     - 223, 1.99 mW
     - 81, 0.84 mW
   * - Dummy loads of the tree builder (``clkload*``)
     - 366, 0.76 mW
     - 436, 0.58 mW
     - 130, 0.17 mW
   * - Inner buffers of the tree builder
     - 118, 0.67 mW
     - 412, 1.36 mW
     - 133, 0.45 mW
   * - The top's trunk, hubs, branches and balance buffers (``clk_*``)
     - -
     - -
     - 45, 0.26 mW
   * - Copies made by the clock slew repair (``clkbuf_clone_*``)
     - none
     - 10, 0.22 mW
     - 27 BUFx24, 0.54 mW

The table comes from ``python3 scripts/power_classes.py
build/signoff/LEVEL/power/instances.tsv``, which ends with status 1 on a
missing file ("No such file or directory") and on a table with a wrong
header ("unexpected header ['instance', 'cell']"); both were tried.

Two causes stood out:

- The tree builder adds dummy loads to even out the load of its leaf buffers.
  They do nothing else, and they switch every cycle: 0.76 mW in each lane
  and 0.58 mW in the monitor, about 3.6 mW of the slice.
- The clock slew repair (flow/lib/clock_slew_repair.tcl) makes a driver
  stronger up to BUFx24 before it splits the driver's loads. One level above
  the top's leaves it left 49 buffers of BUFx12 to BUFx24 (27 of them copies
  at BUFx24), 0.90 mW, where release 1.0 had 22 BUFx12 at 0.30 mW; in the
  monitor it left 17 BUFx24 and 5 BUFx16f, 0.50 mW.

Trials at the tree step
-----------------------

Each trial ran the tree step alone (``flow/orfs.sh LEVEL do-cts``, 4
threads) on the committed placement of the level (lane_final_07,
monitor_final_09, slice_final_11 with those partitions' views), with the
fix and nothing else changed. Clock power is OpenROAD's ``report_power`` at
TT on the tree step's database with the placement estimate and default
activities, which reads higher than sign-off's but moves with it.

.. list-table::
   :header-rows: 1

   * - Level, trial
     - Hold buffers
     - Setup after repair (ps)
     - Clock in the estimate (mW)
     - Kept
   * - Lane, as committed
     - 803
     - -0.3
     - 4.84
     -
   * - Lane, no dummy loads (``-dont_use_dummy_load``)
     - 786
     - 0.0
     - 3.83
     - yes
   * - Monitor, as committed
     - 409
     - +0.1
     - -
     -
   * - Monitor, no dummy loads and the repair capped at BUFx12
     - 389
     - +0.1
     - -
     - yes
   * - Slice, as committed
     - 687
     - +7.7
     - 2.73
     -
   * - Slice, repair capped at BUFx12
     - 863
     - +9.1
     - 2.54
     - no
   * - Slice, no dummy loads
     - 506
     - -0.7
     - -
     - no
   * - Slice, both
     - 447
     - -0.8
     - -
     - no

In the lane without dummy loads the setup skew of the tree step read 161.7 ps
against 164.4, and hold repair found 749 endpoints against 823. At the top
the cap split the nets above the leaves into twice as many BUFx12 (89 against
49) and left 11 BUFx24 of 43, but the tree's arrivals spread further: hold
repair found 537 endpoints against 364. Without dummy loads the top's setup
before hold repair fell from 26.0 to 17.9 ps, which the slice's sign-off
setup (+19.3 ps in slice_final_11, 24.2 - 5 = 19.2 ps at the least) could
not afford, and the top's dummy loads draw only 0.17 mW. So the
partitions lose their dummy loads (flow/lib/partition.mk), the monitor's
repair stops at BUFx12 (flow/alb_monitor/config.mk), and the top is
unchanged.

Flat hold, third attempt: the monitor's minimum input budgets
-------------------------------------------------------------

The worst flat hold path of slice_final_11, +3.0 ps at FF in both modes,
ran from the slice input ``prb_req_ready`` through the top's port buffer to
``u_monitor/issue_valid``. Every other flat hold path read +6.3 ps or more
(the next, ``dsc1_len`` into ``u_lane1``). The first two attempts had worked
on the top: hold offsets at the partitions' clock pins alone put top hold
buffers on that pin and took flat setup into the monitor to -1.3 ps
(slice_final_10), since the same pin starts the slow path to the monitor's
``prb_req_*`` registers.

The new ``scripts/min_input_budget.tcl`` read, for every input pin of
``u_monitor``, the worst flat hold path through it and the slack of the same
path in the monitor alone (doc/budgets.rst has the table). ``prb_req_ready``
arrived 15.1 ps before the monitor's mean clock arrival, against its budget
of 0 ps; the other south inputs read about -2 ps, because the top pads them;
the band inputs, which top registers drive, arrived 23.6 ps after the mean or
later. The monitor now gives ``prb_req_ready`` -20 ps and the band inputs
+20 ps (constraints/alb_monitor.sdc), so that the monitor pads the short path
behind its pin and the slow one keeps its time. A first version gave every
south input -20 ps: the monitor's tree step then took 489 hold buffers
against 409, which the monitor's target of 500 could not afford, and it was
stopped.

The script fails when a session fails or finds nothing to measure: with
``BUDGET_INSTANCE=u_none`` it printed "min budget: no input pin of u_none
timed in flat timing" and ended with status 1.

Build of every level
--------------------

One ``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of 25b269b
with an empty build folder and an empty HOME, from 22:31 to 02:22 (230
minutes, status 2), and ``make handoff`` after it. Lane 8 threads, monitor
6, slice 8, sign-off ``-j 4``. It built lane_final_08, monitor_final_10
and slice_final_12.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup SS / hold FF (ps)
     - Power (mW)
     - Clock power (mW)
     - Hold buffers
     - Clock cells
   * - lane_final_08
     - SIGNOFF PASS, 27 checks
     - +31.1 / +11.3 (was +27.6 / +10.0)
     - 36.63 (37.63)
     - 3.80 (4.80)
     - 843 (838)
     - 480 (846)
   * - monitor_final_10
     - SIGNOFF FAIL on sdc alone, 26 checks passed
     - +22.3 / +8.9 (was +24.0 / +8.2)
     - 24.49 (25.48)
     - 3.37 (4.35)
     - 393 (425)
     - 652 (1,089)
   * - slice_final_12
     - SIGNOFF FAIL on levels alone (the monitor's verdict), 27 checks
       passed
     - +13.0 / +9.5 (was +19.3 / +8.6)
     - 175.04 (180.09)
     - 2.26 (2.38)
     - 1,044 top (796)
     - 370 (377)

Every own check passed at every level: check_floorplan (lane starting
utilization 56.1%, SLVT 16.2%, chains 603 to 654 flops), channels, the
clock check (lane: slew 50.5 ps, port-register skew +23.4 ps at SS; slice:
50.5 ps, -19.8 ps) and the scan shift.

monitor_final_10 failed sign-off's sdc check: "cfg_req_data[0],
cfg_req_data[1], cfg_req_data[2] and 8 more: [0.02, 0.35] ns against the
mean clock arrival at SS (min at most 0, max at least 0.35)". Sign-off holds
every minimum input delay at 0 ps or less, and the band inputs had +20 ps.
They went back to 0 ps (4f325c3), and the monitor was built again with it
in another clone (monitor_final_11, below). slice_final_12 was built against
monitor_final_10's views.

Flat timing on slice_final_12 (scripts/flat_timing.tcl, in make signoff),
both modes:

::

   func  SS   worst setup +14.1 ps from u_monitor/prb_req_dest[2]$_SDFFE_PP1P_/QN to prb_req_dest[2]
   func  FF   worst hold  +8.9 ps from u_monitor/g_bank[1].u_bank.retry_marks[212]$_DFF_P_/QN
                          to u_monitor/g_bank[0].u_bank.retry_marks[62]$_DFF_P_/SI
   shift FF   worst hold  +8.9 ps (the same path)

``prb_req_ready`` into ``issue_valid`` now reads +38.3 ps of flat hold
(scripts/view_hold_offset.tcl on this build), and the worst flat hold path
lies inside the monitor, on a scan path between two banks. Flat setup stays
on the monitor's ``prb_req_dest[2]`` output. The worst paths are in
runs/slice_final_12_flat_hold.txt and runs/slice_final_12_flat_setup.txt.

What this build missed, against runs/signoff_clean_04.rst:

- The slice's sign-off setup, +13.0 ps, against 19.2 ps at the least. Its
  worst path is the same as slice_final_11's, the monitor's
  ``prb_req_dest[2]`` to the slice's output. The monitor's clock-to-output
  is unchanged (610.7 ps against 610.3), but the port's reference register
  in the top (``u_decoder.cfg_out_valid``) is clocked 6.3 ps earlier.
- The top's hold buffers, 1,044 against 1,000. The tree step and global
  route took 787, but the routed ECO mended 257 endpoints under 10 ps on
  extracted parasitics against 50 before, 237 of them at the lanes'
  descriptor and scan inputs. The lanes' views now read those pins 10.8 to
  11.6 ps better than flat timing on average, 12.4 ps at most
  (scripts/view_hold_offset.tcl), against the 14 ps that the slice's flow
  assumes at the lanes' clock pins.
- The lane's hold buffers, 843 against 838: 786 at the tree step (803
  before), 26 at global route and 31 in the routed ECO (25 before).
- The monitor's sign-off setup, +22.3 ps, against 23.6 ps at the least
  (monitor_final_10, which is replaced).

The release run is therefore not made from this build. The next slice
build takes monitor_final_11's views, and the top's lane hold offset and the
balance of its output reference need the measurements above.

monitor_final_11
----------------

The monitor was built again at 4f325c3 (band minimum delay 0 ps,
``prb_req_ready`` -20 ps) in a clean clone (``make monitor-views``, 6
threads), and signed off there. Its first sign-off passed 27 checks and
failed only record, on power (24.494 mW against the 25.479 recorded for
monitor_final_09, beyond 2%); run again with ``--record`` it gave SIGNOFF
PASS, 27 checks, and runs/signoff.csv holds its figures and
lane_final_08's. Hold buffers 412 (407 at global route), setup +21.8 ps and hold
+8.7 ps at sign-off, power 24.49 mW, IR 0.24%, and every own check passes
(clock slew 48.8 ps and port-register skew +12.5 ps at SS, chains of 734
to 797 flops, starting utilization 56.3%, SLVT 11.9%).
Its setup, +21.8 ps against 23.6 ps at the least, misses the round's
target; the worst setup paths of its flow report run from the banks'
``pending_data`` registers into the SRAMs.

Trial: the slice's lane hold offset at 12 ps
--------------------------------------------

On slice_final_12's placement and views (lane_final_08, monitor_final_10),
the slice's tree step, global route, detailed route and routed ECO ran again
in a scratch clone (``flow/orfs.sh``, 8 threads) with the lanes' hold offset
at 12 ps instead of 14, within the 10.8 to 12.4 ps by which the new lanes'
views read the descriptor pins better than flat timing. The tree step took 616 hold buffers (681), global route 106 (106) and
the routed ECO 270 (257), 992 in all against 1,044. The routed ECO still
mended most of its endpoints at the lanes' ``dsc_*`` inputs: what takes those
paths under 10 ps between global route's estimate and the extracted
parasitics is not the offset, and was not found in this round. Not kept.
