Kaposvar-ALB slice specification
================================

Kaposvar-ALB is the adaptive load-balancer slice of a 51.2 Tb/s fabric switch.
Four lanes each take one descriptor per cycle from an ingress pipeline and
return a path for it within seven cycles. A monitor probes every destination
and path, keeps a latency estimate and a liveness state for each, and streams
8-bit path metrics to the lanes. A lane sends a new or idle flowlet to the
candidate path with the least cost, where the cost of a path is the larger of
its local byte-rate code and its remote metric. A path whose metric is 0xFF is
dead and is never chosen.

The slice is built in ASAP7 at 833 ps (1.2 GHz) at the SS corner, 0.63 V and
100 C. We harden two partitions, the lane (``alb_lane``, placed four times
from one abstract) and the monitor (``alb_monitor``), and assemble them in the
top level ``alb_slice`` with the top's own logic. Ports and registers are
listed in the interface document (Kaposvar-ALB interface); this note gives the
function, the timing of every state change that a port can observe, the
floorplan and the clocking.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Memories
   * - lane partition
     - ``alb_lane``
     - ``u_lane0`` to ``u_lane3``
     - 21,000
     - 4 x ``fakeregfile_128x64`` (two-port), 1 x ``fakeram7_64x256``
   * - monitor partition
     - ``alb_monitor``
     - ``u_monitor``
     - 19,000
     - 4 x ``fakeram_256x64``
   * - top
     - ``alb_slice``
     -
     - 12,000 own
     - the five partitions

The lane's parameter ``RATE_WIDTH`` (12 to 20, planned 16) sets the width of
its 32 byte-rate estimators and is the main size control. It is set once,
after the first synthesis, to bring the lane nearest its planned size. The
figures of record are in runs/.

Clock, reset and modes
----------------------

There is one clock, ``clk``, at 833 ps in functional mode (``func``) and
10 ns in scan shift mode (``shift``). Nothing is asynchronous. Uncertainty is
25 ps for setup and 8 ps for hold in both modes.

Reset
~~~~~

``rst_n`` is active low and synchronous. It is registered at the slice's west
pin, registered again in the top next to the partitions' reset pins, and
registered a third time at each partition's ``rst_n`` pin (the top's own logic
has the same three stages). Every register of the slice therefore sees the
reset in the same cycle, three cycles after the pin.

Reset clears every control register: valid bits, state machines, counters,
pointers, the lane's 256 set-valid and 64 row-valid flags, the lane's rate
estimators, time counters and registers, the monitor's queues, urgent flags,
queue codes and registers, the top's decoder, broadcast and register-bus
state, and the staging register and read snapshot of every register-bus end
point. It does not clear the SRAMs or datapath registers whose contents are
qualified by a cleared valid bit. The monitor's sweep marks are cleared by the
initialization pass that follows the reset.

While its logic is in reset:

* a lane ignores ``dsc*`` and drives ``path*_valid`` low;
* the monitor drives ``prb_req_valid`` and ``prb_rsp_ready`` low and ignores
  ``qd_valid``;
* the top drives ``cfg_in_ready`` and ``cfg_out_valid`` low.

After the reset the monitor spends 256 cycles writing a fresh entry into every
word of its four banks (initialization). ``prb_req_valid`` and
``prb_rsp_ready`` stay low and the monitor streams no metric rows until that
pass ends. Register accesses are served during the pass.

The minimum reset is 16 cycles of ``rst_n`` low. This is the three-stage reset
pipeline plus the longest handshake that a reset must clear inside the slice,
a register-bus round trip of up to 12 cycles (two register stages each way and
at most eight cycles in a partition), plus one cycle of margin. Every
partition is in reset for exactly as many cycles as the pin was low.

Because of the reset pipeline, a descriptor or configuration beat presented in
the first three cycles after ``rst_n`` rises is ignored (``cfg_in_ready`` is
low in those cycles). The first descriptor that a lane takes is the one
presented in the fourth cycle with ``rst_n`` high, and its path leaves seven
cycles later like any other.

Modes and scan
~~~~~~~~~~~~~~

The design has full scan. Flops are replaced by scan flops after floorplan
and stitched by placement into chains of at most 800 flops. Once the clock
tree is built, each chain is regrouped by clock leaf, so that a chain changes
leaf about once for each leaf that it visits and its shift paths need few
hold buffers (runs/hold_classes_01.rst). Each partition
brings its own chains to slice ports: a lane has six chains
(``scan_in[5:0]``), the monitor six and the top four, so the slice has
``scan_in[33:0]`` and ``scan_out[33:0]``. The monitor's 4,600 flops need six
chains of at most 800.

