Survivors of the monitor and slice mutant draws
================================================

The mutants check of the monitor left eight survivors of its draw and that of
the slice five (``signoff run ... --only mutants``, default seed, on the RTL
before 39e6fa8). Each one was planted by hand in a copy of the sources, with a
patch in tests/faults, and the bench was run on the copy with
``tests/fault_bench.sh NAME PATCH +test=RUN``. A mutant that sits in one
instance only (bank 3, lane 2) is planted there alone: the patch finds the
instance by its name. The unplanted copy passes the 15 runs of the slice
bench that the slice's bench check makes, and the bench check passes at
every level (last section).

Six survivors are killed by new checks in two runs (config and schedule).
Five are equivalent at the slice's ports. Monitor mutant 19 is proved so with
SymbiYosys, monitor mutants 26, 99 and 107 are proved for the bank with the
rest argued, and slice mutant 2 is argued. Mutants 18 and 28 were in the
single retry address that 39e6fa8 replaced with a mark per word, so their
lines no longer exist, and a fault of the same kind in the marks was planted
for each. Mutant 102 is left open.

.. list-table::
   :header-rows: 1
   :widths: 8 30 24 22

   * - Survivor
     - Change (line as drawn)
     - Answer
     - Bench on the planted copy
   * - monitor 18
     - alb_monitor_bank.v:325, bit 4 of ``retry_addr`` stuck at 1 in its
       reset mux, bank 1
     - line gone since 39e6fa8. In its place a mark enters the ring one place
       late (``bank_mark_shifted``)
     - schedule: FAIL, 201 errors
   * - monitor 19
     - alb_monitor_stream.v:79, bit 0 of every next value of ``next_beat``
       inverted
     - equivalent, proved (``tests/stream_equiv``)
     - all runs PASS (``stream_next_beat_flip``)
   * - monitor 26
     - alb_monitor_bank.v:242, ``init_active || sweep_read`` stuck at 1 in
       ``bank_enable``, bank 1
     - equivalent (SRAM enable), proved for the bank
       (``tests/bank_enable_equiv``)
     - not run
   * - monitor 28
     - alb_monitor_bank.v:329, ``retry_ahead[3]`` stuck at 1 in the reserve
       window, bank 0
     - line gone since 39e6fa8. In its place the update read is skipped one
       cycle late (``bank_reserve_late``)
     - schedule: FAIL, 4 errors
   * - monitor 92
     - alb_monitor_opqueue.v:37, ``issue_at == index`` stuck at 0 for slot 6,
       bank 3
     - run schedule: queue storm
     - schedule: FAIL, 201 errors
   * - monitor 99
     - alb_monitor_bank.v:242, ``any_write`` stuck at 1 in ``bank_enable``,
       bank 2
     - equivalent (SRAM enable), proved for the bank
     - not run
   * - monitor 102
     - alb_monitor_bank.v:120 (now 131), ``!(stage_op && pending_match)``
       stuck at 1 in ``write_pending``, bank 3
     - open: costs a write slot, no promise broken
     - schedule: PASS (``bank_pending_unmerged``)
   * - monitor 107
     - alb_monitor_bank.v:124 (now 135), ``stream_now`` stuck at 1, bank 1
     - equivalent (SRAM enable), proved for the bank
     - not run
   * - slice 0
     - alb_lane_rates.v:95, ``select[7]`` stuck at 0 against ``rate[9]``,
       path 12 of lane 2
     - run config: decay at every shift
     - config: FAIL, 16 errors, all in lane 2
   * - slice 2
     - alb_top_decoder.v:151, ``read_word_slot[0]`` stuck at 1 in the load
       of word 7
     - equivalent (word 7 is loaded again before use), argued
     - not run
   * - slice 7
     - alb_monitor_opqueue.v:35, ``base == 7`` becomes ``base == 6`` for
       slot 7, bank 3
     - run schedule: queue storm
     - schedule: FAIL, 201 errors
   * - slice 105
     - alb_monitor_bank.v:224 (now 234), ``!op_replay`` stuck at 1 in
       ``op_commit``, bank 1
     - run schedule: queue storm
     - schedule: FAIL, 16 errors
   * - slice 106
     - alb_monitor_bank.v:216 (now 225), ``sweep_change`` stuck at 0 in
       ``sweep_block``, bank 0
     - run schedule: storm, then the marked visit
     - schedule: FAIL, 6 errors

New checks
----------

