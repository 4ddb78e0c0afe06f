monitor_utilization_01: synthesis settings against the monitor's starting utilization
===================================================================================

The monitor keeps the outline frozen with the RTL (179.977 x 60.346 um, the
die-area goal of 10,861 um2), and since the sweep marks its synthesized
netlist fills 61.0% of the core against the specification's 56% (the
floorplan check passes within one point, so 57.0% at most). The check reads
the netlist that synthesis writes, SRAMs included:

::

   FAIL  utilization_start      synthesized netlist 6527 um2 is 61.0% of the core, target 56%

At 57.0% the netlist may take about 6,100 um2, so about 430 um2 has to go.
We tried the synthesis settings first, since they change no RTL.

What the netlist holds
----------------------

Counted from the synthesized netlist of the current RTL (cell areas from the
kit's LEF):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
     - Share
   * - SRAMs (fakeram_256x64)
     - 4
     - 2,809.0
     - 43.0%
   * - Flops (DFFHQNx1)
     - 4,611
     - 1,344.6
     - 20.6%
   * - Buffers from mapping
     - 2,945
     - 216.8
     - 3.3%
   * - Other logic
     - 21,875
     - 2,156.7
     - 33.1%

The flops are 1,024 sweep-mark bits (four 256-bit rings), 1,152 bits of the
four operation queues (eight 36-bit slots each), 112 bits of the stream's
latency table and about 2,300 other register bits. The SRAMs and flops alone take
38.8% of the core.

Settings tried
--------------

Each variant ran the monitor's synthesis stage alone in a scratch checkout
(``FLOW_ARGS`` on flow/stage.sh, 2 threads). The flow's setting is the speed
script of the mapper, no adder cells, and the Kogge-Stone carry map.

.. list-table::
   :header-rows: 1

   * - Variant
     - Netlist (um2)
     - Starting utilization
   * - flow setting (monitor_final_07)
     - 6,527.1
     - 61.0%
   * - ``ABC_AREA=1``
     - 6,505.7
     - 60.8%
   * - the kit's adder map
     - 6,409.3
     - 59.9%
   * - default carry map (``SYNTH_OPERATIONS_ARGS=-noabc``)
     - 6,507.0
     - 60.8%
   * - all three
     - 6,384.2
     - 59.7%

The best variant saves 143 um2, a third of what is needed, so none was taken
further (no placement or timing was run on them). Even with no mapping
buffers at all, the netlist would be 6,310 um2 (59.0%).

What limits it
--------------

With the outline fixed, the target needs the logic itself to shrink by about
430 um2, which is more than the sweep marks' 1,024 flops (299 um2). That is a
change of the monitor's RTL after the freeze, with its tests, the monitor's
layout and the slice's rebuilt behind it, and was not tried here. The miss
stays in signoff/pending with its figure. This is the first of the attempts
on this target; the outline, which the slice's floorplan and the die-area
goal rest on, was kept, not tried larger.