.. list-table::
   :header-rows: 1

   * - Slice scan bits
     - Chains of
     - Pins
   * - 6n+5 to 6n (n = 0 to 3)
     - lane n
     - north edge, above lane n
   * - 29 to 24
     - monitor
     - west edge
   * - 33 to 30
     - top
     - west edge

Scan ports are declared in the RTL of every level, with outputs tied low
until the flow stitches the chains. Clock gates sit behind the wrapper
``alb_clock_gate`` whose test enable is ``scan_en``, so every gated register
is clocked while shifting. In the monitor, synthesis also puts every group
of eight or more registers that share an enable behind a gate of the same
cell, and the flow splits each such gate by place into groups of at most 64
registers and ties its test enable to ``scan_en`` as well
(runs/monitor_utilization_02.rst). Mode ``func`` holds ``scan_en`` at 0 by
case analysis. Mode ``shift`` leaves it free, so that shift, capture and
``scan_en`` itself are timed at the shift period.

Lane
----

Descriptors and paths
~~~~~~~~~~~~~~~~~~~~~

A descriptor carries a 32-bit flow hash, a 6-bit destination, a 32-bit
candidate mask, a 14-bit length in bytes and an 8-bit tag. Descriptors are
valid-only, so a lane takes one in every cycle in which ``dsc_valid`` is high.
The ingress side leaves at least one cycle without a descriptor in every 126
cycles; the lane relies on this for its table scrub and metric writes.

For every descriptor the lane returns exactly one path beat, in order, from
the path port register that is loaded seven clock edges after the edge that
captured the descriptor: ``path_valid`` with
``path_id``, the descriptor's ``path_tag`` and ``path_none``. ``path_none``
is set, with ``path_id`` 0, when no candidate in the mask is alive.

Flowlet table
~~~~~~~~~~~~~

The flowlet table holds 1,024 entries, four ways of 256 sets. The set index is
``hash[7:0]`` and the flow key is ``hash[19:8]``. Way w lives in bank w (a
``fakeregfile_128x64``); set s is at row ``s[7:1]`` of each bank, in bits
[31:0] when ``s[0]`` is 0 and in bits [63:32] when it is 1, written with the
bank's write mask. An entry is 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30:26
     - path
   * - 25:14
     - key (``hash[19:8]``)
   * - 13:0
     - last_seen, in lane ticks

Lane time is counted in ticks of 2^TICK cycles (register ``LANE_CTRL``). A
prescaler counts cycles from 0 to 2^TICK - 1; the 14-bit tick counter
increments in the cycle after the prescaler reaches 2^TICK - 1. Both restart at
0 after reset. A ``LANE_CTRL`` write applies from the cycle after its commit,
and the prescaler is 0 one cycle later.
The age of an entry is (tick - last_seen) mod 2^14, and an entry is idle when
its age exceeds ``GAP_TIMEOUT``.

Each set has a set-valid flag in a flop, cleared by reset, so the banks need
no sweep. A set whose flag is clear reads as four invalid ways. The first
write-back to such a set writes all four banks (the chosen way with the new
entry, invalid entries in the other three) and sets the flag. Whether a
write-back is the set's first is decided at the decision from the flags as
they stand then.

Pipeline
~~~~~~~~

A descriptor presented in cycle c is registered into L0 at the end of cycle c
and is in stage Lk in cycle c+1+k. Writing d = c+1 for its L0 cycle:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - L0
     - d
     - Descriptor registers at the north pins. Bank and metric-table reads
       addressed. Set and key compared with the six older descriptors in
       L1 to L6. Set-valid and row-valid flags sampled
   * - L1
     - d+1
     - Bank and metric-table data out. The pending-row buffer is compared
       with the destination
   * - L2
     - d+2
     - The four ways registered. Per path, cost = max(rate code, metric);
       alive and in-mask vectors formed
   * - L3
     - d+3
     - Minimum of 32 costs, 32 to 8. Key match, gap compare and victim order
       of the ways as read
   * - L4
     - d+4
     - Minimum, 8 to 2
   * - L5
     - d+5
     - Minimum, 2 to 1, and whether any candidate is alive
   * - L6
     - d+6
     - Flowlet decision and write-back to the banks
   * - L7
     - d+7
     - Path port registers at the north pins; chosen path and length held
       for the rate estimators

