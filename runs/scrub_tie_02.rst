Scrub outcomes and COUNT_SCRUBBED tied across the four lanes
=============================================================

The last record (scrub_tie_01) tied the scrub outcomes of a ``GAP_TIMEOUT``
write to one switch cycle in each lane, but each lane kept its own range, and
``COUNT_SCRUBBED`` was still checked against the fewest and most entries that
each scrub could have invalidated. A lane that switched a cycle after the
others, or a counter that followed a switch other than the table's, passed.

The rule
--------

The specification (Kaposvar-ALB slice specification, Configuration) sends a
write to all lanes to the four lanes in the same cycle, over links that have
two register stages each way, and a lane commits the word when byte 3 is
written. The interface document (Kaposvar-ALB interface, Where requests meet)
applies the new value from the cycle after the commit, and the gap is read in
L3. A write of ``GAP_TIMEOUT`` to target 4 therefore reaches L3 in the same
cycle in all four lanes. No other offset between lanes is given, and a write
to one lane (targets 0 to 3) switches that lane alone.

``COUNT_SCRUBBED`` counts the entries invalidated by the scrub (Kaposvar-ALB
interface, Registers). These are the invalidations that the path beats
show, so the count must follow the same switch cycle.

The specification does not give the commit cycle relative to the packet's
beats, so the bench still knows the switch only to within the window from
the packet's last request beat to one cycle after its response header. What
changes is that one cycle in that window must explain every set of every lane
that the write reached, and the counts as well.

Fix in the model
----------------

* Lanes whose windows open in the same cycle share one switch range. Only a
  write to target 4 does this, because the decoder handles one packet at a
  time.
* A scrub of a set whose count of invalidated entries depends on the switch
  cycle is logged with its outcomes and their ranges. The low and high counts
  that the register read is checked against are corrected to what one cycle
  of the shared range allows. At the next ``GAP_TIMEOUT`` write the
  correction is kept with the range settled by then.

Run flowlet's directed part now starts from a fresh reset, so no earlier write
leaves the count open, and ends with a read of ``COUNT_SCRUBBED`` in each
lane. Nothing is idle under the new gap then, so the counts hold still while
they are read.

Planted faults
--------------

``tests/faults/scrub_lane_late.patch`` makes lane 2 compare every age, of
descriptors and of the scrub, against a copy of ``GAP_TIMEOUT`` registered
one cycle late. Within lane 2 the outcomes agree with one switch cycle, one
cycle after the other lanes. ``tests/faults/scrub_count_late.patch`` counts
the entries that each lane's scrub invalidates against such a late copy,
while the scrub itself uses the gap in force, so only the row scrubbed at
the switch is counted with the old gap.

::

   tests/fault_bench.sh scrub02_lane_new tests/faults/scrub_lane_late.patch +test=flowlet
   MODEL_FROM=HEAD tests/fault_bench.sh scrub02_lane_old tests/faults/scrub_lane_late.patch +test=flowlet
   tests/fault_bench.sh scrub02_count_new tests/faults/scrub_count_late.patch +test=flowlet
   MODEL_FROM=HEAD tests/fault_bench.sh scrub02_count_old tests/faults/scrub_count_late.patch +test=flowlet

The committed model passes both:

::

   scrub02_lane_old +test=flowlet: BENCH PASS
   scrub02_count_old +test=flowlet: BENCH PASS

With the new model the lane copy fails in lane 2 on row 84, which lanes 0, 1
and 3 scrubbed with the new gap at L3 in cycle 6168, and then on lane 2's
count. The count copy fails in every lane, by the two entries of that row:

::

   ERROR 6358: lane 2 cycle 6358: descriptor tag 0xac hash 0x9782c6a8 dest 2 cand 0x00000804
   captured at 6351: seen path 2, expected kept path 11 (hit way 0) [...] only with a
   GAP_TIMEOUT switch at L3 outside cycles 6168 to 6168, which the other sets of the write need
   ERROR 6582: read target 2 address 5: 64, expected 14 to 62
   BENCH FAIL flowlet: 2 errors

   ERROR 6494: read target 0 address 5: 64, expected 62 to 62
   ERROR 6538: read target 1 address 5: 64, expected 62 to 62
   ERROR 6582: read target 2 address 5: 64, expected 62 to 62
   ERROR 6626: read target 3 address 5: 64, expected 62 to 62
   BENCH FAIL flowlet: 4 errors