Run config ends with every DECAY_SHIFT from 3 to 11, a decay in every cycle
and LEN_SHIFT 0. The 32 estimators of each lane are raised to 4,000 in
consecutive cycles and decay until the shift leaves nothing to take, so path
p stays one decay ahead of path p + 1. New flows of destination 40, which has
no metric, are masked to paths p and p + 1 in every cycle, and the model
checks each decision. The shift only grows, so what a shift leaves below
2^DECAY_SHIFT stays put while the next LANE_CTRL write is committed. Lane 2's
path 12 stops decaying near 640 instead of going below 512 at shift 7:

::

   ERROR 17667: lane 2 cycle 17667: descriptor tag 0xe1 hash 0x56544eaf dest 40 cand 0x00003000
   captured at 17660: seen path 13, expected path 12 [hit way -1, ways valid 1100;
   path:rate code/metric 12:74/00  13:74/00 ]

Run schedule ends with a queue storm after a fresh reset. Destinations 0 to
31 are probed at interval 4 (a round of 4,096 cycles) with a timeout of 79
ticks, and destinations 16 to 26 answer on paths 10 and 11 only. Their other
entries keep the initialization tick as reference and all die in pass 11, so
words 64 to 107 change in a row on every bank. The deaths take every write
slot, and the bench keeps other replies off the port meanwhile. Bank 3 then
receives three replies (reviving paths 6, 7 and 14 of destination 16), four
issues and a fourth reply (path 15), which fills its update queue, four of
each. The destinations probed during the storm go silent, so an issue lost
there leaves a path alive past its timeout. A build with a counter bound into
the queues (not committed) saw bank 3 at eight entries, issues stored in slot
6 three times and a reply in slot 7. In bank 1 the live word of paths 10 and
11 leaves cycle 5 free, so every frame an update is read there, meets the
death taken in cycle 6 and must be read again. The bench lets the prober hold
a request during the storm, because four issues wait in its bank then, but
not after it.

The storm's drops are used once more in pass 12. The death of word 4k+3 of
each destination is judged in cycle 0 behind the change taken in cycle 6, so
it is dropped and marked. For destinations 17 to 19 the bench has a bank 0
reply taken in cycle 3 of the frame before that word's stage, which would be
read in cycle 5 and hold the stage in cycle 0 but for the mark. Word 1 of
destination 16 is dropped in bank 0 behind a reply read in cycle 1 of the
storm's first frame, and in pass 12 a reply of that word is taken in cycle 6,
which would be read in cycle 1 and overtake the word's judgement but for the
mark. The specification writes a death at its first visit or one pass later,
so these paths must show dead before pass 13. The checks are explicit and do
not rely on the model's row windows, which are longer than a pass.

::

   bank_replay_commit   ERROR 36703: lane 0 tag 0xa3: expected path_none, seen path 18
   bank_drop_unmarked   ERROR 29969: lane 0 tag 0x85: expected path_none, seen path 9
                        ERROR 29970: lane 0 tag 0x86: expected path_none, seen path 24
   bank_reserve_late    ERROR 29969: lane 0 tag 0x85: expected path_none, seen path 9
   opqueue_issue_slot6  ERROR 29664: probe reply not taken for 200 cycles
   opqueue_reply_slot7  ERROR 29361: probe request late: 34 cycles after the last handshake, interval 4

The queue mutants fail before the planned checks. The lost entry's slot kept
a stale one, and the queue's count of issues or the reply buffer's count of
replies went wrong, so the reply port or the prober stopped.

Run reset also gained a check, written first for a misreading of mutant 19
as a reset value of 1. Before its last reset the queue depth of path 0 goes
to 3,000, so the lanes' row slots hold beats with code 0x77 on path 0 across
the reset, and afterwards each lane asks for paths 0 and 1 of all 64
destinations and must get path 0. A copy whose ``next_beat`` resets to 1
(``stream_beat_reset_one``) starts its first row at beat 1 and fails, because
a lane completes that row with the beat 0 and destination that its slot held
before the reset:

::

   ERROR 7020: lane 0 tag 0xb2: expected path 0, seen      1

Equivalent survivors
--------------------

