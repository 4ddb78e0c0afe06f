Monitor rebuilt with the sweep marks (monitor_final_06)
=======================================================

The monitor was rebuilt from synthesis on six threads with the sweep marks
(review finding 17: a 256-bit ring of marks in each bank), the register-bus
reset, the chains regrouped by clock leaf, the SRAMs clocked one level up the
tree, ``scan_en`` out of the flow's setup, the slew ECO on every near net and
the views written without a timing query before the model.

Outline
-------

The marks add 990 flops (3,621 to 4,611 registers). The first rebuild kept
the plan's 56% starting utilization, and the floorplan grew the die to
187.543 x 62.868 um (11,790 um2 against the frozen 10,861 um2); the slice's
height follows the monitor's, so the slice would have passed its outline
too. Its tree step also stopped, on one chain of 808 flops after the
regrouping, which now shares a leaf out where no chain has room. That
attempt was stopped in detailed routing.

The monitor now keeps its frozen outline (DIE_AREA 179.977 x 60.346 um in its
configuration) and starts above the plan instead: the floorplan check reads
61.0% at synthesis against 56%, and fails. The row stands in signoff/pending.
The chip's outline was kept over the partition's starting utilization
because the slice's floorplan, its die-area goal and chip integration rest on
it.

::

   alb_monitor place: WNS 0.1 ps, TNS 0.0 ps, hold -7.9 ps, overflow 0, utilization 63.5%
   cts: g_bank\[0\].u_bank.u_sram.u_macro/clk on clkbuf_sram_0 from clknet_3_2_0_clk
   scan: 4611 flops regrouped by clock leaf into chains of 787, 766, 757, 789, 727, 785,
         leaf changes along the chains 2251 before and 460 after
   [INFO RSZ-0032] Inserted 412 hold buffers.          (tree step)
   alb_monitor grt: WNS -1.2 ps, TNS -2.3 ps, hold 15.0 ps, overflow 0, utilization 65.3%
   eco: worst slew at slow before the ECO 317.7 ps of 320.0 (_45691_/A)
   eco: count[16] split in two behind BUFx12_ASAP7_75t_L (4 loads)
   eco: net5282 split in two behind BUFx12_ASAP7_75t_L (131 loads)
   eco: _15303_ split in two behind BUFx12_ASAP7_75t_L (4 loads)
   alb_monitor final: WNS 23.5 ps, TNS 0.0 ps, hold 8.9 ps, router violations 0, cells 29727

Sign-off
--------

``make monitor-signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS (28 checks
passed), and a second complete run without ``--record`` gave SIGNOFF PASS
with 29, the record check among them. Channels and scan shift passed. Two own checks failed:

- floorplan: ``FAIL utilization_start synthesized netlist 6527 um2 is 61.0%
  of the core, target 56%`` (above);
- clock tree: ``slew 69.6 ps at clkbuf_0_clk/A`` at SS against 60 ps, in both
  modes; TT and FF pass (52.4 and 44.7 ps), and the port registers are
  within 13.8 ps of the mean. The tree builder placed its root buffer at
  (70.5, 30.0) um, 103 um of wire from the clock pin at (142.9, 60.3), where
  monitor_final_05 had it at (90.7, 44.6), 68 um away. The port drives that
  wire alone. The lane met the same limit (lane_final_02 and 03) with a chain
  of BUFx12 from the pin, CLOCK_PORT_BUFFER in its configuration; the monitor
  has none. Adding it means rebuilding the monitor from its tree step and
  the slice after it, which this round did not do.

.. list-table::
   :header-rows: 1

   * - Figure
     - monitor_final_05
     - monitor_final_06
   * - Registers
     - 3,627
     - 4,611
   * - Sign-off setup, func / shift
     - +9.9 / +5532.8 ps
     - +23.5 / +3483.8 ps
   * - Sign-off hold at FF
     - +11.1 ps
     - +9.3 ps
   * - Hold buffers
     - 1,234
     - 426
   * - Utilization (sign-off)
     - 61.1%
     - 65.7%
   * - SLVT
     - 13.0%
     - 11.1%
   * - Worst slew, SS / FF
     - not kept
     - 290.5 / 226.8 ps of 320
   * - IR drop / power
     - 0.23% / 28.1 mW
     - 0.26% / 32.1 mW
   * - Mutants, all / control
     - 86.7% / 80%
     - 93.3% / 85%

Setup rose by 13.6 ps because the banks are now clocked before their flops,
and the worst paths run from their read data.