The path beat of a descriptor presented in cycle c is on the ``path*`` pins in
cycle c+8, that is seven clock edges after the edge that captured it. The
descriptor-to-path latency is these seven cycles, against the bound of eight.

Costs and the minimum
~~~~~~~~~~~~~~~~~~~~~

For each path p, ``alive[p]`` is set when the metric for (destination, p) is
not 0xFF, and ``cand[p]`` is the descriptor's mask bit. The cost of path p is
max(rate code[p], metric[p]), using the rate code register as it stands in
the descriptor's L2 cycle and the metric row that the descriptor saw at L1. The
best path is the alive candidate with the least cost; ties go to the lowest
path number. If no candidate is alive, the descriptor leaves with
``path_none`` and writes nothing.

Metrics seen by a descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metric table (``fakeram7_64x256``) holds one 256-bit row per destination,
with the metric of path p in bits [8p+7:8p]. Each row has a row-valid flag in
a flop; a row whose flag is clear reads as metric 0 on every path, which is
alive and idle. A descriptor sees, in order of precedence:

1. the newest complete row for its destination in the pending-row buffer, as
   the buffer stands in its L1 cycle;
2. the table row read at the end of its L0 cycle, if the row-valid flag was
   set in its L0 cycle;
3. zeros.

Metric rows arrive from the top on ``mtr_*`` as four 64-bit beats, beat k
carrying paths 8k to 8k+7 (path 8k+j in bits [8j+7:8j]). The beats of a row
arrive in order 0 to 3, with no other row's beats between them. A beat is
taken in a cycle with ``mtr_valid`` and ``mtr_ready`` both high. The buffer
has two row slots. A row becomes pending, and visible to descriptors, in the
cycle after its fourth beat is taken. ``mtr_ready`` is a registered output
and is low only while both slots hold complete rows.

The oldest pending row is written to the table in a cycle in which L0 holds no
descriptor (so the single-port table is not read). The write takes effect at
the end of that cycle, where the row leaves the buffer and its row-valid flag
is set. At line rate a lane drains one row every 126 cycles.

Flowlet decision
~~~~~~~~~~~~~~~~

The decision in L6 must see every write-back to its set made after its own
bank read, including the one made on the edge that samples the read, which the
two-port bank does not order. These are the write-backs of the six older
descriptors that were in L1 to L6 when it was in L0. For each of them the lane
knows from the L0 compare whether it had the same set and the same key, and
it keeps the way and path of the last six write-backs. The decision uses this
view of the set:

* A way written by one of those six descriptors is taken from the newest such
  write: it is valid, its key equals the descriptor's key exactly when that
  writer had the same key, its path is the writer's path and it is never idle.
  An in-flight write to a way replaces whatever the read returned for it, so a
  key match in the read data is cancelled when a later write has taken the
  way.
* Every other way is as read, with the key match and gap compare of L3
  (age against the tick in the descriptor's L3 cycle).

The descriptor hits when one way of this view is valid with its key. It keeps
that way's path when the way is not idle, its path is alive and in the
descriptor's own mask (alive and mask always come from the descriptor's own
vectors, for read and forwarded ways alike). Otherwise the best path is taken,
if any, and the entry is written:

* on a hit, into the hit way;
* on a miss, into the lowest-numbered invalid way; else the valid way that
  was written longest ago: ways as read are older than forwarded ways, a way
  as read with a greater age is older, a forwarded way written earlier is
  older, and ties go to the lowest way number. So when all four ways have
  in-flight writes, the way written earliest is replaced.

