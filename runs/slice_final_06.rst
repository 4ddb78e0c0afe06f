Slice rebuilt on the new partitions (slice_final_06)
====================================================

The slice was rebuilt from synthesis on eight threads on lane_final_06 and
monitor_final_06, whose views are now written without a timing query before
the model (their clock-to-output had read 4 to 30 ps late), with its chains
regrouped by clock leaf and the slew ECO on every near net.

::

   clock slew: 60 repairs, worst 35.1 ps in the placement estimate (target 35.0)
   balance before: lanes +82.1 to +83.4 ps, monitor -41.8 ps against the top
   balance after:  lanes +8.1 to +9.5 ps, monitor +6.9 ps against the top
   scan: 1422 flops regrouped by clock leaf into chains of 377, 332, 366, 347,
         leaf changes along the chains 863 before and 161 after
   [INFO RSZ-0032] Inserted 1642 hold buffers.          (tree step; 2,409 before)
   alb_slice grt:   WNS 1.8 ps, TNS 0.0 ps, hold 20.0 ps, overflow 0, cells 7583
   eco: 40 pins over their slew limit
   eco: worst slew at slow before the ECO 359.1 ps of 320.0 (place1513/A)
   eco: 14 signal nets within 10% of their slew limit
   eco: 14 nets split                                   (each of 4 loads)
   vt: 0 cells swapped to SLVT
   alb_slice final: WNS 36.0 ps, TNS 0.0 ps, hold 11.5 ps, router violations 0, cells 7625

The 14 nets that the ECO split are the broadcast beats that slice_final_05's
ECO left to the repair (runs/slew_eco_01.rst). The die is 327.360 x
220.590 um (72,212 um2 against the 72,511 um2 goal), since the monitor kept
its outline and the lanes came out 0.5 um narrower.

Flat timing
-----------

scripts/flat_timing.tcl (both netlists, every partition's SPEF on each of its
instances, one corner a session) passed in both modes:

::

   mode  corner instance       setup_ps    hold_ps
   func  SS     all                 7.8       18.5
   func  SS     u_lane0..3         27.6    18.5-20.7
   func  SS     u_monitor           7.8       34.5
   func  FF     all               155.9        2.5
   func  FF     u_lane0..3    222.8-224.6    2.5-4.5
   func  FF     u_monitor         155.9       13.3
   shift SS     all              3083.8       18.5
   shift FF     all              4140.9        2.5

Against slice_final_05, flat setup at SS went from +9.9 to +7.8 ps and flat
hold at FF from +2.9 to +2.5 ps, both at the same kind of path (into the
monitor for setup, a lane input for hold).

Sign-off
--------

``make slice-signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS (29 checks
passed, the levels check among them, which reads the partitions' runs). The
floorplan check (SLVT 3.4% of the top's cells), the channels (lanes 9.987 um
apart, band 9.878 um) and the scan shift passed. The clock-tree check failed
at SS in both modes, on port-register skew:

::

   func  SS   30727 pins, worst slew 51.1 ps (60),  628 port registers, offset -32.4 ps (30), 4 over
   offset -32.4 ps at u_broadcast.g_lane[0].out_beat[23]$_DFF_P_/CLK
   offset -32.1 ps at u_monitor/u_prober.prb_req_valid$_SDFFE_PP0P_/CLK
   func  TT   offset -26.0 ps, 0 over
   func  FF   offset -22.4 ps, 0 over

The mean flop arrival at SS is 559.0 ps, and the lanes' registers, which are
most of the flops, come about 30 ps after the top's (503.8 ps) and the
monitor's (501.7 ps). The tree step put the lanes 8.1 to 9.5 ps after the
top's reference in its placement estimate, and that reference is the middle
of the top's leaf groups, 11.1 ps after their mean; the top's groups spread
59.1 ps after 26 delay buffers (46.4 ps in slice_final_05). Routing then
added about 10 ps to the lanes' branches. slice_final_05 had its port
registers within 17.2 ps. The row stands in signoff/pending. A fix has to
balance on the routed clock or aim the partitions at the mean of all flops,
and needs the slice rebuilt.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_final_05
     - slice_final_06
   * - Sign-off setup, func / shift
     - +19.5 / +3325.5 ps
     - +51.8 / +1347.0 ps
   * - Sign-off hold at FF
     - +6.2 ps
     - +4.1 ps
   * - Flat setup at SS / hold at FF
     - +9.9 / +2.9 ps
     - +7.8 / +2.5 ps
   * - Top hold buffers
     - 2,492
     - 1,728
   * - Top cells
     - 8,347
     - 7,625
   * - Worst slew, SS / FF
     - not kept
     - 297.3 / 207.4 ps of 320
   * - IR drop (VDD)
     - 1.18%
     - 1.33%
   * - Power
     - 183.1 mW
     - 186.6 mW
   * - Mutants, all / control
     - 90% / 90%
     - 96.7% / 100%
   * - Die area
     - 72,511 um2
     - 72,212 um2

The shift mode's setup slack is lower because the partitions' flows no
longer time ``scan_en`` at 833 ps; 1.35 ns remain at the 10 ns shift period.
The power rose with the monitor's 990 new flops.
