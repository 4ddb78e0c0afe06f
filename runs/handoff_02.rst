handoff_02: views of the rebuilt layouts
========================================

``make handoff`` was run at commit d0af4cc on the final databases of
lane_final_06, monitor_final_06 and slice_final_06, on four jobs of one
thread each, while the continuous-integration run of the same commit shared
the machine. It started at 15:10 and wrote the slice's manifest at 15:14, and
it ended with status 0: every view of every level was written and read back
as handoff_01 describes (KLayout on the GDS, OpenROAD on the LEF and the
supply netlist, OpenSTA on the netlist, SPEF and SDC of each mode at each
corner, and each Liberty model against its netlist's clock-to-output
arrivals within 2 ps).

The manifests name the commit and the SHA-256 of each source database and
GDS, and those are the databases that the sign-off runs of the three levels
read. The slice's views:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - alb_slice.gds (both partitions merged)
     - 104,595,946
   * - alb_slice.lef
     - 117,882
   * - alb_slice.v / alb_slice.pg.v
     - 888,833 / 4,045,127
   * - alb_slice.spef
     - 9,935,983
   * - alb_slice_slow.lib / _typical.lib / _fast.lib
     - 477,380 / 476,865 / 476,671
   * - alb_slice_func.sdc / _shift.sdc
     - 322,621 / 323,297

Nothing that the target writes is committed. The hand-off has not been run
from a clean checkout, and the limits that handoff_01 lists for the Liberty
models (no derates, scalar setup and hold, no power-pin groups) still hold.
