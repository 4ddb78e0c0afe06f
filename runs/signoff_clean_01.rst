signoff_clean_01: every level rebuilt and signed off from a clean checkout
===========================================================================

What was run
------------

A fresh clone of commit 9443bee, with an empty build folder and an empty
HOME (``env -i`` with only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set):

::

   make -j2 lane-views monitor-views   # 05:59 to 07:14, 75 minutes
   make signoff                        # 07:14 to 09:29, 135 minutes

The first command builds both partitions from their RTL to their views side
by side, the lane on 8 threads and the monitor on 6 (flow/flow.mk). The
second is the README's sign-off target; it found both partitions' stages up
to date by the content of their inputs, wrote their views again, and ran the
rest in its order: the lane's sign-off and own checks, the monitor's, the
slice from its RTL to GDS with its sign-off and own checks, and flat timing.
It ended with status 0.

A first try at commit 17ea080 stopped in the lane's and the monitor's route
stage under ``make -j2``: the flow's own make received job slots from the
parallel make above it and started the fill step before detailed routing had
written its database (ORD-0007). flow/orfs.sh now runs the flow's make with
``-j1``; orfs.sh is not among any stage's hashed inputs, so no layout
changed with it.

Results
-------

The final netlists (6_final.v) and DEFs (6_final.def) of all three levels,
and the partitions' Liberty views at all three corners, are byte for byte
those of the committed runs lane_final_05, monitor_final_05 and
slice_final_05. The summaries, path excerpts and pictures that the flow writes into runs/
came out unchanged in the clone (git status clean after the run). The
sign-off reports (report.json) agree with the ones kept
from those runs in every figure; they differ only in run times, in the
paths of the build folder, in the hashes of files that hold those paths or
a time stamp (the synthesized netlist, the database, the GDS), and in the
lock check, which is not applicable in a clone that stands apart from the
locked limits and passed in the committed runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Checks passed
     - Own checks
   * - alb_lane
     - SIGNOFF PASS
     - 27
     - floorplan, channels, clock tree, scan shift: pass
   * - alb_monitor
     - SIGNOFF PASS
     - 27
     - floorplan, channels, clock tree, scan shift: pass
   * - alb_slice
     - SIGNOFF PASS
     - 29 (levels, goals and record among them)
     - floorplan, channels, clock tree, scan shift: pass

The slice's own checks read as in slice_final_05: lanes 9.941 and 9.989 um
apart and the band 9.686 um; clock slew 57.3 ps at SS; port registers
+17.2 ps (SS), -16.3 ps (TT) and -16.6 ps (FF) from the mean flop arrival;
34 scan chains of 627 flops at most. Flat timing passed in both modes:
setup +9.9 ps at SS and hold +2.9 ps at FF in the functional mode, with the
same per-instance table as runs/slice_final_05.rst.

``make ci`` is not part of ``make signoff``. ``.ci/run`` passed on another
clean clone of the same commit, with an empty HOME, in 15 minutes.
