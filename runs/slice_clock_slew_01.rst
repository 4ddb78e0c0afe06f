slice_clock_slew_01: the slice's clock slew miss in the clean rebuild, and a failed fix
=====================================================================================

What was seen
-------------

In the clean rebuild (runs/signoff_clean_02.rst, slice_final_07) the top's
clock-slew repair in the tree step stopped after one repair:

::

   clock slew: 84.8 ps behind clkbuf_leaf_1_clk_top_out, BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   clock slew: 84.8 ps behind clkbuf_leaf_1_clk_top_out unchanged by the last repair, left
   clock slew: 1 repairs, worst 84.8 ps in the placement estimate (target 35.0)

slice_final_06 had made 60 repairs there and ended at 35.1 ps. The project's
clock-tree check on the routed and extracted slice_final_07 then read, at SS
in the functional mode:

::

   slew 61.1 ps at clkbuf_leaf_28_clk_top_out_regs/A
   slew 65.2 ps at clkbuf_leaf_2_clk_top_out/Y
   slew 65.8 ps at delaybuf_0_clk/A
   slew 85.5 ps at u_broadcast.g_lane[3].u_out_gate.u_icg/CLK
   slew 72.1 ps at u_broadcast.u_slot0_gate.u_icg/CLK
   slew 72.1 ps at u_broadcast.u_slot1_gate.u_icg/CLK
   slew 60.3 ps at u_decoder.g_word[5].u_gate.u_icg/CLK
   RESULT func  SS      30665      85.5      60     7    629      +17.1     30.0     0

Every pin over the limit is on the leaves of the top's output clock
(``clk_top_out``), whose leaf buffers drive clock gates up to about 100 um
away: ``clkbuf_leaf_2_clk_top_out`` (BUFx8, x = 205 um) drives the gate of
lane 3's output registers at x = 292 um and the slot gates at x = 155 um, and
``clkbuf_leaf_1_clk_top_out`` (x = 95 um) a decoder gate at (28, 31) um.
The port-register skew, the other half of the check, passed (+17.1 ps).

A fix tried and withdrawn
-------------------------

Commit 2e5bc18 let the repair split or buffer halfway a driver that a
stronger size had left unchanged, instead of stopping. The slice's stages
were run again in the working tree on the partitions of the clean rebuild.
The estimate at one load did not move whatever drove it:

::

   clock slew: 84.8 ps behind clkbuf_leaf_1_clk_top_out unchanged by a stronger size, split instead
   clock slew: 84.8 ps behind clkbuf_clone_1 unchanged by a stronger size, split instead
   clock slew: 84.8 ps behind clkbuf_half_3 unchanged by a stronger size, split instead
   ...
   clock slew: 84.8 ps behind clkbuf_half_77 (BUFx16f_ASAP7_75t_L), one load, buffer halfway
   clock slew: 80 repairs, worst 84.8 ps in the placement estimate (target 35.0)

That put 40 halfway buffers in a row in front of one clock gate, so the trial
was stopped in global routing and the change reverted (commit 4d590c4). The
flow is again that of the release.

Cause
-----

The tree step was run again in the working tree, on the release partitions,
with lines that printed the driver's output slew around each swap
(about two minutes a try):

::

   rc=1 odb=BUFx12_ASAP7_75t_L sta=BUFx12_ASAP7_75t_L Y slew 61.874630 -> 44.727394
   clock slew: 84.8 ps behind clkbuf_leaf_1_clk_top_out, BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   clock slew: 72.9 ps behind clkbuf_leaf_1_clk_top_out, BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L

The swap had taken effect in the database and in the timer, and with the
driver's output slew read before the swap and after the parasitics estimate
that follows it, the loads' slews moved (84.8 to 72.9 ps). Without those two
readings they read the same after every swap. Skipping a driver left
unchanged, instead of stopping, showed every swap of the run leaving its
loads' slews unchanged (12 drivers left, up to 84.8 ps); reading the slew
only before the swap, or only when the next search reaches the driver,
changed nothing. The timer's incremental update is the suspect; the reason
why it misses the swap without the readings was not found. The fixed 84.8 ps
of the withdrawn trial above has the same source: each new halfway buffer
was a new driver whose loads were not read again.

Fix and trial
-------------

Commit c74ba26 (flow/lib/top_clock_done.tcl): the repair reads the
driver's output slew before each repair and, after the estimate, the output
slew of the driver and of any copy or halfway buffer, and prints both. The
tree step on the release partitions then made 60 repairs and ended at
34.4 ps in the estimate, as slice_final_06's did:

