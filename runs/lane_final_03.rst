Lane on the rebudgeted constraints
==================================

The lane was rebuilt from synthesis with the band outputs at 415 ps
(doc/budgets.rst) and one BUFx12 beside its clock pin, on eight threads.

::

   alb_lane grt:   WNS -1.5 ps, TNS -6.2 ps, hold 14.5 ps, overflow 0, cells 30251
   eco: worst slack max -15.7 (flow mode), 2386 nets routed again, DRT-1231 retried once
   alb_lane final: WNS 6.3 ps, TNS 0.0 ps, hold 11.7 ps, router violations 0, cells 30359

The complete ``signoff run`` passed (SIGNOFF PASS, 28 checks): setup
+31.0 ps and hold +11.7 ps, IR drop 0.26%, 37.7 mW. The floorplan, channel
and scan-shift checks passed.

The clock-tree check failed on one pin at SS and TT: the root buffer's input
(``clkbuf_regs_0_clk/A``) saw 67.1 ps at SS and 62.1 ps at TT against 60 ps,
down from 73.5 ps. The buffer beside the pin drove 97 um of wire to the tree's
root. The flow now strings buffers at most 40 um apart from the pin towards
the root (``CLOCK_PORT_STEP``), and the lane was built again from its tree
(lane_final_04), so this run's database is superseded.
