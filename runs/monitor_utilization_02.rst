monitor_utilization_02: clock gates from synthesis against the monitor's starting utilization
==========================================================================================

The second attempt on the monitor's starting utilization (the first,
runs/monitor_utilization_01.rst, tried synthesis settings and reached 59.7%).
The monitor keeps its frozen outline, 179.977 x 60.346 um (the die-area goal
of 10,861 um2), and its synthesized netlist filled 61.0% of the core against
the specification's 56%:

::

   FAIL  utilization_start      synthesized netlist 6527 um2 is 61.0% of the core, target 56%

Cause
-----

The flow maps a register that keeps its value unless enabled to a flop and
a hold multiplexer in front of it. A hierarchical synthesis of the monitor's
RTL (Yosys with the kit's SS Liberty, outside the flow) gave the banks 330.5
um2 each, of which the sweep marks' 256-bit ring (shifted only in sweep
slots) took about 38 um2 of multiplexers, and the update queues 200 um2
each. 2,728 of the monitor's 4,611 flops have such an enable. An
integrated clock gate in front of each group of flops that share an enable
removes the multiplexers and changes no register's behaviour; the lane
already has gates of its own in its RTL (alb_clock_gate).

Change
------

- flow/lib/synth_clock_gates.tcl, the monitor's SYNTH_CANONICALIZE_TCL: the
  coarse steps of synthesis run first, so that memories and enables are
  found as the stock script finds them, then Yosys's ``clockgate`` pass puts
  every enable shared by eight flops or more on an ICGx2_ASAP7_75t_L with
  its test enable tied low. The stock script goes on from that netlist. The
  RTL is unchanged.
