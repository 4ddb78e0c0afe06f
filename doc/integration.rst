Kaposvar-ALB integration notes
==============================

The Kaposvar-ALB slice is a hard macro for the fabric switch, placed 16 times,
one per four 800G ports. It contains four lane partitions (one abstract,
placed four times), the monitor partition and the top's own logic, all on one
clock. These notes give what the chip team needs to place, connect, configure
and test it. Port and register details are in the Kaposvar-ALB interface, and
behaviour in the Kaposvar-ALB slice specification.

Nothing in the slice has been placed or measured yet. Figures below are the
specification's targets and first estimates.

Hand-off
--------

We hand over one set of views per level. ``make handoff`` builds them from
the final routed databases into ``build/handoff/<level>/`` (``alb_lane``,
``alb_monitor``, ``alb_slice``), reads every one of them back, and writes a
manifest with each file's size and SHA-256, the run and the commit. It takes
about six minutes on four threads and reruns only when the content of a
database, a constraint file or a hand-off script has changed. Run handoff_01
records the first hand-off.

.. list-table::
   :header-rows: 1

   * - Item
     - Files
     - Levels
   * - Layout
     - ``<level>.gds``. The slice's GDS holds both partitions' layouts.
     - every level
   * - Abstract
     - ``<level>.lef``, with signal pins, obstructions and the ``VDD`` and
       ``VSS`` pins, on M5 and M6 for a partition and on M9 for the slice
     - every level
   * - Timing model
     - ``<level>_slow.lib``, ``_typical.lib`` and ``_fast.lib``
     - every level
   * - Netlist
     - ``<level>.v`` without supplies, ``<level>.pg.v`` with supplies and
       every fill, decap and tap cell
     - every level
   * - Parasitics
     - ``<level>.spef``, from the platform's single extraction corner
     - every level
   * - Constraint sets
     - ``<level>_func.sdc`` and ``<level>_shift.sdc``
     - every level
   * - Budget table
     - ``budgets.rst``: port budgets of both partitions at RTL freeze and
       after the one rebudget of the lane, with the slack of each lane
       placement
     - ``alb_lane``, ``alb_monitor``

The SDCs stand alone. Times are in ps and loads in fF, and every port delay is
a plain number counted from the clock pin of one register, given with
``-reference_pin``. That register is the one nearest the mean clock arrival
at all three corners, where sign-off picks one for each corner, so slack
read with these files can differ from sign-off's by a few ps. The Liberty
models carry no derate. The chip's own OCV applies to them, and the 10% that
the SRAMs get inside the partitions is not in them. Each model reproduces the
clock-to-output arrivals of its netlist within 2 ps. The slice's model is
written over the partitions' netlists and parasitics, not over their models.
The SRAMs have no layout in the kit, so their cells in the GDS are empty and
only their abstracts stand for them.

The budget table is doc/budgets.rst, with the lane's rebudget after the
first flat timing, and is copied into the hand-off. The lane's constraints
were rebuilt with the rebudget (lane_final_03) and are frozen from then on, and
the same set serves all four placements. The SRAM views are typical only, so
timing that rests on them is an estimate.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Clock
     - ``clk`` only, 833 ps in ``func``, 10 ns in ``shift``. Nothing is
       asynchronous
   * - Uncertainty
     - 25 ps setup, 8 ps hold, both modes
   * - Clock pin
     - West edge at the band's height, about 60 um above the south edge on
       the first estimate
   * - Insertion delay of the slice
     - Mean late clock arrival over all registers from ``clk``: 570.6 ps at
       SS, 433.4 ps at TT, 354.6 ps at FF (scripts/clock_tree_check.tcl on
       slice_final_05, both modes)
   * - Reset
     - ``rst_n``, active low, synchronous to ``clk``, at least 16 cycles low
   * - Reset pipeline
     - Three register stages from the pin to every register
   * - First descriptor taken
     - The one presented in the fourth cycle with ``rst_n`` high
   * - First configuration beat
     - ``cfg_in_ready`` is low for the first three cycles with ``rst_n``
       high
   * - Monitor initialization
     - 256 cycles after the internal reset ends. Probe ports stay idle and no
       metrics are streamed until then. ``MON_STATUS`` bit 0 is set when it
       ends

