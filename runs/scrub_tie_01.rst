Scrub outcomes tied to one GAP_TIMEOUT switch
=============================================

A write of ``GAP_TIMEOUT`` takes effect in one cycle, and every item that
reaches L3 from then on compares its ages against the new gap (Kaposvar-ALB
interface, Where requests meet). The bench knows that cycle only to within the
packet's window, from its last request beat to its response header. Until
now the model let every scrub in that window judge its row with either gap,
set by set. Outcomes that no single switch cycle gives passed: a row scrubbed
early with the new gap and a later row with the old one, or the two sets of
one row on different gaps.

Fix in the model
----------------

Each state of a flowlet set now carries the switch cycles (the first L3 cycle
with the new gap) that its outcomes allow, and each lane keeps the range that
all its sets allow. A scrub outcome that only the new gap gives, judged at L3
in cycle c, needs the switch at c or before. One that only the old gap gives
needs it after c. Decisions in the window are judged the same way, once with
each gap, since they are what shows a scrub's outcome. After every scrub and
decision the set keeps the states that the lane's range still allows and
narrows the range to them. A set left with no state fails the run, and the
message gives the range that the other sets need. The range ends one cycle
after the response, and it is settled on all 256 sets before the next write
opens its own. States that only differ in their ranges are merged only where
the ranges touch.

Test and planted fault
----------------------

The flowlet run now ends with a directed part. Each lane gets one flowlet of
path 11 in every one of its 256 sets, with GAP_TIMEOUT at 8 ticks. Fillers of
one flow keep the scrub out until the youngest flowlet is older than 8 ticks,
with an idle cycle every 100 descriptors. The lanes then go idle, so a scrub
enters L0 in every cycle, and GAP_TIMEOUT is raised to 2,000. Rows scrubbed
before the switch lose their flowlets and rows after it keep them. Last, each
flow comes back with candidates 2 and 11: a kept flowlet stays on 11, and a
scrubbed one moves to path 2, whose rate code is far below that of path 11,
which carried all the flowlets' bytes.

``tests/faults/scrub_gap_late.patch`` plants a fault for it. The scrub judges
the high set of each row against a copy of GAP_TIMEOUT registered one cycle
late, so only the row scrubbed at the switch mixes the gaps: its low set keeps
its flowlet and its high set loses it. ``tests/fault_bench.sh`` applies such a
patch to a copy of the sources in build/v2/faults and runs the bench there.
MODEL_FROM takes the model from a commit instead.

::

   tests/fault_bench.sh scrub_new tests/faults/scrub_gap_late.patch +test=flowlet
   MODEL_FROM=9726a3c tests/fault_bench.sh scrub_old tests/faults/scrub_gap_late.patch +test=flowlet

With the new model, each lane fails on the high set of row 100 (set 0xc9):

::

   ERROR 6368: lane 0 cycle 6368: descriptor tag 0xcd hash 0x2cd2c6c9 dest 2 cand 0x00000804
   captured at 6361: seen path 2, expected kept path 11 (hit way 0) [hit way 0, ways valid 1000
   in the first of 2 set states; path:rate code/metric 2:16/00  11:77/00 ] only with a
   GAP_TIMEOUT switch at L3 outside cycles 6144 to 6144, which the other sets need
   flowlet set states: 321 scrub splits, 276 states dropped by a later decision
   BENCH FAIL flowlet: 4 errors

Its low set had kept path 11, which pins the switch to cycle 6144, and the
high set's path 2 needs it later. The model of 9726a3c passes the same
design:

::

   flowlet set states: 321 scrub splits, 280 states dropped by a later decision
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - RTL
     - Model
     - Run flowlet
   * - 9726a3c with the planted fault
     - 9726a3c (either gap, set by set)
     - BENCH PASS
   * - 9726a3c with the planted fault
     - tied to one switch cycle
     - BENCH FAIL, 4 errors, one in each lane
   * - 9726a3c
     - tied to one switch cycle
     - BENCH PASS

The unplanted design passes the whole bench of every level with the new model
(``signoff run signoff/LEVEL.toml --only lock,design,bench``):

::

   alb_lane     PASS  bench        15 of 15 items passed, 66 s
   alb_monitor  PASS  bench        15 of 15 items passed, 63 s
   alb_slice    PASS  bench        15 of 15 items passed, 65 s

Not checked
-----------

* ``COUNT_SCRUBBED`` is still checked against the fewest and most entries
  that each scrub could have invalidated, not against one switch cycle.
* Each lane has its own range. A write to all lanes commits in the four lanes
  in one cycle, which the model does not use.
* A set scrubbed twice in one window keeps the hull of its ranges, so a switch
  between the two scrubs can pass where the decisions ruled it out.
* The tick phase after a ``LANE_CTRL`` write is still open by one tick on each
  item, untied.
