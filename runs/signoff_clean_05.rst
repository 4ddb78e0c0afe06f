signoff_clean_05: release 1.1, every level rebuilt and signed off from a clean clone of 6714baa
=============================================================================================

What was run
------------

A fresh clone of the main branch at /var/cache, with an empty build folder
and an empty HOME (``env -i`` with only PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE set). The partitions were built first, while the slice's last
change was still being tried in other clones; the clone was then
fast-forwarded to the release commit and ``make signoff`` ran there:

::

   make -j2 lane-views monitor-views       # at bc8acc2, 04:57:55 to 07:26:23 (148 min)
   git pull --ff-only                      # to 6714baa
   make signoff SIGNOFF_ARGS=--record      # from 07:26:33 to 09:47:24 (141 min)
   make handoff                            # HANDOFF_RUN=signoff_clean_05, 09:47:26 to 09:52:57, status 0
   signoff run signoff/alb_lane.toml --release -j 3 --out build/signoff/alb_lane.release        # 08:14:52 to 08:37:23
   signoff run signoff/alb_monitor.toml --release -j 3 --out build/signoff/alb_monitor.release  # 08:14:52 to 08:37:23
   signoff run signoff/alb_slice.toml --release -j 4 --out build/signoff/alb_slice.release      # 09:16:11 to 10:10:57

Each ``--release`` run started once ``make signoff`` had recorded that
level's figures in runs/signoff.csv, and ran beside the rest of it (the
slice's beside flat timing and ``make handoff``).

No input of a partition's stage changed between bc8acc2 and 6714baa (the
commits between them touch the slice's configuration, its own step after
global placement, flow/lib/output_buffers.tcl, flow/stage.sh's hash list for
that step, and scripts/clock_estimate.tcl), and ``make signoff`` kept every
partition stage on its content hash ("inputs unchanged, kept", from
synthesis to the final stage of both) and wrote the views again. So this is
not the single ``make signoff`` from an empty build folder at the release
commit that release 1.1 asks for: it is the same work split in two commands
across a fast-forward that changed nothing the partitions read. The
partitions' 148 minutes ran beside four slice trials on 8 threads each, so
they do not give the full build's time; the full build of 25b269b, the same
partitions, took 230 minutes on an otherwise idle machine
(runs/power_recovery_01.rst).

The script that started ``make signoff`` was stopped during the run, so
that the lane's and the monitor's ``--release`` runs could start as soon as
their sign-off had recorded its figures; ``make signoff`` itself ran on to
its end. Its exit status was therefore not captured: its log holds no
"signoff: ... failed" line and no make error, which the Makefile prints for
every part that fails.

The partitions came out as lane_final_08 (clean build of 25b269b) and
monitor_final_11 (4f325c3): every view equals theirs byte for byte (Liberty
at three corners, LEF, clock files), and their sign-off figures are equal.
The slice is slice_final_13, whose flow summary equals slice_trial_14's
(runs/slice_recovery_01.rst).

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - make signoff (--record)
     - signoff run --release
     - Own checks
   * - alb_lane
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed (record 17 of 17)
     - floorplan (starting utilization 56.1%, SLVT 16.2%, chains 603 to
       654), channels, clock tree (slew 50.5 ps, port registers +23.4 ps
       at SS), scan shift: pass
   * - alb_monitor
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed (record 17 of 17)
     - floorplan (56.3%, chains 734 to 797), channels, clock tree (48.8 ps,
       +12.5 ps), scan shift: pass
   * - alb_slice
     - SIGNOFF PASS, 28 passed (DRC 3 of 3, levels 2 of 2)
     - SIGNOFF PASS, 29 passed (DRC, levels and record included)
     - floorplan (SLVT 3.8%, top chains 340 to 386), channels (band
       9.88 um), clock tree (slew 50.5 ps, port registers +29.0 ps of
       30 ps at SS), scan shift: pass

Lock is not applicable in a clone, which stands apart from the locked
limits, and record under ``--record``, which renewed runs/signoff.csv (only
the slice's figures moved: cell area 999.24 to 1,011.33 um2, hold slack
+8.6 to +10.5 ps, setup slack +19.3 to +25.6 ps, power 180.09 to
175.07 mW, wire length 72,875 to 73,571 um). The slice's summaries, path
excerpts and pictures, and the file, are committed from the clone; the
lane's and the monitor's equal those already committed.

Sign-off figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS / hold FF (ps)
     - Power (mW)
     - Clock power (mW)
     - IR drop
     - Hold buffers
   * - lane_final_08
     - +31.1 / +11.3
     - 36.63
     - 3.80
     - 0.25%
     - 843
   * - monitor_final_11
     - +21.8 / +8.7
     - 24.49
     - 3.37
     - 0.24%
     - 412
   * - slice_final_13
     - +25.6 / +10.5
     - 175.07
     - 2.32
     - 1.05% (``VDD``)
     - 854

The slice's flow:

::

   balance: partitions balanced -12.0 ps from the top registers' mean
   [INFO RSZ-0032] Inserted 656 hold buffers.        (tree step)
   [INFO RSZ-0032] Inserted 81 hold buffers.         (global route)
   eco: 117 endpoints under 10.0 ps of hold on the extracted parasitics, 117 to mend, 0 left
   alb_slice final: WNS 23.7 ps, TNS 0.0 ps, hold 9.1 ps, overflow 0, router violations 0, utilization 77.5%, cells 6761

The slice's own clock check:

::

   mode  corner   pins   slew_ps   limit  over  ports  offset_ps    limit  over
   func  SS      27333      50.5      60     0    629      +29.0     30.0     0
   func  FF      27333      39.7      60     0    629      +19.3     30.0     0

Flat timing (scripts/flat_timing.tcl, in ``make signoff``):

::

   func  SS     all                14.7       21.2
   func  SS     worst setup +14.7 ps from u_monitor/prb_req_dest[0]$_SDFFE_PP1P_/QN to prb_req_dest[0]
   func  FF     all               171.6        7.3
   func  FF     worst hold  +7.3 ps from dsc3_tag[0] to u_lane3/l0_tag[0]$_DFF_P_/D
   shift SS     all              2500.4       21.2
   shift FF     all              3837.8        7.3
   shift FF     worst hold  +7.3 ps from dsc3_tag[0] to u_lane3/l0_tag[0]$_DFF_P_/D
   flat timing: PASS

Both worst paths were read in full (runs/slice_final_13_flat_hold.txt and
runs/slice_final_13_flat_setup.txt). In flat timing every register of the
slice counts towards the mean, and the ports' reference register is one of
the monitor's (``g_bank[0].u_bank.retry_marks[15]``, 308.2 ps at FF). The
hold path enters at ``dsc3_tag[0]`` with its 0 ps minimum delay, passes the
top's input buffer and four of the lane's hold buffers, and reaches a lane
register clocked at 354.9 ps with the late derate: +7.3 ps against 8 ps of
uncertainty. The setup path leaves the monitor's ``prb_req_dest[0]``
register through the monitor's output and the top's BUFx4 port buffer; the
slice's own sign-off, which times the partitions through their views, reads
the same output +25.6 ps, since there the reference register is a top
register.

``make handoff`` wrote and read back every view of every level
(runs/handoff_06.rst).
