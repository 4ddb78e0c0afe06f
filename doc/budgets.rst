Kaposvar-ALB port budgets
=========================

The slice's own port budgets are the specification's and are fixed. The
partitions' budgets are ours: they share each period between the partition
and the top logic or wires outside it. Every budget is an input or output
delay counted from the mean clock arrival at the registers, with a BUFx4
driver on inputs and the stated load on outputs. In shift mode every port
gets 4 ns of the 10 ns period.

These were set at RTL freeze, and two groups have changed since, each once.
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
