Kaposvar-ALB port budgets
=========================

The slice's own port budgets are the specification's and are fixed. The
partitions' budgets are ours: they share each period between the partition
and the top logic or wires outside it. Every budget is an input or output
delay counted from the mean clock arrival at the registers, with a BUFx4
driver on inputs and the stated load on outputs. In shift mode every port
gets 4 ns of the 10 ns period.

Every group that meets a slice pin takes the delay that the top adds in
context, on top of the slice's own budget: the worst external delay measured
in context on the same path, rounded up to 10 ps, plus 25 ps. Both
partitions and the slice were built and signed off against these budgets
(lane_final_09, monitor_final_13, slice_final_15), and the figures were
measured again on those layouts (Budgets in context, below). The band
budgets and the monitor's scan pins follow the Derivation section.

Lane
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Faces
     - Budget (ps)
     - Load (fF)
   * - ``dsc_*``
     - north
     - the slice's descriptor pins, through one top buffer
     - 425
     - 4 (driver BUFx4)
   * - ``path_*``
     - north
     - the slice's path pins, through one top buffer
     - 360
     - 4
   * - ``scan_in*``
     - north
     - the slice's scan pins
     - 575
     - 10 (driver BUFx4)
   * - ``scan_out*``
     - north
     - the slice's scan pins
     - 510
     - 10
   * - ``mtr_*``, ``cfg_*``, ``rst_n``, ``scan_en`` inputs
     - south
     - registers of the top in the band
     - 465
     - 10 (driver BUFx4)
   * - ``mtr_ready``, ``cfg_rsp_*`` outputs
     - south
     - registers of the top in the band
     - 415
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
   * - ``prb_*``, ``qd_*`` inputs
     - south
     - the slice's probe and queue-depth pins, through the top's port and hold buffers
     - 535
     - 10 (driver BUFx4)
   * - ``prb_*`` outputs
     - south
     - the slice's probe pins, through one top buffer
     - 485
     - 10
   * - ``mtr_*``, ``cfg_*``, ``rst_n``, ``scan_en``
     - north
     - registers of the top in the band
     - 350
     - 10
   * - ``scan_in*``, ``scan_out*``
     - north, west end
     - the slice's west scan pins, through 75 um of top wire
     - 550
     - 10

Derivation
----------

The band ports face a top register a short way off. Its clock-to-output and
a BUFx4 into 10 fF take about 92 ps at SS in OpenSTA, and the band wire and
the difference between the top's clock arrival and the partition's mean
arrival come on top. The monitor's band ports take 350 ps (42% of the
period), which leaves it 458 ps (833 - 350 - 25 ps of uncertainty) for its
own input or output logic, where every band port is registered next to its
pin.

The monitor's scan pins meet the slice's west scan pins (450 ps) through
about 75 um of top wire and two buffers, which took 76 ps at SS at the
slice's global route. With the band's 350 ps the slice missed
``scan_out[27]`` by 3.4 ps in slice_final_03. They take 450 + 76 ps, rounded
up to 550 ps, which leaves the monitor 258 ps.

The monitor's south ports meet the slice's probe and queue-depth pins
through the top's port buffers, and the inputs also through its hold
buffers. They first took the slice's 420 ps plus the port buffer and its
wire (43.3 ps at SS on ``prb_req_dest[0]`` in slice_final_13), 470 ps. On
slice_final_14 the inputs used 507.2 ps in context and the outputs
454.6 ps, so by the lane's rule they take 535 and 485 ps.

The lane's budgets come from flat timing with scripts/lane_budget.tcl,
which times the slice flat at SS in functional mode and the lane alone, for
each lane port group and each of the four placements. The external delay
that a placement uses is the budget plus the slack alone minus the slack in
context, on the same path: for each pin, the worst path in context and the
slack of that path alone. The first flat timing (slice_final_03, with
lane_final_02 and monitor_final_03) gave:

.. list-table::
   :header-rows: 1

   * - Group
     - Budget then (ps)
     - External, same path (ps)
     - Budget by the rule (ps)
   * - ``dsc_*`` in
     - 300
     - 399.3
     - 425
   * - ``path_*`` out
     - 300
     - 334.6
     - 360
   * - ``scan_in*``
     - 450
     - 548.0
     - 575
   * - ``scan_out*``
     - 450
     - 482.8
     - 510
   * - band in
     - 350
     - 435.3
     - 465
   * - band out
     - 350
     - 382.0
     - 415

