Kaposvar-ALB release notes
==========================

After release 1.1 (at head, in no release)
------------------------------------------

Head's layouts are lane_final_09, monitor_final_13 and slice_final_15
(runs/budgets_context_01.rst, runs/budgets_context_02.rst). Every level ends in SIGNOFF PASS with its own
checks passing, and flat timing passes, but they were built in the working
checkout and no release holds them until one ``make signoff`` and one
``make handoff`` from a clean checkout, and ``signoff run --release`` on
every level, have run.

Release 1.1's monitor has two faults that head repairs
(runs/monitor_repairs_01.rst):

- Urgent metric rows went to the lowest urgent destination first, so while
  dead flags of lower destinations kept changing, a dead path of a higher
  destination stayed in use without bound (26.8 us after its probe timeout in
  the case of review finding 28). Urgent rows are now served round robin.
- The prober chose its next destination from the previous cycle's enable
  set, so a request could follow the set that an enable write had just
  replaced, and after a time with no destination enabled it went to
  destination 63 first (review finding 29).

Port budgets (review finding 30, doc/budgets.rst):

- Every lane group takes the rule's budget from the first flat timing
  without the slice's cap: descriptor inputs 425 ps, path outputs 360 ps,
  scan inputs 575 ps, scan outputs 510 ps, band inputs 465 ps, band outputs
  415 ps. Each covers its context on head's layouts.
- The monitor's south ports take the same rule's budgets: inputs 535 ps and
  outputs 485 ps. The top pads the inputs with its hold buffers as well as
  the port buffer. Both cover their context on head's layouts.

Flow changes since 6714baa (runs/partition_recovery_01.rst): the
partitions' VT swap wants 25 ps of setup and leaves registers, latches and
clock gates alone, the lane's routed ECO takes out surplus hold buffers off
the port paths, the slice's routed ECO keeps its hold buffers from its setup
repair, the partitions' hold offsets at the slice are 16 ps, and the final
report follows the GDS stage.

Release 1.1
-----------

Release 1.1 is commit 6714baa. Its layouts were built in a fresh clone with
an empty build folder and an empty HOME (runs/signoff_clean_05.rst): the
partitions' views with ``make -j2 lane-views monitor-views`` at bc8acc2,
whose partitions' inputs are those of 6714baa, then, after a fast-forward to
6714baa, ``make signoff SIGNOFF_ARGS=--record``, which kept every partition
stage on its content hash and built and signed off the slice, and
``make handoff``. ``signoff run --release`` then ran on every level in the
clone. The release's documents and run records came in the commits after
it; they change no RTL, constraints or flow.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

- The monitor's clock gates: its synthesis puts every group of eight or more
  registers that share an enable behind an integrated clock gate instead of
  a hold multiplexer, split by place into groups of at most 64, with the
  test enable on ``scan_en``. Its starting utilization went from 61.0% to
  56.3% with the RTL unchanged (runs/monitor_utilization_02.rst).
- The slice's clock-slew repair: the tree step reads each driver's slew
  around its repair, moves a single slow load of the tree builder towards
  its driver, and the balance sizes the last delay buffers of each chain.
  The repair is shared with the monitor's tree step
  (runs/slice_clock_slew_01.rst).
- Hold recovery (runs/hold_recovery_01.rst): the monitor's clock gates hang
  on the registers' tree; the slice's flow adds each partition's measured
  view-against-flat hold and setup offset at its clock pin; hold repair
  before routing aims lower, and the routed ECO mends the endpoints that
  routing takes under the target on extracted parasitics.
- Power recovery (runs/power_recovery_01.rst): the partitions' trees
  without the tree builder's dummy loads, the monitor's clock slew repair
  split at BUFx12, and the monitor's ``prb_req_ready`` with a -20 ps
  minimum input budget measured in flat timing (doc/budgets.rst).
- Slice recovery (runs/slice_recovery_01.rst): the partitions aimed 12 ps
  before the top registers' mean, since extraction puts the lanes about
  11 ps later than the tree step's estimate; BUFx4 output port buffers; the
  lanes' hold offset at 12 ps.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - ``make signoff`` (--record)
     - ``signoff run --release``
     - Hold buffers
     - Power (mW)
   * - ``alb_lane``
     - lane_final_08
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 28 checks passed
     - 843 (838 in 1.0)
     - 36.63 (37.63 in lane_final_07)
   * - ``alb_monitor``
     - monitor_final_11
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 28 checks passed
     - 412 (949 in monitor_final_08)
     - 24.49 (25.48 in monitor_final_09)
   * - ``alb_slice``
     - slice_final_13
     - SIGNOFF PASS, 28 checks passed (DRC and levels included)
     - SIGNOFF PASS, 29 checks passed (DRC, levels and record included)
     - 854 top (2,066 in slice_final_09)
     - 175.07 mW (179.92 in slice_final_09)

Every own check passes at every level (floorplan, channels, clock tree,
scan shift). Flat timing passes in both modes: setup +14.7 ps at SS,
hold +7.3 ps at FF. ``make handoff`` wrote and read back every view (runs/handoff_06.rst).

Open items
~~~~~~~~~~

- The release was built in two commands across a fast-forward that changed
  no partition input, not by one ``make signoff`` from an empty build folder
  at 6714baa (runs/signoff_clean_05.rst).
- The lane's hold buffers, 843 against 838, and the monitor's sign-off
  setup, +21.8 ps against +23.6 ps: the costs of the power recovery. Both
  are mended at head (above), in no release yet.
- The slice's port registers lie up to +29.0 ps from the mean of all flops
  at SS, against the clock check's 30 ps.
- The monitor's band inputs keep a 0 ps minimum budget, since sign-off
  allows none above 0 ps; ``cfg_in_data`` takes 220 of the top's hold
  buffers against its 0 ps budget, which is the chip's interface.
