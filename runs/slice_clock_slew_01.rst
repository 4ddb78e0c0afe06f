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
