Slice balanced on the partitions' mean flop arrival
===================================================

slice_final_04 failed the own clock check (three drawn clock pins up to
77.5 ps against 60, and the monitor's port registers 46 ps before the mean
flop arrival) and flat timing at SS by 11.7 ps, on paths into the early
monitor. A probe of its flat clock at SS gave the mean late arrival of each
part's registers: lanes 557.7 to 561.0 ps, monitor 504.5 ps, top 511.7 ps.
The top's balance had counted each partition by the midpoint of its view's
early and late clock-tree paths (lane 255.9 ps, monitor 191.5 ps), which lies
under the registers' mean, more so for the lane.

Changes for this run:

- Each partition's views step writes the mean clock arrival over its
  registers from its clock pin, with the pin driven as the level's SDC drives
  it (flow/lib/views.tcl): lane 280.3 ps, monitor 210.7 ps at the slow
  corner. The top's balance uses it (flow/lib/top_clock_done.tcl).
- The top's clock nets are repaired to 35 ps of slew in the placement
  estimate instead of 50: slice_final_04's extracted slew was up to 1.57
  times the estimate, on the 84 um wires from the hubs to the side buffers.
- The partitions are lane_final_05 and monitor_final_05, whose ECO split the
  nets near their slew limit; the monitor now signs off.

The slice was rebuilt from synthesis on eight threads.

::

   clock slew: 64 repairs, worst 34.7 ps in the placement estimate (target 35.0)
   balance: 164 leaf groups of top registers, 68.3 ps apart
   balance: 16 delay buffers on early leaf groups, now 46.4 ps apart
   balance before: lanes +97 to +98 ps, monitor -43.8 ps against the top
   balance after:  lanes -0.9 to +0.3 ps, monitor +4.9 ps (26 delay buffers)
   hold repair: 2409 hold buffers
   alb_slice grt:   WNS 6.0 ps, TNS 0.0 ps, hold 20.0 ps, overflow 0, cells 8331
   eco: 38 pins over their slew limit (14 nets within 10%, all with 4 loads or
        fewer, left to the repair), 117 nets routed again
   vt: 0 cells swapped (functional setup +22.2 ps, hold +6.7 ps on the extraction)
   alb_slice final: WNS 14.3 ps, TNS 0.0 ps, hold 1.0 ps, router violations 0, cells 8347

The flow's final figures are in its own mode, where scan_en is free.

Own checks
----------

A probe of the flat clock at SS in the functional mode, before sign-off,
gave lanes 572.1 to 575.0 ps, monitor 558.1 ps and top 570.1 ps of mean late
arrival, where slice_final_04 had a spread of 56 ps between them.

Flat timing (scripts/flat_timing.tcl, ``make slice-flat``) passed in every
mode and corner:

::

   mode  corner instance       setup_ps    hold_ps
   func  SS     all                 9.9       27.5
   func  SS     u_lane0..3         19.5       27.9
   func  SS     u_monitor           9.9       31.4
   func  FF     all               160.2        2.9
   func  FF     u_lane0..3     212.8-218.6   6.5-9.5
   func  FF     u_monitor         160.2        2.9
   shift SS     all              3312.1       27.5
   shift FF     all              4199.2        2.9

The own checks of ``make slice-signoff`` passed: floorplan (SLVT 4.4% of
the top's cells, 1422 top scan flops on chains), channels (lanes 9.941 and
9.989 um apart, band 9.686 um), clock tree in both modes at every corner
(worst pin slew 57.3 ps at SS; port registers +17.2 ps from the mean flop
arrival of 570.6 ps at SS, -16.3 ps at TT and -16.6 ps at FF) and scan shift
(34 chains, 20077 flops, 627 at most).

Sign-off
--------

The first complete ``signoff run`` (with ``--record``) passed 28 checks and
failed one, levels, only on its pending row for the monitor, which no longer
failed: the lane's and the monitor's runs both say PASS. The row was
removed, which left signoff/pending empty, and the complete run was repeated
without ``--record``, so that it compares its figures with the recorded ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_final_04
     - slice_final_05
   * - Setup at SS (ps)
     - +12.8
     - +19.5 (``prb_req_dest[4]``, output)
   * - Hold at FF (ps)
     - +8.4
     - +6.2
   * - IR drop, worst
     - 1.18%
     - 1.18% (VDD, over the monitor)
   * - Power (mW)
     - 182.7
     - 183.1 (179.07 of it the partitions' own figures)
   * - Top cells
     - 8524
     - 8347
   * - Mutants, all / control
     - 90% / 90%
     - 90% / 90%

The repeated complete run passed every check: SIGNOFF PASS, 30 checks
passed, levels on both partitions' PASS, record within its bounds of the
figures above (build/signoff/alb_slice).
