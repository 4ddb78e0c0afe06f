Kaposvar-ALB interface
======================

This note lists what is seen at the ports and registers of the slice and of
its two partitions, and what happens wherever requests meet on one address or
resource. The function behind it is in the specification (Kaposvar-ALB slice
specification). All
ports are synchronous to ``clk`` and sampled on its rising edge. A valid/ready
transfer happens in a cycle in which both are high; valid and its data stay
unchanged until then.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     - clock, 833 ps
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low, at least 16 cycles
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 34
     - north (bits 0 to 23, above their lanes), west (24 to 33)
     - scan chains (specification, Modes and scan)
   * - ``dsc<n>_valid``
     - in
     - 1
     - north
     - descriptor for lane n (n = 0 to 3); valid-only
   * - ``dsc<n>_hash``
     - in
     - 32
     - north
     - flow hash
   * - ``dsc<n>_dest``
     - in
     - 6
     - north
     - destination
   * - ``dsc<n>_cand``
     - in
     - 32
     - north
     - candidate path mask
   * - ``dsc<n>_len``
     - in
     - 14
     - north
     - length in bytes
   * - ``dsc<n>_tag``
     - in
     - 8
     - north
     - tag returned with the path
   * - ``path<n>_valid``
     - out
     - 1
     - north
     - path beat, loaded seven edges after the descriptor was captured
   * - ``path<n>_id``
     - out
     - 5
     - north
     - chosen path (0 with ``none``)
   * - ``path<n>_tag``
     - out
     - 8
     - north
     - the descriptor's tag
   * - ``path<n>_none``
     - out
     - 1
     - north
     - no candidate in the mask is alive
   * - ``prb_req_valid``, ``prb_req_ready``
     - out, in
     - 1, 1
     - south
     - probe request handshake
   * - ``prb_req_dest``, ``prb_req_path``, ``prb_req_stamp``
     - out
     - 6, 5, 16
     - south
     - destination, path and stamp of the probe
   * - ``prb_rsp_valid``, ``prb_rsp_ready``
     - in, out
     - 1, 1
     - south
     - probe reply handshake
   * - ``prb_rsp_dest``, ``prb_rsp_path``, ``prb_rsp_stamp``
     - in
     - 6, 5, 16
     - south
     - destination, path and the request's stamp, returned unchanged
   * - ``qd_valid``
     - in
     - 1
     - south
     - queue depth update; valid-only
   * - ``qd_path``, ``qd_depth``
     - in
     - 5, 16
     - south
     - path and its queue depth
   * - ``cfg_in_valid``, ``cfg_in_ready``
     - in, out
     - 1, 1
     - west
     - configuration packet handshake
   * - ``cfg_in_data``, ``cfg_in_last``
     - in
     - 64, 1
     - west
     - packet beat and end of packet
   * - ``cfg_out_valid``, ``cfg_out_ready``
     - out, in
     - 1, 1
     - west
     - response packet handshake
   * - ``cfg_out_data``, ``cfg_out_last``
     - out
     - 64, 1
     - west
     - response beat and end of packet

Every slice port but ``clk``, ``scan_en`` and the scan chains is registered
next to its pin: descriptor and path ports in the lanes, probe and
queue-depth ports in the monitor, configuration and reset ports in the top.
``scan_en`` is buffered only, so that it reaches every scan flop in the same
cycle. The functional mode holds it at 0 by case analysis on the pin. The
shift mode leaves it free, so that shift, capture and ``scan_en`` itself are
timed at 10 ns.

Lane ports (``alb_lane``)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - south
     - clock; reset from the top's reset pipeline
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - north
     - the lane's six scan chains
   * - ``dsc_valid``, ``dsc_hash``, ``dsc_dest``, ``dsc_cand``, ``dsc_len``, ``dsc_tag``
     - in
     - 1, 32, 6, 32, 14, 8
     - north
     - descriptor, as at the slice pins
   * - ``path_valid``, ``path_id``, ``path_tag``, ``path_none``
     - out
     - 1, 5, 8, 1
     - north
     - path beat
   * - ``mtr_valid``, ``mtr_ready``
     - in, out
     - 1, 1
     - south
     - metric beat handshake; ``mtr_ready`` is registered
   * - ``mtr_dest``, ``mtr_beat``, ``mtr_data``
     - in
     - 6, 2, 64
     - south
     - destination, beat number and eight 8-bit metrics
   * - ``cfg_req_valid``, ``cfg_req_data``
     - in
     - 1, 8
     - south
     - register-bus request beat
   * - ``cfg_rsp_valid``, ``cfg_rsp_error``, ``cfg_rsp_data``
     - out
     - 1, 1, 8
     - south
     - register-bus response beat

