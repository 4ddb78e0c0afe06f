Hold repairs by path class
==========================

The layouts signed off as lane_final_05, monitor_final_05 and slice_final_05
carried 1,805, 1,234 and 2,492 hold buffers (the slice's 2,409 from its tree
step and the rest from later repairs), where the top has about 4,600 cells of
its own logic. We classed every one of them by the worst hold path through its
input, in the flow's mode (scan_en free) at FF on the final netlist and its
extracted parasitics, with scripts/hold_classes.tcl. The slice is read flat,
with both partitions linked under it, so its buffers are judged against the
registers' real clock arrivals. Launch and capture are the clock arrivals at
the two ends of the path, early and late with the 5% derates, so that their
difference includes the derates on the branches that the two ends do not
share.

::

   HOLD_TOP=alb_lane sta -exit scripts/hold_classes.tcl     (and alb_monitor, alb_slice)

.. list-table:: Before, on the signed-off layouts
   :header-rows: 1

   * - Class
     - Lane
     - Monitor
     - Slice (top)
     - Launch to capture, lane / monitor / slice (ps)
   * - Scan stitching
     - 1,221
     - 799
     - 1,684
     - 24.3 / 16.6 / 45.0
   * - Input ports
     - 491
     - 192
     - 671
     - 22.7 / 16.8 / 48.4
   * - SRAM inputs
     - 55
     - 236
     - 0
     - 31.8 / 24.0 / -
   * - Out of the partitions
     - -
     - -
     - 82
     - 58.5 at the slice
   * - Reset pipeline
     - 4
     - 1
     - 7
     -
   * - Other
     - 34
     - 6
     - 48
     -
   * - Total
     - 1,805
     - 1,234
     - 2,492
     -

No SRAM output and no path into a partition took a buffer at any level.

Scan stitching
--------------

The chains are stitched by location after global placement, before the tree
exists. Of the lane's 1,084 scan inputs that had hold buffers, 1,063 were fed
from a flop on another clock leaf, and only 21 from a flop on the same leaf:
a scan path within one leaf shares its whole clock path, so the derates cancel
and the flop's own clock-to-output covers the 8 ps uncertainty and the
repair's 15 ps margin, while a path between two leaves sees their skew and the
derates on both branches. The location order changed leaf 1,957 times along
the lane's chains, 1,726 times in the monitor and 862 times in the top.

The fix is at the cause (flow/lib/scan_restitch.tcl, run in the tree step's
hook before timing repair). Once the tree is built, every leaf's flops go to
the chain that held most of them, the leaves follow in the order in which
the chain first reached them, and each leaf's flops run nearest first. Each
chain keeps its ports. Two variants were tried on the way. Keeping every
flop in its chain left 532 leaf changes in the lane and 792 hold buffers. A
greedy tour over the leaves left long jumps at its end: the lane's setup
before the repair read -131.2 ps against -31.0 ps, and the repair needed 757
hold buffers. The tree step of each level, run alone on the committed
placement (four threads), gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Leaf changes along the chains
     - Chain wire (um)
     - Chains
     - Hold buffers inserted
     - Setup after repair (ps)
   * - Lane, before
     - 1,957
     - 5,782
     - 6 x 627
     - 1,685
     - -1.5
   * - Lane, regrouped
     - 408
     - 7,541
     - 611 to 655
     - 732
     - +0.1
   * - Monitor, before
     - 1,726
     - 6,063
     - 6 x 605
     - 1,180
     - -0.3
   * - Monitor, regrouped, SRAMs one level up
     - 382
     - 7,325
     - 567 to 633
     - 335
     - +0.1
   * - Slice top, before
     - 862
     - 3,659
     - 4 x 356
     - 2,409
     - +6.4
   * - Slice top, regrouped
     - 160
     - 6,263
     - 309 to 399
     - 1,817
     - +6.4

The monitor regrouped without the SRAM change below took 523 buffers.
The chains stay under the 800-flop limit.

SRAM inputs of the monitor
--------------------------

