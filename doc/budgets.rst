Kaposvar-ALB port budgets
=========================

The slice's own port budgets are the specification's and are fixed. The
partitions' budgets are ours: they share each period between the partition
and the top logic or wires outside it. Every budget is an input or output
delay counted from the mean clock arrival at the registers, with a BUFx4
driver on inputs and the stated load on outputs. In shift mode every port
gets 4 ns of the 10 ns period.

These were set at RTL freeze, and two groups have changed since, each once.
The monitor's minimum input delays, 0 ps at RTL freeze, were set from flat
timing once (Monitor minimum input budgets, below).
The monitor's scan pins were raised after slice_final_03 missed a scan output
(Derivation), and the monitor was rebuilt with them in monitor_final_04. The
lane was rebudgeted once from the worst context at each port across its four
placements after the first flat timing. The last section records its old and
new budgets with the slack in each placement. The lane was rebuilt with them
in lane_final_03, and its budgets have been frozen since.

Lane
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Faces
     - Budget (ps)
     - Load (fF)
   * - ``dsc_*``, ``path_*``
     - north
     - the slice's descriptor and path pins, through one top buffer
     - 300
     - 4
   * - ``scan_in*``, ``scan_out*``
     - north
     - the slice's scan pins
     - 450
     - 10
   * - ``mtr_*``, ``cfg_*``, ``rst_n``, ``scan_en`` inputs
     - south
     - registers of the top in the band
     - 350
     - 10
   * - ``mtr_ready``, ``cfg_rsp_*`` outputs
     - south
     - registers of the top in the band
     - 415 since lane_final_03 (350 at RTL freeze)
     - 10

Monitor
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Faces
     - Budget (ps)
     - Load (fF)
   * - ``prb_*``, ``qd_*``
     - south
     - the slice's probe and queue-depth pins
     - 420
     - 10
   * - ``mtr_*``, ``cfg_*``, ``rst_n``, ``scan_en``
     - north
     - registers of the top in the band
     - 350
     - 10
   * - ``scan_in*``, ``scan_out*``
     - north, west end
     - the slice's west scan pins, through 75 um of top wire
     - 550 since monitor_final_04 (350 at RTL freeze)
     - 10

Derivation
----------

The ports that face slice pins take the slice's budget, because the top adds
only a port buffer and a short wire between them. The band ports face a top
register a short way off: its clock-to-output and a BUFx4 into 10 fF took
about 92 ps at SS in OpenSTA, and the band wire and the difference between
the top's clock arrival and the partition's mean arrival come on top. We give
the outside 350 ps (42% of the period), which leaves the partition 458 ps
(833 - 350 - 25 ps of uncertainty) for its own input or output logic, where
every band port is registered next to its pin.

The monitor's scan pins started in the band group. They meet the slice's west
scan pins (450 ps) through about 75 um of top wire and two buffers, which
took 76 ps at SS at the slice's global route, so with 350 ps the monitor left
the top too little: the slice missed ``scan_out[27]`` by 3.4 ps in
slice_final_03, and by 20.5 ps at global route once the partitions were
balanced to the middle of the top's registers. The monitor's own side was
272 ps, from a chain's last flop with a fanout of four through the port
buffer. The scan pins now take 450 + 76 ps, rounded up to 550 ps, which
leaves the monitor 258 ps, and the monitor was rebuilt with it
(monitor_final_04).

Lane rebudget from flat timing
------------------------------

Flat timing ran on the final netlists and parasitics of all levels
(slice_final_03, with lane_final_02 and monitor_final_03), and
``scripts/lane_budget.tcl`` measured each lane port group alone and in each
of the four placements, setup at SS in functional mode. The external delay
that a placement uses is estimated as the budget plus the slack alone minus
the slack in context, on the worst path through the group's pins; the
same-path column takes, for each pin, the worst path in context and the
slack of that same path alone. The proposed budget is the worst external
delay rounded up to 10 ps plus 25 ps, held to the slice's own budget for a
group that meets a slice pin.

.. list-table::
   :header-rows: 1

   * - Group
     - Old (ps)
     - Slack alone
     - u_lane0
     - u_lane1
     - u_lane2
     - u_lane3
     - External, same path
     - New (ps)
   * - ``dsc_*`` in
     - 300
     - 288.4
     - 219.5
     - 220.0
     - 221.7
     - 220.9
     - 399.3
     - 300
   * - ``path_*`` out
     - 300
     - 321.5
     - 293.3
     - 292.8
     - 287.2
     - 291.7
     - 334.6
     - 300
   * - ``scan_in*``
     - 450
     - 151.0
     - 71.7
     - 72.3
     - 77.0
     - 72.9
     - 548.0
     - 450
   * - ``scan_out*``
     - 450
     - 170.0
     - 143.3
     - 142.7
     - 137.3
     - 141.7
     - 482.8
     - 450
   * - band in
     - 350
     - 66.6
     - 315.4
     - 323.1
     - 267.2
     - 209.7
     - 435.3
     - 350
   * - band out
     - 350
     - 307.3
     - 275.3
     - 350.4
     - 418.0
     - 350.5
     - 382.0
     - 415

