Kaposvar-ALB integration notes
==============================

The Kaposvar-ALB slice is a hard macro of the fabric switch, placed 16 times,
once for every four 800G ports. It contains four lane partitions
(``u_lane0`` to ``u_lane3``, one layout placed four times), the monitor
partition (``u_monitor``) and the top's own logic, all on one clock. These
notes give what the chip team needs to place, supply, clock, configure and
test it. Ports and registers are described in the Kaposvar-ALB interface, and
the function in the Kaposvar-ALB slice specification.

Layout figures come from the final layouts lane_final_09, monitor_final_13
and slice_final_15, built at head in the working checkout and signed off at
every level. These layouts are in no release yet, and release 1.1 (commit
6714baa) carries the figures of lane_final_08, monitor_final_11 and
slice_final_13. The outlines, pins, clock insertion delays and scan chains
were read from each level's final database, netlist and parasitics with
OpenROAD and OpenSTA sessions that only read them. Power and IR figures are
those of each level's sign-off.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Specification's goal (um2)
     - Run
   * - ``alb_lane``
     - 74.205 x 147.870
     - 10,972.7
     - 11,044 at most
     - lane_final_09
   * - ``alb_monitor``
     - 179.977 x 60.346
     - 10,860.9
     - 10,861 at most
     - monitor_final_13
   * - ``alb_slice``
     - 327.360 x 220.590
     - 72,212.3
     - 72,511 at most
     - slice_final_15

The die sizes are those of each level's final database. The lane is
smaller than in lane_final_05 (74.443 x 148.346 um), because its synthesis
gave fewer cells at the same starting utilization. The monitor keeps its
outline through a fixed die size in its configuration. With the sweep
marks it started at 61.0% utilization against the planned 56%
(monitor_final_07). Its synthesis now puts registers that share an enable
behind clock gates, and monitor_final_13 starts at 56.9%. The slice's die
follows from the partitions' sizes. Its core is four lane widths and
three 10 um channels wide, and as many whole rows tall as the lane, the
band, the monitor and the two strips of port buffers need, so it is smaller
than in slice_final_05 (328.312 x 220.860 um).

Every partition is placed in R0. Coordinates are in um from the slice's
lower-left corner.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left
     - Upper right
   * - ``u_lane0``
     - 0.288, 71.328
     - 74.493, 219.198
   * - ``u_lane1``
     - 84.480, 71.328
     - 158.685, 219.198
   * - ``u_lane2``
     - 168.672, 71.328
     - 242.877, 219.198
   * - ``u_lane3``
     - 252.864, 71.328
     - 327.069, 219.198
   * - ``u_monitor``
     - 73.728, 1.104
     - 253.705, 61.450

The lanes stand in a row along the north edge, 9.987 um apart. The monitor
is centred under them on the south edge. The 9.878 um band between the
monitor and the lanes holds the top's distribution registers, its
register-bus links and the clock trunk, and the areas west and east of the
monitor hold the configuration decoder and the rest of the top's logic. A
strip of four rows above the lanes and one of three rows under the monitor
hold the top's port buffers.

The slice was built and timed in R0 only. A mirrored copy would use the same
GDS and LEF, but its timing has not been checked, and a copy mirrored about
the x axis would put the descriptor pins on the south edge, away from the
ingress pipelines.

The slice's abstract (``alb_slice.lef``) blocks M1 to M9 over the whole die,
so chip signals and the chip's own mesh are routed around the slice. The top
routes signals on M1 to M7 and carries its power mesh on M8 and M9.

Pins
----

