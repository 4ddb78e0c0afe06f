Lane rebuilt on the closure changes (lane_final_06)
===================================================

The lane was rebuilt from synthesis on eight threads with every change of
this round that reaches it:

- the register-bus end point resets its staging register and read snapshot
  (regbus_reset_01);
- the chains are regrouped by clock leaf once the tree exists, and the
  metric table is clocked from the clock gates' leaves (hold_classes_01);
- ``scan_en`` setup is no longer timed in the flow's mode (scan_en_flow_01);
- the routed ECO splits every net near its slew limit on the extracted
  parasitics, whatever its load count (slew_eco_01);
- the views are written from a resolved SDC in a session that times nothing
  before write_timing_model (handoff_01).

The first attempt (lane_grt_07) regrouped the chains but left the metric
table on the nearest leaf, which the new placement made a register leaf. Its
256 data inputs are written from registers behind clock gates, and the tree
step took 2,067 hold buffers. It was stopped in detailed routing.

::

   cts: u_metrics.u_table.u_macro/clk on clkbuf_sram_8 from delaynet_0_clk
   scan: 3757 flops regrouped by clock leaf into chains of 628, 623, 613, 654, 603, 636,
         leaf changes along the chains 1950 before and 408 after
   [INFO RSZ-0032] Inserted 803 hold buffers.          (tree step)
   alb_lane grt:   WNS -1.3 ps, TNS -2.7 ps, hold 15.0 ps, overflow 0
   eco: 62 pins over their slew limit
   eco: worst slew at slow before the ECO 457.3 ps of 320.0 (_30435_/B)
   eco: net4327 split in two behind BUFx12_ASAP7_75t_L (95 loads)
   vt: 0 cells swapped to SLVT
   alb_lane final: WNS 27.6 ps, TNS 0.0 ps, hold 10.9 ps, router violations 0, cells 28770

Sign-off
--------

``make lane-signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record not applicable),
and the own checks passed: floorplan (56.1% at synthesis, SLVT 16.2%, chains
of 603 to 654), channels, clock tree (worst pin slew 51.1 ps at SS, port
registers +19.4 ps from the mean at SS) and scan shift. The bench was still
being extended while that run read it, so ``make lane-signoff`` was run once
more on the final bench, without ``--record``: SIGNOFF PASS with 29 checks
passed, the record check among them, and the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_final_05
     - lane_final_06
   * - Flow WNS (flow mode)
     - -8.8 ps
     - +27.6 ps
   * - Sign-off setup, func / shift
     - +19.5 / +5512.4 ps
     - +27.6 / +3599.6 ps
   * - Sign-off hold at FF
     - +9.5 ps
     - +10.0 ps
   * - Hold buffers
     - 1,805
     - 838
   * - Cells / cell area
     - 30,342 / 4,058.2 um2
     - 28,770 / 3,926.6 um2
   * - SLVT
     - 16.4%
     - 16.2%
   * - Die area
     - 11,043.3 um2
     - 10,972.7 um2
   * - Worst slew, SS / FF
     - not kept
     - 271.3 / 263.9 ps of 320
   * - IR drop / power
     - 0.26% / 37.7 mW
     - 0.25% / 37.6 mW
   * - Mutants, all / control
     - 100% / 90%
     - 100% / 90%

The shift mode's setup slack fell because the flow no longer buffers the
``scan_en`` tree for 833 ps. It is judged at the 10 ns shift period, where
3.6 ns remain. The die is smaller because synthesis gave 299 fewer cells at
the same 56% starting utilization.