The whole slice is one reset domain, so every partition is in reset for
exactly as long as the pin is low. During reset the lanes ignore descriptors
and send no path beats, the monitor holds ``prb_req_valid`` and
``prb_rsp_ready`` low, and the top holds ``cfg_in_ready`` and
``cfg_out_valid`` low. Until the monitor's metrics arrive, the lanes treat
every path as alive and idle.

Ingress contract
----------------

Each lane takes descriptors from its own ingress pipeline on ``dsc<n>_*`` and
returns one path beat per descriptor on ``path<n>_*``, in order. A
descriptor presented in cycle c has its path beat on the pins in cycle c+8,
seven edges after the edge that captures it. Neither port has backpressure.

* Descriptors are valid-only, and a lane takes one in every cycle in which
  ``dsc<n>_valid`` is high.
* The ingress must leave at least one cycle without a descriptor in every
  126 consecutive cycles, on every lane. This is the packet rate of four 800G
  ports at 64-byte frames.
* ``path<n>_none`` is set, with ``path<n>_id`` 0, when no candidate in the
  mask is alive.

The lane needs the idle cycles for its metric-table writes and its table
scrub. Without them its metric buffer stays full, which stops the metric
broadcast to all four lanes, and idle flowlets are no longer scrubbed.

Traffic manager contract
------------------------

Probe requests and replies are valid/ready transfers on the south edge.

.. list-table::
   :header-rows: 1

   * - Port group
     - Rule
   * - ``prb_req_*``
     - A request is held until ``prb_req_ready``. The traffic manager can
       hold ready low for any time. No path dies from the stall, and a path
       whose last reply has grown old restarts its timer at its next probe
   * - ``prb_rsp_*``
     - ``dest``, ``path`` and ``stamp`` are returned exactly as requested, at
       most one reply per request. ``prb_rsp_ready`` can be low for a few
       cycles while the monitor's four-entry reply buffer is full
   * - Round trip
     - A reply must be presented within ``RTT_BOUND`` cycles of its request's
       handshake, and less than 2^16 cycles after the request was first
       presented, because the stamp is 16 bits
   * - ``qd_*``
     - Valid-only queue depth per path, taken in any cycle outside reset.
       Depths beyond the code's range saturate, and a full queue never marks
       a path dead

Note that the latency sample runs from the cycle in which the request was
first presented, so time with ``prb_req_ready`` low counts as latency. A
reply for a destination that has been disabled is still applied.

Port budgets
------------

The slice is timed with these external delays, driven by a
``BUFx4_ASAP7_75t_R`` and loaded as shown. The chip must meet them at its side
of each pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget (``func``)
     - Load
   * - ``dsc*``, ``path*``
     - north
     - 300 ps
     - 4 fF
   * - ``prb_*``, ``qd_*``
     - south
     - 420 ps
     - 10 fF
   * - ``cfg_*``, ``rst_n``, ``scan_*``
     - west
     - 450 ps
     - 10 fF
   * - every port in ``shift``
     -
     - 4 ns
     - as above

Configuration after reset
-------------------------

Configuration goes through packets on ``cfg_in_*`` and ``cfg_out_*``, one
packet at a time. A refused word is answered with status 2 and the register
keeps its value. We use this sequence:

#. Hold ``rst_n`` low for at least 16 cycles, then wait for
   ``cfg_in_ready``. Reading ``SLICE_ID`` (0x414C4201) confirms the link.
#. Write ``LANE_CTRL`` and ``GAP_TIMEOUT`` to target 4 (all lanes) before
   traffic starts. TICK must be 1 to 15 and is written only while traffic is
   stopped.