Signal pins are on three edges, none on the east edge. Positions are pin
centres in um along the edge, from the slice's west edge for the north and
south edges and from its south edge for the west edge. The LEF gives every
pin's shape.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um)
   * - north
     - ``dsc0_*``, ``path0_*``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - M5
     - 10.860 to 63.900
   * - north
     - the same for lane 1, bits 11 to 6
     - M5
     - 95.052 to 148.092
   * - north
     - the same for lane 2, bits 17 to 12
     - M5
     - 179.244 to 232.284
   * - north
     - the same for lane 3, bits 23 to 18
     - M5
     - 263.436 to 316.476
   * - south
     - ``prb_req_*``
     - M5
     - 93.372 to 144.108
   * - south
     - ``prb_rsp_*``, ``qd_*``
     - M5
     - 182.940 to 234.492
   * - west
     - ``cfg_in_*``, ``cfg_out_*``
     - M4
     - 2.172 to 51.996
   * - west
     - ``rst_n``, ``scan_en``
     - M4
     - 52.380 and 52.764
   * - west
     - ``scan_in[33:24]``, ``scan_out[33:24]``
     - M4
     - 53.148 to 60.252
   * - west
     - ``clk``
     - M4
     - 66.444, in the band

Each north and south pin stands right over the partition pin that its net
reaches (``flow/alb_slice/pins.tcl``), so the order of a lane's pins at the
slice is the lane's own, from west to east ``dsc_cand``, ``dsc_dest``,
``dsc_hash``, ``dsc_len``, ``dsc_tag``, ``dsc_valid``, ``path_id``,
``path_none``, ``path_tag``, ``path_valid``, then the scan inputs and
outputs. The ingress pipeline of lane n sits directly above these pins, and
the traffic manager across a channel under the south pins.

The partitions' own pins are all on M5. Positions are pin centres in um from
the partition's west edge.

.. list-table::
   :header-rows: 1

   * - Partition
     - Edge
     - Ports
     - Position (um)
   * - ``alb_lane``
     - north
     - ``dsc_*``, ``path_*``, ``scan_in*``, ``scan_out*``, between the two
       columns of flowlet banks
     - 10.572 to 63.612
   * - ``alb_lane``
     - south
     - ``mtr_*``, ``clk`` (63.948), ``rst_n``, ``scan_en``, ``cfg_*``, east
       of the metric table
     - 35.436 to 72.012
   * - ``alb_monitor``
     - north
     - ``scan_in*`` and ``scan_out*`` at the west end, then ``mtr_*``,
       ``clk`` (142.956), ``rst_n``, ``scan_en`` and ``cfg_*``
     - 2.796 to 177.180
   * - ``alb_monitor``
     - south
     - ``prb_req_*`` under the west pair of banks
     - 19.644 to 70.380
   * - ``alb_monitor``
     - south
     - ``prb_rsp_*`` and ``qd_*`` under the east pair of banks
     - 109.212 to 160.764

Clock
-----

``clk`` is the only clock, with a period of 833 ps in the functional mode
and 10 ns in scan shift, and 25 ps of setup and 8 ps of hold uncertainty in
both. Nothing in the slice is asynchronous. A trunk runs from the slice's pin
along the band to a central point, with branches of equal length to the
partitions' clock pins, and the top's tree balances each partition by its
pin's arrival plus the mean arrival over its registers.

The tables give the insertion delay from a ``clk`` pin to the flops' clock
pins in the functional mode, with the pin driven by a ``BUFx4_ASAP7_75t_R``
as every level's constraints drive it. Each flop's delay is the midpoint of
its early and late arrival, which is the delay without the 5% OCV derate and
the figure from which the port budgets count. SRAM clock pins and clock gates
are not counted. Each cell gives the mean, with the earliest and latest flop
in parentheses.