The written entry is {1, path, key, tick in the descriptor's L6 cycle}. A
descriptor that keeps its path writes the same entry with the new
``last_seen``. A descriptor with ``path_none`` writes nothing and its write
slot is empty for the forwarding of younger descriptors.

Scrub
~~~~~

``last_seen`` wraps after 2^(14+TICK) cycles, after which an idle flowlet
would look recent. From the second cycle after reset, in every cycle in which
L0 would hold no descriptor, the lane sends the next bank row (0 to 127, in
order) through the pipeline as a scrub lookup, reading all four banks. A scrub does not read the metric table,
so the same idle cycle serves a pending metric-row write. At L6 it invalidates, with the write
mask, every entry of the row's two sets that is valid, idle and belongs to a
set whose flag was set when the scrub was in L0, except ways written by the
six older descriptors in flight. A scrub produces no path beat and is not
forwarded to younger descriptors; a younger descriptor that read the entry
before the scrub's write sees it valid and idle, which leads to the same
decision except for the choice of victim.

At line rate a scrub pass takes at most 128 x 126 = 16,128 cycles. ``TICK``
is at least 1 and ``GAP_TIMEOUT`` has 13 bits, so the gap plus one pass is
below 2^13 x 2^TICK + 16,128 cycles, which is less than the wrap span
2^(14+TICK) for every TICK from 1 to 15. A write of TICK 0 is rejected.
A ``LANE_CTRL`` write during traffic must keep TICK.

Rate estimators
~~~~~~~~~~~~~~~

Each of the 32 paths has a byte-rate estimator of ``RATE_WIDTH`` bits. In the
cycle in which L7 holds a decision with a path (not ``path_none``), that
path's estimator adds ``len >> LEN_SHIFT``. Every 2^DECAY_PERIOD cycles all
estimators decay by ``rate >> DECAY_SHIFT``: a decay counter counts cycles from
0 to 2^DECAY_PERIOD - 1 and the decay happens in the cycle in which it holds
the last value. When both fall in one cycle the result is
rate - (rate >> DECAY_SHIFT) + (len >> LEN_SHIFT). The sum saturates at
2^RATE_WIDTH - 1. New values take effect at the end of the cycle. Each
estimator has its own quantizer, and the 8-bit rate code register is loaded
at the end of every cycle with the code of the estimator's value in that
cycle. The decay counter restarts at 0 after reset, and it is 0 in the first
cycle in which a ``LANE_CTRL`` write applies (Flowlet table).

Metric code
~~~~~~~~~~~

Rates, latencies and queue depths are coded in the manner of start-step
coding ("Split field coding: low complexity, error-resilient entropy coding
for image compression", section 2.2), with START 4 and STEP 1, so that codes
compare as unsigned numbers. For an unsigned value x, let y = x + 16 and let m
be the index of the most significant one of y (m is at least 4). The code is
{m - 4, y[m-1:m-4]} as two 4-bit fields, which is the superbin index followed
by the top four bits of the fixed-width suffix. Values whose code would be
0xFF or would need a superbin index above 15 give 0xFE. So x = 0 to 15 give
0x00 to 0x0F, x = 16 gives 0x10, and 0xFF is left for dead paths.

Monitor
-------

Entries and banks
~~~~~~~~~~~~~~~~~

The monitor keeps a 32-bit entry per destination and path (64 x 32):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:18
     - latency estimate, cycles
   * - 17:6
     - reference time, monitor ticks of 64 cycles
   * - 5:2
     - miss count
   * - 1
     - dead
   * - 0
     - stale (the spare bit)

Bank b (a ``fakeram_256x64``) holds the paths with ``path[2:1]`` = b, at
address {dest, path[4:3]}, bits [31:0] for ``path[0]`` = 0 and [63:32] for 1.
A read of one address on all four banks gives the eight paths of one metric
beat. The banks have no write mask, so an update writes a whole word.

The monitor counts cycles from reset. The probe stamp is the low 16 bits of
that count, and the monitor tick is the count divided by 64, kept to 12 bits.
The age of an entry is (tick - reference time) mod 4096.

Initialization writes {latency 0, reference time = tick at the end of the
pass, no misses, not dead, not stale} into every word, one address on all
four banks per cycle, for 256 cycles.

Probes and replies
~~~~~~~~~~~~~~~~~~

The prober issues requests round robin over the enabled destinations in
ascending order, and within a destination over paths 0 to 31, so every path
of one destination is probed before the next destination. A request is
presented ``probe_interval`` cycles after the previous handshake (the first
one as soon as initialization ends and a destination is enabled) and held
until ``prb_req_ready``. The interval timer is loaded at each handshake with
the interval then in force, and a request waits for it even when the
destinations were disabled and enabled again meanwhile.

The prober takes the next destination from the enable set in force in the
cycle before the request is presented. After reset it starts at the lowest
enabled destination. Otherwise it goes on from its last request, also after a
time with no destination enabled. A destination disabled while its paths are
probed is left at once for the next enabled destination. The prober also
holds its next request while four issues wait in the bank that it would
update. Its stamp is the stamp of the cycle in which it was first presented.
At the handshake the entry is updated:

* miss count = min(miss count + 1, 15);
* if the miss count was 0 and the entry was stale or older than one probe
  round, the reference time is set to the tick of the handshake and the stale
  bit is cleared. This restarts the timer of a path that has had no probe
  outstanding for a while, such as after a stall of ``prb_req_ready`` or when
  its destination is first enabled.

A reply is taken when ``prb_rsp_valid`` and ``prb_rsp_ready`` are both high.
Replies queue in a four-entry buffer. ``prb_rsp_ready`` is registered, and it
is low in the cycle after one that ended with the buffer full, or with three
replies held while ``prb_rsp_ready`` was high and no reply came. For a reply
taken in a cycle whose stamp is now, the sample is (now - stamp) mod 2^16,
saturated to 16,383. The entry is updated with

* latency = latency + floor((sample - latency) / 2^LAT_SHIFT), a signed
  difference shifted arithmetically;
* reference time = tick at the handshake, miss count 0, dead 0, stale 0.

A reply for a destination that is not enabled is applied all the same.
Updates apply in handshake order; issues and replies are never lost.

Sweep
~~~~~

The sweep reads every word, address 0 to 255 on all four banks, one address
every other cycle, so a pass takes 512 cycles. For each entry, with the tick
of the sweep:

* a path with a probe outstanding (miss count 1 or more) is declared dead
  when its age exceeds ``floor(probe_timeout / 64)`` ticks, or when its miss
  count has reached ``miss_limit``;
* a path with no probe outstanding whose age exceeds one probe round is
  marked stale.

A stalled request port therefore kills no path. A change that sets a dead
flag is written at the word's first visit or at its next one, however many
changes the bank drops in a pass (Bank schedule), so a timeout is seen within
two passes (1,024 cycles).

Configuration rule
~~~~~~~~~~~~~~~~~~

With n destinations enabled (n at least 1), one probe round is
n x 32 x ``probe_interval`` cycles. A register write is committed only if the
settings after it keep:

* ``probe_interval`` at least 4 and ``miss_limit`` at least 2;
* ``probe_timeout`` > round + ``rtt_bound`` + 512;
* (``miss_limit`` - 1) x round > ``rtt_bound`` + 512.

``rtt_bound`` is the longest time, in cycles, that the traffic manager
promises from a request's handshake to its reply's handshake. Round trips,
counted from a request's first presentation, must also stay below 2^16 cycles
so that stamps do not alias. The first rule is the plan's (timeout over one round plus the round
trip) with one sweep pass added, because a path can be probed up to one pass
after it became stale-eligible without being marked. The second keeps probes
that are merely in flight from reaching the miss limit. A write that breaks a
rule is not committed and gets an error response. With no destination enabled
the rules are not applied. Software raises the timeout before it enables more
destinations or lengthens the interval.

Bank schedule
~~~~~~~~~~~~~

Every update of a word passes through one read-modify-write stage per bank,
which holds its pending word and gives it to any read of the same word until
it is written. Each bank follows a fixed schedule in frames of eight cycles:

.. list-table::
   :header-rows: 1

   * - Cycle in frame
     - Owner
   * - 0, 2, 4, 6
     - sweep read
   * - 1, 3, 5
     - pending write, then reply and issue reads, then the stream if all four
       banks are free
   * - 7
     - stream read, on all four banks

The stream therefore gets at least one beat every eight cycles, whatever the
probe load, and a row at least every 32 cycles. This is well ahead of the
lanes, which drain a row every 126 cycles at line rate.

The frame position is the cycle count from reset modulo 8. A word read in
cycle c arrives in c+1, where the update terms or the sweep judgement are
formed, and enters the read-modify-write stage in c+2, taken from the pending
word when that holds the same word. In cycles 1, 3 and 5 a bank does the first
of these that applies:

1. write the pending word (merged with the update in the stage if it is for
   the same word);
2. write the result of the update in the stage;
3. read the head of the bank's update queue;
4. read a stream beat, if all four banks are free.

Issues and replies wait in a queue per bank and leave it only when their
result is written or becomes the pending word, so none is lost. A bank has one
update in flight, which is why the update terms can be formed a cycle ahead.
A sweep change enters the stage only when the stage is empty or holds the same
word, and when at least one of these holds: it sets a dead flag, the bank's
queue is empty, or the word is marked. Otherwise it is dropped. A change that
only marks entries stale therefore gives way to waiting updates and is found
again on a later pass. A sweep judgement sees the updates that reached the
stage before its read. A reply still queued then clears the dead flag when it
is written, usually a few cycles later. In a pass in which many paths die the
sweep changes take the write slots, and replies were seen to wait up to 568
cycles, about one pass (review finding 21).

Each bank keeps one mark per word in a 256-bit ring that turns at every sweep
read slot, so the marks of the word in the stage and of the next word to be
read are at fixed bits. A word is marked when

* its change sets a dead flag and is dropped;
* an update of the same word is in the stage in the cycle in which the
  word's judgement is formed (the cycle before its stage), and the judgement
  is then not used;
* its sweep read is given up for an early write (below).

The word's next visit clears its mark. The ring has no reset. Initialization
turns it 256 times with zeros coming in, which clears it. Two rules let a
marked word's change into the stage at that visit:

* The bank reads no update in the odd cycle three cycles before a marked
  word's stage. No update of another word is then held in the stage, and none
  overtakes the judgement.
* A word pending in cycle 0 (a sweep change taken in cycle 6, or an update
  held over from cycle 5) could only be written in cycle 1, so it would keep
  a marked word out of the stage in cycle 0. Whenever a marked word is in the
  stage in cycle 0 and another word is pending, the pending word is written
  in cycle 0 in place of the sweep read, and the word not read is marked. That word's stage is in cycle 2, where the stage is always free
  because cycle 1 always writes the pending word.

Every change that sets a dead flag is therefore written at the word's first
visit after the timeout or one pass later.

Initialization sets the reference time of every entry to the tick of cycle
256, the first cycle after the pass. One probe round in ticks is
n x ``probe_interval`` / 2, rounded down.

Metric stream
~~~~~~~~~~~~~

The stream reads rows for the lanes, four beats a row, beat k from address
{dest, k} on all four banks. The metric of a path is 0xFF when it is dead,
else max(latency code, queue code of the path). A row whose dead flags change
is marked urgent. If any urgent flag is set, the next row is the lowest
urgent destination above the last urgent row started, else the lowest urgent
destination. Otherwise it is the next destination after the last round-robin
row started, round robin over all 64. Urgent rows are thus served round robin
among themselves, and an urgent row waits for at most the 63 other urgent
rows, whatever else changes. An urgent row does not move the round-robin
position, because a run of urgent rows would otherwise hold back the
destinations after it. The urgent flag of a row is cleared when its first beat
is read, and set again by any later change.

A row slot is a stretch of 32 cycles in which every lane had an idle cycle to
take a row, and up to ten rows can be read or buffered on the way to the
lanes. A non-urgent change therefore reaches the lanes within 74 row slots
(the 64 round-robin rows and those ten) plus the urgent rows read meanwhile.
An urgent change reaches them within ten row slots plus the urgent rows read
meanwhile, and at most 73 row slots. The bench's model allows exactly this.

Queue depths on ``qd_*`` are valid-only and set the queue code of their path
to the code of the depth, at the end of the cycle after they are taken. Both
codes saturate at 0xFE, so only the dead flag gives 0xFF.

Dead-path budget
~~~~~~~~~~~~~~~~

A path that stops replying is timed out from its reference time plus
``probe_timeout``. The sweep sees the timeout within one pass plus two ticks
(640 cycles, 0.53 us), and writes it then or one pass later (1,152 cycles,
0.96 us), whatever the number of changes dropped in that pass. When the path
dies for every destination, 64 urgent rows follow. A lane makes room for a new
row each time it writes a pending row to its table, one row per 126 cycles at
line rate, and a row is visible to descriptors as soon as it is pending. Up
to two non-urgent rows go first, one whole row in the top's four beat
registers and one started in the monitor's two. The last urgent row is visible
after at most 66 x 126 = 8,316 cycles (6.93 us). This holds whatever other
destinations change meanwhile, because urgent rows are served round robin
(Metric stream) and each of the 64 waits for at most the 63 others and the two
rows already on the way. The distribution and lane pipelines add under 50
cycles (0.04 us). The total is 7.50 us of the 8 us allowed after the timeout,
and 7.93 us when the sweep writes the change one pass late. The bench's dead-path figure counts from the reference time plus
``probe_timeout``, which is the last reply, or the restarted time for a path
that had no probe outstanding, or the end of initialization.

Top
---

Metric distribution
~~~~~~~~~~~~~~~~~~~

Beats from the monitor ({dest, beat, data}) enter a two-entry buffer in the
top, so that the monitor's ``mtr_ready`` is a register. From there a
broadcast register feeds one output register per lane, placed in the band
under that lane. A lane's output register loads the broadcast beat when it is
empty or its beat is taken; the broadcast register advances when all four
lanes' registers have loaded it. Every lane sees the same number of register
stages.

Configuration
~~~~~~~~~~~~~

The decoder takes packets on ``cfg_in_*`` and answers each on ``cfg_out_*``.
It handles one packet at a time, and ``cfg_in_ready`` is low while a packet is
executed and answered. A write packet is held whole, and its words are written
only when it is well formed. The packet format is in the interface document.

The decoder reaches the partitions over a narrow register bus, one link per
partition, with two register stages each way in the top. Each link has 19
wires. A request is a command byte {write, address[6:0]} followed, for a
write, by a data byte; every request gets exactly one response beat, in order,
within eight cycles after its last beat reaches the partition. Registers are
32 bits wide and byte-addressed on the bus. The decoder writes the four bytes
of a word in order; the partition stages bytes 0 to 2 and commits the whole
word when byte 3 is written, so a register never holds a half-written value.
A read of byte 0 takes a snapshot of the word, and bytes 1 to 3 are read from
that snapshot, so a counter read while it increments returns one consistent
value. A write to all lanes is sent to the four lanes in the same cycle and
answered when all four have answered. Every link has the same register stages,
so the four lanes commit such a write in the same cycle, and a new
GAP_TIMEOUT reaches L3 in every lane in the same cycle.

Reset, scan and clock distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top holds the first two reset stages, routes the partitions' scan ports
and ``scan_en`` to the slice's pins (``scan_en`` is buffered, not registered,
so that case analysis on the pin reaches every scan flop) and carries ``clk`` from the west pin along the band to the
partitions' clock pins. Probe and queue-depth wires run from the south pins
straight to the monitor, which registers them.

