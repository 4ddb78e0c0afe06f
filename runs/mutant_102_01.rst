Monitor mutant 102 and the merged pending write
================================================

Monitor mutant 102 (103 in the current draw) holds ``!(stage_op &&
pending_match)`` at 1 in ``write_pending`` of bank 3. When the update in the
stage is for the pending word, the bank writes the pending word without the
update in that slot, keeps the merged word pending and writes it in the next
write slot. The memory and every read of the word end up the same, so the
bench saw nothing, and the record of the last survivors left it open. What it
breaks is the first rule of the specification's bank schedule, by which a
bank in cycles 1, 3 and 5 writes the pending word merged with the update in
the stage if that update is for the same word. The merged write takes the
slot that the update alone would take under the second rule, and the mutant
spends one slot more.

The check
---------

Run schedule now ends with a merge slot part after a fresh reset.
Destinations 4 and 20 are probed at ``probe_interval`` 16 with a miss limit
of 4, ``probe_timeout`` 3,200 and ``RTT_BOUND`` 400, and every reply comes
300 cycles after its request. Path 6 of destination 20 answers its first
probe and misses the second, and then no destination is enabled. One pass
later every other entry is stale-marked, so no sweep change is left but the
timeout of that path. The bench computes from
the path's reference time the visit of word 80 in bank 3 at which the death
is judged, with its stage in cycle 2 of a frame.

Bank 3 then gets the same burst twice, eight replies to path 7, the first
taken in cycle 6 so that it is read in cycle 1. One burst goes to word 16
(destination 4), which has no change at its visit, and the other to word 80,
whose death enters the stage in cycle 2, one cycle before the first reply.
Under the schedule the first reply leaves the bank in cycle 3 in both cases,
alone in one and merged with the death in the other, and every later reply
meets the same slots. The bench compares the cycles, counted from each
word's stage, in which the reply port took the eight replies, and fails if
they differ. It needs no model of ``prb_rsp_ready``, which the specification
does not give cycle by cycle. It also fails if the first reply is not taken
in cycle 6, and after 300 cycles it checks at the lanes that path 6 of
destination 20 is dead (the death was written at this visit, not a pass
later) and that path 6 of destination 4 is alive.

On the design both bursts are taken at the same cycles:

::

   merge slot: burst taken at cycles -4 -3 -2 -1 2 6 12 18 after the live word's stage, -4 -3 -2 -1 2 6 12 18 after the dying word's
   BENCH PASS

On the planted copy (``tests/fault_bench.sh m102
tests/faults/bank_pending_unmerged.patch +test=schedule``) the second write
of word 80 holds back the next update read, and the sixth reply and all after
it are taken later:

::

   m102 +test=schedule: BENCH FAIL schedule: 1 errors
   ERROR 41562: merge slot: bank 3 took the burst at cycles -4 -3 -2 -1 2 10 14 20 after the stage of a death, against -4 -3 -2 -1 2 6 12 18 after a word without change

The part adds about 5,000 cycles to run schedule, 0.2 s on this machine
(1.89 s before, 2.09 s after).

Runs
----

The bench was built with ``tests/fault_bench.sh`` on the working tree, whose
RTL is that of 39e6fa8. The unplanted copy passes all 15 runs of the slice's
list and its extra benches (the twelve, random at seeds 3 and 6, and wrap).
The register-bus bench does not use this bench and ran only inside the
mutants check below, which needs every run to pass with no mutant on. The
planted copies of the earlier survivors fail as before on their runs, and the
flip copy of mutant 19 still passes every run.

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs
     - Before
     - After
   * - design
     - all 15
     - PASS
     - PASS
   * - ``bank_pending_unmerged``
     - schedule
     - PASS
     - FAIL, 1 error
   * - ``bank_mark_shifted``
     - schedule
     - FAIL, 201 errors
     - FAIL, 201 errors
   * - ``bank_reserve_late``
     - schedule
     - FAIL, 4 errors
     - FAIL, 4 errors
   * - ``bank_replay_commit``
     - schedule
     - FAIL, 16 errors
     - FAIL, 16 errors
   * - ``bank_drop_unmarked``
     - schedule
     - FAIL, 6 errors
     - FAIL, 6 errors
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
     - FAIL
     - FAIL, 8 errors
   * - ``scrub_gap_late``
     - flowlet
     - FAIL, 4 errors
     - FAIL, 4 errors
   * - ``stream_next_beat_flip``
     - all 15
     - PASS
     - PASS

The bench check passes at every level (``signoff run signoff/LEVEL.toml
--only lock,design,bench -j 4``):

::

   alb_slice    PASS  bench        15 of 15 items passed, 44 s
   alb_monitor  PASS  bench        15 of 15 items passed, 44 s
   alb_lane     PASS  bench        15 of 15 items passed, 46 s

Mutation figures
----------------

We ran the monitor's mutants check alone on the new bench (``signoff run
signoff/alb_monitor.toml --only mutants -j 4``, default seed). The draw is
the one of the last record, and mutant 103 is now caught by run schedule:

::

   PASS  mutants      2 of 2 items passed, 252 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 19 (all): rtl/alb_monitor_stream.v:79: bit 0 of the value after 'if (rst) begin' inverted, ...
           note: survivor 26 (all): rtl/alb_monitor_bank.v:252: 'init_active || sweep_read' stuck at 1, ...
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 100 (control): rtl/alb_monitor_bank.v:252: g_bank[2].u_bank.any_write stuck at 1 ...
           note: survivor 107 (control): rtl/alb_monitor_bank.v:135: g_bank[1].u_bank.stream_now stuck at 1

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - monitor
     - all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - monitor
     - control
     - 17 of 20 (85.0%)
     - 18 of 20 (90.0%)

The four survivors left are the equivalent ones of the last record (19, 26,
100 and 107).

Not checked
-----------

* The check covers bank 3 and a word whose stage is in cycle 2. A merge in
  cycle 5, after a death judged in cycle 4, follows the same rule and is not
  run. Merges in the other banks are not compared either.
* It holds the rule through the reply port only. It would pass a bank that
  wrote the merge in a wrong slot and still freed its queue at the same
  cycles.
* The slice's mutants check was not run again. Its last draw no longer held
  this mutant.
* The gate-level runs of the bench were not made with the new part.
