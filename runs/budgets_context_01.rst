Port budgets in context: lane_final_09, monitor_final_12, slice_final_14
=======================================================================

The partitions' budgets had stopped at the slice's own figures, while the
top adds port buffers, hold buffers and clock skew before a partition pin
(review finding 30). Every lane group now takes the rule's budget from the
first flat timing without the cap (descriptor inputs 425 ps, path outputs
360 ps, scan inputs 575 ps, scan outputs 510 ps, band inputs 465 ps, band
outputs 415 ps; commit 7b0df95), and the monitor's south ports take the
slice's 420 ps plus the top's port buffer and wire, 470 ps (commit 87736d2,
with the monitor's two RTL repairs of runs/monitor_repairs_01.rst). Every
level was built again on them and signed off, and the budgets were measured
in context on the new layouts.

What was run
------------

Every command ran in the working checkout, with ``build`` on an empty folder
at the start. The partitions' inputs are those of head, and so are the
slice's. This is not a release build, because the work spans several
commands and commits.

::

   make lane-views                            # 7b0df95, 01:18 to 02:38
   make monitor-views                         # 87736d2, 01:20 to 03:11, beside the lane
   make slice-final                           # a75748b, 03:11 to 03:49
   make lane-signoff SIGNOFF_ARGS=--record    # a75748b, 02:53 to 03:16
   make monitor-signoff SIGNOFF_ARGS=--record # a75748b, 03:11 to 03:34
   make slice-signoff SIGNOFF_ARGS=--record   # a75748b, 03:49 to 05:05
   make slice-flat                            # after it
   sta -no_splash -threads 2 -exit scripts/lane_budget.tcl                                   # lane
   BUDGET_PARTITION=alb_monitor sta -no_splash -threads 2 -exit scripts/lane_budget.tcl      # monitor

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
   * - lane_final_09
     - SIGNOFF PASS, 28 passed
     - +28.6 / +10.7
     - 36.62
     - 760 (843 in lane_final_08)
     - floorplan (starting utilization 56.1%, SLVT 16.4%, chains 582 to
       675), channels, clock tree (slew 51.1 ps, port registers +14.4 ps at
       SS), scan shift: pass
   * - monitor_final_12
     - SIGNOFF PASS, 28 passed
     - +25.8 / +7.6
     - 24.50
     - 418 (412)
     - floorplan (56.9%, SLVT 11.0%, chains 754 to 799), channels, clock
       tree (50.0 ps, -25.5 ps), scan shift: pass
   * - slice_final_14
     - SIGNOFF PASS, 29 passed (DRC, levels)
     - +37.2 / +11.3
     - 174.86
     - 1,110 (854)
     - floorplan (SLVT 3.7%, top chains 311 to 392), channels (band
       9.88 um), clock tree (51.8 ps, -28.5 ps of 30 ps at SS), scan shift:
       pass

Record is not applicable under ``--record``, which renewed runs/signoff.csv.
Mutants: lane 100% and 90%, monitor 90% and 90%, slice 96.7% and 100%.
Coverage at least 98.4% of lines and branches at every level. Static IR
drop: lane 0.26%, monitor 0.25%, slice 1.04% (``VDD``).

The monitor's draw had one new survivor, mutant 9 in the stream's lowest
urgent search. Its other four survivors are the equivalents recorded in
runs/mutants_survivors_01.rst. A phase added to run queue after these
sign-off runs (round_robin_share, commit 1702133) kills it, as that record
shows. With head's bench, ``signoff run signoff/alb_monitor.toml --only
mutants`` reads 28 of 30 (93.3%) and 18 of 20, and ``--only
lock,design,bench`` passes at every level (twelve runs in 35.8 s at the
monitor and 36.1 s at the slice). The recorded sign-offs above ran the bench
without that phase.

Flat timing (``make slice-flat``, scripts/flat_timing.tcl) passes in both
modes. Both worst paths lie inside the monitor, no longer on a partition's
port (runs/slice_final_14_flat_setup.txt and _hold.txt):

::

   func  SS     all                25.8       24.5
   func  SS     worst setup +25.8 ps from u_monitor/u_replies.reply_stamp[0]$_DFF_P_/QN to u_monitor/g_bank[0].u_bank.head_entry[23]$_DFF_P_/D
   func  FF     all               174.4        7.6
   func  FF     worst hold  +7.6 ps from u_monitor/g_bank[0].u_bank.head_reply$_SDFFE_PP1P_/QN to u_monitor/g_bank[0].u_bank.head_entry[22]$_DFF_P_/SI
   shift SS     all              1954.6       24.5
   shift FF     all              3439.0        7.6
   flat timing: PASS

Release 1.1 read flat setup +14.7 ps on the monitor's ``prb_req_dest[0]``
port path and flat hold +7.3 ps on a lane's descriptor input.

Budgets in context
------------------

scripts/lane_budget.tcl timed the slice flat at SS with the new layouts and
each partition alone under its own constraints (runs/lane_budget_context.rst,
runs/monitor_budget_context.rst; the tables are in doc/budgets.rst):

::

   Group      Old budget  Alone  u_lane0  u_lane1  u_lane2  u_lane3  ...  Same-path A_ext  Same-path budget
   dsc        425         180.4  222.7    224.1    224.6    223.0         387.9            415
   path       360         248.6  285.9    284.6    279.0    280.7         330.3            365
   scan_in    575         33.5   80.7     81.5     73.0     75.9          566.0            595
   scan_out   510         81.4   130.0    128.7    123.3    124.9         473.2            505
   band_in    465         35.1   320.3    336.1    368.6    272.6         255.7            285
   band_out   415         225.7  322.6    372.8    406.9    443.6         318.0            345

   south_in   470         96.3   87.5 (u_monitor)                         507.2            535
   south_out  470         43.1   58.4 (u_monitor)                         454.6            485

Every lane group's budget covers its context, the scan inputs with 9.0 ps
to spare. The band inputs need 255.7 ps, not the 435.3 ps that the first
flat timing read from two different paths. The monitor's south inputs need
507.2 ps on ``prb_rsp_dest[1]``, because the top pads them with hold buffers
as well as the port buffer, and their 470 ps budget misses that by 37.2 ps.
The monitor as built meets the rule's 535 ps with 31.3 ps (its worst south
input path alone has 96.3 ps at 470 ps), but its constraints stay at 470 ps
until the monitor and the slice are built again.

The script's report was seen to fail on a wrong partition for its tables
(``--partition alb_monitor`` on the lane's sessions: "expected the same 1
instances of alb_monitor at SS and FF, found ['u_lane0', ...]", and the
reverse).

Hold buffers
------------

The top took 1,110 hold buffers against 854 in release 1.1 (936 at the tree
step, 122 at global route, 53 endpoints mended by the routed ECO). The
lane's views are new and the partitions' hold offsets at the slice (16 ps)
were measured on earlier views. scripts/hold_classes.tcl at FF in the flow's mode puts 706 of them on the
slice's input ports, whose minimum budgets are 0 ps, 187 on paths out of a
partition, 152 on scan paths, 7 on reset and 58 elsewhere.

What was not run
----------------

- ``signoff run --release`` and ``make handoff`` on these layouts.
- scripts/view_hold_offset.tcl on the new views.