.. list-table:: From the slice's clock pin (slice_final_15)
   :header-rows: 1

   * - Flops
     - Count
     - SS, 0.63 V, 100 C (ps)
     - TT, 0.70 V, 25 C (ps)
     - FF, 0.77 V, 0 C (ps)
   * - Slice, every flop
     - 21,061
     - 523.3 (494.2 to 556.4)
     - 397.0 (370.5 to 422.6)
     - 324.5 (299.3 to 345.2)
   * - Slice, the top's own flops
     - 1,422
     - 528.0 (509.2 to 556.4)
     - 401.0 (385.7 to 422.6)
     - 327.7 (312.1 to 345.2)
   * - Slice, flops of ``u_lane0``
     - 3,757
     - 528.2 (515.8 to 541.2)
     - 401.7 (391.3 to 412.1)
     - 329.2 (319.2 to 338.1)
   * - Slice, flops of ``u_lane1``
     - 3,757
     - 526.9 (514.6 to 539.9)
     - 400.4 (390.0 to 410.8)
     - 328.0 (318.0 to 336.8)
   * - Slice, flops of ``u_lane2``
     - 3,757
     - 521.8 (509.5 to 534.9)
     - 396.7 (386.3 to 407.1)
     - 325.0 (314.9 to 333.8)
   * - Slice, flops of ``u_lane3``
     - 3,757
     - 519.7 (507.3 to 532.7)
     - 394.7 (384.3 to 405.1)
     - 323.0 (313.0 to 331.9)
   * - Slice, flops of ``u_monitor``
     - 4,611
     - 518.9 (494.2 to 531.6)
     - 391.1 (370.5 to 401.9)
     - 317.6 (299.3 to 327.6)

These come from ``scripts/clock_insertion.tcl`` in OpenSTA, one
corner a session, on the final netlists and parasitics of every level, each
partition's read once for each of its instances, as
``scripts/clock_tree_check.tcl`` loads them, and took each flop's arrival as
the sign-off command's SDC helper takes it. The slice's flow aims the
partitions 12 ps before the mean of the top's own flops, against a shift that
routing makes (runs/slice_recovery_01.rst). At SS the lanes' flops are
clocked from 0.2 ps after to 8.3 ps before that mean and the monitor's 9.1 ps
before it. The top's own flops spread over 47 ps, the latest at 556.4 ps.
With the 5% OCV derate the mean late arrival over every flop is 558.6 ps at
SS, 423.2 ps at TT and 345.5 ps at FF, which is what the project's own clock
check takes.

The port budgets count from the clock at a register of the top near the mean
of the top's own flops, which is 528.0 ps after the ``clk`` pin at SS. The
chip's tree should therefore reach a slice's ``clk`` pin that much ahead of
the chip registers that face that slice, so that both sides are clocked
together. The hand-off Liberty models carry the slice's own tree as
clock-tree arcs.

Each partition was measured the same way from its own ``clk`` pin on its own
final netlist and parasitics. These means equal the mean flop arrival that
the partition's views step writes beside its Liberty views
(``alb_lane_slow.clock`` and the others), on which the top's tree balances
the partition.

.. list-table:: From a partition's own clock pin
   :header-rows: 1

   * - Partition
     - Flops
     - SS, 0.63 V, 100 C (ps)
     - TT, 0.70 V, 25 C (ps)
     - FF, 0.77 V, 0 C (ps)
   * - ``alb_lane`` (lane_final_09)
     - 3,757
     - 268.8 (256.4 to 281.8)
     - 200.5 (190.1 to 210.9)
     - 161.2 (151.2 to 170.0)
   * - ``alb_monitor`` (monitor_final_13)
     - 4,611
     - 271.4 (246.6 to 284.1)
     - 202.0 (181.4 to 212.7)
     - 162.5 (144.2 to 172.5)

Port budgets
------------

The slice is timed with these external delays. Each budget is the time that
the chip may take outside the slice, counted from the clock edge at the
top's registers (their mean insertion delay), not from the ``clk`` pin.
Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs see the load shown.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Functional mode (ps)
     - Load (fF)
   * - ``dsc*``, ``path*``
     - north
     - 300
     - 4
   * - ``prb_*``, ``qd_*``
     - south
     - 420
     - 10
   * - ``cfg_*``, ``rst_n``, ``scan_*``
     - west (lane scan bits north)
     - 450
     - 10

In the shift mode every port has 4 ns of the 10 ns period. These budgets are
the specification's and are fixed. The partitions' own budgets, against which
lane_final_09 and monitor_final_13 were built, are in Kaposvar-ALB port
budgets (Lane and Monitor).

Every slice port except ``clk``, ``scan_en`` and the scan chains is
registered next to its pin, in the lane for descriptor and path ports, in the
monitor for probe and queue-depth ports and in the top for configuration and
reset.

Power
-----

