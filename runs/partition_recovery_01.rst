Monitor setup, lane hold buffers and the slice's input hold
===========================================================

Release 1.1 (6714baa, runs/signoff_clean_05.rst) left two partition targets
missed: the monitor's sign-off setup, +21.8 ps against +23.6 ps at the least
(+28.6 ps in signoff_clean_04, less 5 ps), and the lane's hold buffers, 843
against 838 at most. This round found the cause of each on the released
layouts, fixed each in the flow, and built the slice on the new partitions
to see what the fixes do to the top. The RTL, the testbench and every level's
constraints are unchanged.

Every run below started from the release's own build (the clean clone of
6714baa, runs/signoff_clean_05.rst), copied into a scratch clone of head with
the flow changes, so that only the stages after the change ran again:
the monitor from its final stage (4 threads), the lane from its routed ECO
(8 threads), the slice from synthesis (8 threads) on the two new partitions'
views. Each partition was signed off in full in its clone
(``signoff run signoff/LEVEL.toml -j 3``) and its own checks were run by
hand with the commands of ``make LEVEL-signoff``. None of these layouts is a
release: the next release run builds them from a clean checkout. The flow
files at head differ from those the trials ran only in comments and log
messages, and in one setting that only the slice reads, which slice_trial_18
and 19 ran with; the monitor's stages here ran at 4 threads where make gives
it 6.

Monitor setup
-------------

Sign-off's worst setup path on monitor_final_11, read again in a session of
its own at SS on sign-off's parasitics, is the one endpoint under +23.6 ps::

   +21.8 ps  _42681_/ENA <- u_replies.ready_q          (clock gating check)
   +29.2 ps  g_bank[0].u_bank.u_queue.slot[7][24]/D <- u_replies.reply_stamp[0]
   +29.7 ps  prb_req_dest[2] <- prb_req_dest[2]         (output port)
   +31.5 ps  u_stream.u_lowest.vector[*]/D <- g_bank[*].u_bank.last_write_match
   +34.5 ps  g_bank[*].u_bank.op_step[*]/D <- g_bank[*].u_bank.pending_addr[*]

The gate ``_42681_`` is one of the banks' clock gates. It hangs on the
registers' tree (flow/lib/gate_rehang.tcl) at 178 ps at SS, about 104 ps
ahead of the registers (282 ps), so its enable has that much less of the
cycle than a register's input. The path runs through RVT AND3x1 and OR3x1
cells of 51 to 63 ps each. The flow's VT swap on the final database
(flow/lib/eco_vt.tcl) reads the same +21.8 ps but acts only under its 10 ps
margin.

- monitor_trial_12a: the swap's margin at 25 ps. It took 17 cells to SLVT, among them
  the launching register ``u_replies.ready_q`` and the clock gate itself.
  Setup +29.2 ps, but sign-off hold fell from +8.7 to +6.9 ps, on the paths
  from that register into the queues. Dropped.
- monitor_trial_12b: the same margin, with registers, latches and clock gates kept
  from the swap (flow/lib/eco_vt.tcl now leaves them). 14 cells to SLVT, four
  of them on the ``prb_req_dest[2]`` output path. Sign-off: SIGNOFF PASS, 28
  checks (record included), setup +29.2 ps, hold +8.7 ps, power 24.494 mW
  (unchanged), SLVT 11.9%. Own checks pass: check_floorplan, channel check,
  clock tree (slew 48.8 ps, port registers +12.5 ps of 30 at SS), scan shift.

The monitor's views change only on the swapped output path (``prb_req_dest``
clock-to-output arcs).

Lane hold buffers
-----------------

scripts/hold_classes.tcl on lane_final_08 (flow mode, FF, extracted)::

   class     buffers   launch_ps   capture_ps   skew_ps
   other          65       148.1        180.2      32.2
   port_in       483       152.3        174.5      22.1
   reset           4       152.3        180.1      27.8
   scan          213       150.6        173.6      23.0
   sram_in        78       150.2        168.7      18.6
   total         843

The tree step and global route insert hold buffers until every endpoint
reads 15 ps of hold in their estimates (HOLD_SLACK_MARGIN). Routed wires add
delay afterwards: on the extracted parasitics, 27 of the 843 buffers have
18 ps or more of hold slack beyond their own delay, 21 of them on no path
from an input port or to an output port. Those 21 all sit on paths between
the lane's own registers: 20 in front of ``u_cost.metric`` inputs from the
metric slots, one in front of an SRAM's write data.

