Slice recovery on the power-recovered partitions
================================================

slice_final_12 (runs/power_recovery_01.rst), the first slice on the
partitions without the tree builder's dummy loads, met its power and flat
timing targets but missed two of the hold recovery's: its sign-off setup was
+13.0 ps against +19.2 ps at the least (+24.2 ps in signoff_clean_04, less
5 ps), and the top carried 1,044 hold buffers against 1,000 at most. This
round found the cause of both in the clock arrivals that the slice's flow
estimates at each stage, tried four slice configurations on the same
partitions, and kept one. The RTL, the testbench, the partitions and their
constraints are unchanged.

Every trial below ran the slice's stages alone (flow/stage.sh, 8 threads) in
a scratch clone holding lane_final_08's build (clean build of 25b269b) and
monitor_final_11's (4f325c3), the partitions at head. The partitions' folders
were copied in, so their stages did not run again. Sign-off's timing groups
ran on each trial with ``signoff run signoff/alb_slice.toml --only timing``
(own ``--out``); flat timing (scripts/flat_timing.tcl) and the own clock
check (scripts/clock_tree_check.tcl) ran on the trials named below.

Where the slice's clocks move between stages
---------------------------------------------

The new scripts/clock_estimate.tcl reads, in the flow's own session, the mean
clock arrival over the top's 1,422 registers and the arrival at each
partition's clock pin, at SS with the SDC's late derate, in the estimate the
flow repaired with at that stage: placement parasitics after the tree step,
global-route parasitics after global route, and the extracted SPEF on the
final layout. On slice_final_12, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top registers' mean
     - Lanes' pins (mean of four) from the top's mean
     - Monitor's pin from the top's mean
   * - Tree step (placement estimate)
     - 565.4
     - -292.7
     - -286.5
   * - Global route (global-route estimate)
     - 589.8
     - -301.1
     - -298.5
   * - Final (extracted)
     - 563.4
     - -281.8
     - -283.1

Extraction puts the lanes 10.9 ps later against the top's registers than the
tree step, where the partitions are balanced, and 19.3 ps later than global
route's estimate. Global route's estimate reads every clock net with more
capacitance than extraction (the trunk's first net 10.9 fF against 5.9 fF,
``clk_top`` 12.6 against 8.2 fF), and the top's register tree, about twenty
stages deep, loses more to it than the partitions' branches.

Both misses of slice_final_12 follow from that shift:

- Paths from the slice's inputs and the top's registers into the lanes lose
  hold between global route and extraction. The routed ECO mended 257
  endpoints under 10 ps, 237 of them at the lanes' ``dsc_*`` and ``scan_in``
  inputs.
