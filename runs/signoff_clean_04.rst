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

   make lane-views                         # at 69a4804, lane to routing (stopped)
   git pull; make lane-views               # at 64d1f10: lane from its tree step, 05:19 to 06:16
   make monitor-views                      # at 64d1f10: monitor synthesis to routing (stopped)
   git pull                                # to 3ccd632
   make signoff SIGNOFF_ARGS=--record      # from 07:10

At 3ccd632 ``make signoff`` builds both partitions' views side by side,
then the slice while the partitions are signed off, then signs the slice
off and runs flat timing. Here it found the lane up to date, rebuilt the
monitor from its tree step (synthesis and floorplan from 69a4804, placement
from 64d1f10, unchanged by the later commits), then went on.

The lane came out with the summaries of lane_final_07 (place, global route
and final figures equal), so its name stays; its final netlist and DEF
were not compared by hash this time. The monitor is new: monitor_final_08
(runs/monitor_utilization_02.rst).

Results so far
--------------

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

``signoff run --release`` on the lane (lane_final_07) in the clone gave
SIGNOFF PASS with 28 checks, record included. A first try of it failed
every timing check because the SRAM views for sign-off
(``make macro-views``) did not yet exist in the clone; it was run again once
they did.
