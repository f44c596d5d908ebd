Run 014: ``make signoff`` from a clean checkout, with fitted wire values
=======================================================================

``make signoff ROUTE_START_WNS=-3`` in a fresh clone of commit 8f324d1, with an empty build folder: every stage from synthesis to GDS, the views, ``signoff run signoff/mdet.toml`` and the own checks. The ECO stage of 8f324d1 stops on RSZ-0074 (run 013's record), so the clone was moved to commit 654f61e while detailed routing ran, before the ECO stage started; 654f61e changes flow/eco.tcl and adds files that no earlier stage reads, so every stage before the ECO ran on the inputs of 8f324d1. This is the first pass that estimates wires with the values fitted to run 013's extraction.

Stages
------

Synthesis 124 s (84,596 logic cells without buffers and ties, 1,285,314 um2), floorplan and grid as in run 012 (die 3,739.68 x 1,247.40 um, core 3,720.48 x 1,232.28 um, 47.9%).

Placement, 295 s::

  worst slack max -0.10
  tns max -1.81

Clock tree, 282 s::

  cts: setup WNS -1.594 ns TNS -127.686 ns (slow), hold WNS 0.047 ns TNS 0.000 ns (fast)

Global route, 1,132 s, zero overflow::

  global_route_initial: setup WNS -3.032 ns TNS -751.050 ns (slow), hold WNS -0.229 ns TNS -12.547 ns (fast)
  global_route: setup WNS -2.276 ns TNS -791.504 ns (slow), hold WNS -0.224 ns TNS -3.314 ns (fast)

With the fitted values, global route reads what extraction will read, and the repair there mends little: with ``setup_repair_tns`` at 0 it repairs one endpoint only (RSZ-0099, "Repairing 1 out of 1168"), and without buffers.

Detailed route, stopped
-----------------------

Detailed routing started at 09:20 and was stopped at 12:34, 3 hours 14 minutes in, during its 43rd pass. Violations after each pass::

  58831 27148 26784 2959 1079 657 464 310 236 192 135 129 97 97 41 40 40 40 36 31 31
  17 15 15 15 15 15 10 10 7 7 7 5 5 5 1 1 1 1 1 1 1 1

One violation was left from the 36th pass on, and the late passes over stubborn tiles took up to 15 minutes each (run 012 reached none after 71 minutes, run 013's ECO routing none after 55). The run was stopped to leave the session time to record it, so ``make signoff`` did not reach the ECO, the GDS or sign-off, and this run has no routed figures. With the ECO routing every net again, a full ``make signoff`` takes over seven hours at eight threads.