The slice has one supply domain, ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Layer
     - Shape
   * - ``alb_slice``
     - ``VDD``, ``VSS``
     - M9
     - north-south straps 1.8 um wide over the whole height, each net every
       6 um and the two nets 3 um apart (54 ``VDD`` and 55 ``VSS``)
   * - ``alb_lane``, ``alb_monitor``
     - ``VDD``, ``VSS``
     - M6
     - east-west straps 0.288 um wide across the partition, each net every
       4.32 um, joined to the top's M7 straps

The partitions' M5 straps end on their north and south edges, and their
abstracts list those ends as pin shapes too. The top's mesh joins the
partitions' M6 pins through M7, and M8 and M9 carry it to the slice's pins.

The specification gives each partition 1.0% of the supply for static IR drop
and the top 2.0%, so that the slice stays within 3% per rail. The chip's own
drop from its bumps to the slice's M9 is outside this share. Sign-off takes
the SRAMs at the specification's 4 mW (single-port) and 5 mW (two-port)
each, 112 mW for the slice's 24 macros, and the logic's power from the
testbench's workload run at TT.

.. list-table::
   :header-rows: 1

   * - Level
     - Static IR drop, worst rail
     - Power (mW)
     - Run
   * - ``alb_lane``
     - 0.26%
     - 36.62
     - lane_final_09
   * - ``alb_monitor``
     - 0.30%
     - 24.54
     - monitor_final_13
   * - ``alb_slice``
     - 1.05% on ``VDD``
     - 175.04
     - slice_final_15

The slice's figure counts each lane at 36.62 mW and the monitor at
24.54 mW from their own sign-off, and the top's own logic takes the
remaining 4.02 mW.

The slice's IR figure rests on the bump array that the specification
assumes (Clock, power and test). The bumps lie on a 50 um grid, ``VDD`` and
``VSS`` in a checkerboard with ``VDD`` on the grid's origin, with 16 um round
pads, and the origin is half a pitch (25 um) in from the die's lower-left
corner. On the die of slice_final_15 that gives 35 pads that overlap the
slice, seven columns by five rows, 18 for ``VDD`` and 17 for ``VSS``. The
fifth row is centred 4.41 um beyond the north edge. Each pad feeds the M9
straps of its own net at points 2 um apart, wherever a strap's full width
lies under the pad, 192 points for each net (``scripts/power_sources.tcl``,
which writes ``signoff/alb_slice.sources.toml``).

The chip's bump map must replace this assumption. Each of the 16 copies sits
at its own offset to the bump grid, so its feed points, and its drop, will
differ. The script takes the pitch, the pad size and the grid's origin
(``BUMP_PITCH``, ``BUMP_PAD``, ``BUMP_ORIGIN_X`` and ``BUMP_ORIGIN_Y``), and
the slice's IR check should be run again for each distinct offset.

Reset and configuration
-----------------------

``rst_n`` is active low and synchronous, and it must be held low for at
least 16 cycles with ``clk`` running. It passes three register stages on its
way to every register of the slice, so every partition leaves reset in the
same cycle, three cycles after the pin rises, and is in reset for exactly as
many cycles as the pin was low. While in reset the lanes ignore descriptors
and send no path beats, the monitor holds ``prb_req_valid`` and
``prb_rsp_ready`` low and ignores queue depths, and the top holds
``cfg_in_ready`` and ``cfg_out_valid`` low. The SRAMs need no initialization
from outside, because reset clears the flags that qualify their contents and
the monitor writes its own banks after reset.

After reset, a slice is brought up in this order:

#. Raise ``rst_n``. Descriptors and configuration beats in the first three
   cycles are ignored, and ``cfg_in_ready`` is low in those cycles. The
   first descriptor that a lane takes is the one presented in the fourth
   cycle, and descriptors may flow from then on. Until the monitor's metrics
   arrive, the lanes treat every path as alive and idle.
#. The monitor spends 256 cycles initializing its banks. Its probe ports
   stay idle and it streams no metrics until bit 0 of ``MON_STATUS`` is
   set, but register accesses are served meanwhile.
