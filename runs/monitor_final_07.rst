monitor_final_07: the monitor with a clock-port buffer chain
=============================================================

monitor_final_06 failed the project's own clock-tree check at SS: 69.6 ps of
slew at its root buffer's input (``clkbuf_0_clk/A``) against 60 ps, because
the tree placed its root 103 um from the ``clk`` pin and the port drove that
wire alone. Its views' mean flop arrival also carried that wire driven by the
constraints' BUFx4, 19.5 ps over what the flat clock gave
(runs/slice_balance_01.rst).

Change
------

flow/alb_monitor/config.mk sets CLOCK_PORT_BUFFER = BUFx12_ASAP7_75t_L with a
step of 40 um, as the lane has: the tree step's hook (flow/lib/cts_done.tcl)
puts a buffer next to the pin and a chain of them to the root. Nothing else
of the monitor changed (commit cb0c954).

Run
---

Built in the clean checkout of runs/signoff_clean_02.rst on six threads, from
synthesis, since that checkout starts empty; the stages up to placement gave
the same figures as monitor_final_06.

::

   cts: clock port clk drives 3 BUFx12_ASAP7_75t_L over 102.4 um to 1 loads
   [INFO RSZ-0032] Inserted 440 hold buffers.        (tree step)
   alb_monitor grt: WNS -1.8 ps, TNS -4.3 ps, hold 15.0 ps, overflow 0, utilization 65.3%, cells 29717
   alb_monitor final: WNS 25.6 ps, TNS 0.0 ps, hold 5.5 ps, overflow 0, router violations 0, utilization 65.4%, cells 29769
   views: mean flop clock arrival 265.5 ps (slow), 198.2 (typical), 159.3 (fast)

The three buffers add about 46 ps to the monitor's insertion delay at SS
(219.1 ps in monitor_final_06), which the slice's tree balances.

Sign-off and own checks
-----------------------

``make signoff`` (with ``SIGNOFF_ARGS=--record``) gave SIGNOFF PASS, 27 checks
passed (lock and record not applicable in the clean checkout and under
--record). The own clock-tree check now passes at every corner and mode:

::

   mode  corner   pins   slew_ps   limit  over  ports  offset_ps  limit  over
   func  SS       6509      48.5      60     0    260      +13.3     30.0     0
   func  TT       6509      33.0      60     0    260      +11.9     30.0     0
   func  FF       6509      25.3      60     0    260      +11.3     30.0     0
   clock tree: PASS

The floorplan check still fails on the starting utilization, as the monitor
keeps its outline (signoff/pending, review finding 20):

::

   FAIL  utilization_start      synthesized netlist 6527 um2 is 61.0% of the core, target 56%

The channels and the scan shift passed; the six chains hold 787, 766, 757,
789, 727 and 785 flops, as in monitor_final_06.

.. list-table::
   :header-rows: 1

   * - Figure
     - monitor_final_06
     - monitor_final_07
   * - Clock slew at SS, own check
     - 69.6 ps (fails)
     - 48.5 ps
   * - Sign-off setup at SS / hold at FF
     - +23.5 / +9.3 ps
     - +25.6 / +6.4 ps
   * - Hold buffers (final layout)
     - 426
     - 456
   * - Cells
     - 29,727
     - 29,769
   * - SLVT share
     - 11.1%
     - 11.0%
   * - Power / IR drop
     - 32.1 mW / 0.26%
     - 32.1 mW / 0.26%
