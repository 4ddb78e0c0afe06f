slice_balance_01: where the slice's flat clock puts the partitions, and a new aim
=============================================================================

slice_final_06 missed the project's own port-register skew check at SS
(four top port registers up to 32.4 ps before the mean flop arrival, limit
30 ps). This record reads the cause in the flat clock and tries the fix on the
slice alone.

Cause
-----

A probe in OpenSTA (the clock check's loading: every level's final netlist
and SPEF, functional mode, SS, one corner) grouped the late clock arrival of
every flop of slice_final_06 by level, and read the arrival at each
partition's clock pin:

::

   mean all 559.0 over 21061
   top other          n= 1298 mean 537.7 min 511.6 max 596.8
   top port           n=  124 mean 542.4 min 526.6 max 560.9
   u_lane0 other      n= 3654 mean 568.2 min 556.2 max 587.7
   u_lane0 port       n=  103 mean 571.7 min 561.1 max 578.6
   u_monitor other    n= 4519 mean 535.8 min 526.4 max 550.0
   u_monitor port     n=   92 mean 534.4 min 526.9 max 547.8
   driver clk_u_lane0/Y 279.9   (pin buffer u_lane0/clkbuf_port/A 280.4)
   driver clk_u_monitor/Y 326.1 (root u_monitor/clkbuf_0_clk/A 339.9, slew 45.4 ps)

The other lanes read within 2.2 ps of u_lane0. Taken midway between early and
late (the late figures over 1.05) and set against the tree step's placement
estimate of slice_final_06:

- the lanes' pin arrival grew from 256.2 to 266.6 ps with routing, the
  monitor's from 308.3 to 310.6 ps and the top registers' mean from 509.4 to
  512.1 ps, so routing put the lanes about 8 ps later against the top;
- from its pin the lane clocks its flops 287.9 ps late (274.2 midway), which
  is its view's 273.8 ps; the monitor clocks its flops 209.6 ps late after the
  top's driver (199.6 midway), 19.5 ps under its view's 219.1 ps, because the
  views step drives the monitor's clock port with a BUFx4 over the 103 um of
  wire to its root, which is also its clock-slew miss;
- the tree step aimed the partitions 11.1 ps after the top registers' mean
  (the middle of the top's leaf groups) and left them within its 10 ps
  tolerance of that: the lanes at +8.1 to +9.5 ps.

So the lanes, which hold 15,028 of the 21,061 flops and set the mean, came
about 30 ps after the top's registers, and the top's and the monitor's early
port registers fell more than 30 ps before the mean.

Fix
---

- The monitor's clock port drives a chain of BUFx12 buffers to its root, as
  the lane's does (CLOCK_PORT_BUFFER). Its root then sees a buffer's slew, and
  its views' insertion no longer carries the weak driver's wire.
- flow/lib/top_clock_done.tcl aims the partitions at TOP_CLOCK_BALANCE_AIM ps
  from the top registers' mean in the placement estimate, set to -10 ps in
  flow/alb_slice/config.mk, in place of the middle of the top's leaf groups.

Trial on the slice alone
------------------------

The slice's tree step, global route, detailed route, ECO and final stages were
run again in the working tree on four threads (flow/stage.sh, commit
cb0c954), on the partitions of lane_final_06 and monitor_final_06, so the
monitor still had its old view. The tree step:

::

   balance: partitions balanced -10.0 ps from the top registers' mean
   balance before top registers at 435.5 ps
   balance before u_lane0    pin 256.2 ps, insertion 273.8 ps, +104.5 ps against the top
   balance before u_monitor  pin 185.7 ps, insertion 219.1 ps, -20.7 ps against the top
   balance after  top registers at 533.6 ps
   balance after  u_lane0    pin 256.2 ps, insertion 273.8 ps, +6.4 ps against the top
   balance after  u_monitor  pin 308.3 ps, insertion 219.1 ps, +3.8 ps against the top
   balance: 35 delay buffers
   [INFO RSZ-0032] Inserted 1535 hold buffers.      (1,642 in slice_final_06)
   global route: worst slack max 38.1, min 10.8

The same probe on the routed and extracted result, at SS:

::

   mean all 562.3 over 21061
   top other          n= 1298 mean 565.4 min 541.6 max 617.7
   top port           n=  124 mean 575.5 min 557.1 max 594.0
   u_lane0 other      n= 3654 mean 570.7 min 558.7 max 590.1
   u_lane1 other      n= 3654 mean 569.0 min 557.0 max 588.5
   u_lane2 other      n= 3654 mean 570.0 min 557.9 max 589.4
   u_lane3 other      n= 3654 mean 567.4 min 555.3 max 586.8
   u_monitor other    n= 4519 mean 537.9 min 528.5 max 552.2
   u_monitor port     n=   92 mean 536.5 min 529.0 max 549.9

The lanes now come 4 ps after the top's registers, against 30 ps before. The
monitor, still on its old view, comes 27 ps before them, and its earliest port
register is 33.3 ps before the mean, so this trial itself would still fail the
check; the monitor's fix is not in it. With the monitor placed as its tree
step aims it (the 19.5 ps of its old view corrected, about 4 ps before the top
registers), the mean would be near 567 ps and the port registers would lie
from about -15 to +27 ps, the top's latest port registers setting the upper
end. That is an estimate from these figures, not a run; the rebuild of the
monitor and the slice in runs/signoff_clean_02.rst gives the measured figure.

An aim of 0 ps would centre the port registers better (about -19 to +18 ps by
the same estimate). It was found after the clean rebuild had started at -10 ps
and is not in this release.

Result in the clean rebuild
---------------------------

The clean rebuild of release 1.0 (runs/signoff_clean_02.rst) built the
monitor with its port buffers and the slice with the -10 ps aim. Its tree
step left the lanes +2.1 to +3.2 ps and the monitor -8.7 ps against the aim,
and the same probe on the routed slice_final_07 read, at SS:

::

   mean all 528.0 over 21061
   top other          n= 1297 mean 533.0 min 515.8 max 553.2
   top port           n=  125 mean 538.1 min 529.6 max 545.1
   u_lane0 other      n= 3654 mean 529.3 min 517.2 max 548.7
   u_lane3 other      n= 3654 mean 528.0 min 515.9 max 547.4
   u_monitor other    n= 4519 mean 520.9 min 511.7 max 534.6
   u_monitor port     n=   92 mean 519.3 min 512.2 max 532.8

The port registers lie from -15.8 to +17.1 ps of the mean flop arrival, and
the own check's skew passes at every corner (+17.1 ps at SS). The estimate
above had put the upper end near +27 ps; the top's leaf groups came out
23.4 ps apart in this build's tree step against 59.1 ps in slice_final_06.