#. Read ``SLICE_ID`` (target 12, address 0). It returns 0x414C4201.
#. Write ``LANE_CTRL`` and ``GAP_TIMEOUT`` to target 4, which writes all four
   lanes, before traffic starts. A ``LANE_CTRL`` write during traffic must
   keep TICK.
#. Write ``PROBE_CTRL``, ``RTT_BOUND`` and ``PROBE_TIMEOUT`` while no
   destination is enabled. The monitor's configuration rule is not applied
   then, so their order is free.
#. Write ``DEST_ENABLE_LO`` and ``DEST_ENABLE_HI``. Each write is checked
   against the configuration rule (specification, Configuration rule) with
   the number of destinations that it leaves enabled. A refused word is
   answered with status 2 and the register keeps its value.

Later changes must keep the rule at every step, so the timeout is raised
before more destinations are enabled or the interval is lengthened, and
lowered only after the round has shrunk.

By the rule, the reset values (interval 16, miss limit 4, round trip
2,048 cycles, timeout 100,000 cycles) accept any number of destinations from
2 to 64. With one destination the round is 512 cycles, and (4 - 1) x 512 =
1,536 is not above 2,048 + 512, so a write that enables a single destination
is refused. A lone destination needs a longer interval (32 or more), a higher
miss limit (7 or more) or a round-trip bound of 1,023 cycles or less.

The timeout sets how soon a dead path leaves the lanes' choices, which is
within the timeout plus 8 us of its last reply. At the reset value that is
83.3 us plus 8 us. For all 64 destinations at interval 16 the timeout can go
down to 35,329 cycles (above 32,768 + 2,048 + 512), and 40,000 cycles
(33.3 us) leaves some margin.

The neighbours must keep these rules, which the specification gives in full:

* The ingress pipeline of each lane leaves at least one cycle without a
  descriptor in every 126 cycles (specification, Descriptors and paths).
  Without them a lane cannot write its metric rows or scrub its table.
  Neither the descriptor nor the path port has backpressure, and the path
  beat of a descriptor presented in cycle c is on the pins in cycle c+8
  (specification, Pipeline).
* The traffic manager returns ``dest``, ``path`` and ``stamp`` of a probe
  unchanged, within ``RTT_BOUND`` cycles of the request's handshake and less
  than 2^16 cycles after the request was first presented (specification,
  Configuration rule). ``prb_req_ready`` may stay low for any time without
  killing a path, and ``prb_rsp_ready`` is low by the rule of the
  specification (Probes and replies). The stamp is taken when a request is
  first presented, so time with ``prb_req_ready`` low counts as latency.
* The traffic manager may send a queue depth on ``qd_*`` in any cycle
  outside reset, since the port is valid-only and always taken.

Scan
----

The slice has full scan in 34 chains, shifted at 100 MHz in the shift mode.
Each partition brings its own chains to slice pins. The lengths below were
traced from each level's final database, from the scan input through the
flops' scan inputs to the scan output, by the method of
``scripts/check_floorplan.tcl``. The chains were regrouped by clock leaf
after the clock tree, so their lengths differ from chain to chain.

.. list-table::
   :header-rows: 1

   * - Slice bits
     - Chains of
     - Pins
     - Flops per chain, lowest bit first
   * - 6n to 6n+5 (n = 0 to 3)
     - lane n
     - north, above lane n
     - 632, 630, 599, 675, 582, 639 (lane_final_09)
   * - 24 to 29
     - monitor
     - west
     - 784, 777, 757, 744, 800, 749 (monitor_final_13)
   * - 30 to 33
     - top
     - west
     - 385, 331, 359, 347 (slice_final_15)
   * - ``scan_en``
     - every chain
     - west
     -

The chains hold 21,061 flops, 3,757 in each lane, 4,611 in the monitor and
1,422 in the top. The longest chain, 800 flops on bit 28, is at the
specification's limit of 800. A chain shifts from each flop's inverted
output (QN) into the next flop's scan input through buffers only, and the
top adds only buffers between the slice's scan pins and the partitions', so
a chain with an odd number of flops returns its data inverted. These are
bits 6n+2, 6n+3 and 6n+5 of every lane, bits 24, 25 and 27 of the monitor
and bits 31 and 32 of the top. The hand-off netlist gives the order of every
chain.