Both columns of the table use the new bench, and the committed model is the
one of scrub_tie_01.

.. list-table::
   :header-rows: 1

   * - RTL copy
     - Committed model
     - Tied across lanes and count
   * - ``scrub_lane_late``
     - BENCH PASS
     - BENCH FAIL, 2 errors, lane 2
   * - ``scrub_count_late``
     - BENCH PASS
     - BENCH FAIL, 4 errors, one count in each lane
   * - ``scrub_gap_late``
     - BENCH FAIL, 4 errors, one in each lane
     - BENCH FAIL, 8 errors
   * - design
     - BENCH PASS
     - BENCH PASS

``scrub_gap_late`` now fails on the high set of row 84 in lane 0, as before,
and on the count of every lane. The failure in lane 0 opens the shared range
again, so lanes 1 to 3 pass that row's decisions and fail at its next scrub
instead (cycle 6556), which makes eight errors in place of four.

Runs that pass
--------------

The design passes all 15 runs of the slice's bench check with the new model
and bench (the twelve of the list, random at seeds 3 and 6, and wrap), built
with ``tests/fault_bench.sh scrub02_design_all - +test=...``. Run flowlet takes
0.37 s against 0.31 s before. The bench check passes at every level
(``signoff run signoff/LEVEL.toml --only lock,design,bench -j 4 --out
build/signoff/LEVEL.scrub_bench``):

::

   alb_slice    PASS  bench        15 of 15 items passed, 46 s
   alb_monitor  PASS  bench        15 of 15 items passed, 44 s
   alb_lane     PASS  bench        15 of 15 items passed, 44 s

The slice's mutants check on the new bench (``signoff run
signoff/alb_slice.toml --only mutants -j 4``, default seed) gives the figures
of the run record mutants_survivors_01, with slice mutant 2 the one survivor:

::

   PASS  mutants      2 of 2 items passed, 476 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

The earlier planted copies were run again on their runs with the new model
and bench. The figures before are those of the run record mutant_102_01.

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - Before
     - After
   * - ``bank_drop_unmarked``
     - schedule
     - FAIL, 6 errors
     - FAIL, 6 errors
   * - ``bank_mark_shifted``
     - schedule
     - FAIL, 201 errors
     - FAIL, 201 errors
   * - ``bank_pending_unmerged``
     - schedule
     - FAIL, 1 error
     - FAIL, 1 error
   * - ``bank_replay_commit``
     - schedule
     - FAIL, 16 errors
     - FAIL, 16 errors
   * - ``bank_reserve_late``
     - schedule
     - FAIL, 4 errors
     - FAIL, 4 errors
   * - ``opqueue_issue_slot6``
     - schedule
     - FAIL, 201 errors
     - FAIL, 201 errors
   * - ``opqueue_reply_slot7``
     - schedule
     - FAIL, 201 errors
     - FAIL, 201 errors
   * - ``rates_decay_term``
     - config
     - FAIL, 16 errors
     - FAIL, 16 errors
   * - ``stream_beat_reset_one``
     - reset
     - FAIL, 8 errors
     - FAIL, 8 errors
   * - ``stream_next_beat_flip``
     - all 15
     - PASS
     - PASS

Not checked
-----------

* The count is checked against the range that the path beats leave, and does
  not narrow it. Where that range is wider than one cycle, the low and the
  high count can come from different cycles.
* Writes to single lanes are not tied to each other, since they are separate
  packets.
* After a failure the shared range opens for every lane, so later checks of
  the same write are looser (lane 2's count above).
* A set scrubbed twice in one window still keeps the hull of its ranges.
* No run reads the count after a second ``GAP_TIMEOUT`` write, where the
  first write's correction is kept with its settled range, because the
  directed part starts from a fresh reset.
* While the tick phase is open after a ``LANE_CTRL`` write, ``COUNT_SCRUBBED``
  is only checked not to fall, as before.
* The gate-level runs were not made with the new model and bench, and the
  mutants checks of the lane and the monitor were not run again.
