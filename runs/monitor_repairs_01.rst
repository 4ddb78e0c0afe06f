Monitor repairs: urgent rows and the prober's next destination
===============================================================

Two faults of the monitor's RTL, each worked from the requirements with
legal inputs (review findings 28 and 29), were mended at their cause in
commit 87736d2. The bench got a test for each in commit a75748b.

Urgent rows
-----------

The stream took the lowest urgent destination for the next row. With
``PROBE_TIMEOUT`` at its least (10,753), every lane at line rate and the
dead flags of destinations 0 to 62 changing about once every ten cycles,
urgent rows of lower destinations were set again faster than the lanes drain
rows (one per 126 cycles), and held back the urgent row of destination 63
without bound. Path 5 of destination 63 was still chosen long after its
probe timeout.

rtl/alb_monitor_stream.v now serves urgent rows round robin: the lowest
urgent destination above the last urgent row started, else the lowest. An
urgent row waits for at most the 63 others and the two rows on the way. The
reference model settles an urgent version within ten row slots plus the
urgent rows read meanwhile, and never later than 73 row slots.

The test is phase urgent_order of run retry_drops: after the run's own
checks, a pin reset, then the case above with path 5 of destination 63
silent from 30,000 cycles after the flapping starts.

The prober's next destination
-----------------------------

rtl/alb_monitor_prober.v registered its next destination from the enable
set of the cycle before, while the request's own check read the set of the
current cycle. With ``DEST_ENABLE_LO`` written from {10, 23} to
{10, 25, 26} while the prober was inside destination 23, so that the new set
applied one cycle before the next request was due, the request went to
destination 40. From {10, 23, 30} to {10, 25} no request came in its cycle.
The same register held 63 while no destination was enabled, so the first
request after destinations were enabled went to 63 whenever 63 was among
them. The next destination is now taken from the enable set in force when
the request is loaded.

The test is phase prober_enable of run config: after a pin reset it writes
the enable words at every offset from 0 to ``probe_interval`` - 1 after a
handshake, at intervals 5 and 16, and a checker written from the
specification's rules (Probes and replies) judges every request.

What was run
------------

The bench was run through the sign-off command on a copy of head with the
two RTL files of commit 7b0df95, the parent of the repair
(``signoff run signoff/alb_monitor.toml --only bench -j 2``):

::

   FAIL  bench        13 of 15 items passed, 82 s
     fail run/test=retry_drops: BENCH FAIL retry_drops: 201 errors, 201 of them in phase urgent_order
     fail run/test=config: BENCH FAIL config: 12 errors, 12 of them in phase prober_enable

   ERROR 35361: urgent_order: lane 2 cycle 35361: descriptor tag 0xbb hash 0x71fbebb8 dest 59 ...
                seen path 29, expected path 22
   ERROR 25153: prober_enable: prober at cycle 25153, no request since reset: dest 63 path 0,
                expected no request before the write (0x0000000000000000) or dest 32 path 0 after it
   ERROR 27544: prober_enable: prober at cycle 27544, 5 cycles after the handshake of dest 23 path 7:
                dest 40 path 0, expected dest 23 path 8 before the write ... or dest 25 path 0 after it

The host parts of both runs passed there, and the other ten runs passed. On
the old RTL the model's 73-slot bound stops urgent_order at the bench's 201
error limit before its own 8 us check is reached. A standalone build of the
test, run with the model as it was before, failed that check instead (path 5
of destination 63 chosen 8.003 us after its timeout, and still chosen
12.007 us after it when the run ended).

At head, every level's sign-off ran the twelve runs with both phases
(runs/budgets_context_01.rst). Run retry_drops at the monitor prints:

::

   FIGURE dead_path_us 0.855
   urgent order: path 5 of destination 63 last chosen 2.207 us after its probe timeout
   urgent order: 1399 dead-flag changes from the timeout to the end, one per 10.3 cycles
   BENCH PASS

and run config ``prober rules: 5282 requests judged across 96 DEST_ENABLE
writes`` and ``BENCH PASS``. The worst dead-path figure over the runs fell
from 7.277 to 6.653 us (dead_line).

The test's own support checks were each seen to fail on a planted fault in
a scratch build: no flapping, path 5 taken out of the candidates, the
checker's interval off by one, and a checker that keeps a disabled
destination.

What is not covered
-------------------

- urgent_order shows the unbounded wait of the old rule, but on the
  repaired RTL destination 63 never waits behind all 63 others: 2.2 us
  against the 7.93 us of the Dead-path budget's worst case. The 73-slot
  bound is checked through the model, over about 1,400 urgent changes.
- The prober checker does not model the hold while four issues wait in a
  bank; the phase runs at intervals of 5 and more with replies within 24
  cycles, where it cannot happen.
- The sweep of write offsets lands on the critical cycle because the
  register-bus latency is the same for every write in this bench.
- The twelve runs took 30 to 34 s together against the sign-off's 40 s.