Every group meets setup in every placement, and flat hold is at least
16.4 ps on every lane pin. The descriptor and scan groups use more than
their budget in context (up to 399 and 548 ps), because the top adds up to
81 ps of port and hold buffers before a lane pin and the slice's port delays
count from a top register's clock arrival rather than the lane's mean; the
lane covers this today with slack of at least 219 and 71 ps. The band inputs
stay at 350 ps: their worst path alone is ``mtr_valid`` into a clock-gate
enable. In that run ``cfg_req_data`` of every lane was driven from one
register in the monitor's link, because synthesis had merged the equal
request-data registers of the five links; the links now keep their own two
stages (rtl/alb_top_regbus.v), as the specification gives.

The new band-output budget is in constraints/alb_lane.sdc and in the lane's
sign-off configuration, and the lane was rebuilt with it (lane_final_03).
The lane constraints are frozen from then on.

Monitor minimum input budgets
-----------------------------

Every minimum input delay was 0 ps from the monitor's mean clock arrival up to
monitor_final_09. ``scripts/min_input_budget.tcl`` reads, at FF in functional
mode, the worst hold path through each input pin of ``u_monitor`` in flat
timing and the slack of the same path with the monitor alone under its own
constraints. A hold slack moves one for one with the minimum input delay, so
the external minimum delay is the budget plus the flat slack minus the slack
alone. On slice_final_11 with monitor_final_09, worst pin of each group:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Flat slack (ps)
     - Alone (ps)
     - External (ps)
     - Worst pin
   * - ``prb_req_ready``
     - 1
     - 3.0
     - 18.1
     - -15.1
     - to ``issue_valid``
   * - ``qd_depth``
     - 16
     - 12.9
     - 26.4
     - -13.5
     - ``qd_depth[4]``
   * - ``prb_rsp_dest``, ``prb_rsp_path``, ``prb_rsp_stamp``, ``prb_rsp_valid``, ``qd_path``, ``qd_valid``
     - 30
     - 13.9 to 19.1
     - 16.1 to 21.0
     - -2.2 to -1.9
     - ``prb_rsp_dest[5]``
   * - ``scan_in``
     - 6
     - 29.5
     - 13.2
     - +16.3
     - ``scan_in[4]``
   * - ``cfg_req_valid``
     - 1
     - 44.5
     - 20.9
     - +23.6
     -
   * - ``rst_n``
     - 1
     - 43.7
     - 13.3
     - +30.4
     -
   * - ``mtr_ready``
     - 1
     - 71.2
     - 28.5
     - +42.7
     -
   * - ``cfg_req_data``
     - 8
     - 62.0
     - 19.1
     - +42.9
     - ``cfg_req_data[6]``

The south inputs meet the slice's pins, whose minimum budget is 0 ps from the
slice's own reference, through one top buffer, so flat timing brings them
about 15 ps before the monitor's mean arrival. Most of them read about -2 ps
only because the top pads them before the pin. ``prb_req_ready`` it cannot
pad, since the same pin starts a slow path to the ``prb_req_*`` registers,
and its path to ``issue_valid`` was the worst flat hold path. The band inputs
come from top registers and arrive 23.6 ps after the mean or later.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Old minimum (ps)
     - New minimum (ps)
     - Reason
   * - ``prb_req_ready``
     - 0
     - -20
     - -15.1 ps measured, rounded down to 5 ps with room; the monitor then
       pads the short path behind its pin
   * - other ``prb_*``, ``qd_*`` inputs (south)
     - 0
     - 0
     - -2.2 ps or later with the top's own hold buffers; at -20 ps for all
       south inputs the monitor's tree step took 489 hold buffers against 409
   * - ``mtr_ready``, ``cfg_req_*``, ``rst_n``, ``scan_en`` (band)
     - 0
     - 0
     - +23.6 ps measured at the earliest, but sign-off's sdc check holds a
       minimum input delay at 0 ps or less against the mean arrival: a build
       with +20 ps failed it (runs/power_recovery_01.rst)
   * - ``scan_in*``
     - 0
     - 0
     - +16.3 ps measured; held at 0 ps as the band

The maximum budgets and the output budgets are unchanged.
