Sweep changes dropped in one bank and pass
==========================================

The retry_drops run of the slice bench loads the monitor as hard as the
configuration rule allows and makes one bank drop many sweep changes in the
same pass, a dead flag among them. Four destinations (0 to 3) are probed at
``probe_interval`` 4 with a miss limit of 15, ``probe_timeout`` 1,600 and
``RTT_BOUND`` 400, so one probe round is 512 cycles, exactly one sweep pass.
Every request is answered after 100 + 3p cycles, except on paths 24, 27, 29
and 30, one in each bank, which never reply. Their 16 entries time out
together, 1,600 cycles after initialization. The other 60 destinations are
not probed, so the sweep marks their entries stale one round after
initialization, and a change that only marks entries stale gives way to a
bank's waiting updates. The lanes run at 64-byte line rate, and each lane has
one flow per destination whose only candidate is its dead path. The run
prints the dead-path figure as the dead_line run does and fails above the
specification's 8 us (Dead-path budget).

Before the fix
--------------

We ran the slice's bench check on a worktree of commit d254475 with the new
run added (``signoff run signoff/alb_slice.toml --only design,bench``):

::

   FAIL  bench        14 of 15 items passed, 46 s
           fail run/test=retry_drops: BENCH FAIL retry_drops: 88 errors, after: ERROR 6436: lane 0
           cycle 6436: descriptor tag 0x3c hash 0x486ef679 dest 2 cand 0x01000000 captured at 6429:
           seen path 24, expected none [hit way 2, ways valid 1110; path:rate code/metric 24:20/ff?]

   FIGURE dead_path_us 9.919
   latest dead path: path 27 of destination 3, selected 9.919 us after its timeout

Path 24 of destination 2, path 27 of destination 3 and path 30 of
destination 0 were never written dead (see the counts below), and the lanes
still chose path 27 for destination 3 when the run ended, so 9.919 us is only
a lower bound.

The bench cannot look inside the design, so the drops were counted in a
separate build. ``tests/sweep_drops.sv`` is bound into every
``alb_monitor_bank`` and counts, by bank and pass, the sweep changes that the
stage refused. It was built like the bench check's own build, with that file
added to the sources:

::

   DROPS g_bank[1].u_bank.u_sweep_drops pass 5: 146 changes dropped, 1 with a dead flag, 16 behind another word in the stage
   DROPS g_bank[1].u_bank.u_sweep_drops pass 6: 145 changes dropped, 1 with a dead flag, 17 behind another word in the stage
   DROPS g_bank[1].u_bank.u_sweep_drops: 3503 changes dropped, 24 with a dead flag; 23 passes dropped
         two or more with a dead flag; a dropped dead flag waited up to 23 passes (word 15)

Banks 0 and 3 gave the same picture for words 11 and 3. Word 15 of bank 1
holds paths 26 and 27 of destination 3. Its stage comes in cycle 0 of a
frame, while the stage still held another word, so its dead flag was refused
in every pass. The bank kept a single retry address, the first refused change
of a pass, and that address was always taken by a stale mark of an unprobed
destination whose visit came later in the pass than word 15. A first version
of the counter also printed the retry address, which moved one word a pass
(163, then 164 in bank 0). The death of word 15 would only have been retried
after every stale mark ahead of it, at one a pass.

Fix
---

Commit 39e6fa8 replaced the retry address with one mark per word, kept in a
256-bit ring per bank, and lets a marked word's change into the stage at its
next visit (specification, Bank schedule). Commit c20ad5c, the register-bus
fix, came before it and does not touch the monitor banks. On main at 39e6fa8,
with the bench and model as they stood in the working tree, the slice and
monitor bench checks pass (``--only lock,design,bench``, 15 of 15 items
each):

::

   FIGURE dead_path_us 0.855
   latest dead path: path 27 of destination 3, selected 0.855 us after its timeout
   BENCH PASS

   DROPS g_bank[1].u_bank.u_sweep_drops pass 5: 148 changes dropped, 1 with a dead flag, 16 behind another word in the stage
   DROPS g_bank[1].u_bank.u_sweep_drops: 3784 changes dropped, 1 with a dead flag; 1 passes dropped
         two or more with a dead flag; a dropped dead flag waited up to 1 passes (word 15)

The scenario is still reached after the fix: in pass 5 every bank drops well
over a hundred changes, one of them a dead flag, and that flag is written one
pass later.

.. list-table::
   :header-rows: 1

   * - Figure
     - d254475
     - 39e6fa8
   * - retry_drops run
     - BENCH FAIL, 88 errors
     - BENCH PASS
   * - dead_path_us
     - 9.919 (still chosen at the end)
     - 0.855
   * - dead flags dropped in bank 1
     - 24
     - 1
   * - longest wait of a dropped dead flag
     - 23 passes, not written
     - 1 pass
   * - changes dropped in bank 1, pass 5
     - 146
     - 148
   * - slice bench_max_dead_path_us
     - 7.277 (dead_line)
     - 7.277 (dead_line)

Run lists
---------

The bench takes twelve runs at most, and every level's list was full. The
run replaces wrap in the slice's and the monitor's lists. Wrap drives the
lanes alone, stays in the lane's list, and runs at the other two levels as an
extra bench, which counts for coverage and mutants. The monitor's coverage
check passed with it (lines 99.1%, branches 98.6%). retry_drops takes about
2.4 s, and the slice's 12 runs took 27.8 s together.

Not checked
-----------

* The drop counts come from the separate build only. The bench itself sees
  the outcome at the lanes and no more.
* After the fix the figure is far below the bound. The run shows that drops
  no longer delay a death, but the dead_line run stays the measure of the
  budget's margin.
* The scenario depends on where the replies fall in the frame. Before the
  fix, 13 of 15 reply timings that we tried (first reply after 40 to 200
  cycles, 1 to 5 cycles more per path) failed, and the run keeps the one
  above.
* Gate-level simulation was not run with the new run. The coverage and
  mutants checks of the monitor and the slice passed with it in their lists.