Floorplan
---------

Sizes are recomputed from the first synthesis at 56% starting utilization
(standard cells and macros over the core); the figures of record and their
derivation are in runs/.

.. list-table::
   :header-rows: 1

   * - Block
     - Shape
     - First estimate (um)
   * - lane
     - twice as tall as wide
     - 68 x 136
   * - monitor
     - three times as wide as tall
     - 165 x 55
   * - slice
     -
     - 302 x 201

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 1c40967. From then on an RTL change needs a
reason from a report, a review finding or a failing test, and the run record
that gives it. The outlines below are those of the first layouts from the
frozen RTL. Every level's die area is held to its outline (11,044 um2 for the
lane, 10,861 um2 for the monitor and 72,511 um2 for the slice) as a goal of
its sign-off.

Changes after the freeze:

* The register-bus link (``alb_top_regbus``) keeps its two request-data
  stages with a ``keep`` attribute. The lane's rebudget from flat timing on
  slice_final_03 (Kaposvar-ALB port budgets) found that synthesis had merged
  the equal request-data registers of the five links into one register,
  which drove every partition's ``cfg_req_data`` across the band, against the
  two stages a link that this specification gives. Function is unchanged;
  the slice's equivalence check compares the new netlist with the RTL.
* Each monitor bank keeps a sweep mark per word (Bank schedule) in place of
  a single retry address. Only the first sweep change dropped in a pass was
  retried, so a second change dropped in the same bank and pass, even after a
  drop that only marked an entry stale, could wait three passes or more and
  break the dead-path bound (finding 17 of the Kaposvar-ALB design review).
  The run retry_drops gave 9.919 us before the change and passes since (run
  record retry_drops_01). The marks take 1,024 flops of the monitor, in place
  of 40.
