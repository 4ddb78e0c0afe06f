handoff_04: views of the clean rebuild of 6df7942
=================================================

``make handoff`` ran in the clean checkout of commit 6df7942 right after its
``make signoff`` (runs/signoff_clean_03.rst), with an empty HOME, on the
final databases of lane_final_07, monitor_final_07 and slice_final_08. It
ran from 02:53:20 to 02:58:15 on four jobs of one thread each and ended with
status 0: every view of every level was written and read back as handoff_01
describes, and each level left eleven pass marks.

As in handoff_03, HANDOFF_RUN was not set in that run, so the three
manifests were removed and ``make handoff HANDOFF_RUN=signoff_clean_03`` ran
again in the same checkout (02:59:16 to 03:02:03, status 0). It wrote the
manifests again and, for the slice, repeated the steps that depend on the
partitions' manifests. Each manifest names commit
6df79429087fffa21c7c0cf699077e26d984b51e and the SHA-256 of its source
database and GDS:

::

   level        6_final.odb (sha256, first 16)   6_final.gds (sha256, first 16)
   alb_lane     8b2a9d34bcdac200                 b10daa9b14306844
   alb_monitor  92f779d07dc71cf9                 d238d2e8d1696712
   alb_slice    f868c5820e129d0f                 bbf4f06ea4352511

The lane's and the monitor's database and GDS digests differ from those of
handoff_03 although their final netlists and DEFs are byte for byte the same,
since both files carry the build's own paths and dates.

The slice's views:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - alb_slice.gds (both partitions merged)
     - 104,954,548
   * - alb_slice.lef
     - 117,882
   * - alb_slice.v / alb_slice.pg.v
     - 918,683 / 4,070,645
   * - alb_slice.spef
     - 10,268,287
   * - alb_slice_slow.lib / _typical.lib / _fast.lib
     - 477,385 / 476,864 / 476,675
   * - alb_slice_func.sdc / _shift.sdc
     - 321,189 / 321,865

Nothing that the target writes is committed. The limits that handoff_01
lists for the Liberty models (no derates, scalar setup and hold, no
power-pin groups) still hold. The slice's ``signoff run --release`` passed on
this layout (runs/signoff_clean_03.rst).