- The rest of release 1.0's weaknesses below, except monitor mutant 102,
  which a later check kills (runs/mutant_102_01.rst), and the thin flat
  hold margin and the hold-buffer counts, which this release recovers
  (review findings 22, 23 and 25).

Release 1.0
-----------

Release 1.0 is the first release of the Kaposvar-ALB slice as a hard macro
for chip integration. It is commit cb0c954, whose layouts were
built by one ``make signoff`` and one ``make handoff`` in a clean checkout of
it, with an empty build folder and an empty HOME
(runs/signoff_clean_02.rst, runs/handoff_03.rst). Its documents and run
records came in the commits after it; those commits change no RTL and no
constraints, and the one flow change among them (c74ba26, the top's
clock-slew repair) is not in the release layouts.

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

In the repository:

- the RTL of the slice, the lane and the monitor (rtl/), the reference model
  and the behavioural SRAM and clock-gate models (model/), the testbench and
  its extra benches (tb/), planted faults and proofs (tests/);
- the constraints of every level and mode (constraints/), the flow that
  builds every level from its RTL to GDS (flow/), the sign-off
  configurations and the specification's locked limits (signoff/), and the
  project's own checks (scripts/);
- the specification, the interface, the integration notes, the port budgets,
  the review table and these notes (doc/), and the run records, the table of
  runs and the sign-off figures (runs/).

Built by ``make handoff`` into build/handoff/LEVEL/ for ``alb_lane``,
``alb_monitor`` and ``alb_slice``, and not committed: GDS (the slice's with
both partitions merged in), abstract LEF, Liberty at the slow, typical and
fast corners, the Verilog netlist with and without supply connections, SPEF
for each extraction corner, a self-contained SDC for each mode, the budget
table and a manifest with each file's size and checksum and the commit and
run that built it. Each view was read back once on this machine
(doc/integration.rst, Hand-off; runs/handoff_03.rst).

Sign-off verdict
~~~~~~~~~~~~~~~~

The sign-off command, run with ``--release`` on the layouts of the clean
checkout (runs/signoff_clean_02.rst):

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - --release
     - Complete run of make signoff
   * - ``alb_lane``
     - lane_final_07
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 27 passed
   * - ``alb_monitor``
     - monitor_final_07
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 27 passed
   * - ``alb_slice``
     - slice_final_07
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF FAIL: its DRC window was stopped by a command of this session,
       not by the deck; every other check passed

The lock check is not applicable in a clone, which stands apart from the
locked limits; ``signoff lock`` passes in the repository. Flat timing across
the hierarchy passes in both modes at SS and FF: setup +25.6 ps at SS, hold
+3.8 ps at FF.

The project's own checks: the lane passes all of them; the monitor fails its
floorplan check on the starting utilization; the slice fails its clock-tree
check on slew. The design is therefore signed off by the sign-off command at
every level, and not by the project's own bar; the two misses are the
pending rows below.

Known weaknesses and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pending rows (signoff/pending), both the project's own checks:

- the monitor's starting utilization, 61.0% of its core against the
  specification's 56%: the sweep marks added 990 flops after the RTL freeze,
  and the monitor keeps the outline that its locked die-area goal
  (10,861 um2) and the slice rest on (review finding 20);
- the clock slew on the slice's output-clock leaves, 85.5 ps at SS on 7 pins
  against the project's 60 ps (71.0 ps at TT and 65.1 ps at FF); the tree
  step's repair stopped early there and its cause is not found
  (runs/slice_clock_slew_01.rst). Sign-off, which holds every pin to the
  Liberty limit of 320 ps, passes.

Known weaknesses:

- The top's scan paths take most of its 1,666 hold buffers: their natural
  hold slack sits near the slice's 20 ps repair margin.
- The input ports' minimum delay of 0 ps is the second class of hold
  buffers at every level; the budgets are unchanged.
- After a pass in which many paths die, probe replies wait up to about a
  pass in the bank's queue (review finding 21).
- Stale-only sweep changes give way to waiting updates and are not bounded;
  only deaths are (review finding 17).
- Monitor mutant 102 survives (runs/mutants_survivors_01.rst).
- The register-bus bench and the run wrap run as extra benches, outside the
  gate-level simulation.
- The bench's scrub check ties outcomes per lane, not across lanes, and
  COUNT_SCRUBBED is not tied to the switch cycle.
- RATE_WIDTH is 12, the bottom of the accepted range.

What the hand-off does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The kit has no LVS deck. The sign-off command traced the GDS's metal and
  vias to the cells' pins and extracted no device; the flow's own LVS target
  does not run as installed.
- The kit has no antenna rules, so no antenna check was made.
- The SRAMs have typical-corner views only. Every figure on a path that
  touches an SRAM is an estimate with a 10% derate each way, and the SRAMs'
  power is the specification's 4 mW and 5 mW each, not a model's.
- The slice's static IR drop rests on an assumed bump array (50 um pitch,
  16 um pads, origin half a pitch in from the die corner). The chip's bump
  map must replace it, and each of the 16 placements sits at its own offset.
  No dynamic drop and no electromigration analysis were made.
- The slice was built and timed in R0 only. Mirrored placements are not
  timed.
- No ATPG patterns are delivered. The scan chains are flushed in simulation
  (scan shift check) and their lengths are given; fault coverage is not
  measured.
- No SDF and no gate-level simulation with delays of the slice at the chip's
  conditions are delivered; the gate-level simulation of sign-off runs
  without cell delays.
- The hand-off Liberty models are written by OpenROAD's timing-model writer
  from each level's final netlist and parasitics, one corner a session. They
  carry no power figures and no noise data.