* Every register-bus end point resets its staging register and its read
  snapshot. A write of byte 3 alone right after reset committed whatever the
  staging register held at power-up, and a read of byte 1, 2 or 3 before any
  read of byte 0 returned the snapshot's power-up content (run record
  regbus_reset_01). The interface document gives the outcome of such
  accesses.
* Urgent metric rows are served round robin from the last urgent row started
  (Metric stream), because with the lowest urgent destination first a dead
  path stayed in use while urgent rows of lower destinations kept changing.
* The prober takes its next destination from the enable set in force in the
  cycle before the request is presented (Probes and replies), because a
  choice taken from the previous cycle's set let a request follow the set
  that an enable write had just replaced.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Run
   * - lane
     - 74.443 x 148.346
     - 73.872 x 147.690
     - lane_place_09
   * - monitor
     - 179.977 x 60.346
     - 179.388 x 59.670
     - monitor_place_06
   * - slice
     - 328.312 x 220.860
     - 327.726 x 220.320
     - slice_place_07

The final layouts stay within these areas. The lane is 74.205 x 147.870 um
(lane_final_06, and lane_final_07 of release 1.0), because its synthesis gave
fewer cells at the same starting utilization. The monitor keeps 179.977 x
60.346 um through a fixed die size. With the sweep marks it started at 61.0%
utilization (monitor_final_06 and monitor_final_07); since its registers
with a shared enable sit behind clock gates instead of hold multiplexers it
starts at 56.3% (monitor_final_08, runs/monitor_utilization_02.rst). The slice is sized from the
partitions and is 327.360 x 220.590 um (slice_final_06 to slice_final_08).

