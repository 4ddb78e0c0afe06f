Monitor south budgets by the rule: trial monitor_trial_13
=========================================================

On slice_final_14 the monitor's south inputs used 507.2 ps in context
against their 470 ps budget, because the top pads them with hold buffers as
well as the port buffer (runs/budgets_context_01.rst). By the lane's rule
(worst same-path external delay rounded up to 10 ps, plus 25 ps) they take
535 ps, and the south outputs, at 454.6 ps in context, take 485 ps. We built
the monitor again with these budgets in a scratch clone of a75748b, with
only constraints/alb_monitor.sdc and signoff/alb_monitor.toml changed, and
lane_final_09's build copied in, so that every lane stage was kept on its
content hash. The change is not on main: head's monitor constraints stay at
470 ps, which is what monitor_final_12 and slice_final_14 were built and
signed off with.

What was run
------------

In the clone (made to appear at the checkout's own path, since the flow's
stamps hash file names as well as contents):

::

   make monitor-views                          # 04:08 to 05:40
   make monitor-signoff SIGNOFF_ARGS=--record  # 05:40 to 06:08
   make slice-final                            # 05:43 to 06:29
   make slice-flat; scripts/lane_budget.tcl for both partitions

The clone's monitor sign-off ran the bench of a75748b, without run queue's
phase round_robin_share.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - monitor_final_12 (470 ps)
     - monitor_trial_13 (535 / 485 ps)
   * - Sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - Setup SS / hold FF (ps)
     - +25.8 / +7.6
     - +28.4 / +8.1
   * - Power (mW)
     - 24.50
     - 24.54
   * - Hold buffers
     - 418
     - 415
   * - Own checks
     - pass (port registers -25.5 ps at SS, chains 754 to 799)
     - pass (port registers -25.1 ps at SS, chains 744 to 800)

The slice built on monitor_trial_13 (slice_trial_20, flow only):

::

   slice_trial_20 final: setup +38.8 ps, hold +9.7 ps, 951 hold buffers (842 tree step, 101 global route)
   flat  func SS  all  setup +28.4 ps   worst inside u_monitor (u_regs.replies[1] to replies[30])
   flat  func FF  all  hold  +5.0 ps    worst from dsc0_hash[14] to u_lane0/l0_hash[14]
   flat  SS u_monitor south_in  max  104.4   (prb_req_ready to prb_req_valid)
   flat  SS u_monitor south_out max   88.8   (prb_req_dest[0])

Its sign-off was started and did not finish within this work, and flat
timing in shift mode at FF was not reached. The budget measurement failed
for the monitor, as it must on a variable it cannot read: scripts/lane_budget.tcl
takes the monitor's budget from ``south_budget``, which the trial's SDC
splits into ``south_in_budget`` and ``south_out_budget`` (``can't read
"::south_budget": no such variable``). The script's groups need the two
names before the budgets can be measured in context on a monitor with them.

What is left
------------

The monitor closes against the rule's budgets with more setup slack than
before. Head needs the two budgets committed, and the monitor and the slice
built and signed off on them in one run, before the miss is closed.

Head took these budgets at f09c07a, and these builds became monitor_final_13
and slice_final_15 (runs/budgets_context_02.rst).
