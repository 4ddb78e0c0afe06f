Slice with the repaired top tree and strip supply
=================================================

The slice was rebuilt from synthesis on lane_final_04 and monitor_final_04
(before their VT swap; the swap changed no port arc of the lane and three
cells of the monitor), with the register-bus links' own data stages, the
lanes at thirds between the core edges, the north strip's via stacks and the
repaired top tree (runs/slice_cts_01.rst). It was routed on eight threads.

::

   clock slew: 23 repairs, worst 49.5 ps in the placement estimate (target 50.0)
   balance: 32 delay buffers on early leaf groups, now 34.4 ps apart
   alb_slice grt:   WNS 10.4 ps, TNS 0.0 ps, hold 20.0 ps, overflow 0, cells 8510
   eco: 45 pins over their slew limit, 68 nets routed again, DRT-1231 retried once
   vt: 0 cells swapped to SLVT (functional setup +19.6 ps on the extraction)
   alb_slice final: WNS 18.0 ps, TNS 0.0 ps, hold 6.8 ps, router violations 0, cells 8524

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_final_03
     - slice_final_04
   * - Setup at SS (ps)
     - -3.4 (``scan_out[27]``)
     - +12.8
   * - Hold at FF (ps)
     - +9.7
     - +8.4
   * - IR drop, worst
     - 3.21% (north strip)
     - 1.18%
   * - Power (mW)
     - 154.0
     - 182.7
   * - Hold buffers
     - 2,553
     - 2,684
   * - Own check: clock pins over 60 ps at SS
     - 58 (worst 127.5 ps)
     - 3 (worst 77.5 ps)
   * - Own check: port registers over 30 ps
     - 67 (worst -41.0 ps)
     - 103 (worst -46.1 ps)
   * - Widest lane gap (um)
     - 10.037
     - 9.989

The complete ``signoff run`` passed 26 checks, DRC and LVS among them. It
failed four: ``slack`` and ``ir`` only on their pending rows, which no longer
failed, ``levels`` because the monitor's own run fails electrical, and
``record`` because runs/signoff.csv still held slice_final_03's figures
(power 154.0 against 182.7 mW, cell area, cell and endpoint counts). The rows
and the record were updated, and those four checks were run again alone
(build/signoff/alb_slice.recheck); the complete run was not repeated.

Own checks
----------

The floorplan, channel and scan-shift checks passed (34 chains). The clock
check failed at every corner: ``clk_west/A`` 77.5 ps, ``clk_east/A`` 75.7 ps
and one clock gate 74.0 ps at SS, where the placement estimate had read under
50 ps, and the monitor's port registers (probe, queue-code, stream and reply
registers) come 30 to 46 ps before the mean flop arrival of 545.9 ps. The
top's balance aligns each partition by its pin arrival plus the midpoint of
its view's clock-tree delays, and put the monitor 7.7 ps before the top and
the lanes 6 ps after it, within its 10 ps tolerance. The lanes' flops, which
set the mean, arrive later than that midpoint, so the balance needs the
partitions' mean flop arrival rather than the view's midpoint.

Flat timing (scripts/flat_timing.tcl) passed in shift mode and at FF, and
failed in the functional mode at SS by 11.7 ps on one kind of path, the
slice's ``scan_in`` pins into the monitor's first scan flops: 450 ps of
input budget, a BUFx2 port buffer driving 20 fF (134 ps of slew), and three
of the monitor's hold buffers (183 ps), captured by a monitor register that
the flat clock puts 46 ps early. Every path that touches a lane has +16.4 ps
of setup and +27.5 ps of hold in every placement, and hold is +1.5 ps at worst
at FF.

::

   mode  corner instance       setup_ps    hold_ps
   func  SS     all               -11.7       27.5
   func  SS     u_lane0..3         16.4       27.5
   func  SS     u_monitor         -11.7       32.1
   func  FF     all               141.6        1.5
   shift SS     all              3310.0       27.5