::

   clock slew: 35.1 ps behind clkbuf_3_5_1_clk_top_out_regs (BUFx24_ASAP7_75t_L), 7 of 15 loads to a copy, output 29.6 to 20.6/18.9 ps
   clock slew: 60 repairs, worst 34.4 ps in the placement estimate (target 35.0)
   balance after  u_lane0    pin 255.9 ps, insertion 273.8 ps, +9.4 ps against the top
   balance after  u_monitor  pin 252.3 ps, insertion 265.5 ps, -2.6 ps against the top

The slice's later stages then ran in the working tree on eight threads
(flow/stage.sh, global route to the final report; the same partitions, so the
same synthesis, floorplan and placement as slice_final_07). This trial layout
is called slice_trial_08 here; it is not a release layout:

::

   eco: 18 signal nets within 10% of their slew limit, 18 nets split
   alb_slice final: WNS 31.1 ps, TNS 0.0 ps, hold 9.9 ps, overflow 0, router violations 0, cells 7778
   hold buffers 1,881 (slice_final_07: 1,666), clock buffers 375 (346)

The project's clock-tree check on it passes in both modes at every corner:

::

   mode  corner   pins   slew_ps   limit  over  ports  offset_ps  limit  over
   func  SS      30729      51.1      60     0    629      +29.8     30.0     0
   func  TT      30729      45.0      60     0    629      +24.4     30.0     0
   func  FF      30729      44.8      60     0    629      +21.1     30.0     0
   clock tree: PASS

The port-register skew is now +29.8 ps at SS, 0.2 ps inside the limit: the
60 repairs spread the top's leaf groups over 48.6 ps in the estimate
(23.4 ps in slice_final_07), so the latest top port registers come late.
Flat timing (scripts/flat_timing.tcl) passes: setup +15.7 ps at SS and hold
+2.1 ps at FF in the functional mode (slice_final_07: +25.6 and +3.8 ps).

A complete sign-off run of the trial layout in the working tree
(``signoff run signoff/alb_slice.toml -j 4``, 20:34 to 21:20) gave SIGNOFF
FAIL with 28 checks passed, DRC, slack (setup +28.3 ps, hold +11.4 ps),
electrical and IR among them:

::

   FAIL  levels       0 of 2 items passed
           fail alb_lane: no run of its own has judged this GDS
           fail alb_monitor: no run of its own has judged this GDS
   FAIL  record       15 of 17 items passed
           fail cell_area_um2: 1076.4, recorded as 1045.7 (within 20.9)
           fail power_mw: 3.8936, recorded as 185.96 (within 3.72)

The partitions in the working tree were copied from the clean checkout, and
their own sign-off runs were made there, so the levels check finds no run of
the working tree that judged their GDS, and the slice's power then counts the
top's logic alone (3.9 mW). The cell area is 3% over the record because of
the new clock and hold buffers. Neither is a verdict on the fix; the slice
has to be rebuilt and signed off with it, with its partitions, from a clean
checkout.

What stays open: the fix has not been through a clean-checkout build, so the
release keeps the pending row; the skew margin of 0.2 ps and the 215 more
hold buffers need the aim or the late leaf groups looked at before the slice
is rebuilt with it.

Late leaf groups and the balance (trials 09 to 11)
--------------------------------------------------

The 29.8 ps of slice_trial_08 came from the decoder's input registers behind
``clkbuf_leaf_75_clk_top_out_regs``. Its driver, a copy made by the repair
(``clkbuf_clone_45``), read 36.4 ps at its one load against the 35 ps target
and got a halfway buffer, which added a level of about 30 ps at SS:

::

   clock slew: 36.4 ps behind clkbuf_clone_45 (BUFx24_ASAP7_75t_L), one load, buffer halfway, output 17.5 to 15.8/17.4 ps
       5   14.1   20.3   30.3  488.2 ^ clkbuf_3_1_0_clk_top_out_regs/Y (BUFx16f_ASAP7_75t_L)
       1    5.0   13.3   39.2  527.5 ^ clkbuf_clone_45/Y (BUFx24_ASAP7_75t_L)
       1    4.8   14.1   29.2  556.6 ^ clkbuf_half_53/Y (BUFx12_ASAP7_75t_L)
      11    7.2   19.7   34.1  590.7 ^ clkbuf_leaf_75_clk_top_out_regs/Y (BUFx8_ASAP7_75t_L)

Seven of the 60 repairs were halfway buffers. Each trial below ran the tree
step on the release partitions in the working tree (flow/stage.sh, the
slice's 8 threads from the tree step on; the step gave the same database at 4
and 8 threads), and trials 09 and 10 went on to the final report, the clock
check and flat timing.

