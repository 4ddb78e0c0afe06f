handoff_05: views of the clean rebuild of 3ccd632
=================================================

``make handoff HANDOFF_RUN=signoff_clean_04`` ran in the clean checkout of
commit 3ccd632 right after its ``make signoff`` (runs/signoff_clean_04.rst),
with an empty HOME, on the final databases of lane_final_07, monitor_final_08
and slice_final_09. It ran for 5 min 23 s on four jobs of one thread each and
ended with status 0: every view of every level was written and read back as
handoff_01 describes, and each level left eleven pass marks. Each manifest
names commit 3ccd632b7ac7f3da46b0982198ca4456da88b42e and the SHA-256 of its
source database and GDS:

::

   level        6_final.odb (sha256, first 16)   6_final.gds (sha256, first 16)
   alb_lane     fc30765754cebf3a                 d16391ee9f514599
   alb_monitor  b5409af09901b16b                 50ac6185d26e230f
   alb_slice    c816ddbadd5b60d3                 9b090afc6d25700d

The slice's views:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - alb_slice.gds (both partitions merged)
     - 99,683,718
   * - alb_slice.lef
     - 117,882
   * - alb_slice.v / alb_slice.pg.v
     - 911,401 / 4,059,204
   * - alb_slice.spef
     - 10,178,011
   * - alb_slice_slow.lib / _typical.lib / _fast.lib
     - 477,386 / 476,861 / 476,671
   * - alb_slice_func.sdc / _shift.sdc
     - 319,757 / 320,433

Nothing that the target writes is committed. The limits that handoff_01
lists for the Liberty models (no derates, scalar setup and hold, no
power-pin groups) still hold.