Mutant 19 inverts bit 0 of the value that ``next_beat`` loads in every cycle,
so that bit also toggles in cycles without a read. A stream read comes only
in an odd cycle of the frame, and the frame restarts at 0 after each reset
cycle, so between two reads bit 0 toggles an odd number of times and in every
odd cycle the counter equals the original's. The stream uses the counter only
in a cycle with a read, apart from a read address that the pipeline carries
without a valid bit, and the metric port's registers, which can then differ
only while ``mtr_valid`` is low. ``tests/stream_equiv/run.sh`` proves this
by k-induction on the stream, with the frame counted as the monitor counts
it: outputs equal, with the beat only while it is offered and the address
only with a read. The same miter fails on a copy that only resets the counter
to 1, at the outputs within two steps:

::

   stream_equiv: prove: PASS (log build/v2/stream_equiv/prove.log)
     summary: successful proof by k-induction.
   stream_equiv: reset_one: FAIL (log build/v2/stream_equiv/reset_one.log)
   stream_equiv: reset_one_outputs: FAIL (log build/v2/stream_equiv/reset_one_outputs.log)
     summary:   failed assertion stream_equiv_miter._witness_.check_946 at miter.sv:124.9-124.34 step 2

Monitor mutants 26, 99 and 107 leave ``bank_enable`` at 1 in one bank
(alb_monitor_bank.v, line 252 now). Mutant 107 also tags the idle read stage
as a stream read, which no logic tells from none: only ``stage_op`` and
``stage_sweep`` are decoded from the stage kind. ``bank_enable`` drives
nothing but the SRAM's enable. Write, address and data are unchanged, and
with write low the macro only loads its read register, so the memory holds
the same words in every cycle and the read data differs only after a cycle in
which the design did not read. The read data is used one cycle after a read.
Update terms and judgements are formed every cycle but used in the stage only
when the read before was an update or sweep read. A beat that the metric port
offers comes from ``code_valid``, two cycles after a stream read, which the
stream asks for only in cycle 7 or in a cycle that every bank leaves free, so
never in a write. ``mtr_data``, ``mtr_dest`` and ``mtr_beat`` can differ
while ``mtr_valid`` is low, where the interface gives no value, and the top
loads a monitor beat only on its handshake. The slice's ports are the same in
every cycle, and the cost is an SRAM read in idle cycles.

``tests/bank_enable_equiv/run.sh`` proves the bank part by k-induction for
the three mutants, each against the committed bank. The stream's requests
are assumed as the stream makes them, in cycle 7 or in a cycle that the bank
leaves free. Both banks share a model of the SRAM that returns one free word
of the miter on any read (``fakeram_oracle.v``). Their writes are the same,
so two real SRAMs hold the same words, and every pair of real runs is one of
the miter's for some sequence of words. The stage word is compared where a
read brought it into the stage, every other output in every cycle. A copy
whose enable leaves out the stream read fails, at the stage word within three
steps. The stream and the top were not in the proof, and their part rests on
the argument above.

::

   bank_enable_equiv: sweep_term: PASS (28 s)   summary: successful proof by k-induction.
   bank_enable_equiv: write_term: PASS (28 s)   summary: successful proof by k-induction.
   bank_enable_equiv: stream_now: PASS (29 s)   summary: successful proof by k-induction.
   bank_enable_equiv: no_stream_enable_outputs: FAIL (18 s)
     summary:   failed assertion bank_enable_equiv_miter._witness_.check_1153 at miter.sv:176.9-176.34 step 3

A first version kept both SRAMs whole, 256 words each, and asserted them
equal word by word. Its induction step ran for more than 30 minutes at depth
2 without an answer and was stopped.

Slice mutant 2 makes word 7 of the decoder's packet also load the read
response of word 6. Word 7 leaves the decoder only as the data byte of a
write to word 7 or as beat 8 of a read response. A write of eight words
stores its data beat 7 in word 7 while the packet is received, before it is
executed, and a load from a read answer needs a read packet, so none comes
between. A read of eight words loads word 7 again from its own answer in the
cycle after its last byte, and the response loads its beat 8 at least 16
cycles later. A read of fewer words never sends word 7. The outputs are
therefore the same in every cycle. This was not proved: an induction would
need invariants that tie word 7 to the packet's state through a read of up to
32 byte accesses, behind eight clock gates.

Open
----

Monitor mutant 102 writes the pending word unmerged when the update in the
stage is for the same word, keeps the merged word pending and writes it in
the next write slot. The memory and every read of the word through the
pending word are the same, no update is lost and the update leaves the queue
in the same cycle, so only the next update's read and the stream's shared
slots come later. A marked word is not held out by the extra pending word:
its stage in cycle 4 or 6 has no update read three cycles before, and in
cycle 0 the early write takes the pending word. The queue storm runs it
without a miss. It breaks only the schedule's first rule, and a test would
have to predict the reply port's ready or the prober's hold cycle by cycle,
which the bench does not model and the specification does not give exactly.

