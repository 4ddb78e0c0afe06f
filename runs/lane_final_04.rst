Lane with its clock port buffered to the tree
=============================================

The lane was built again from its clock tree with a chain of BUFx12 at most
40 um apart from the clock pin towards the tree's root (two buffers over
58.8 um), on eight threads.

::

   alb_lane grt:   WNS -3.1 ps, TNS -7.7 ps, hold 15.0 ps, overflow 0, cells 30255
   eco: worst slack max -8.7 (flow mode), 13 pins over their slew limit, 1676 nets routed again
   alb_lane final: WNS -7.3 ps (flow mode), hold 8.0 ps, router violations 0, cells 30340

The first sign-off run of this database missed setup by 0.9 ps at one
endpoint (``u_metrics.fill_slot`` to the metric table's ``wd_in[74]``), and
the flow's own timing in the functional mode on its extracted parasitics
read the same -0.9 ps. A new stage after the final report
(flow/lib/eco_vt.tcl) swaps the cells of the worst paths that miss 10 ps to
their SLVT twins, which keeps the routing:

::

   worst slack max -0.9   worst slack min 8.0
   vt: 20 cells swapped to SLVT
   worst slack max 16.4   worst slack min 8.0

The complete ``signoff run`` on the new GDS passed (SIGNOFF PASS, 28 checks).

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_final_02
     - lane_final_04
   * - Setup at SS (ps)
     - +28.0
     - +16.4
   * - Hold at FF (ps)
     - +10.1
     - +8.0
   * - IR drop
     - 0.26%
     - 0.26%
   * - Power (mW)
     - 37.7
     - 37.7
   * - Clock slew, worst pin at SS (own check, ps)
     - 73.5 (fails)
     - 57.7
   * - Port-register offset (own check, ps)
     - not recorded
     - -27.2
   * - SLVT share
     - 16.4%
     - 16.4%

The floorplan, channel, clock-tree and scan-shift checks all passed. The
lane's views for the slice were written from this database.
