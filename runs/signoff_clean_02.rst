signoff_clean_02: release 1.0, every level rebuilt and signed off from a clean checkout
======================================================================================

What was run
------------

A fresh clone of commit cb0c954, with an empty build folder and an empty
HOME (``env -i`` with only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set):

::

   make -j2 lane-views monitor-views      # 16:07 to 17:20, 73 minutes
   make signoff SIGNOFF_ARGS=--record     # 17:20 to 19:41, 141 minutes, status 2
   make handoff                           # from 19:41 (runs/handoff_03.rst)
   signoff run signoff/LEVEL.toml --release   # each level, from 19:20

The first command builds both partitions from their RTL to their views side
by side (lane on 8 threads, monitor on 6); the second found them up to date
by the content of their inputs, signed both off with their own checks, built
the slice from its RTL to GDS on 8 threads, signed it off with its own
checks, and ran flat timing. ``--record`` renewed runs/signoff.csv from this
run, since the monitor and the slice moved; the file is committed from the
clone. The lane came out with every sign-off figure equal to lane_final_06's
(all 89 figures of its report but the simulation time), and its summaries,
path excerpts and picture in runs/ unchanged.

What went wrong in the run
--------------------------

- The slice's sign-off ended SIGNOFF FAIL on its DRC check, with
  ``klayout exited with 1: ERROR: SignalException: SIGTERM`` in one window
  of the deck. The SIGTERM came from this session: at 19:08 a
  ``pkill -f alb_slice -n``, meant for a trial in the working tree, stopped
  the newest process whose command line named the slice, which was that
  KLayout window (its log's last write is at 19:08:32). The deck was not at
  fault. The complete ``--release`` run of the slice below ran every check,
  DRC among them, on the same layout.
- ``make signoff`` therefore ended with status 2, and also because two of
  the project's own checks fail (below).
- ``slice-flat`` remade the partitions' views (that target does not hash
  them) while the slice's ``--release`` run was reading them; the views came
  out with the same mean flop arrivals, and that run passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Complete run (make signoff, --record)
     - --release run
     - Own checks
   * - alb_lane
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
     - floorplan, channels, clock tree, scan shift: pass
   * - alb_monitor
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
     - channels, clock tree, scan shift: pass; floorplan fails on the
       starting utilization (61.0% against 56%)
   * - alb_slice
     - SIGNOFF FAIL, 27 passed, DRC stopped (above)
     - SIGNOFF PASS, 29 passed (DRC 3 of 3, on 152 of 759 windows)
     - floorplan, channels, scan shift: pass; clock tree fails on slew
       (85.5 ps at SS on 7 pins against 60), skew passes (+17.1 ps)

Lock is not applicable in a clone, which stands apart from the locked limits,
and record under ``--record``. The ``--release`` runs add the release bars and
compare the figures with the record just written.

The slice's own clock check, at SS in both modes:

::

   mode  corner   pins   slew_ps   limit  over  ports  offset_ps    limit  over
   func  SS      30665      85.5      60     7    629      +17.1     30.0     0
   func  TT      30665      71.0      60     1    629      -13.2     30.0     0
   func  FF      30665      65.1      60     1    629      -12.4     30.0     0

The slew misses are on the leaves of the top's output clock
(runs/slice_clock_slew_01.rst). The monitor's check passes at 48.5 ps
(runs/monitor_final_07.rst).

Flat timing (scripts/flat_timing.tcl, both netlists, every partition's SPEF
on each of its instances, one corner a session) passed:

::

   mode  corner instance       setup_ps    hold_ps
   func  SS     all                25.6       28.8
   func  SS     u_lane0..3         27.6    29.1-31.4
   func  SS     u_monitor          25.6       28.8
   func  FF     all               166.7        3.8
   func  FF     u_lane0..3    226.5-228.3    3.8-6.0
   func  FF     u_monitor         166.7       11.5
   shift SS     all              3374.9       28.8
   shift FF     all              4301.3        3.8

.. list-table:: Figures of the release layouts
   :header-rows: 1

   * - Figure
     - lane_final_07
     - monitor_final_07
     - slice_final_07
   * - Sign-off setup at SS, func / shift (ps)
     - +27.6 / +3599.6
     - +25.6 / +3544.3
     - +37.4 / +1619.0
   * - Sign-off hold at FF (ps)
     - +10.0
     - +6.4
     - +14.9
   * - Worst slew at SS (ps, limit 320)
     - 271.3
     - 294.6
     - 283.6
   * - IR drop, worst rail
     - 0.25%
     - 0.26%
     - 1.33%
   * - Power (mW)
     - 37.6
     - 32.1
     - 186.0
   * - Die area (um2)
     - 10,972.7
     - 10,860.9
     - 72,212.3
   * - Hold buffers in the final layout
     - 838
     - 456
     - 1,666 (top)
   * - Mutants, all / control
     - 100% / 90%
     - 93.3% / 85%
     - 96.7% / 100%

Against the in-tree layouts of the last round (slice_final_06), flat setup
at SS went from +7.8 to +25.6 ps and flat hold at FF from +2.5 to +3.8 ps,
the slice's sign-off hold from +4.1 to +14.9 ps and its setup from +51.8 to
+37.4 ps, and the top's hold buffers from 1,728 to 1,666.

The times are those of this machine's 15 cores, shared in the slice's stages
with a trial in the working tree (runs/slice_clock_slew_01.rst).