Runs
----

All the planted copies and the unplanted one were built from 3ef1dc9, whose
RTL is that of 39e6fa8, with ``tests/fault_bench.sh``. The unplanted copy
passes all 15 runs that the slice's bench check makes. The bench check of
every level passes with the new bench (``signoff run signoff/LEVEL.toml
--only lock,design,bench``):

::

   alb_lane     PASS  bench        15 of 15 items passed, 66 s
   alb_monitor  PASS  bench        15 of 15 items passed, 63 s
   alb_slice    PASS  bench        15 of 15 items passed, 65 s

The new parts add about 1.0 s to run config, 0.9 s to run schedule and
0.15 s each to runs flowlet and reset on this machine. The whole bench check
of the slice took 65 s with the build, against 58 s before.

The mutants checks were run again on the new bench, each on a fresh draw of
the current RTL (``signoff run signoff/LEVEL.toml --only mutants -j 4``):

::

   alb_monitor  PASS  mutants      2 of 2 items passed, 319 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 19 (all): rtl/alb_monitor_stream.v:79: bit 0 of the value after 'if (rst) begin' inverted, ...
           note: survivor 26 (all): rtl/alb_monitor_bank.v:252: 'init_active || sweep_read' stuck at 1, ...
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
           note: survivor 100 (control): rtl/alb_monitor_bank.v:252: g_bank[2].u_bank.any_write stuck at 1 ...
           note: survivor 103 (control): rtl/alb_monitor_bank.v:131: '!(stage_op && pending_match)' stuck at 1, ...
           note: survivor 107 (control): rtl/alb_monitor_bank.v:135: g_bank[1].u_bank.stream_now stuck at 1
   alb_slice    PASS  mutants      2 of 2 items passed, 482 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 2 (all): rtl/alb_top_decoder.v:151: u_decoder.read_word_slot[0] stuck at 1 ...
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - monitor
     - all
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
   * - monitor
     - control
     - 16 of 20 (80.0%)
     - 17 of 20 (85.0%)
   * - slice
     - all
     - 27 of 30 (90.0%)
     - 29 of 30 (96.7%)
   * - slice
     - control
     - 18 of 20 (90.0%)
     - 20 of 20 (100.0%)

The draw follows the RTL, so 39e6fa8 moved some numbers. Monitor 99 and 102
are now 100 and 103, the new draw of the slice no longer holds mutant 106,
and both new draws catch 92, 0, 7 and 105 (now 104) with runs schedule and
config. The monitor's survivors are the four equivalent mutants and mutant
102, and the slice's is mutant 2.

Not checked
-----------

* The equivalence of slice mutant 2 rests on the argument above, and that of
  monitor mutants 26, 99 and 107 on a proof of the bank and an argument for
  the stream and the top.
* Mutant 102 is not killed.
* Mutant 102 was killed later by a new part of run schedule (run record
  mutant_102_01).
* The planted copies were run on the runs named in the table, not on the
  whole list. The flip copy of mutant 19 passes every run of the slice's list
  and run wrap.

Monitor survivor 9
------------------

With urgent rows served round robin (87736d2) the monitor's draw at the
default seed left a fifth survivor beside 19, 26, 100 and 107:

