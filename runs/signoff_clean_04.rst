signoff_clean_04: every level rebuilt and signed off from a clean checkout of 3ccd632
=====================================================================================

What was run
------------

A fresh clone of the main branch at /var/cache, with an empty build folder
and an empty HOME (``env -i`` with only PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE set). The clone followed the main branch as the monitor's clock
gates were worked out, and every stage ran at the commit named here; a later
commit kept a stage only where the content of its inputs was unchanged:

::

   make lane-views                         # at 69a4804, 04:20, lane to routing (stopped)
   git pull; make lane-views               # at 64d1f10: lane from its tree step, 05:10 to 06:16
   make monitor-views                      # at 64d1f10, 05:46: monitor synthesis to its ECO (stopped)
   git pull                                # to 3ccd632
   make signoff SIGNOFF_ARGS=--record      # from 07:11

At 3ccd632 ``make signoff`` builds both partitions' views side by side,
then the slice while the partitions are signed off, then signs the slice
off and runs flat timing. Here it found the lane up to date, rebuilt the
monitor from its tree step (synthesis and floorplan from 69a4804, placement
from 64d1f10, unchanged by the later commits), then went on.

The lane came out with the summaries of lane_final_07 (place, global route
and final figures equal), so its name stays; its final netlist and DEF
were not compared by hash this time. The monitor is new: monitor_final_08
(runs/monitor_utilization_02.rst).

``make signoff`` ran from 07:11:34 to 10:36:52 and ended with status 0.
The machine was shared with a CI run on a fresh clone of 3ccd632 (passed,
about 20 minutes), ``signoff run --release`` on the lane and the monitor in
this clone, and measurements that only read its results.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - make signoff (--record)
     - Own checks
   * - alb_lane
     - SIGNOFF PASS, 27 passed
     - floorplan, channels, clock tree, scan shift: pass
   * - alb_monitor
     - SIGNOFF PASS, 27 passed
     - floorplan (starting utilization 56.3%), channels, clock tree, scan
       shift: pass
   * - alb_slice
     - SIGNOFF PASS, 28 passed (DRC 3 of 3, levels 2 of 2)
     - floorplan, channels, clock tree, scan shift: pass

Lock is not applicable in a clone, which stands apart from the locked
limits, and record under ``--record``, which renewed runs/signoff.csv (the
monitor's and the slice's figures moved). The file, the monitor's and the
slice's summaries, path excerpts and pictures are committed from the clone.

The slice's tree balanced the new monitor (288.7 ps of insertion at SS,
23.2 ps more than monitor_final_07) at its pin:

::

   balance repair u_lane0    pin 256.1 ps, insertion 273.8 ps, -0.4 ps against the top
   balance repair u_monitor  pin 241.3 ps, insertion 288.7 ps, -0.3 ps against the top
   alb_slice grt: WNS 3.2 ps, TNS 0.0 ps, hold 20.0 ps, overflow 0, utilization 77.6%, cells 7887
   alb_slice final: WNS 25.9 ps, TNS 0.0 ps, hold 11.5 ps, overflow 0, router violations 0, utilization 77.6%, cells 7933

The slice's own clock check passes at every corner in both modes:

::

   mode  corner   pins   slew_ps   limit  over  ports  offset_ps    limit  over
   func  SS      31113      51.7      60     0    628      +15.2     30.0     0
   func  TT      31113      49.0      60     0    628      -13.6     30.0     0
   func  FF      31113      48.4      60     0    628      -14.4     30.0     0

Flat timing (scripts/flat_timing.tcl, both netlists, every partition's SPEF
on each of its instances, one corner a session) passed:

::

   mode  corner instance       setup_ps    hold_ps
   func  SS     all                12.6       31.4
   func  SS     u_lane0..3         27.6       31.4
   func  SS     u_monitor          12.6       33.5
   func  FF     all               167.2        2.0
   func  FF     u_lane0..3    223.0-227.0    2.0-6.7
   func  FF     u_monitor         167.2        6.8
   shift SS     all              2474.0       31.4
   shift FF     all              3765.5        2.0

Against slice_final_08, flat setup at SS rose from +7.3 to +12.6 ps and flat
hold at FF from +1.5 to +2.0 ps; the script gives no path, so the paths
behind these figures were not read in this run.

.. list-table:: Figures of the signed-off layouts
   :header-rows: 1

   * - Figure
     - lane_final_07
     - monitor_final_08 (monitor_final_07)
     - slice_final_09 (slice_final_08)
   * - Sign-off setup at SS, func / shift (ps)
     - +27.6 / +3599.6
     - +28.6 / +3737.5 (+25.6 / +3544.3)
     - +24.2 / +1291.5 (+31.1 / +1640.9)
   * - Sign-off hold at FF (ps)
     - +10.0
     - +6.8 (+6.4)
     - +13.2 (+9.9)
   * - Worst slew at SS, flow's final report (ps, limit 320)
     - 271.3
     - 248.2 (294.6)
     - 308.9 (308.0)
   * - Clock slew, own check at SS (ps, limit 60)
     - 51.1
     - 48.7 (48.5)
     - 51.7 (51.1)
   * - Port-register skew at SS (ps, limit 30)
     - +19.4
     - -8.3 (+13.3)
     - +15.2 (+18.6)
   * - Hold buffers
     - 838
     - 949 (456)
     - 2,066 (2,130)
   * - IR drop (limit 1% a partition, 2% the top)
     - 0.25%
     - 0.29% (0.26%)
     - 1.08% (1.33%)
   * - Power (mW)
     - 37.6
     - 25.5 (32.1)
     - 179.9 (186.7)
   * - Mutants, all / control
     - 100% / 90%
     - 93.3% / 90.0%
     - 96.7% / 100%

The slice's sign-off took 47 minutes, 40 of them in mutants.

Release runs
------------

``signoff run --release`` in the clone gave SIGNOFF PASS with 28 checks,
record included, on the lane (lane_final_07) and on the monitor
(monitor_final_08, 10:44 to 10:53), and SIGNOFF PASS with 29 checks, DRC,
levels and record included, on the slice (slice_final_09, 10:44 to 11:30). A first try of it failed
every timing check because the SRAM views for sign-off
(``make macro-views``) did not yet exist in the clone; it was run again once
they did. ``make handoff`` then ran on these layouts (runs/handoff_05.rst).
