handoff_01: views of every level from the final databases
=========================================================

What was run
------------

``make handoff HANDOFF_RUN=handoff_01`` at commit 4e659ea, on four jobs of
one thread each, while other engineers' runs kept the machine at a load
average of about 19. It took 6 min 7 s. The partitions were done after
3 min, and the slice's flat timing models and their netlist arrivals took
most of the rest. Earlier passes of the same target took 4 min 31 s before
the arrivals check existed and 6 min 4 s after.

The sources were the final databases that the flow left in build/flow. Their
final summaries are those committed with lane_final_05, monitor_final_05 and
slice_final_05, and the last sign-off reports of the three levels (SIGNOFF
PASS) list the same SHA-256 for these databases and GDS files as the
manifests. RTL commits made since those runs are not in the views.

A second ``make handoff`` with nothing changed printed ``inputs unchanged``
for each level and took 0.15 s. Touching the hand-off scripts changed nothing
either, because the levels are rebuilt on the SHA-256 of their databases,
constraints and scripts and not on dates.

How the views are made
----------------------

- LEF, both netlists and SPEF come from one OpenROAD session on the level's
  6_final.odb. The plain netlist leaves out fill, decap and tap cells and is
  byte for byte the flow's 6_final.v. The supply netlist keeps every cell.
- The SPEF is extracted with the platform's rules, which hold one extraction
  corner. Sign-off also uses that one SPEF at SS, TT and FF. The lane's and
  the monitor's differ from the flow's 6_final.spef only in the date and in
  the cell names of the VT swap, which ran after the flow had extracted.
- Each SDC is written by write_sdc after the project SDC is read with
  SIGNOFF_MODE set, over the database and its SPEF with all three corners
  loaded. ``set_units -time ps -capacitance fF`` is added after
  ``current_design``. The file must contain no ``source``, no variable and no
  path into the kit, the tools or the repository, and every port but the
  clock must have a -max and a -min delay.
- Each Liberty model is written in an OpenSTA session of its own for each
  corner, from the netlists and SPEFs, under the resolved shift SDC without
  the clock port's driving cell. The slice's model is written flat, with the
  four lanes and the monitor read as netlists and their SPEFs read once for
  each instance, as scripts/flat_timing.tcl loads the levels.

Files
-----

.. list-table:: Sizes in bytes
   :header-rows: 1

   * - View
     - alb_lane
     - alb_monitor
     - alb_slice
   * - GDS
     - 42,901,986
     - 39,709,940
     - 102,063,484
   * - LEF
     - 44,924
     - 44,729
     - 117,884
   * - Netlist
     - 3,536,333
     - 3,198,116
     - 941,406
   * - Supply netlist
     - 6,917,044
     - 6,495,056
     - 4,129,914
   * - SPEF
     - 47,570,657
     - 42,298,536
     - 9,938,278
   * - Liberty, slow
     - 137,320
     - 172,685
     - 477,559
   * - Liberty, typical
     - 137,167
     - 172,367
     - 477,035
   * - Liberty, fast
     - 136,953
     - 172,228
     - 476,840
   * - SDC, func
     - 96,378
     - 82,587
     - 318,325
   * - SDC, shift
     - 96,553
     - 82,734
     - 319,001
   * - Budget table
     - 5,791
     - 5,791
     -
   * - Manifest
     - 1,528
     - 1,573
     - 1,451

Read-back
---------

Every view was read back once, and the manifest is written only when each
file of the folder has been named by a check as read. The slice is timed as
its netlist over the partitions' hand-off models, with its own SPEF.