#. Write ``PROBE_CTRL``, ``RTT_BOUND`` and ``PROBE_TIMEOUT`` while no
   destination is enabled. The monitor's configuration rules are not applied
   then, so the order among them is free.
#. Write ``DEST_ENABLE_LO`` and ``DEST_ENABLE_HI``. Each write is checked
   against the rules with the new count of enabled destinations.

Later, the timeout is raised before more destinations are enabled or the
interval is lengthened, and lowered only after the round has shrunk. With n
destinations enabled, one probe round is n x 32 x ``probe_interval`` cycles,
and a write is refused unless ``probe_timeout`` > round + ``rtt_bound`` + 512
and (``miss_limit`` - 1) x round > ``rtt_bound`` + 512.

Note that the reset values (interval 64, timeout 100,000, round trip 2,048)
allow at most 47 destinations. At interval 64 all 64 destinations need a
timeout above 133,632 cycles, and ``PROBE_TIMEOUT`` holds at most 131,071.
One setting that serves all 64 destinations is below.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Check
   * - ``probe_interval``
     - 16
     - round = 64 x 32 x 16 = 32,768 cycles
   * - ``miss_limit``
     - 4
     - 3 x 32,768 = 98,304 > 2,560
   * - ``RTT_BOUND``
     - 2,048
     -
   * - ``PROBE_TIMEOUT``
     - 40,000 (33.3 us)
     - above 32,768 + 2,048 + 512 = 35,328

A path that stops replying then leaves the lanes' choices within 33.3 us plus
8 us of its last reply.

Scan
----

The slice has full scan with 34 chains of at most 800 flops, shifted at
100 MHz. ``scan_en`` also enables every clock gate while shifting.

.. list-table::
   :header-rows: 1

   * - Scan bits
     - Chains of
     - Pin edge
   * - 6n to 6n+5 (n = 0 to 3)
     - lane n
     - north, above lane n
   * - 24 to 29
     - monitor
     - west
   * - 30 to 33
     - top
     - west
   * - ``scan_en``
     - all
     - west

``scan_en`` is registered in the top next to its pin, as every slice input
is. The number of register stages between the pin and the flops is not yet
given in the specification, and it will be stated with the hand-off for test
pattern generation. Chain lengths and order are known only after placement.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Size
     - About 302 x 201 um (first estimate, recomputed from the first
       synthesis)
   * - Orientation
     - Built and timed in R0. Lanes sit in a row along the north edge, all
       R0, 10 um apart. The monitor is centred on the south edge
   * - North edge
     - ``dsc<n>_*``, ``path<n>_*`` and scan bits 6n to 6n+5, above lane n.
       The ingress pipelines sit directly above
   * - South edge
     - ``prb_*`` and ``qd_*``, under the monitor. The traffic manager is
       across a channel
   * - West edge
     - ``clk``, ``rst_n``, ``scan_en``, scan bits 24 to 31 and ``cfg_*``, from
       the management fabric
   * - Layers
     - Signals on M1 to M7, power mesh on M8 and M9
   * - Copies
     - 16 per switch from one GDS

No routing layer is left over the slice for chip signals, so chip routes go
around it. Mirrored placements have not been analysed.

Power
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Supplies
     - ``VDD`` and ``VSS``, 0.63 V at SS. Slice pins planned on the M9
       mesh
   * - Static IR drop
     - 1% in each partition (6.3 mV) and 2% in the top (12.6 mV), 3% per
       rail in the slice. The chip's own drop to the slice pins is not in
       this share
   * - SRAM power assumed for IR
     - 4 mW per single-port and 5 mW per two-port macro, 112 mW per slice
       for its 24 macros
   * - Logic power
     - Not measured. It will come from the activity of the bench's workload
       run
   * - Vt
     - LVT, RVT and SLVT, SLVT at most 25% of cells in every level
