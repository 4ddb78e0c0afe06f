Register-bus end points after reset
===================================

Every register-bus end point (``alb_regbus_slave``) stages bytes 0 to 2 of a
write and commits the word when byte 3 arrives. The decoder always sends the
four bytes of a word in order, so a partial access cannot be made from the
slice's pins, and the slice bench never made one. The new bench
``tb/alb_regbus_tb.sv`` holds one lane, the monitor and the slice's register
block (``alb_top_regs``, with its reset through one register as in the top),
and drives each end point's own request port. It writes and reads
GAP_TIMEOUT of the lane, RTT_BOUND of the monitor and SCRATCH of the slice,
which no rule refuses while no destination is enabled. The run regbus_reset
does this at all three end points at once:

1. A reset of the minimum 16 cycles from the simulator's start state, then
   byte 3 alone in the first cycle that the end points take a request (the
   cycle after ``rst_n`` rises at their pins), then bytes 1 to 3 read alone
   and the whole word read.
2. Bytes 0 to 2 of a write, a reset of 16 cycles, and byte 3 alone in the
   first cycle again.
3. A whole word written and read back.
4. A reset of 16 cycles and bytes 1 to 3 read alone.

The interface document (Register bus) gives the expected outcome: a byte not
written since reset commits as zero, and a read of byte 1, 2 or 3 with no
byte-0 read since reset returns 0 without an error. A bench may not reach
into the design, so the random start state comes from Verilator itself
(``+verilator+rand+reset+2`` with ``+verilator+seed+3``). Steps 2 and 4 need
no random start to find a fault, so the second run starts from zeros
(``+seed=4``).

Both runs are an extra bench at every level (``[[extra_bench]]`` in the three
sign-off configurations), because the design's bench at every level is the
slice bench, which reaches the end points only through the decoder. They
count in the coverage and mutants checks.

Before the fix
--------------

On a worktree of commit d254475, built with the bench check's Verilator
options (``--x-initial unique`` among them), seed 3 gave 20 errors and seed 4
gave 8:

::

   ERROR 32: lane GAP_TIMEOUT: byte 1 read alone from the start state gave 0x3d with error 0, expected 0x00 without
   ERROR 56: lane GAP_TIMEOUT after byte 3 alone from the start state: read 0x00000ee0, expected 0x00000000
   ERROR 56: monitor RTT_BOUND after byte 3 alone from the start state: read 0x0000bb2c, expected 0x00000000
   ERROR 56: slice SCRATCH after byte 3 alone from the start state: read 0x365fecf3, expected 0x36000000
   ERROR 113: slice SCRATCH after byte 3 alone once a reset cut a write: read 0x2465b0ba, expected 0x24000000
   ERROR 171: slice SCRATCH: byte 1 read alone in the first cycles after a reset gave 0x09 with error 0, expected 0x00 without
   BENCH FAIL regbus_reset: 20 errors

The staging register and the read snapshot had no reset. Byte 3 alone
committed whatever the staging register held, power-up content or bytes
staged before the reset, and a read of byte 1 to 3 alone returned the
snapshot of the last byte-0 read from before the reset.

Fix
---

Commit c20ad5c resets the staging register and the snapshot in every end
point, and the interface document now gives the outcome of partial accesses.
On main at 39e6fa8 both runs pass, and seed 4 also passes from a start of
all ones:

::

   lane GAP_TIMEOUT after byte 3 alone from the start state: 0x00000000, expected 0x00000000
   monitor RTT_BOUND after byte 3 alone from the start state: 0x00000000, expected 0x00000000
   slice SCRATCH after byte 3 alone from the start state: 0x36000000, expected 0x36000000
   slice SCRATCH after byte 3 alone once a reset cut a write: 0x24000000, expected 0x24000000
   BENCH PASS

The monitor's coverage check (``signoff run signoff/alb_monitor.toml --only
coverage``) ran both as an extra bench and passed, with the same values for
seed 3.

.. list-table::
   :header-rows: 1

   * - Run
     - d254475
     - 39e6fa8
   * - regbus_reset, seed 3, random start
     - BENCH FAIL, 20 errors
     - BENCH PASS
   * - regbus_reset, seed 4, start of zeros
     - BENCH FAIL, 8 errors
     - BENCH PASS
   * - regbus_reset, seed 4, start of all ones
     - not run
     - BENCH PASS

Not checked
-----------

* The bench check, gate-level simulation and a release run do not run an
  extra bench, so only coverage and mutants hold this test in CI.
* The lanes are one module, and one of them is tested. The top's end point
  was driven at ``alb_top_regs`` alone, not through its link from the
  decoder.
* One register per end point was written.
* The mutants checks of all three levels passed with both runs in their
  extra benches, and so did the coverage checks of the monitor and the
  slice. The lane's coverage check was not run.