* Moving the one-load copy half way to its load, in place of the halfway
  buffer, lengthened the nets above it. The repair climbed the tree and
  stopped at its 80 rounds with 39.7 ps, and the leaf groups spread over
  96.2 ps. Not taken further.
* Trial 09 moves the load instead, when it is a buffer of the tree builder,
  half way towards its driver, once; only its own net gets longer, and its
  repair upsizes it. The hubs' and partitions' own buffers keep their
  halfway buffers. The repair ended at 34.9 ps after 74 rounds (the limit is
  now 120), and the top's leaf groups spread over 37.0 ps after the early
  ones were delayed (48.6 ps in slice_trial_08). Routed, the clock check
  passed with 53.8 ps and a port-register skew of -25.2 ps at SS, and flat
  timing passed with hold +0.6 ps at FF. Three
  lanes had got a delay buffer of their own and lane 0 had not, because
  their lateness straddled the 10 ps threshold, so lane 0's port registers
  came 25.2 ps before the mean of all flops and lane 1's 23.5 ps after it.
* Trial 10 sizes the last delay buffer of each balance chain among buffers
  of 17.3 to 27.7 ps (rise at SS, light load), to bring the lanes together
  and each partition nearest to the aim. All four lanes and the monitor came
  within 2.4 ps of it. Routed, the clock check passed with 51.1 ps and
  +26.7 ps, the port registers lying from -11.5 ps (monitor) to +26.7 ps
  (the top's decoder) of the mean. Flat timing failed hold at FF by 0.7 ps
  on the lanes' descriptor inputs, where the flow's final report read
  +11.6 ps:

::

   func  FF     u_lane1           225.8       -0.7
   Startpoint: dsc1_dest[0] (input port clocked by clk)
   Endpoint: u_lane1/l0_dest[0]$_DFF_P_
                  -0.7   slack (VIOLATED)

  The input delay counts from a lane register near the mean of all flops,
  early at 304.7 ps, and the capture register is clocked late at 346.7 ps,
  both through the lane's own tree. In the flow the lane is a view, whose
  hold arcs hold that tree without the 5% derate, so the flow read the path
  12.3 ps better, about 5% of the lane's 274 ps insertion delay.
* Trial 11 (commit 6df7942) takes buffers in each balance chain until it has
  passed the aim and sizes the last two, which brought every partition
  within 1.0 ps of the aim in the estimate. The aim moves from -10 to -2 ps
  to centre trial 10's window of port registers, and the flow times the 423
  inputs that feed partition pins with 15 ps more minimum delay (the
  committed SDC is unchanged for sign-off).

.. list-table::
   :header-rows: 1

   * - Run
     - Repairs, worst estimate
     - Leaf groups apart
     - Clock slew at SS
     - Port-register skew
     - Flat setup SS / hold FF
     - Hold buffers
   * - slice_trial_08
     - 60, 34.4 ps
     - 48.6 ps
     - 51.1 ps
     - +29.8 ps
     - +15.7 / +2.1 ps
     - 1,881
   * - trial 09
     - 74, 34.9 ps
     - 37.0 ps
     - 53.8 ps
     - -25.2 ps
     - +25.6 / +0.6 ps
     - 1,890
   * - trial 10
     - 74, 34.9 ps
     - 37.0 ps
     - 51.1 ps
     - +26.7 ps
     - +25.6 / -0.7 ps
     - 1,763
   * - trial 11
     - 74, 34.9 ps
     - 37.0 ps
     - 51.1 ps
     - +18.6 ps
     - +7.3 / +1.5 ps
     - 2,130

Trial 11 passes the clock check at every corner in both modes (51.1 ps and
+18.6 ps at SS, 42.7 ps and +15.8 ps at TT, 41.6 ps and +14.2 ps at FF) and
flat timing in both modes. The flow's final report read setup +30.2 ps and
hold +8.6 ps. What it costs and what stays tight:

* The input margin added 367 hold buffers at the top (1,763 in trial 10,
  2,130 now).
* Flat hold at FF is now led by the scan inputs into the lanes' chains
  (``scan_in[5]`` to ``u_lane0/path_tag[7]``, +1.5 ps), which are not among
  the inputs given the margin; the descriptor inputs no longer lead.
* Flat setup at SS fell from +25.6 to +7.3 ps, on ``scan_in[29]`` into the
  monitor's ``u_regs.replies[20]``, because the monitor is now clocked about
  8 ps later against the top's registers.

The slice's stages are the same at a fixed thread count, and the partitions
of the clean rebuild came out byte for byte those of release 1.0, so trial 11
is the layout that the clean rebuild of commit 6df7942 gives
(runs/signoff_clean_03.rst).