Each SRAM's clock pin loads 25 fF and gets a leaf buffer of its own, fed from
the net that feeds the nearest register leaf. That buffer is a level beside
the register leaves, so the banks were clocked about 18 ps after the flops
around them (monitor_final_05: bank 2 at 248.7 ps at SS, its neighbouring
leaf's flops near 230 ps). The SRAM inputs then needed 236 hold buffers, and
the monitor's worst setup paths, which run from the banks' read data into the
update and judge logic (rd_out at 488.5 ps of 833), lost the same time. The
monitor now feeds each SRAM's buffer one level further up the tree
(SRAM_CLOCK_LEVELS_UP = 1 in its configuration), so the banks are clocked
before their flops. The lane keeps its SRAMs level with the flops, because its
worst path ends at an SRAM input (lane_final_05: u_metrics.u_table wd_in).

Input ports
-----------

The second class at every level is the input ports. Their minimum delay is
0 ps from the registers' mean clock arrival, while a port register's capture
clock comes later than that mean by the late derate on the whole tree, so
the repair pads every such path by that difference, the uncertainty and its
margin. At the slice the tree is about 330 ps deep, and the derates alone are
worth about 33 ps. We have not changed these budgets. The slice's are the
chip's interface, and the lane's constraints are frozen since the rebudget
(doc/budgets.rst). A minimum budget for the band inputs that come from top
registers (``mtr_*``, ``cfg_req_*``) would remove most of the lane's and the
monitor's port buffers and stays open.

On the rebuilt layouts
----------------------

The lane's first rebuild (lane_grt_07) showed how much the SRAM leaf matters
too. Its new placement made a register leaf the nearest to the metric table,
whose 256 data inputs are written from registers behind clock gates, and its
tree step took 2,067 hold buffers. The lane now clocks that table from the
leaves that clock the gates (SRAM_CLOCK_WITH_GATES), ahead of its writers.

.. list-table:: Final layouts, same classes and script
   :header-rows: 1

   * - Class
     - Lane, 05 / 06
     - Monitor, 05 / 06
     - Slice (top), 05 / 06
   * - Scan stitching
     - 1,221 / 226
     - 799 / 209
     - 1,684 / 1,014
   * - Input ports
     - 491 / 490
     - 192 / 200
     - 671 / 596
   * - SRAM inputs
     - 55 / 58
     - 236 / 14
     - 0 / 0
   * - Out of the partitions
     - - / -
     - - / -
     - 82 / 91
   * - Reset pipeline
     - 4 / 4
     - 1 / 0
     - 7 / 7
   * - Other
     - 34 / 60
     - 6 / 3
     - 48 / 20
   * - Total
     - 1,805 / 838
     - 1,234 / 426
     - 2,492 / 1,728

Flat hold at FF with the 8 ps uncertainty (scripts/flat_timing.tcl, both
modes) is +2.5 ps on slice_final_06 against +2.9 ps on slice_final_05, at a
lane input both times. Sign-off hold at FF is +10.0 ps at the lane (+9.5
before) and +9.3 ps at the monitor (+11.1 before).

The top's scan class
--------------------

The top's chains change leaf only 161 times now, yet 1,014 of its 1,728
buffers are still on scan paths, most of them within one leaf. A path inside
one leaf of the top, read flat at FF in the flow's mode, shows why:

::

   u_decoder.g_word[2].value[5]$_DFF_P_/CLK     277.7
   u_decoder.g_word[2].value[5]$_DFF_P_/QN      311.2   (33.4 clock to QN)
   u_decoder.g_word[2].value[21]$_DFF_P_/SI     311.8   data arrival
   clock uncertainty 8.0, reconvergence pessimism -38.9, hold time 5.6
   slack 21.7 ps (MET)

Such a path has about 20 to 22 ps of slack with no buffer, and the slice's
flow repairs hold to a margin of 20 ps (HOLD_SLACK_MARGIN), against 15 in the
partitions, so a large share of the top's scan paths falls just under it in
the tree step's estimate and takes a buffer. That margin was set when
sign-off read hold at the lanes' inputs 5 ps worse than the flow
(slice_final_02), on views whose clock-to-output was later than their
netlists (runs/handoff_01.rst). The views are now written without that
error. Bringing the slice's margin to the partitions' 15 ps, with the flat
hold as the check, is the next step for this class; it needs the slice
rebuilt, which this round did not do.