``scan_en`` is buffered from its pin to every scan flop and to the test
enable of every clock gate, with no register on the way, so every gated
register is clocked while shifting. The functional mode holds it at 0 by case
analysis. The shift mode leaves it free, so that shift, capture and
``scan_en`` itself are timed at 10 ns. A chip-level shift mode that holds
``scan_en`` at 1 must check that the clocks still reach the registers behind
the clock gates.

Hand-off
--------

``make handoff`` writes the views of every level from its final routed
database into ``build/handoff/<level>/`` (``alb_lane``, ``alb_monitor`` and
``alb_slice``). Every tool session reads the database and writes its own
views only, and each view is read back once before the level's manifest is
written.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.gds``
     - The final GDS. The slice's holds the partitions' layouts.
   * - ``<level>.lef``
     - Abstract with signal and supply pins, and every layer that the level
       uses blocked over the die (M1 to M6 in a partition, M1 to M9 in the
       slice)
   * - ``<level>.v``
     - Netlist without fill, decap and tap cells
   * - ``<level>.pg.v``
     - Netlist with supply connections and every physical cell, for LVS
   * - ``<level>.spef``
     - Parasitics extracted from the final database with the kit's rules
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - The project's constraints in each mode, resolved to plain numbers in
       ps and fF. They source nothing and name no path outside themselves
   * - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - Timing model of each corner, with the scan arcs and the functional
       ones and the level's clock tree. The slice's is written over the
       partitions' netlists and parasitics, not over their models
   * - ``budgets.rst``
     - The budget table (Kaposvar-ALB port budgets), in the partitions'
       folders only
   * - ``manifest.txt``
     - Run (from ``HANDOFF_RUN``, else ``unnamed``), commit, digests of the
       database and GDS it was built from, and size and SHA-256 of every file
   * - ``work/``
     - Logs of every session and of the read-back

The read-back checks each GDS against its LEF and, at the slice, the
partitions' cells against their own GDS. It links the supply netlist to the
abstracts and requires every supply pin to be connected, times every level
in both modes at every corner from the handed-over netlist, parasitics and
constraints, and requires each Liberty model's clock-to-output arrivals to
lie within 2 ps of the netlist's.

The chip places the slice from ``alb_slice.lef``, times it with its Liberty
models or with its netlist and SPEF, and merges ``alb_slice.gds``. The
partitions' views, and the budget table, are handed over with it. Every lane
placement uses the same constraint set, the one with which lane_final_09 was
built and signed off.

The kit's SRAMs have no layout, so their GDS cells are empty (two in the
lane, one in the monitor). The Liberty models carry no power and no supply
pins, and one SPEF serves every timing corner, because the kit's extraction
rules hold one corner.

``make handoff`` has not yet run on the layouts above. It built and read back
every view of release 1.1's layouts in the clean clone of commit 6714baa
(runs/handoff_06.rst), and those of release 1.0 in its own clean checkout
(runs/handoff_03.rst).

Estimates and open items
------------------------

The kit's SRAMs have a typical view only, which serves every corner with a
10% derate. Figures that rest on it are estimates:

* setup and hold slack on every path into or out of an SRAM, in the
  partitions and in flat timing of the slice,
* every power and IR figure, since the SRAMs' power is the specification's
  assumption and not a view's.

The slice's IR figure is an estimate for a second reason, the assumed bump
array (Power).

The insertion delays and the models' port arcs pass through no SRAM. The
slice's ports are registered next to their pins, so no port arc of a model
touches an SRAM, and only the SRAMs' clock pin loads on their leaf buffers
come from the typical view.

Not done yet:

* the slice's IR check on the chip's bump map, for each offset of the 16
  copies to the bump grid,
* timing of a mirrored copy.

Two figures of the project's own clock check on slice_final_15 lie close to
their limits. The slice's clock slew is 53.1 ps at SS against 60 ps, and its
port registers lie up to 28.7 ps before the mean of all flops at SS, against
30 ps.
