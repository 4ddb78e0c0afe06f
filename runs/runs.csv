run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2,func_setup_ps,func_hold_ps,shift_setup_ps,shift_hold_ps
lane_place_01,alb_lane,place,-63.1,-23161.8,-6.2,0,,6902,,,,
lane_place_02,alb_lane,place,-0.0,-0.0,-6.2,0,,6908,,,,
lane_place_03,alb_lane,place,-16.4,-224.5,-8.8,0,,6954,,,,
lane_place_04,alb_lane,place,-6.3,-22.6,-7.8,0,,7001,,,,
monitor_place_01,alb_monitor,global place (stitching refused),,,,,,,,,,
monitor_place_02,alb_monitor,place (trial: chains of 907),0.2,0.0,5.3,0,,6273,,,,
slice_place_01,alb_slice,place,-490.5,-139136.2,-7.5,0,,57654,,,,
slice_place_02,alb_slice,place,-238.2,-35716.9,-7.3,0,,57642,,,,
lane_place_05,alb_lane,place,-3.9,-3.9,-8.0,0,,6976,,,,
monitor_place_03,alb_monitor,place (trial: chains of 907),1.1,0.0,6.0,0,,6276,,,,
slice_place_03,alb_slice,place,-415.7,-72374.6,-7.5,0,,58450,,,,
monitor_place_04,alb_monitor,place,0.5,0.0,-5.1,0,,6269,,,,
monitor_grt_01,alb_monitor,global route (SRAMs on register leaves),-17.1,-41.0,15.0,0,,6507,,,,
monitor_grt_02,alb_monitor,global route,-7.5,-59.1,15.0,0,,6495,,,,
lane_place_06,alb_lane,place,-17.0,-179.2,-8.1,0,,6475,,,,
slice_place_04,alb_slice,place (floorplan of slice_place_03; diagnostic),-36.1,-57.6,-7.5,0,,58448,,,,
slice_place_05,alb_slice,place (port-buffer strips),-37.9,-75.2,0.5,0,,58483,,,,
slice_place_06,alb_slice,place (partition views after their clock trees; slow and fast),-30.0,-55.5,-18.3,0,,58482,,,,
slice_grt_01,alb_slice,global route (trunk and branches; balanced tree),-79.7,-311.4,10.0,0,,58626,,,,
monitor_final_01,alb_monitor,final (GDS),-5.2,-19.3,10.7,0,0,6495,,,,
slice_final_01,alb_slice,final (interim partition views; lane without GDS),-82.4,-309.3,-0.3,0,0,58626,,,,
lane_grt_01,alb_lane,global route (not routed further),-41.0,-6013.9,15.1,0,,6860,,,,
lane_place_07,alb_lane,place (registered decay select),-6.6,-422.3,-9.7,0,,6487,,,,
monitor_place_05,alb_monitor,place (scan pins west; scan_out buffers),0.7,0.0,-5.3,0,,6265,,,,
monitor_grt_03,alb_monitor,global route,-0.3,-0.4,15.0,0,,6494,,,,
lane_grt_02,alb_lane,clock tree (stopped: decay select copies merged by synthesis),-24.2,,14.7,,,,,,,
lane_place_08,alb_lane,place (decay select copies kept),-0.1,-0.1,-9.2,0,,6450,,,,
lane_grt_03,alb_lane,global route (not routed further; LEN_SHIFT shifter next),-25.8,-1096.0,15.0,0,,6846,,,,
monitor_final_02,alb_monitor,final (scan pins west; scan_out buffers; superseded by the stream fix),8.2,0.0,10.6,0,0,6494,,,,
monitor_place_06,alb_monitor,place (round-robin fix in the stream),-0.1,-0.1,-4.7,0,,6263,,,,
monitor_grt_04,alb_monitor,global route,-7.3,-29.9,15.0,0,,6490,,,,
lane_place_09,alb_lane,place (registered length scale),4.0,0.0,-9.3,0,,6440,,,,
lane_grt_04,alb_lane,global route,-5.4,-47.7,15.0,0,,6724,,,,
monitor_final_03,alb_monitor,final (GDS),2.1,0.0,13.2,0,0,6490,,,,
lane_final_01,alb_lane,final (GDS; flow mode with scan_en timed at 833 ps; func mode -0.1 ps),-37.7,-2765.1,13.2,0,0,6734,,,,
slice_place_07,alb_slice,place (final partition views; dense top mesh),0.7,0.0,-10.3,0,,55854,,,,
slice_final_02,alb_slice,final (pre-ECO lane views; trial sign-off: hold -3.1 ps at lane inputs; IR 2.68%),14.2,0.0,1.7,0,0,55997,,,,
lane_final_02,alb_lane,final (ECO on global-route estimates with margins),23.3,0.0,8.7,0,0,6736,,,,
lane_grt_05,alb_lane,global route (band outputs at 415 ps; clock port buffer),-1.5,-6.2,14.5,0,,6740,,,,
lane_final_03,alb_lane,final (SIGNOFF PASS; root-buffer input slew 67.1 ps; superseded),6.3,0.0,11.7,0,0,6740,31.0,11.7,5524.2,11.7
monitor_final_rebuild,alb_monitor,final (rebuilt on the current scripts; same figures as monitor_final_03),2.1,0.0,13.2,0,0,6490,,,,
lane_grt_06,alb_lane,global route (clock port buffers every 40 um),-3.1,-7.7,15.0,0,,6738,,,,
monitor_grt_05,alb_monitor,global route (scan pins at 550 ps),-5.8,-23.4,15.0,0,,6506,,,,
monitor_final_04,alb_monitor,final (scan pins at 550 ps; sign-off: SE slew 336.6 ps at FF),7.1,0.0,10.7,0,0,6506,10.0,11.3,5533.3,11.3
lane_final_04,alb_lane,final (flow mode; func at extracted -0.9 ps before the VT swap and +16.4 after),-7.3,-35.8,8.0,0,0,6738,16.4,8.0,5514.0,8.0
monitor_final_05,alb_monitor,final (nets near their slew limit on extracted parasitics split by the ECO),9.9,0.0,10.6,0,0,6506,9.9,11.1,5532.8,11.1
lane_final_05,alb_lane,final (ECO splits one 65-load net near its slew limit; func at extracted +19.5 ps after the VT swap),-8.8,-45.2,9.5,0,0,6738,19.5,9.5,5512.4,9.5
slice_final_03,alb_slice,final (sign-off: setup -3.4 ps at scan_out[27]; top IR 3.21%; area not kept),-8.1,-9.2,6.1,0,0,,,,,
slice_final_04,alb_slice,final (repaired top tree; own clock check 77.5 ps; flat setup -11.7 ps; area not kept),18.0,0.0,6.8,0,0,,12.8,8.4,3380.8,8.4
slice_grt_05,alb_slice,global route (balance on the partitions' mean flop arrival; clock slew target 35 ps),6.0,0.0,20.0,0,,56144,,,,
slice_final_05,alb_slice,final (own clock check and flat timing pass; flow mode hold 1.0 ps; sign-off hold +6.2 ps),14.3,0.0,1.0,0,0,56147,19.5,6.2,3325.5,6.2
signoff_clean_01,alb_lane,final (make signoff from a clean checkout; netlist and DEF identical to lane_final_05),-8.8,-45.2,9.5,0,0,6738,19.5,9.5,5512.4,9.5
signoff_clean_01,alb_monitor,final (make signoff from a clean checkout; netlist and DEF identical to monitor_final_05),9.9,0.0,10.6,0,0,6506,9.9,11.1,5532.8,11.1
signoff_clean_01,alb_slice,final (make signoff from a clean checkout; netlist and DEF identical to slice_final_05),14.3,0.0,1.0,0,0,56147,19.5,6.2,3325.5,6.2
lane_place_10,alb_lane,place (register-bus reset),2.0,0.0,-9.6,0,,6388,,,,
lane_grt_07,alb_lane,global route (chains regrouped; metric table on a register leaf: 2067 hold buffers in the tree step; stopped in detailed route),-0.9,-2.4,15.1,0,,,,,,
monitor_place_07,alb_monitor,place (sweep marks at 56%: die 187.543 x 62.868 um over the outline),0.3,0.0,-7.3,0,,6805,,,,
monitor_grt_06,alb_monitor,global route (same outline; the first tree step had stopped on a chain of 808 flops; stopped in detailed route for the outline),-1.5,-3.8,15.0,0,,6991,,,,
lane_grt_08,alb_lane,global route (metric table clocked with the clock gates),-1.3,-2.7,15.0,0,,6598,,,,
monitor_place_08,alb_monitor,"place (sweep marks; frozen outline kept, 63.5% placed)",0.1,0.0,-7.9,0,,6796,,,,
monitor_grt_07,alb_monitor,global route (chains regrouped; SRAMs one level up),-1.2,-2.3,15.0,0,,6989,,,,
lane_final_06,alb_lane,final (scan_en setup untimed in the flow; slew ECO on every near net; SIGNOFF PASS),27.6,0.0,10.9,0,0,6606,27.6,10.0,3599.6,10.0
monitor_final_06,alb_monitor,final (sweep marks; frozen outline at 65.3%; SRAMs one level up; SIGNOFF PASS; own clock check 69.6 ps at the root input),23.5,0.0,8.9,0,0,6995,23.5,9.3,3483.8,9.3
slice_place_08,alb_slice,place (lane_final_06 and monitor_final_06 views),50.8,0.0,-7.7,0,,55602,,,,
slice_grt_06,alb_slice,global route (chains regrouped; 1642 hold buffers in the tree step),1.8,0.0,20.0,0,,55810,,,,
slice_final_06,alb_slice,final (views without the early timing query; 14 broadcast nets split by the ECO; SIGNOFF PASS; flat pass),36.0,0.0,11.5,0,0,55818,51.8,4.1,1347.0,4.1
lane_final_07,alb_lane,final (release 1.0 clean rebuild; same figures as lane_final_06; SIGNOFF PASS),27.6,0.0,10.9,0,0,6606,27.6,10.0,3599.6,10.0
monitor_grt_08,alb_monitor,global route (release 1.0 clean rebuild; clock port buffer chain),-1.8,-4.3,15.0,0,,6992,,,,
monitor_final_07,alb_monitor,final (release 1.0 clean rebuild; clock port buffer chain; SIGNOFF PASS; own clock check 48.5 ps),25.6,0.0,5.5,0,0,6998,25.6,6.4,3544.3,6.4
slice_place_09,alb_slice,place (release 1.0 clean rebuild; monitor_final_07 views),44.2,0.0,-40.0,0,,55602,,,,
slice_grt_07,alb_slice,global route (release 1.0 clean rebuild; partitions aimed 10 ps before the top's mean),6.7,0.0,20.0,0,,55788,,,,
slice_final_07,alb_slice,final (release 1.0 clean rebuild; own clock check: skew +17.1 ps passes; slew 85.5 ps fails),35.6,0.0,16.6,0,0,55797,37.4,14.9,1619.0,14.9
slice_trial_08,alb_slice,final (working-tree trial of commit c74ba26 on the release partitions; not a release layout; own clock check passes: slew 51.1 ps and skew +29.8 ps; flat setup +15.7 ps hold +2.1 ps; sign-off fails levels and record only),31.1,0.0,9.9,0,0,55828,28.3,11.4,,
slice_trial_09,alb_slice,final (working-tree trial on the release partitions: one-load repairs move the load; own clock check passes: slew 53.8 ps and skew -25.2 ps; flat setup +25.6 ps hold +0.6 ps; no sign-off run),29.0,0.0,7.6,,,55830,,,,
slice_trial_10,alb_slice,final (working-tree trial: last balance buffers sized; own clock check passes: slew 51.1 ps and skew +26.7 ps; flat hold fails at FF by 0.7 ps; no sign-off run),28.4,0.0,11.6,,,55820,,,,
slice_trial_11,alb_slice,final (working-tree trial of commit 6df7942: aim -2 ps and 15 ps more minimum delay on partition inputs in the flow; own clock check passes: slew 51.1 ps and skew +18.6 ps; flat setup +7.3 ps hold +1.5 ps; no sign-off run),30.2,0.0,8.6,0,0,55847,,,,
slice_grt_08,alb_slice,global route (clean rebuild of 6df7942; partitions balanced within 1 ps of the -2 ps aim),3.0,0.0,20.0,0,,55837,,,,
slice_final_08,alb_slice,final (clean rebuild of 6df7942; own clock check passes: slew 51.1 ps and skew +18.6 ps; flat setup +7.3 ps hold +1.5 ps),30.2,0.0,8.6,0,0,55847,31.1,9.9,1640.9,9.9
monitor_trial_a,alb_monitor,global route (scratch trial of commit 69a4804: clock gates from synthesis; one gate for all 1024 sweep marks; 1182 hold buffers; stopped at routing),-0.5,-0.8,15.0,0,,6603,,,,
monitor_trial_b,alb_monitor,final (scratch trial of commit 64d1f10: gates split by place; SRAM leaves of registers only; sign-off passes all but record; own clock check fails: slew 80.5 ps at SS),13.4,0.0,10.1,0,0,6599,15.2,10.1,3684.1,10.1
monitor_place_08,alb_monitor,place (clean rebuild of 3ccd632; clock gates from synthesis; starting utilization 56.3%),0.5,0.0,-6.6,0,,6340,,,,
monitor_grt_08,alb_monitor,global route (clean rebuild of 3ccd632; clock slew repair in the tree step),-1.5,-4.4,15.0,0,,6596,,,,
monitor_final_08,alb_monitor,final (clean rebuild of 3ccd632; clock gates from synthesis; SIGNOFF PASS; own checks pass: starting utilization 56.3%; clock slew 48.7 ps; skew -8.3 ps),28.6,0.0,6.8,0,0,6605,28.6,6.8,3737.5,6.8
slice_place_10,alb_slice,place (clean rebuild of 3ccd632; monitor_final_08 views),26.1,0.0,-47.3,0,,55602,,,,
slice_grt_09,alb_slice,global route (clean rebuild of 3ccd632; monitor_final_08 views; partitions within 2 ps of the -2 ps aim),3.2,0.0,20.0,0,,55828,,,,
slice_final_09,alb_slice,final (clean rebuild of 3ccd632; SIGNOFF PASS; own clock check passes: slew 51.7 ps and skew +15.2 ps; flat setup +12.6 ps hold +2.0 ps),25.9,0.0,11.5,0,0,55838,24.2,13.2,1291.5,13.2
monitor_grt_09,alb_monitor,global route (a69428e: clock gates on the registers' tree; tree step and global route repair hold to 10 ps; 422 hold buffers),-0.4,-0.7,10.1,0,,6559,,,,
monitor_final_09,alb_monitor,final (a69428e: routed ECO mends hold under 8 ps on extracted parasitics (none found); SIGNOFF PASS; own checks pass: clock slew 50.0 ps; skew -15.6 ps; 425 hold buffers),24.0,0.0,8.2,0,0,6565,24.0,8.2,3761.9,8.2
slice_place_11,alb_slice,place (monitor_final_09 views),15.9,0.0,-31.7,0,,55602,,,,
slice_grt_10,alb_slice,global route (a69428e: partition hold offsets 14 and 17 ps at their clock pins; margin 12 ps),3.3,0.0,12.0,0,,55740,,,,
slice_final_10,alb_slice,final (a69428e: routed ECO mended 54 endpoints under 10 ps; 816 hold buffers; flat setup -1.3 ps at SS into u_monitor on prb_req_ready: not signed off; flat hold +8.0 ps),27.9,0.0,8.4,0,0,55752,,,,
slice_grt_11,alb_slice,global route (a2c0dbc: setup offsets 18 and 23 ps and monitor hold offset 13 ps at the partitions' clock pins),7.7,0.0,9.3,0,,55739,,,,
slice_final_11,alb_slice,final (a2c0dbc: routed ECO mended 50 endpoints under 10 ps; SIGNOFF PASS; own checks pass: clock slew 51.1 ps and skew -19.8 ps; 796 hold buffers; flat setup +19.1 ps hold +3.0 ps),21.0,0.0,4.9,0,0,55751,19.3,8.6,1267.4,8.6
lane_grt_08,alb_lane,global route (25b269b: tree without dummy loads; 812 hold buffers; 480 clock cells),-1.6,-2.6,15.0,0,,6551,,,,
lane_final_08,alb_lane,final (25b269b clean build: SIGNOFF PASS; own checks pass; 843 hold buffers; power 36.63 mW),31.1,0.0,11.3,0,0,6562,31.1,11.3,3601.1,11.3
monitor_grt_10,alb_monitor,global route (25b269b: no dummy loads; slew repair capped at BUFx12; prb_req_ready -20 ps and band +20 ps minimum input delay; 388 hold buffers),-1.4,-5.7,10.1,0,,6506,,,,
monitor_final_10,alb_monitor,final (25b269b clean build: SIGNOFF FAIL on sdc alone (band minimum input delay +20 ps); own checks pass; 393 hold buffers; power 24.49 mW),22.3,0.0,8.9,0,0,6512,22.3,8.9,3759.6,8.9
slice_grt_12,alb_slice,global route (25b269b clean build on lane_final_08 and monitor_final_10 views; 787 hold buffers),11.9,0.0,12.0,0,,55742,,,,
slice_final_12,alb_slice,final (25b269b clean build: routed ECO mended 257 endpoints; 1044 hold buffers; SIGNOFF FAIL on levels alone; own checks pass; power 175.04 mW; flat setup +14.1 ps hold +8.9 ps),19.1,0.0,9.5,0,0,55768,13.0,9.5,1201.3,9.5
monitor_grt_11,alb_monitor,global route (4f325c3: band minimum input delay back to 0 ps; 407 hold buffers),-1.4,-5.7,10.1,0,,6507,,,,
monitor_final_11,alb_monitor,final (4f325c3: SIGNOFF PASS; own checks pass: clock slew 48.8 ps and skew +12.5 ps; 412 hold buffers; power 24.49 mW),21.8,0.0,8.7,0,0,6515,21.8,8.7,3729.9,8.7
slice_trial_13,alb_slice,final (trial: BUFx4 output port buffers and the lanes' hold offset at 12 ps with the aim at -2 ps on lane_final_08 and monitor_final_11; 899/924/1044 hold buffers at tree step/global route/final; sign-off timing groups only),17.0,0.0,9.3,0,,55776,19.0,10.2,1427.7,10.2
slice_trial_14,alb_slice,final (as slice_trial_13 with the partitions aimed 12 ps before the top registers' mean; 656/737/854 hold buffers; flat setup +14.7 ps hold +7.3 ps; clock check port registers +29.0 ps of 30; sign-off timing groups only),23.7,0.0,9.1,0,,55763,25.6,10.7,1428.4,10.5
slice_trial_15,alb_slice,final (as slice_trial_14 without hold repair at global route; 656/656/935 hold buffers; sign-off timing groups only; dropped),23.0,0.0,9.0,0,,55771,26.5,10.6,1417.9,10.6
slice_trial_16,alb_slice,final (as slice_trial_13 with the partitions aimed 8 ps early; 706/774/892 hold buffers; hold +1.0 ps at sign-off on cfg_in_last; sign-off timing groups only; dropped),24.7,0.0,0.2,0,,55765,26.9,1.0,1420.4,1.0
slice_grt_13,alb_slice,global route (release 1.1 at 6714baa on lane_final_08 and monitor_final_11 views; partitions aimed 12 ps early; 737 hold buffers),0.7,0.0,12.0,0,,55745,,,,
slice_final_13,alb_slice,final (release 1.1 at 6714baa: routed ECO mended 117 endpoints; 854 hold buffers; SIGNOFF PASS 28 and 29 with --release; own checks pass: clock slew 50.5 ps and port registers +29.0 ps of 30; power 175.07 mW; flat setup +14.7 ps hold +7.3 ps),23.7,0.0,9.1,0,0,55763,25.6,10.7,1428.4,10.5
monitor_trial_12a,alb_monitor,final (release 1.1's monitor_final_11 from its final stage with the VT swap at 25 ps; 17 cells to SLVT including the launching register and the clock gate; sign-off timing only; dropped for hold),29.2,0.0,6.9,0,0,6515,29.2,6.9,3730.3,6.9
monitor_trial_12b,alb_monitor,final (as monitor_trial_12a with registers and clock gates kept from the swap; 14 cells to SLVT; SIGNOFF PASS 28; own checks pass; 412 hold buffers; power 24.494 mW),29.2,0.0,8.7,0,0,6515,29.2,8.7,3729.9,8.7
lane_trial_09a,alb_lane,final (release 1.1's lane_final_08 from its routed ECO with the surplus hold buffers taken out: 21 removed; 822 hold buffers; sign-off fails record only on setup),12.7,0.0,10.7,0,0,6560,12.7,11.0,3592.1,11.0
lane_trial_09b,alb_lane,final (as lane_trial_09a with the VT swap at 25 ps: 16 cells to SLVT; SIGNOFF PASS 28; own checks pass; 822 hold buffers; power 36.631 mW),31.7,0.0,10.7,0,0,6560,31.7,11.0,3592.1,11.0
slice_trial_17,alb_slice,final (on lane_trial_09 and monitor_trial_12b views with 6714baa's slice flow; 629/731/771 hold buffers; sign-off timing only: hold -2.3 ps on cfg_in_last; flat hold -4.4 ps),25.6,0.0,-0.5,0,,55758,29.5,-2.3,1145.7,-2.3
slice_trial_18,alb_slice,final (slice_trial_17 from the routed ECO with the hold buffers kept from the setup repair; 771 hold buffers; SIGNOFF PASS 29; power 175.00 mW; flat setup +22.5 ps hold +4.2 ps; own checks pass),25.6,0.0,10.0,0,0,55758,29.3,10.0,1145.9,10.0
slice_trial_19,alb_slice,final (as slice_trial_18 from the tree step with the partitions' hold offsets at 16 ps; 651/753/951 hold buffers; SIGNOFF PASS 29; power 175.05 mW; flat setup +20.6 ps hold +7.6 ps; own checks pass: port registers +26.5 ps of 30),25.0,0.0,10.1,0,0,55771,28.2,9.6,1137.3,9.6
lane_place_11,alb_lane,place (budgets in context: dsc 425 path 360 scan 575/510 band in 465 ps),1.9,0.0,-7.9,0,,6392,,,,
monitor_place_09,alb_monitor,place (round-robin urgent rows; prober's next destination from the enable set in force; south ports 470 ps),2.3,0.0,-8.1,0,,6393,,,,
lane_grt_09,alb_lane,global route (737 hold buffers),-1.2,-4.5,14.8,0,,6551,,,,
monitor_grt_12,alb_monitor,global route (411 hold buffers),-1.6,-6.5,5.6,0,,6557,,,,
lane_final_09,alb_lane,final (budgets in context; 760 hold buffers; SIGNOFF PASS 28; own checks pass; power 36.62 mW; every group covers its context),28.6,0.0,10.3,0,0,6559,28.6,10.7,3732.7,10.7
monitor_final_12,alb_monitor,final (monitor repairs; south ports 470 ps; 418 hold buffers; SIGNOFF PASS 28; own checks pass; power 24.50 mW; south inputs use 507.2 ps in context),25.8,0.0,7.6,0,0,6563,25.8,7.6,3819.1,7.6
slice_place_12,alb_slice,place (on lane_final_09 and monitor_final_12 views),58.0,0.0,-41.2,0,,55607,,,,
slice_grt_14,alb_slice,global route (936 tree-step and 122 global-route hold buffers),0.9,0.0,12.0,0,,55764,,,,
slice_final_14,alb_slice,final (on lane_final_09 and monitor_final_12; 1110 hold buffers; SIGNOFF PASS 29; own checks pass: port registers -28.5 ps of 30; power 174.86 mW; flat setup +25.8 ps hold +7.6 ps),39.1,0.0,9.8,0,0,55775,37.2,11.3,1310.4,11.3
monitor_trial_13,alb_monitor,final (scratch clone: south inputs 535 ps and outputs 485 ps; 415 hold buffers; SIGNOFF PASS 28; own checks pass; power 24.54 mW; not on main),28.4,0.0,7.4,0,0,6568,28.4,8.1,,8.1
slice_trial_20,alb_slice,final (scratch clone on lane_final_09 and monitor_trial_13; 951 hold buffers; flat setup +28.4 ps hold +5.0 ps; sign-off not finished),38.8,0.0,9.7,0,0,55767,,,,
monitor_final_13,alb_monitor,final (the build of monitor_trial_13 kept on content hash at f09c07a; south inputs 535 ps and outputs 485 ps; 415 hold buffers; SIGNOFF PASS 28; own checks pass: chains 744 to 800; power 24.54 mW; south groups cover their context),28.4,0.0,7.4,0,0,6568,28.4,8.1,3511.8,8.1
slice_final_15,alb_slice,final (the build of slice_trial_20 kept on content hash at f09c07a; on lane_final_09 and monitor_final_13; 951 hold buffers; SIGNOFF PASS 29; own checks pass: port registers -28.7 ps of 30; power 175.04 mW; flat setup +28.4 ps hold +5.0 ps),38.8,0.0,9.7,0,0,55767,46.8,9.7,1656.8,9.7
