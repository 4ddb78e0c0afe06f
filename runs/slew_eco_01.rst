Routed ECO on every net near its slew limit
===========================================

The routed ECO reads the extracted parasitics and splits the signal nets
whose slew comes within 10% of the limit (320 ps in the kit's Liberty), but
until now only those with eight loads or more. Smaller nets went to the
repair on global-route estimates, which resizes their drivers and can leave
them near or over the limit in the extraction. slice_final_05's ECO found 14
such nets of four loads or fewer and split none:

::

   eco: u_broadcast.broadcast_beat[55] near its slew limit with 4 loads, left to the repair
   eco: 0 nets split

None of them failed at sign-off, so the only guard on them was the margin.

Fix
---

flow/lib/eco_timing.tcl now splits every signal net over the margin whatever
its load count. Nets of two loads or more have their loads divided in two at
the median of the longer side of their bounding box, each half behind a
BUFx12 at its centre, as before. A net with a single load gets one buffer
halfway between its driver and the load. The ECO prints the worst slew at
each corner on the extraction before it repairs, and the final report gives
the worst slew at each corner on the final extraction (the summaries in
runs/).

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Nets split (loads)
     - Worst slew before the ECO, SS / FF (ps)
     - Worst slew after, SS / FF (ps)
   * - lane_final_06
     - 1 (95)
     - 457.3 / 453.8, 62 pins over the limit
     - 271.3 / 263.9
   * - monitor_final_06
     - 3 (4, 131 and 4)
     - 317.7 / 259.1
     - 290.5 / 226.8
   * - slice_final_06
     - see slice_final_06
     -
     -

The monitor's two 4-load nets (``count[16]`` and ``_15303_``) are the kind
that the ECO left alone before. The lane's 457.3 ps was a 95-load net that
the old rule split too. The after figures are the final reports' and
sign-off's electrical check, which agree to the 0.1 ps. No single-load net
came within the margin in these runs, so that branch has not run on a design.
