One rule for scan_en in every level's flow
==========================================

The flow runs every level at the functional period with ``scan_en`` free, so
that shift paths get hold repair. The slice's SDC then took ``scan_en`` out
of setup (it never switches in functional operation, and sign-off's shift
mode times its setup at 10 ns), but the lane's and the monitor's did not. The
lane's flow therefore timed ``scan_en`` into every scan flop's SE pin at
833 ps, and its final flow figure in lane_final_05 was a miss on exactly
those paths:

::

   lane_final_05 final: WNS -8.8 ps, TNS -45.2 ps
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_rates.g_path[27].rate[5]$_SDFF_PP0_
   violating endpoints by unit: u_rates 7 endpoints, worst -8.8 ps

Its repair spent buffers and SLVT swaps on a path that has 10 ns in the mode
where it switches. Sign-off itself was not affected: it holds ``scan_en`` at 0
in the functional mode and times it at 10 ns in shift mode.

Fix
---

The lane's and the monitor's SDCs now carry the slice's rule in the flow's
mode: ``set_false_path -setup -from [get_ports scan_en]``, with its reason
beside it. The timing views keep the check (the rule is skipped when
TIMING_VIEWS is set), so that the slice's shift mode still sees ``scan_en``
setup into the partitions. Sign-off's modes are unchanged: ``func`` holds
``scan_en`` at 0 by case analysis and ``shift`` times it at 10 ns.

runs/runs.csv now gives the sign-off slack of both modes beside the flow's
own figure for every final run whose sign-off report was kept
(flow/signoff_modes.py reads it from the report).

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Flow WNS (ps)
     - Cells
     - SLVT
     - Sign-off func setup / hold (ps)
     - Sign-off shift setup / hold (ps)
   * - lane_final_05
     - -8.8
     - 30,342
     - 16.4%
     - +19.5 / +9.5
     - +5512.4 / +9.5
   * - lane_final_06
     - +27.6
     - 28,770
     - 16.2%
     - see lane_final_06
     - see lane_final_06

lane_final_06 also carries the register-bus reset and the regrouped scan
chains, so its cell count does not measure this change alone. Its flow figure
no longer contains any ``scan_en`` path.