.. list-table::
   :header-rows: 1

   * - Check
     - alb_lane
     - alb_monitor
     - alb_slice
   * - LEF in OpenROAD: size (um), signal pins matching the netlist
     - 74.443 x 148.346, 216
     - 179.977 x 60.346, 188
     - 328.312 x 220.860, 717
   * - Supply netlist linked to the abstracts, every supply pin on VDD or VSS
     - 68,197 instances
     - 65,586 instances
     - 53,211 instances
   * - GDS in KLayout: cells, empty SRAM cells
     - 216, 2
     - 209, 1
     - 257, 3
   * - Drivers without parasitics, all without a load
     - 396 (384 tree load cells, 12 unread ``dsc_hash`` bits)
     - 333
     - 139 (132 tree load cells, 7 unread ``cfg_in_data`` bits)
   * - func setup and hold (ps), SS
     - 19.5, 20.5
     - 9.9, 23.2
     - 27.7, 28.5
   * - func setup and hold (ps), TT
     - 158.4, 16.4
     - 97.0, 19.8
     - 134.5, 14.5
   * - func setup and hold (ps), FF
     - 231.2, 9.5
     - 133.9, 11.2
     - 184.4, 5.1
   * - shift setup and hold (ps), SS
     - 5512.4, 20.5
     - 5533.3, 23.2
     - 3324.5, 28.5
   * - Model arcs: setup, hold, clock-to-output
     - 171, 171, 32
     - 69, 69, 118
     - 471, 471, 178
   * - Pins without an arc
     - 12 (unread ``dsc_hash``)
     - 0
     - 67 (unread inputs, constant outputs)
   * - Model against netlist, worst clock-to-output difference (ps)
     - -0.3
     - -1.0
     - -0.6

The slice's GDS holds ``alb_lane`` and ``alb_monitor`` with the same shapes
(311,389 and 283,548) and instances as the partitions' own GDS. Its extent
equals the LEF's size at every level. The lane's 19.5 ps and the monitor's
9.9 ps of functional setup at SS are the sign-off figures of lane_final_05
and monitor_final_05. The slice's hold at FF reads 5.1 ps against sign-off's
6.2 ps, because the hand-off SDC counts the port budgets from one register
chosen over all three corners, where sign-off chooses one for each corner.

Clock-to-output of the flow's views
-----------------------------------

The first hand-off models differed from the flow's own views
(flow/lib/views.tcl) only in their clock-to-output arcs, and those in the
views were higher. At the same load of 1.44 fF on every output and without
derates, OpenSTA gave these differences from the netlist with its SPEF:

.. list-table:: Model minus netlist, clock-to-output (ps)
   :header-rows: 1

   * - Level and corner
     - Hand-off model
     - Flow's view
   * - alb_lane, SS
     - -0.3 to -0.1
     - +9.8 to +28.4
   * - alb_lane, FF
     - -0.3 to -0.1
     - +5.2 to +13.6
   * - alb_monitor, SS
     - -1.0 to -0.1
     - +5.3 to +29.9
   * - alb_monitor, FF
     - -0.9 to -0.1
     - +3.9 to +16.3

A timing query before write_timing_model causes it. The project SDC asks for
the clock arrivals while it is read, to set the port budgets, and the model
is then written with those arcs raised. Reading the resolved SDC, which asks
for nothing, and timing the monitor's outputs once before
write_timing_model reproduced the view's 198.6 ps for ``mtr_dest[1]`` at FF,
against 181.4 ps without the query. The hand-off therefore never times a
design before writing its model, and each model's clock-to-output arrivals
must lie within 2 ps of the netlist's. The monitor's fast view from the flow,
with its ``VDD`` and ``VSS`` input pins taken out (the pin check rejects them
first), fails that check:

::

   Error: model_check.tcl, 110 clock-to-output through the model differs from the netlist's by up to 16.3 ps

The slice was built and signed off on those views, so its hold on paths that
a partition launches may read up to 16 ps better at FF than it is. Flat
timing reads the netlists and did not see this. The views' writer belongs to
the flow and was left as it is.

Damaged views
-------------

``make handoff-selftest`` runs scripts/handoff/damaged_views.sh on the small
case in tests/cases/handoff in 16 s without a layout. Given a hand-off folder
the script also damages the parasitics, the constraints and the GDS. On
build/handoff/alb_lane, each check passed on the intact views and rejected
every damaged copy (1 min 42 s):