The lanes sit in a row at the north edge, all in orientation R0, at most
10 um apart, each under its own ``dsc<n>_`` and ``path<n>_`` pins. The monitor
is centred below them, at the south edge and up to 10 um under the lanes (the
core is whole rows tall, so the band is 9.88 um in slice_final_06 to slice_final_08), with its ``prb_*``
and ``qd_*`` pins over the slice's. A strip of four rows (1.08 um) above the
lanes and one of three rows (0.81 um) under the monitor hold one buffer for
every slice port that meets a partition pin, so every port that switches has
a buffer; each strip also carries its own pair of M6 straps, and over the
lanes' north pins, where the top has no M5 straps, via stacks between the pins
join the north strip's rails to those straps. The top's logic fills the 10 um
band and the areas west and east of the monitor: the configuration decoder
west, by the ``cfg_*`` pins, and the distribution stages in the band under
each lane's south pins.

Over a partition the top has only M7, which runs north and south, so the band
is the top's only east-west route. Its 10 um hold about 200 M4 and 150 M6
tracks, less the straps. It carries the metric broadcast (about 75 wires per
lane segment), the lanes' ready signals, the register-bus links (19 wires
each), the reset, ``scan_en``, the monitor's scan chains and the clock trunk,
and nothing else.

In a lane, descriptor, path and scan pins are on the north edge, and
``mtr_*``, ``cfg_*``, ``rst_n``, ``scan_en`` and ``clk`` on the south edge.
SRAM pins are all on one side edge (M4), so every macro faces its pins to the
logic that it serves and stands flush with a partition edge (rows under 14 um
beside a macro get no taps). The metric table stands against the west edge of
the lane's lower half, pins east, with the cost and minimum logic beside it.
The four flowlet banks stand in facing pairs against the west and east edges
of the upper half, with the decision logic between them. The rate estimators
fill the lower east part. In the monitor the four banks sit in facing pairs,
with the reply and sweep logic between them, ``prb_*`` and ``qd_*`` pins on
the south edge and ``mtr_*`` and ``cfg_*`` on the north edge.

