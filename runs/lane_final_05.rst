Lane run again through the ECO that splits near-limit nets
==========================================================

The ECO stage changed for the monitor (runs/monitor_final_05.rst): it now
splits every signal net with a pin within 10% of its slew limit on the
extracted parasitics and eight loads or more. The lane's ECO therefore ran
again from its routed database (stages before it unchanged, eight threads),
so that the committed lane layout comes from the committed scripts. Its
constraints are frozen and did not change.

::

   eco: 13 pins over their slew limit (extracted, before the ECO)
   eco: 1 signal nets within 10% of their slew limit
   eco: net5923 split in two behind BUFx12_ASAP7_75t_L (65 loads)
   eco: 1684 nets routed again; DRT-1231 on one cell, its 5 nets routed again
   vt: 11 cells swapped to SLVT (functional setup on extracted parasitics 3.8 -> 19.5 ps)
   alb_lane final: WNS -8.8 ps, TNS -45.2 ps, hold 9.5 ps, router violations 0, cells 30342

The flow's final figures are in its own mode, where scan_en is free; sign-off
times the functional and shift modes.

The complete ``signoff run`` passed with ``--record`` (SIGNOFF PASS, 27
checks; build/signoff/alb_lane): setup +19.5 ps, hold +9.5 ps. The
floorplan, channel, clock-tree and scan-shift checks passed: clock slew
57.3 ps at SS, port registers -24.2 ps from the mean flop arrival of
299.5 ps, SLVT 16.4% of cells, six chains of 627 flops at most.

The views were written again, one corner a session, with the lane's mean
flop clock arrival beside each Liberty file (280.3 ps at the slow corner with
the clock port driven as the level's SDC drives it; the own clock check reads
299.5 ps, since it takes each flop's late arrival where the views take the
midpoint of early and late).

Rebuild from a clean checkout
-----------------------------

``make lane-final`` was run in a fresh clone of commit c90c939 with an empty
build folder and an empty HOME (eight threads). Every stage gave the same
figures (placement WNS 4.0 ps, global route WNS -3.1 ps and hold 15.0 ps,
final WNS -8.8 ps and hold 9.5 ps in the flow's mode, 30342 cells), and the
final netlist and DEF are byte for byte the ones signed off here.
