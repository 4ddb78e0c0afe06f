Monitor with its scan pins rebudgeted
=====================================

The monitor was first built again on the current scripts with its old
constraints, on six threads, and came out as monitor_final_03 had (setup
+2.1 ps, hold +13.2 ps in the flow's final report). It was then rebuilt from
synthesis with its scan pins at 550 ps instead of 350 (doc/budgets.rst).

::

   alb_monitor grt:   WNS -5.8 ps, TNS -23.4 ps, hold 15.0 ps, overflow 0, cells 27725
   eco: worst slack max -38.5 (flow mode), 79 pins over their slew limit, 2187 nets routed again
   alb_monitor final: WNS 7.1 ps, TNS 0.0 ps, hold 10.7 ps, router violations 0, cells 27819
   vt: 3 cells swapped to SLVT (functional setup on extracted parasitics 7.1 -> 10.0 ps)

The complete ``signoff run`` failed one check, electrical: at FF, 21
scan-enable pins of bank 0's flops see up to 336.6 ps of slew against the
320 ps limit, in both modes. They hang on one net of 93 pins behind a BUFx24
(``place5893``), whose output slew is 36 ps; the rest, 102 ps of delay at SS,
is in the net's routed wire. The ECO stage repaired slew on global-route
estimates with a 20% margin and did not see this net's routing. Every other
check passed: setup +10.0 ps, hold +11.3 ps, IR drop 0.23%, 28.1 mW, mutants
86.7% and 80.0%.

The floorplan, channel, clock-tree and scan-shift checks passed (clock slew
53.6 ps at SS, port registers +9.3 ps from the mean).

Not done: splitting that scan-enable net by an ECO on the routed database,
which changes the monitor's GDS and so needs the slice built again.