::

   damaged truncated_liberty: rejected: Error: model_check.tcl, 7 liberty: Error: 164 .../alb_lane_slow.lib line 2645, syntax error
   damaged misspelt_liberty: rejected: Warning 1244: .../alb_lane_slow.lib line 149, unknown timing_type setup_risen.
   damaged shifted_arc: rejected: Error: model_check.tcl, 110 clock-to-output through the model differs from the netlist's by up to 4.9 ps
   damaged abstract_layer: rejected: [WARNING ODB-0176] error: undefined layer (M50) referenced
   damaged abstract_ground: rejected: Error: lef_check.tcl, 74 alb_lane needs one GROUND pin, has none
   damaged missing_pin: rejected: Error: lef_check.tcl, 101 port cfg_req_data[0] of .../alb_lane.v has no pin in .../alb_lane.lef
   damaged unconnected_supply: rejected: Error: lef_check.tcl, 38 FILLER_0_1010/VSS is not connected in .../alb_lane.pg.v
   damaged truncated_abstract: rejected: Problem can be syntax error on the lef file or an invalid parameter name.
   damaged renamed_net: rejected: Warning 1650: .../alb_lane.spef line 99087, net _00000__moved not found.
   damaged dropped_net: rejected: Error: timing_check.tcl, 61 driver rst$_DFF_P_/QN has loads but no parasitics
   damaged abstract_size: rejected: layout check: FAIL alb_lane spans (0,0;74.443,148.346) in .../alb_lane.gds, the abstract 10.0 x 148.346 um
   damaged sourced_constraints: rejected: Error: timing_check.tcl, 71 .../alb_lane_func.sdc line 672 matches '\msource\M': source /opt/signoff/sdc.tcl
   damaged clockless_constraints: rejected: Warning 351: alb_lane_func.sdc line 11, clock 'clk' not found.
   damaged missing_delay: rejected: Error: timing_check.tcl, 73 1 port delays missing from .../alb_lane_func.sdc, the first: cfg_rsp_data[0] (output, max)
   damaged truncated_layout: rejected: layout check: FAIL .../alb_lane.gds cannot be read: Unexpected end-of-file (position=999986, record number=78895, cell=XNOR2x2_ASAP7_75t_L) ...
   damaged views: PASS

The slice's folder gave the same result. Two layout faults were tried by hand
on copies of the lane's GDS, one with a shape removed from the lane's top
cell and one with an empty cell added:

::

   layout check: FAIL alb_lane in build/handoff/alb_slice/alb_slice.gds differs from build/h3/merge/alb_lane_less.gds: 311389 shapes and 428962 instances against 311388 and 428962
   layout check: FAIL 1 empty cells in build/h3/merge/alb_lane_empty.gds, such as spare_fill

The first full pass stopped at the manifest, because the supply netlist,
SPEF and SDCs of the monitor had not yet been named as read by any check:

::

   manifest: alb_monitor/alb_monitor.pg.v was not read back
   manifest: alb_monitor/alb_monitor.spef was not read back

Not covered
-----------

- The SRAMs have no layout in the kit. Their GDS cells are empty, and they
  have a typical timing view only, so every timing figure that rests on them
  is an estimate.
- The Liberty models carry no derate, no pg_pin groups, no power and scalar
  setup and hold values. Only their clock-to-output arcs are compared with
  the netlist. Their setup and hold arcs are not.
- The platform has one extraction corner, so one SPEF serves every timing
  corner.
- The layout check compares the partitions' top cells in the slice's GDS by
  shape and instance counts, not by geometry. No DRC or LVS ran on the
  hand-off files themselves. The GDS are byte copies of the ones that passed
  both in sign-off.
- The kit's Liberty and LEF are not part of a level's digest, so a change of
  the installed kit does not rebuild the views.
- The constraints are read from the working tree, and the manifest lists any
  uncommitted change to them.