Monitor ports (``alb_monitor``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1, 1, 1
     - north
     - clock, reset, scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - north
     - the monitor's six scan chains
   * - ``prb_req_*``, ``prb_rsp_*``, ``qd_*``
     -
     -
     - south
     - as at the slice pins
   * - ``mtr_valid``, ``mtr_ready``
     - out, in
     - 1, 1
     - north
     - metric beat handshake; ``mtr_valid`` is registered
   * - ``mtr_dest``, ``mtr_beat``, ``mtr_data``
     - out
     - 6, 2, 64
     - north
     - metric beat
   * - ``cfg_req_valid``, ``cfg_req_data``
     - in
     - 1, 8
     - north
     - register-bus request beat
   * - ``cfg_rsp_valid``, ``cfg_rsp_error``, ``cfg_rsp_data``
     - out
     - 1, 1, 8
     - north
     - register-bus response beat

The monitor sends the four beats of a row in order 0 to 3, with no other row's
beats between them.

Configuration packets
---------------------

A packet is a header beat followed, for a write, by one data beat per register
word. ``cfg_in_last`` marks the final beat. Fields not listed are ignored.

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 63:56
     - opcode
     - 0x01 write, 0x02 read
   * - 55:52
     - target
     - 0 to 3 lane n, 4 all lanes (write only), 8 monitor, 12 slice
   * - 47:40
     - sequence tag
     - returned in the response
   * - 36:32
     - first word address
     - 0 to 31
   * - 27:24
     - word count
     - 1 to 8

A data beat carries one register word in bits [31:0]; bits [63:32] are
ignored. Word i of a packet goes to address (first + i) mod 32.

A packet is malformed when its opcode or target is unknown, its count is 0 or
above 8, it reads from target 4, a read is longer than its header, or a write
does not carry exactly ``count`` data beats. A malformed packet writes
nothing. The decoder takes its beats up to ``cfg_in_last`` and answers it with
the header alone, status 1.

.. list-table:: Response header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - opcode of the request, with bit 7 set (0x81, 0x82; 0x80 for an unknown opcode)
   * - 55:52
     - target of the request
   * - 47:40
     - sequence tag of the request
   * - 36:32
     - first word address of the request
   * - 27:24
     - word count of the request
   * - 3:0
     - status: 0 done, 1 malformed, 2 a target refused a word

Bits not listed are 0. A write response is the header alone. A well-formed
read is answered with the header followed by ``count`` data beats, each with
the word in bits [31:0] and zeros above. A word that a target refused reads
as 0. The status is 2 when a target answered any word of the packet with an
error: an address with no register, a write to a read-only register, or a
write that breaks a rule of the target. Words that were not refused are
written.

Register bus
------------

Each partition has one link from the decoder, with two register stages each
way in the top.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``cfg_req_data``
   * - command
     - bit 7 write, bits 6:0 byte address {word[4:0], byte[1:0]}
   * - data (writes only)
     - the byte to write

A request is a command beat, followed in the next cycle by a data beat for a
write. The partition answers every request with one beat of
``cfg_rsp_valid``, in order, at most eight cycles after the request's last beat
reaches its pins. ``cfg_rsp_data`` is the byte read (0 for a write), and
``cfg_rsp_error`` is set for the errors given below. The decoder sends the next
request only after the response to the previous one.

The decoder accesses a word as four requests, bytes 0 to 3 in order. The
partition holds bytes 0 to 2 of a write in a staging register and commits the
whole word when byte 3 is written. A write answers bytes 0 to 2 without error,
and reports an address with no register, a read-only register or a refused
word on byte 3. A read of byte 0 takes a snapshot of the whole word, which
bytes 1 to 3 return. A read reports an address with no register on all four
bytes.

A partial access is served from the same registers. The staging register keeps
the bytes last written to it, whatever their word, and reset clears it. A
write of byte 3 alone therefore commits in bytes 0 to 2 the values last
staged, with zeros for a byte not written since reset. A read of byte 1, 2 or
3 alone returns the snapshot of the last byte-0 read, whatever its word, with
that read's error flag, and 0 without an error when there was none since
reset.

Registers
---------

All registers are 32 bits. Counters count from 0 after reset, wrap at 2^32 and
are read-only. Unlisted addresses have no register. Unlisted bits read 0.

Lane (targets 0 to 3, and 4 for writes to all lanes)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0
     - ``LANE_CTRL``
     - RW
     - [3:0] TICK (1 to 15), [7:4] LEN_SHIFT, [11:8] DECAY_SHIFT (1 to 15),
       [15:12] DECAY_PERIOD
     - 0x8344
   * - 1
     - ``GAP_TIMEOUT``
     - RW
     - [12:0] gap in ticks
     - 512
   * - 2
     - ``COUNT_DECISIONS``
     - RO
     - path beats sent
     - 0
   * - 3
     - ``COUNT_NEW``
     - RO
     - decisions that wrote the best path (every write-back that did not keep
       its path), whether or not it equals the way's old path
     - 0
   * - 4
     - ``COUNT_NONE``
     - RO
     - path beats with ``path_none``
     - 0
   * - 5
     - ``COUNT_SCRUBBED``
     - RO
     - entries invalidated by the scrub
     - 0
   * - 6
     - ``COUNT_ROWS``
     - RO
     - metric rows written to the table
     - 0

The reset value of ``LANE_CTRL`` is TICK 4, LEN_SHIFT 4, DECAY_SHIFT 3 and
DECAY_PERIOD 8 (0x8344). A write with TICK or DECAY_SHIFT 0 is refused.

Monitor (target 8)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0
     - ``PROBE_CTRL``
     - RW
     - [15:0] probe_interval, [19:16] miss_limit, [22:20] LAT_SHIFT
     - interval 16, miss_limit 4, LAT_SHIFT 2
   * - 1
     - ``PROBE_TIMEOUT``
     - RW
     - [16:0] probe_timeout, cycles
     - 100,000
   * - 2
     - ``DEST_ENABLE_LO``
     - RW
     - destinations 31 to 0
     - 0
   * - 3
     - ``DEST_ENABLE_HI``
     - RW
     - destinations 63 to 32
     - 0
   * - 4
     - ``RTT_BOUND``
     - RW
     - [15:0] longest round trip, cycles
     - 2,048
   * - 5
     - ``COUNT_PROBES``
     - RO
     - request handshakes
     - 0
   * - 6
     - ``COUNT_REPLIES``
     - RO
     - reply handshakes
     - 0
   * - 7
     - ``COUNT_DEATHS``
     - RO
     - entries whose dead flag the sweep set
     - 0
   * - 8
     - ``COUNT_ROWS``
     - RO
     - metric rows sent
     - 0
   * - 9
     - ``MON_STATUS``
     - RO
     - [0] initialization done
     - 0

A write to addresses 0 to 4 is committed only if the configuration rule of the
specification holds afterwards; otherwise it is refused and the register keeps
its value.

Slice (target 12)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0
     - ``SLICE_ID``
     - RO
     - 0x414C4201
     - 0x414C4201
   * - 1
     - ``SCRATCH``
     - RW
     - any value
     - 0
   * - 2
     - ``COUNT_PACKETS``
     - RO
     - packets answered
     - 0
   * - 3
     - ``COUNT_MALFORMED``
     - RO
     - packets answered with status 1
     - 0

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Descriptors of one flowlet set 1 to 6 cycles apart
     - The younger descriptor's decision sees the older one's write-back
       (same set and key known from L0, way and path forwarded). At 7 cycles
       or more it reads the write from the bank.
   * - A descriptor whose bank read is sampled on the edge of an older write
       (6 cycles apart)
     - Forwarded like the others; the bank's own result on that edge is not
       used.
   * - Fresh sets after reset
     - The first write-back writes all four ways and sets the flag. A younger
       descriptor of the same set in flight sees the forwarded way and three
       invalid ways, and its own write is not a first write.
   * - Five or more new flows of one set within six cycles
     - When all four ways have in-flight writes, the way written earliest is
       replaced, and a key match on a way that a later write took is
       cancelled.
   * - Scrub and a descriptor on one set
     - The scrub does not invalidate a way written by a descriptor in flight.
       A descriptor that read an entry before the scrub invalidated it treats
       it as valid and idle. A descriptor whose bank read is sampled on the
       edge of the scrub's write (six cycles younger) may read the entry
       either way.
   * - A metric row arriving while decisions for its destination are in
       flight
     - A descriptor uses the row that it saw at L1: the pending row from the
       cycle after the row's last beat, the table otherwise. Descriptors
       beyond L1 keep the older row.
   * - Two pending rows for one destination
     - The newer row wins for descriptors; both are written to the table in
       arrival order.
   * - A rate update and a decay on one path in one cycle
     - rate - (rate >> DECAY_SHIFT) + (len >> LEN_SHIFT), saturated.
   * - A reply, a probe issue and the sweep on the two entries of one monitor
       word
     - All changes are kept: the read-modify-write stage of the bank holds the
       pending word and gives it to every later read of that word. Issue and
       reply apply in handshake order; the sweep judges the word with every
       earlier issue and reply applied.
   * - A reply and an issue for the same entry in one cycle
     - The reply clears the miss count first, then the issue counts one.
   * - A configuration write during traffic
     - The new value applies from the cycle after the word is committed.
       Decisions in flight use the value in force in the stage that reads it
       (gap in L3, rate shifts at L7, probe settings at the next issue or
       sweep). A new ``probe_interval`` spaces the requests after the next
       one, because the interval timer is loaded at each handshake. A
       ``LANE_CTRL`` write during traffic must keep TICK.
   * - A GAP_TIMEOUT write to all lanes with scrubs in flight
     - Every lane switches to the new gap at the same L3 cycle. Each scrub
       judges both sets of its row with the gap in force at its L3, and
       COUNT_SCRUBBED counts exactly those invalidations.
   * - A counter read as it increments
     - The byte-0 read takes a snapshot of the whole counter, so the four
       bytes belong to one value. Increments in that cycle count from the
       next read.
   * - Writes to all lanes and a read of one lane
     - Packets are handled one at a time, in arrival order.