Clock, power and test
---------------------

* The ``clk`` pin is on the west edge at the band's height. A trunk runs along
  the band to a central point, with branches of equal length to the
  partitions' clock pins. The top's tree balances each partition by its
  pin's arrival plus the mean clock arrival over the partition's registers,
  which the partition's views step writes beside its slow view. It aims the
  partitions 2 ps before the top registers' mean in its placement estimate,
  and sizes the last delay buffers of each branch so that every partition
  lands within about 1 ps of that aim, which centres the port registers
  around the mean of all flops once routed (runs/slice_balance_01.rst,
  runs/slice_clock_slew_01.rst). Flat timing and the own clock check judge
  it. Each partition's ``clk`` pin drives a chain of BUFx12 buffers, at most
  40 um apart, to its tree's root.
* The partitions route to M6 and put their power pins on M6 (M1 and M2 rails,
  M5 and M6 straps). The SRAMs' M4 supply pins are crossed by M5 straps. The
  top routes to M7, and M8 and M9 carry its power mesh, joined to the
  partitions' M6 pins through M7.
* IR drop is shared: 1.0% within each partition and 2.0% in the top, so that
  the sum stays within 3% per rail. The SRAMs count as 4 mW (single-port) and
  5 mW (two-port) each.
* The slice is fed from the chip's bumps, which we assume on a 50 um grid
  with VDD and VSS in a checkerboard and 16 um round pads, the grid's origin
  half a pitch in from the die's corner until the chip's bump map is known.
  Each pad that overlaps the die feeds the M9 straps under it, at points
  2 um apart (scripts/power_sources.tcl). The top's M8 and M9 straps are
  1.8 um wide every 6 um, close to the 2 um maximum width, because the first
  mesh (1.6 um every 20 um) gave an estimated 6 to 7.5% drop at these feed
  points.
* Vt: LVT first (flops and clock buffers), with RVT and SLVT, and SLVT at most
  25% of the cells of every level.