The routed ECO now takes them out (flow/lib/hold_recover.tcl, lane's
ECO_HOLD_RECOVER_MARGIN 18 ps: the level's 15 ps and 3 ps for the
difference between extraction and the global-route estimate). Each is
judged again just before it goes, so that the buffers of one chain are not
all counted against the same slack, and the ECO's hold repair runs
afterwards on the global-route estimate. The resizer's remove_buffers
refused every one (RSZ-0097: "not a buffer, feedthrough port buffer, or is
constrained", with no SDC line on them), so the script edits the netlist
itself and checks that each load ended on the buffer's input net. A first
try that took them out after the global-route estimate was made stopped the
ECO with EST-0104 (inconsistent parasitics); they now go before it.

- lane_trial_09a: 21 of 21 removed; the ECO's hold repair then inserted 31
  buffers at 33 endpoints, as in lane_final_08. 822 hold buffers (other 45,
  SRAM inputs 77). Sign-off hold +11.0 ps, but setup +12.7 ps against
  +31.1: the ECO routed again the nets from ``u_metrics.slot_full[0]``
  through ``place4336`` (46 loads) and ``place4333`` (21 loads) to the metric
  table's write data 21.1 ps slower, with the same cells. The ECO's
  legalisation and routing move with any change before them. Only record
  failed (setup beyond its tolerance); setup falls by more than the 5 ps
  that the target allows.
- lane_trial_09b: the partitions' VT swap margin at 25 ps, as the monitor's
  (flow/lib/partition.mk). 16 cells to SLVT on those paths, the flow's setup
  +31.7 ps. Sign-off: SIGNOFF PASS, 28 checks (record included), setup
  +31.7 ps, hold +11.0 ps, power 36.631 mW (unchanged), SLVT 16.2%. 822 hold
  buffers. Own checks pass: check_floorplan, channel check, clock tree (slew
  50.5 ps, port registers +23.6 ps of 30 at SS), scan shift (6 chains,
  longest 654).

No removed buffer lay on a port path, but the views still moved through the
ECO's legalisation and routing: against lane_final_08's, the fast view's
hold arcs moved by -2.5 to +5.7 ps and its setup arcs by -6.0 to +13.6 ps
(119 and 138 of 342 arcs by more than 0.5 ps); clock-to-output arcs by under
0.1 ps. The swap in lane_trial_09b left the views as lane_trial_09a wrote
them.

The slice on the new partitions
-------------------------------

slice_trial_17 ran the slice's stages from synthesis on lane_trial_09a's
views (equal to lane_trial_09b's) and monitor_trial_12b's, with the slice's
flow as at 6714baa; flat timing and sign-off read lane_trial_09b's netlist.

- Top hold buffers: 629 at the tree step, 731 after global route, 771 after
  the routed ECO (41 endpoints mended), against 656 / 737 / 854 in
  slice_final_13.
- Sign-off timing groups (``--only timing``): setup +29.5 ps, but hold
  -2.3 ps at FF from ``cfg_in_last`` to ``u_decoder.in_last``, +3.0 ps from
  ``cfg_out_ready``. Flat timing: setup +20.4 ps (SS, the monitor's
  ``prb_req_dest[0]`` to its port), hold -4.4 ps (FF, the same
  ``cfg_in_last`` path).
- Cause: the routed ECO's setup repair (25 ps margin) took six RVT hold
  buffers on ``cfg_in_last`` to SLVT, for a setup path into
  ``u_decoder.cfg_in_ready`` that shares them. Its hold repair then found
  ``u_decoder.in_last`` at +0.1 ps against its 12 ps margin and could not
  mend it within setup (RSZ-0064). In slice_final_13 the same repair swapped
  9 cells and no hold buffer of that port.

The slice's routed ECO now keeps its hold buffers from the slew and setup
repairs (ECO_KEEP_HOLD_BUFFERS, flow/lib/eco_timing.tcl); the partitions'
ECO is as before. slice_trial_18 ran the slice's ECO and the stages after it
again on slice_trial_17's routed database:

- 771 hold buffers kept; the setup repair resized 15 cells (11 VT) and the
  hold repair found no endpoint under its margin.
- Sign-off timing groups: setup +29.3 ps, hold +10.0 ps (both modes).

- Flat timing: setup +22.5 ps (SS), hold +4.2 ps (FF, both modes), from
  ``dsc0_len[12]`` into ``u_lane0/l0_len[12]``, under the +5.0 ps target.
  The path's launch is counted from a register of ``u_lane1`` (flat
  timing's register nearest the mean), and the slice's flow had judged
  the pin through the lane's fast view with the lanes' 12 ps hold offset.
- scripts/view_hold_offset.tcl on this build: the new lane's views read
  the descriptor pins 15.2 to 15.9 ps better than flat timing on average
  and 16.5 ps at most (lane_final_08's: 10.8 to 11.6 and 12.4), and the
  monitor's probe and queue-depth pins 14.2 to 14.8 on average and 15.7 at
  most (``prb_req_ready``) among the pins within 50 ps of the limit.
- Own checks pass: clock tree (slew 50.5 ps, port registers +23.6 ps of 30
  at SS), scan shift (34 chains, longest 797), channels, check_floorplan
  (SLVT 4.0%).
- Full sign-off (``signoff run signoff/alb_slice.toml -j 4``, with the
  partitions' sign-off folders of lane_trial_09b and monitor_trial_12b):
  SIGNOFF PASS, 29 checks (DRC, levels and record included), setup
  +29.3 ps, hold +10.0 ps, power 175.00 mW, mutants 96.7% (all) and 100%
  (control).

The slice's partition hold offsets now follow those measurements, 16 ps
for the lanes and the monitor (flow/alb_slice/config.mk).
slice_trial_19 ran the slice's stages again from the tree step:

- Top hold buffers: 651 at the tree step, 753 after global route, 951 after
  the routed ECO (199 endpoints mended under 10 ps on the extracted
  parasitics).
- Sign-off timing groups: setup +28.2 ps, hold +9.6 ps (both modes), the
  worst hold path from ``cfg_out_ready`` into ``u_decoder.cfg_out_valid``.
- Flat timing: setup +20.6 ps (SS, ``prb_req_dest[0]``), hold +7.6 ps (FF,
  both modes, ``dsc1_hash[17]`` into ``u_lane1/l0_hash[17]``).
- Own checks pass: clock tree (slew 50.5 ps, port registers +26.5 ps of 30
  at SS), scan shift (34 chains, longest 797), channels, check_floorplan
  (SLVT 3.9%).
- Full sign-off (as for slice_trial_18): SIGNOFF PASS, 29 checks (DRC,
  levels and record included), setup +28.2 ps, hold +9.6 ps, power
  175.05 mW, mutants 96.7% (all) and 100% (control).

Against the round's targets (signoff_clean_04's figures), on these trial
layouts, which no release holds yet:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1
     - lane_trial_09b, monitor_trial_12b, slice_trial_19
   * - Flat hold at FF, both modes
     - +5.0 ps or more
     - +7.3 ps
     - +7.6 ps
   * - Top hold buffers
     - 1,000 or fewer
     - 854
     - 951
   * - Monitor hold buffers
     - 500 or fewer
     - 412
     - 412
   * - Lane hold buffers
     - 838 or fewer
     - 843
     - 822
   * - Flat setup at SS
     - +10.0 ps or more
     - +14.7 ps
     - +20.6 ps
   * - Sign-off setup / hold, lane
     - +22.6 / +5.0 ps or more
     - +31.1 / +11.3 ps
     - +31.7 / +11.0 ps
   * - Sign-off setup / hold, monitor
     - +23.6 / +1.8 ps or more
     - +21.8 / +8.7 ps
     - +29.2 / +8.7 ps
   * - Sign-off setup / hold, slice
     - +19.2 / +8.2 ps or more
     - +25.6 / +10.5 ps
     - +28.2 / +9.6 ps
   * - Power, lane / monitor / slice
     - the slice's falls from 179.9 mW
     - 36.63 / 24.49 / 175.07 mW
     - 36.63 / 24.49 / 175.05 mW

Flow fixes found on the way
---------------------------

- flow/stage.sh: the final report followed the final stage, so it was kept
  when only the VT swap's margin changed; lane trial 2's summary read +12.7
  ps of setup where its database had +31.7. It now follows the GDS stage,
  the last that writes the database.