The descriptor and scan groups use more than the slice's own budget in
context, because the top adds up to 81 ps of port and hold buffers before a
lane pin and the slice's port delays count from a top register's clock
arrival rather than the lane's mean. The band-input figure of that run was
built from two different paths, while ``cfg_req_data`` of every lane was
driven from one register of the monitor's link (synthesis had merged the
five links' request-data registers, which now keep their own two stages).
It stands as the budget, and the figure measured on the current layouts is
in the next section.

Budgets in context
------------------

Flat timing of slice_final_15 with lane_final_09 and monitor_final_13, the
layouts built against the budgets above, was measured with
scripts/lane_budget.tcl (the monitor with ``BUDGET_PARTITION=alb_monitor``).
Slack is setup at SS in functional mode, alone under the partition's own
constraints and in each placement. The external delay is the worst over all
pins and placements of the same-path figure. The reports are in
runs/lane_budget_context.rst and runs/monitor_budget_context.rst.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (ps)
     - Slack alone
     - u_lane0
     - u_lane1
     - u_lane2
     - u_lane3
     - External, same path
     - Covered
   * - ``dsc_*`` in (300 before)
     - 425
     - 180.4
     - 233.3
     - 232.3
     - 231.7
     - 230.2
     - 387.2 (``dsc_cand[9]``, u_lane3)
     - yes, 37.8 ps to spare
   * - ``path_*`` out (300 before)
     - 360
     - 248.6
     - 277.2
     - 278.5
     - 283.8
     - 286.1
     - 332.0 (``path_none``, u_lane0)
     - yes, 28.0 ps to spare
   * - ``scan_in*`` (450 before)
     - 575
     - 33.5
     - 89.5
     - 87.9
     - 92.5
     - 90.4
     - 537.7 (``scan_in[3]``, u_lane3)
     - yes, 37.3 ps to spare
   * - ``scan_out*`` (450 before)
     - 510
     - 81.4
     - 121.4
     - 122.6
     - 128.1
     - 130.4
     - 475.0 (``scan_out[4]``, u_lane0)
     - yes, 35.0 ps to spare
   * - band in (350 before)
     - 465
     - 35.1
     - 334.7
     - 367.8
     - 369.5
     - 218.3
     - 303.0 (``mtr_beat[0]``, u_lane3)
     - yes, 162.0 ps to spare
   * - band out (415 before)
     - 415
     - 225.7
     - 312.0
     - 363.2
     - 408.1
     - 423.2
     - 328.7 (``mtr_ready``, u_lane0)
     - yes, 86.3 ps to spare

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (ps)
     - Slack alone
     - u_monitor
     - External, same path
     - Covered
   * - south inputs (420, then 470 before)
     - 535
     - 46.9
     - 104.4
     - 505.9 (``prb_rsp_dest[1]``)
     - yes, 29.1 ps to spare
   * - south outputs (420, then 470 before)
     - 485
     - 50.7
     - 88.8
     - 453.3 (``prb_req_dest[2]``)
     - yes, 31.7 ps to spare

Every group's budget covers its context on the current layouts. By the rule
on these figures every group but one would keep its budget or take a looser
one: the same-path budgets come to 415, 365, 565, 505, 335 and 355 ps for the
lane and 535 and 485 ps for the monitor. The path outputs' figure (365 ps)
lies 5 ps above their budget (360 ps); they are covered with 28.0 ps to
spare, and the lane's constraints stay frozen after their one rebudget.

The monitor's south budgets were 470 ps on monitor_final_12, where the
south inputs used 507.2 ps in context: the top puts its hold buffers in front
of them as well as the port buffer. By the rule they took 535 ps (inputs) and
485 ps (outputs), and monitor_final_13 and slice_final_15 were built against
them.

In flat hold at FF every group passes in every placement (5.0 ps at the
least, on ``dsc_*`` in u_lane0). The context takes 11.0 ps (descriptor
inputs), 4.4 ps (scan inputs) and 34.2 ps (band outputs) more hold than the
lane's 0 ps minimum budgets allow for, which the lane's own hold slack covers
(16.0, 10.7 and 54.0 ps alone). The monitor's south groups take none: their
least minimum delays in context are +4.8 ps (inputs) and +1.1 ps (outputs).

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
