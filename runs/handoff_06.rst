handoff_06: views of release 1.1 (6714baa)
==========================================

``make handoff`` ran with ``HANDOFF_RUN=signoff_clean_05`` in the clean clone
of runs/signoff_clean_05.rst, at commit 6714baa, right after its
``make signoff`` and with an empty HOME, on the final databases of
lane_final_08, monitor_final_11 and slice_final_13. It ran from 09:47:26 to
09:52:57 (5 min 31 s) on four jobs of one thread each and ended with status
0: every view of every level was written and read back as handoff_01
describes, and each level left eleven pass marks. Each manifest names
commit 6714baa3d63a921b8ec060078dad18c536e0b19e and the SHA-256 of its
source database and GDS:

::

   level        6_final.odb (sha256, first 16)   6_final.gds (sha256, first 16)
   alb_lane     a1a148c19686f227                 ce19fcd54cc41af2
   alb_monitor  dffe320827c5984e                 dc8969472440b03c
   alb_slice    9e8bb6722eccc080                 647815f946599a6b

The slice's views:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - alb_slice.gds (both partitions merged)
     - 98,264,006
   * - alb_slice.lef
     - 117,882
   * - alb_slice.v / alb_slice.pg.v
     - 828,912 / 3,897,145
   * - alb_slice.spef
     - 9,584,601
   * - alb_slice_slow.lib / _typical.lib / _fast.lib
     - 478,997 / 478,624 / 478,281
   * - alb_slice_func.sdc / _shift.sdc
     - 315,461 / 316,137

Nothing that the target writes is committed. The limits that handoff_01
lists for the Liberty models (no derates, scalar setup and hold, no
power-pin groups) still hold.