- The slice's outputs from the monitor gain time at the partition pin while
  their reference register, a top register near the mean of all flops
  (``u_decoder.cfg_out_valid``), is clocked earlier: the worst sign-off setup
  path ran from the monitor's ``prb_req_dest[2]`` to its port, through a
  BUFx2 port buffer that took 46.7 ps into the port's 10 fF at 64.8 ps of
  slew.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against head (25b269b's slice flow)
     - Top hold buffers: tree step / global route / final (ECO endpoints)
     - Flow's final setup / hold (ps)
     - Sign-off setup / hold (ps)
   * - slice_final_12 (before)
     - monitor_final_10's views
     - 681 / 787 / 1,044 (257)
     - +19.1 / +9.5
     - +13.0 / +9.5
   * - slice_trial_13
     - BUFx4 output port buffers, lanes' hold offset 12 ps
     - 899 / 924 / 1,044 (120)
     - +17.0 / +9.3
     - +19.0 / +10.2
   * - slice_trial_14
     - as 13, partitions aimed 12 ps before the top registers' mean
     - 656 / 737 / 854 (117)
     - +23.7 / +9.1
     - +25.6 / +10.5
   * - slice_trial_15
     - as 14, no hold repair at global route
     - 656 / 656 / 935 (202)
     - +23.0 / +9.0
     - +26.5 / +10.6
   * - slice_trial_16
     - as 13, partitions aimed 8 ps before the top registers' mean
     - 706 / 774 / 892 (118)
     - +24.7 / +0.2
     - +26.9 / +1.0

**Output port buffers** (slice_trial_13). The slice's port buffers were all
BUFx2, chosen so that the inputs' short paths into the partitions stay slow.
flow/lib/output_buffers.tcl now gives each output port's buffer the master
OUTPUT_PORT_BUFFER (BUFx4) after scan stitching, in the slice's own step
after global placement (flow/alb_slice/global_place_done.tcl); 178 buffers
were swapped. The monitor's ``prb_req_dest`` outputs went from +13.0 to
+19.0 ps at sign-off. The script fails when the master is unknown or no
output port buffer is found.

**Lanes' hold offset** (slice_trial_13). The uncertainty that the flow adds
at the lanes' clock pins fell from 14 to 12 ps: lane_final_08's views read
the descriptor pins 10.8 to 11.6 ps better than flat timing on average and
12.4 ps at most (scripts/view_hold_offset.tcl on slice_final_12). The tree
step nevertheless took 899 hold buffers against 681, 283 of them on the
lanes' descriptor inputs against 86. The input ports' minimum delays count
from the top register nearest the top registers' mean at every corner, and
that register, with it every descriptor path, moved with the new placement
(the lanes' pins stood 293.8 ps before the top's mean at the tree step, as in
slice_final_12). The descriptor inputs, about 400 pins near one threshold,
take some 20 buffers for each picosecond.

**Balance aim** (slice_trial_14 and slice_trial_16). The flow balanced the
partitions' mean flop arrival 2 ps before the top registers' mean in the
tree step's estimate, and extraction then puts the lanes about 11 ps later
(the table above; 15 ps in slice_trial_13). Aiming them 12 ps early lands
them near the intended place on the final layout (slice_trial_14: lanes
-293.9 ps from the top's mean against -304.1 ps at the tree step). The tree
step then pads the descriptor inputs with 61 buffers instead of 283, and the
routed ECO finds 117 endpoints, of which the lanes' inputs are no longer the
bulk. slice_trial_14 met every target of the round but left one thin figure:
the own clock check's port registers lie up to +29.0 ps from the mean of all
flops at SS, against 30 ps, since the top's late decoder registers now stand
further from a mean that the lanes set.

**No hold repair at global route** (slice_trial_15). Since global route's
estimate reads the lanes 19 ps early, its hold repair was suspected of
padding paths that extraction finds met. Without it (the global route step
run with a hold margin of -50 ps), the routed ECO found 202 endpoints and the
top ended with 935 hold buffers against 854: the ECO's single delay chains
cost more than global route's repair saves. Dropped.

**Balance aim of 8 ps** (slice_trial_16), to leave the port registers more
room than slice_trial_14's 1.0 ps: their offset fell to +20.8 ps at SS and
the top took 892 hold buffers, but the final layout read +0.2 ps of hold in
the flow and +1.0 ps at sign-off, from ``cfg_in_last`` into
``u_decoder.in_last`` (the port's reference register,
``u_decoder.g_word[3].value[0]``, is clocked 57 ps before the capturing
register at FF; the port buffer and the hold buffers on that path, RVT and
LVT after the tree step, were SLVT by the routed database, since the same
input also starts setup paths into the decoder). Against the round's
+8.2 ps at the least, dropped.

Hold buffers by class
---------------------

scripts/hold_classes.tcl (``HOLD_TOP=alb_slice``, flow mode, FF, the slice
read flat with the partitions' netlists and parasitics) on the final
layouts; each buffer counted once, in the class of the worst hold path
through it, with that class's mean launch and capture clock arrivals:

.. list-table::
   :header-rows: 1

   * - Class
     - slice_final_12
     - slice_trial_14
     - Launch / capture in slice_trial_14 (ps)
   * - Slice input ports (``port_in``)
     - 684
     - 602
     - 308.2 / 362.3
   * - Scan stitching (``scan``)
     - 161
     - 144
     - 309.0 / 360.7
   * - Partition outputs into top registers (``out_of_partition``)
     - 113
     - 97
     - 307.3 / 350.6
   * - Reset pipeline (``reset``)
     - 7
     - 8
     - 310.3 / 370.2
   * - Other
     - 79
     - 3
     - 311.7 / 374.4
   * - Total
     - 1,044
     - 854
     -

Kept
----

slice_trial_14's configuration is committed (b77e266, with the output
buffer script's count amended in 6714baa): output ports with BUFx4 buffers,
the lanes' hold offset at 12 ps, and the partitions aimed 12 ps before the
top registers' mean. Release 1.1 built it again from a clean clone
(runs/signoff_clean_05.rst) as slice_final_13, whose flow summary equals
slice_trial_14's line for line (854 hold buffers, setup +23.7 ps and hold
+9.1 ps in the flow), with the same clock arrivals:

::

   clock estimate cts: 1422 top registers, mean 577.1 ps (561.9 to 620.1)
   clock estimate cts: u_lane0   clock pin 273.8 ps, -303.3 ps from the top registers' mean
   clock estimate cts: u_monitor clock pin 279.0 ps, -298.1 ps from the top registers' mean
   clock estimate grt: 1422 top registers, mean 596.9 ps (582.0 to 647.6)
   clock estimate grt: u_lane0   clock pin 286.8 ps, -310.1 ps from the top registers' mean
   clock estimate grt: u_monitor clock pin 288.1 ps, -308.8 ps from the top registers' mean
   clock estimate final: 1422 top registers, mean 576.5 ps (559.6 to 628.7)
   clock estimate final: u_lane0   clock pin 285.7 ps, -290.9 ps from the top registers' mean
   clock estimate final: u_lane3   clock pin 280.0 ps, -296.5 ps from the top registers' mean
   clock estimate final: u_monitor clock pin 284.5 ps, -292.1 ps from the top registers' mean

What the fix does not do: global route's estimate still reads the lanes
early against the top's registers, and the aim allows for the shift that
extraction makes instead of removing it; a new partition or a new top tree
needs the shift measured again with scripts/clock_estimate.tcl. The port
registers' 1.0 ps of room under the clock check's 30 ps is the cost of the
aim, and the input ports' hold at the lanes stays sensitive to the one
register that the ports' budgets count from.
