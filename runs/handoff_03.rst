handoff_03: views of release 1.0 from a clean checkout
=====================================================

``make handoff`` ran in the clean checkout of commit cb0c954 right after its
``make signoff`` (runs/signoff_clean_02.rst), with an empty HOME, on the
final databases of lane_final_07, monitor_final_07 and slice_final_07. It
ran from 19:41:57 to 19:46:19 on four jobs of one thread each and ended with
status 0: every view of every level was written and read back as handoff_01
describes (KLayout on the GDS, OpenROAD on the LEF and the supply netlist,
OpenSTA on the netlist, SPEF and SDC of each mode at each corner, and each
Liberty model against its netlist's clock-to-output arrivals within 2 ps).
Eleven read-back steps of each level left their pass marks.

HANDOFF_RUN was not set, so each manifest named the run ``unnamed``. At
20:42 the three manifests were removed and ``make handoff
HANDOFF_RUN=signoff_clean_02`` ran again in the same checkout (status 0; it
wrote the manifests again and, for the slice, repeated the checks that
depend on the partitions' manifests). The new manifests differ from the
first ones only in their run line. Each names commit
cb0c9549efae41d1a6ceffeff379a0ac0df55e8b and the SHA-256 of its source
database and GDS:

::

   level        6_final.odb (sha256, first 16)   6_final.gds (sha256, first 16)
   alb_lane     47c6d627bb0426b8                 4ccd4ccb9b805fce
   alb_monitor  64871a4bf2d32594                 ed225e587b97805a
   alb_slice    3fb3d7dab28b86ee                 afdd0615b4c2f346

The slice's views:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - alb_slice.gds (both partitions merged)
     - 104,644,392
   * - alb_slice.lef
     - 117,882
   * - alb_slice.v / alb_slice.pg.v
     - 880,866 / 4,016,657
   * - alb_slice.spef
     - 9,936,101
   * - alb_slice_slow.lib / _typical.lib / _fast.lib
     - 477,379 / 476,864 / 476,673
   * - alb_slice_func.sdc / _shift.sdc
     - 328,349 / 329,025

Nothing that the target writes is committed. The limits that handoff_01
lists for the Liberty models (no derates, scalar setup and hold, no
power-pin groups) still hold.