::

   survivor 9 (all): rtl/alb_monitor_lowest.v:30: u_stream.u_lowest.vector[0] stuck at 1 in
   '|vector[8*group +: 8]', in the logic of u_stream.u_lowest.group_any (Yosys's $reduce_or, pin A, bit 0 of 8)

Yosys folds ``found = |group_any`` into one OR over the whole vector before
the draw, so ``urgent_found`` and ``urgent_any`` are unchanged and the stuck
bit reaches only the choice of the first group. With urgent flags set but
none in destinations 0 to 7, ``lowest`` gives 7. The stream uses ``lowest``
only when no urgent flag lies above the last urgent row started, so at each
such wrap it reads the row of destination 7 as an urgent row and the lowest
urgent destination next. Urgent rows keep their order and are late by one
row at most. Runs dead_line and urgent_order keep flags in destinations 0 to
7 (path 5 dies everywhere, destinations 0 to 62 flap), and elsewhere the
wraps are too few for the rows lost there to carry a non-urgent change past
its window. The monitor's ``mtr_dest`` does change, so the mutant is not
equivalent. At the slice's ports it shows as a row lost to the round robin
at each wrap.

A first planted copy that also forced ``found`` to 1 failed run queue at
once (``ERROR 3426: lane 0 tag 0x65: expected path 16, seen 1``), while the
mutants check's own build of mutant 9 passed it. The patch
(``lowest_group_zero_set``) therefore plants the bit in the group choice
alone, as the mutants check has it. With the bench before the new phase
that copy passes all twelve runs.

Run queue now ends with a round-robin share phase after a fresh reset. Every
path of destinations 62 and 63 is timed out, and then no destination is
enabled. Once the deaths are 4,096 cycles old, so that the model no longer
counts them, lane 0 sends new flows of destinations 0 to 61 on paths 12 and
20 in all but one cycle in 32, so it takes one row per row slot. The two
paths tie and the flows take path 12. The queue code of path 12 then goes to
0x77, and one dead path of destination 63, later 62, answers every three row
slots. Each answer makes an urgent row that is reached only by a wrap, so the
round robin gets two rows in three, and under the mutant one. Once 74 row
slots plus the urgent changes meanwhile have passed (the specification's
Metric stream rule, counted as the model counts it), lane 1 sends one new
flow to each of destinations 0 to 61, and each must take path 20. The model
judges lane 0's decisions throughout. The bench's generator now takes an
idle period per lane, 126 cycles unless a test sets it.

.. list-table::
   :header-rows: 1

   * - Copy
     - Run queue
   * - unplanted
     - PASS
   * - planted, bench before the phase
     - PASS
   * - planted
     - FAIL, 86 errors, all in the phase
   * - mutants check, mutant 9
     - FAIL, caught by run queue

::

   unplanted   round-robin share: 37 answers of dead paths, queue code in force after 111 row slots with 37 urgent changes
   planted     lowest_group_zero_set +test=queue: BENCH FAIL queue: 86 errors, 86 of them in phase round_robin_share
               ERROR 67878: round_robin_share: lane 0 cycle 67878: descriptor tag 0x99 hash 0x618b2bfb dest 32 cand 0x00101000
               captured at 67871: seen path 12, expected path 20 [... path:rate code/metric 12:00/77  20:00/00 ]
               ERROR 67905: round_robin_share: lane 1 tag 0x0f: expected path 20, seen      12

The mutants check's log of mutant 9 starts with the same lines. A copy of
the bench that made lane 1's check earlier (not kept) gives the margin on
the design: every destination had the new code after 99 row slots, and 2
still had the old one after 93, against the rule's 111.

A first version ran lane 0 at line rate, one idle cycle in 126, with the
same margins, and took run queue from 49 us of simulated time to 65 us. One
idle cycle in 32 gives 57 us. Best of three on this machine, run queue took
3.53 s of CPU time before the phase, 4.83 s with the first version and
3.92 s with the kept one.

The copies were built with ``tests/fault_bench.sh`` from a copy of the
working tree at a75748b with the new bench. The sign-off checks, one at a
time on a machine loaded by other jobs, then gave:

::

   signoff run signoff/alb_monitor.toml --only lock,design,bench -j 1
   PASS  bench        15 of 15 items passed, 140 s      rtl_simulation_s 35.8
   signoff run signoff/alb_slice.toml --only lock,design,bench -j 1
   PASS  bench        15 of 15 items passed, 130 s      rtl_simulation_s 36.1
   signoff run signoff/alb_lane.toml --only lock,design,bench -j 1
   PASS  bench        15 of 15 items passed, 136 s      rtl_simulation_s 30.7
   signoff run signoff/alb_monitor.toml --only mutants -j 2
   PASS  mutants      2 of 2 items passed, 600 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - all
     - 27 of 30 (90.0%)
     - 28 of 30 (93.3%)
   * - control
     - 18 of 20 (90.0%)
     - 18 of 20 (90.0%)

Only mutant 9 changed verdict. The survivors are the four equivalent
mutants 19, 26, 100 and 107.

Not checked:

* The twelve runs' time moves with the machine's load. The monitor's took
  31.8 s in the sign-off run before the phase, and with the first version
  of the phase one slice bench check took 45 s, over the 40 s that the bench
  is held to (``the runs took 45 s in all``). The kept phase adds about
  0.4 s of CPU time.
* The phase catches a fault that costs the round robin a row at each urgent
  wrap. An urgent row late by one row is still inside the model's windows.
