Monitor with its near-limit nets split on extracted parasitics
===============================================================

monitor_final_04 failed sign-off's electrical check at FF: 21 scan-enable
pins of bank 0 saw 336.6 ps of slew against 320 ps, on one 93-pin net whose
routed wire the ECO's global-route estimate had read as met. The flow's own
timing on the extracted database read the same figure (336.6 ps at FF,
probe on monitor_final_04's 6_final.odb with the level's SDC), so the fault
was in the ECO, which repaired on estimates only.

The ECO stage (flow/lib/eco_timing.tcl) now reads the slew of every pin on
the extracted parasitics first, and every signal net with a pin within
ECO_SPLIT_MARGIN (10%) of its limit and ECO_SPLIT_MIN_LOADS (8) loads or more
is split in two at the median of its loads' longer side, each half behind a
BUFx12 at its centre. The repair on global-route estimates then runs as
before. The monitor was run again from its routed database (route stage
unchanged), on six threads:

::

   eco: 79 pins over their slew limit (extracted, before the ECO)
   eco: 4 signal nets within 10% of their slew limit
   eco: net4987 split in two (103 loads), net5850 (80), net5892 (93);
        _01786_ (2 loads) left to the repair
   eco: 2260 nets routed again
   vt: 4 cells swapped to SLVT (setup on extracted parasitics 9.9 ps)
   alb_monitor final: WNS 9.9 ps, TNS 0.0 ps, hold 10.6 ps, router violations 0, cells 27826

The first complete ``signoff run`` on this layout failed only electrical, on
its two pending rows, which no longer had anything under them: no pin is
over its slew limit at any corner in either mode. The rows were removed and
the complete run was repeated with ``--record``
(build/signoff/alb_monitor); its verdict and figures are in runs/signoff.csv
and in the README.

The floorplan, channel, clock-tree and scan-shift checks passed on this
layout (clock slew 53.7 ps at SS in the shift mode, port registers +9.1 ps
from the mean flop arrival of 225.5 ps; six chains, 605 flops at most).

The views were written again, one corner a session, with the monitor's mean
flop clock arrival beside each Liberty file for the top's balance
(flow/lib/views.tcl): 210.7 ps at the slow corner with the clock port driven
as the level's SDC drives it.

Rebuild from a clean checkout
-----------------------------

``make monitor-final`` was run in a fresh clone of commit d33490a with an
empty build folder and an empty HOME (six threads). It went from synthesis
to the VT swap with the same figures at every stage (global route WNS
-5.8 ps, TNS -23.4 ps, hold 15.0 ps, 27725 cells; final WNS 9.9 ps, hold
10.6 ps, 27826 cells; 3 nets split, 4 cells swapped to SLVT), and its final
netlist and DEF are byte for byte the ones signed off here. Only the monitor
was rebuilt this way; the lane and the slice were not.