- flow/lib/scan_swap.tcl: after the flop swap, every gate's test enable
  goes on the scan enable (the lane's gates already have it there), so that
  shifting opens every gate.

Synthesis alone (the flow's synthesis stage, 4 threads):

.. list-table::
   :header-rows: 1

   * - Part
     - monitor_final_07
     - with gates
   * - SRAMs
     - 2,809.0 um2
     - 2,809.0 um2
   * - Flops (4,611)
     - 1,344.6 um2
     - 1,344.6 um2
   * - Clock gates
     - none
     - 40, 11.1 um2
   * - Buffers from mapping
     - 2,945, 216.8 um2
     - 2,229, 163.9 um2
   * - Other logic
     - 21,875, 2,156.8 um2
     - 17,923, 1,693.6 um2
   * - Netlist
     - 6,527.1 um2 (61.0%)
     - 6,022.1 um2 (56.3%)

The 40 gates: one for all 1,024 sweep marks (the four banks' schedule
registers are equal, and synthesis merges them), one for each of the 32
update-queue slots, two 72-flop groups in each bank (the pending word and
its address), and the settings, stream and metric-output registers.

Trial A: one gate for each enable
---------------------------------

The monitor built from this netlist in a scratch checkout (six threads)
reached global routing at -0.5 ps of setup, but its tree step inserted 1,149
hold buffers (440 in monitor_final_07), and global routing ended with 1,182:

::

   [INFO RSZ-0032] Inserted 1149 hold buffers.
   Clock clk
     409.5 source latency g_bank[0].u_bank.init_active$_DFF_P_/CLK ^
    -181.5 target latency _42686_/CLK ^

The registers' clock arrivals at SS, on placement parasitics after the tree
(OpenSTA, one corner), spread from 360 to 430 ps, against 288 to 310 ps in
monitor_final_07: the tree builder grew a deep tree under the gate of the
1,024 sweep marks, spread over all four banks, and delayed every other
register to match it.

Trial B: gates split by place (commit 64d1f10)
----------------------------------------------

flow/lib/gate_split.tcl, run after global placement where a level sets
CLOCK_GATE_MAX_FLOPS (64 in the monitor, the size of the lane's gate
groups), halves each larger gate's registers across the longer side of
their bounding box until every group is small enough, and gives each group
a copy of the gate at its centre. The monitor then has 62 gates (the sweep
marks' gate became 16):

::

   clock gates: _42686_ split into 16 for 1024 registers
   clock gates: 8 of 40 split, 22 copies added, at most 64 registers a gate

With the split alone, registers behind gates still arrived 22 ps after the
others on average (344.1 against 321.8 ps), and global routing ended at -0.9
ps with 896 hold buffers. A tree built alone on the same placement put them
only 8 ps apart, and adding the tree step's own hook part by part found the
rest: the SRAM of bank 0 took its leaf buffer from a leaf of the gates' tree,
since the nearest leaf drove gates, and with SRAM_CLOCK_LEVELS_UP = 1 that
buffer hung on the root net of the gates' tree, which clocked every gate 10
ps later:

::

   cts: g_bank\[0\].u_bank.u_sram.u_macro/clk on clkbuf_sram_0 from clknet_0_clk

flow/lib/cts_done.tcl now gives an SRAM a leaf that clocks gates only when it
is listed in SRAM_CLOCK_WITH_GATES (the lane's metric table), and a leaf of
registers otherwise. The lane's SRAMs take the same leaves as before (the
lane rebuilt with it came out with the same global-route and final figures
as lane_final_07). With both, the monitor was built to its final stage and
signed off in a scratch checkout (six threads; ``make monitor-views`` and
``make monitor-signoff``):

::

   cts: g_bank\[0\].u_bank.u_sram.u_macro/clk on clkbuf_sram_0 from clknet_3_0_0_clk_regs
   [INFO RSZ-0032] Inserted 854 hold buffers.
   alb_monitor grt: WNS -2.2 ps, TNS -6.4 ps, hold 15.0 ps, overflow 0, utilization 61.6%, cells 26384
   alb_monitor final: WNS 13.4 ps, TNS 0.0 ps, hold 10.1 ps, overflow 0, router violations 0, utilization 61.6%, cells 26446
   PASS  utilization_start      synthesized netlist 6022 um2 is 56.3% of the core, target 56%
   PASS  utilization_placed     placed 61.6% of the core (cells 3790 um2, macros 2809 um2)

The signoff command passed every check but record (27 passed; record fails
in a run without ``--record`` once figures move), equiv and rtl included,
which prove the gates as enables. Setup +15.2 ps at SS, hold +10.1 ps at
FF, IR 0.24%, power 25.3 mW against 32.1 mW in monitor_final_07 (clock
power 4.2 mW). Mutants 93.3% and 90.0% as before, since the RTL is the same.
The floorplan check, the channels and the scan shift passed (six chains of
734 to 797 flops). The own clock-tree check failed at every corner:

::

   mode  corner   pins   slew_ps   limit  over  ports  offset_ps  limit  over
   func  SS       6929      80.5      60     6    187      -13.9     30.0     0
   func  TT       6929      69.1      60     5    187      -11.7     30.0     0
   func  FF       6929      65.0      60     4    187      -10.2     30.0     0

The six pins over the limit are the inputs of leaf buffers of the gates'
own tree (clkbuf_leaf_5_clk to clkbuf_leaf_10_clk). Their net is one BUFx8
driving seven BUFx8 leaves over 76.5 x 45.7 um, the case that the slice's top
tree met in slice_final_03. Hold buffers by path class at FF
(scripts/hold_classes.tcl): scan stitching 555, input ports 218, other 128,
SRAM inputs 11, 912 in all (456 in monitor_final_07), with 21 to 29 ps from
launch to capture clock on average against 17 ps before.

Slew repair (commit 3ccd632)
----------------------------

The slice's repair of its top tree moves to flow/lib/clock_slew_repair.tcl,
unchanged, and the monitor's tree step runs it before the partitions' own
hook (flow/lib/cts_done_slew.tcl, CLOCK_SLEW_TARGET = 40 ps in the placement
estimate, a single load moved halfway toward its driver as in the slice). A
tree built alone on trial B's placement, with the hook's SRAM and clock-port
steps, needed 34 repairs:

::

   clock slew: 50.3 ps behind clkbuf_leaf_8_clk BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L, output 37.4 to 28.8 ps
   clock slew: 34 repairs, worst 39.8 ps in the placement estimate (target 40.0)

In that estimate the worst clock pin went from 94.4 to 39.6 ps, and the
registers behind gates arrive with the others (mean 317.1 against 317.9 ps;
300.4 to 339.6 ps and 310.0 to 330.9 ps).

Final layout: monitor_final_08
------------------------------

Built in the clean checkout of runs/signoff_clean_04.rst (six threads):
synthesis and floorplan at 69a4804, placement at 64d1f10 and the tree step
onwards at 3ccd632, each stage kept by the content of its inputs until a
commit changed them.

::

   clock slew: 35 repairs, worst 39.6 ps in the placement estimate (target 40.0)
   [INFO RSZ-0032] Inserted 899 hold buffers.                  (tree step)
   alb_monitor grt: WNS -1.5 ps, TNS -4.4 ps, hold 15.0 ps, overflow 0, utilization 61.6%, cells 26425
   alb_monitor final: WNS 28.6 ps, TNS 0.0 ps, hold 6.8 ps, overflow 0, router violations 0, utilization 61.7%, cells 26487
   views: mean flop clock arrival 288.7 ps (slow), 175.3 (fast)
   SIGNOFF PASS alb_monitor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  utilization_start      synthesized netlist 6022 um2 is 56.3% of the core, target 56%
   check_floorplan: PASS
   channel check: PASS
   clock tree: PASS
   scan shift: PASS

The own clock check passes at every corner in both modes:

::

   mode  corner   pins   slew_ps   limit  over  ports  offset_ps  limit  over
   func  SS       6939      48.7      60     0    187       -8.3     30.0     0
   func  TT       6939      38.0      60     0    187       -9.5     30.0     0
   func  FF       6939      36.8      60     0    187      -10.3     30.0     0

.. list-table::
   :header-rows: 1

   * - Figure
     - monitor_final_07
     - monitor_final_08
   * - Starting utilization (own floorplan check)
     - 61.0% (fails)
     - 56.3%
   * - Placed utilization, final
     - 65.4%
     - 61.7%
   * - Cells / clock buffers / hold buffers
     - 29,769 / 947 / 456
     - 26,487 / 1,099 / 949
   * - Sign-off setup at SS, func / shift
     - +25.6 / +3544.3 ps
     - +28.6 / +3737.5 ps
   * - Sign-off hold at FF
     - +6.4 ps
     - +6.8 ps
   * - Worst slew at SS (flow's final report)
     - 294.6 ps
     - 248.2 ps
   * - Clock slew / port-register skew at SS (own check)
     - 48.5 / +13.3 ps
     - 48.7 / -8.3 ps
   * - Mean register clock arrival from the pin at SS (views)
     - 265.5 ps
     - 288.7 ps
   * - Power (signoff, SRAMs at 4 mW)
     - 32.1 mW
     - 25.5 mW (clock 4.3 mW)
   * - IR drop
     - 0.26%
     - 0.29%
   * - Mutants, all / control
     - 93.3% / 90.0%
     - 93.3% / 90.0%

Costs
-----

- Hold buffers doubled, 456 to 949. By path class at FF
  (scripts/hold_classes.tcl): scan stitching 552, input ports 218, other
  152, SRAM inputs 27, with 19 to 28 ps from launch to capture clock on
  average against about 17 ps in monitor_final_07. The registers behind a
  gate hang two buffer levels under it, and chains and paths between such
  groups and the free registers see more skew. Not tried: gates that drive
  their registers directly (no tree under the gate), which needs the tree
  builder's -clk_nets list and a slew check of each gate's net.
- The monitor's insertion delay grew by 23.2 ps at SS, which the slice's
  tree balances at its pin.
- The routed ECO of both monitor runs stopped once on DRT-1231 (a pin of a
  sweep-mark flop without access point) and routed its nets again, as the
  ECO script provides; the ECO took about 30 minutes.

The miss is closed: signoff/pending no longer lists the monitor's starting
utilization. This was the second of the attempts on this target.
