signoff_clean_03: every level rebuilt and signed off from a clean checkout of 6df7942
=====================================================================================

What was run
------------

A fresh clone of the main branch, with an empty build folder and an empty
HOME (``env -i`` with only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set):

::

   make -j2 lane-views monitor-views      # at d2363ac, 22:07 to 23:17, 69 minutes
   git pull --ff-only                     # to 6df7942
   make signoff SIGNOFF_ARGS=--record     # 00:24 to 02:53, 149 minutes, status 2
   make handoff                           # afterwards (runs/handoff_04.rst)

The partitions were built first, at d2363ac, while the top's clock tree was
being worked on in the working tree; the clone was then fast-forwarded to
6df7942, which changes the bench, its model and the top's flow, and nothing
that the partitions' stages hash. ``make signoff`` found both partitions up
to date by the content of their inputs, signed both off with their own
checks, built the slice from its RTL to GDS on 8 threads, signed it off with
its own checks, and ran flat timing. Nothing else ran in the clone. The
machine was shared with a CI run on a fresh clone of 6df7942 (passed,
19.5 minutes), a clock-insertion measurement and trials in the working tree.

The lane and the monitor came out byte for byte those of release 1.0
(final netlists and DEFs of lane_final_07 and monitor_final_07, compared by
hash), so their names stay. The slice's final netlist and DEF are byte for
byte those of slice_trial_11 in the working tree
(runs/slice_clock_slew_01.rst); we call this layout slice_final_08.
``--record`` renewed runs/signoff.csv, where only the slice's figures moved;
the file, the slice's summaries, path excerpts and pictures are committed
from the clone.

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
     - channels, clock tree, scan shift: pass; floorplan fails on the
       starting utilization (61.0% against 56%)
   * - alb_slice
     - SIGNOFF PASS, 28 passed (DRC 3 of 3, levels 2 of 2)
     - floorplan, channels, clock tree, scan shift: pass

Lock is not applicable in a clone, which stands apart from the locked
limits, and record under ``--record``. ``make signoff`` ended with status 2
because of the monitor's floorplan check alone:

::

   FAIL  utilization_start      synthesized netlist 6527 um2 is 61.0% of the core, target 56%
   check_floorplan: FAIL (1)
   signoff: monitor-signoff failed

The slice's own clock check now passes, at every corner in both modes:

::

   mode  corner   pins   slew_ps   limit  over  ports  offset_ps    limit  over
   func  SS      30721      51.1      60     0    629      +18.6     30.0     0
   func  TT      30721      42.7      60     0    629      +15.8     30.0     0
   func  FF      30721      41.6      60     0    629      +14.2     30.0     0
   shift SS      30721      51.1      60     0    629      +18.6     30.0     0

Flat timing (scripts/flat_timing.tcl, both netlists, every partition's SPEF
on each of its instances, one corner a session) passed, with the figures of
trial 11:

::

   mode  corner instance       setup_ps    hold_ps
   func  SS     all                 7.3       31.4
   func  SS     u_lane0..3         27.6       31.4
   func  SS     u_monitor           7.3       34.2
   func  FF     all               158.5        1.5
   func  FF     u_lane0..3    221.4-228.0    1.5-8.8
   func  FF     u_monitor         158.5       13.6
   shift SS     all              3388.9       31.4
   shift FF     all              4307.8        1.5

Against release 1.0 flat setup at SS fell from +25.6 to +7.3 ps (a scan input
into the monitor in the functional mode, now clocked later against the top)
and flat hold at FF from +3.8 to +1.5 ps (the scan inputs into the lanes'
chains).

.. list-table:: Figures of the signed-off layouts
   :header-rows: 1

   * - Figure
     - lane_final_07
     - monitor_final_07
     - slice_final_08 (slice_final_07)
   * - Sign-off setup at SS, func / shift (ps)
     - +27.6 / +3599.6
     - +25.6 / +3544.3
     - +31.1 / +1640.9 (+37.4 / +1619.0)
   * - Sign-off hold at FF (ps)
     - +10.0
     - +6.4
     - +9.9 (+14.9)
   * - Worst slew at SS (ps, limit 320)
     - 271.3
     - 294.6
     - 308.0 (283.6)
   * - Clock slew, own check at SS (ps, limit 60)
     - 51.1
     - 48.5
     - 51.1 (85.5)
   * - Port-register skew at SS (ps, limit 30)
     - +19.4
     - +13.3
     - +18.6 (+17.1)
   * - IR drop, worst rail
     - 0.25%
     - 0.26%
     - 1.33% (1.33%)
   * - Power (mW)
     - 37.6
     - 32.1
     - 186.7 (186.0)
   * - Die area (um2)
     - 10,972.7
     - 10,860.9
     - 72,212.3 (72,212.3)
   * - Cell area of the level's own cells (um2)
     - 3,926.6
     - 4,189.3
     - 1,095.6 (1,045.7)
   * - Hold buffers in the final layout
     - 838
     - 456
     - 2,130 (1,666), top only
   * - Mutants, all / control
     - 100% / 90%
     - 93.3% / 90%
     - 96.7% / 100%

The monitor's control mutants rose from 85% to 90% with the bench's new
merge-slot check (runs/mutant_102_01.rst). The slice's hold buffers rose by
464 against slice_final_07: the flow now times the inputs that feed
partition pins with 15 ps more minimum delay, because flat timing read hold
on them 12.3 ps worse than the flow's own report (runs/slice_clock_slew_01.rst,
trial 10).

What was not run
----------------

* ``signoff run signoff/alb_slice.toml --release`` ran afterwards in the same
  checkout (03:02 to 03:49) and gave SIGNOFF PASS with 29 checks passed,
  DRC and record (17 of 17 against the figures just recorded) among them.
  It was not run on the lane and the monitor, which passed it in release 1.0
  on the same layouts with the former bench.
* The lock check does not apply in the clone; it ran in the working tree.
* The partitions' sign-off is that of this run; the layouts are those of
  release 1.0, so their figures equal the release's.
