eco-2: the first ECO step with each detailed route in a session of its own
==========================================================================

The first ECO step of b58e0ca (``flow/eco.tcl`` with ``flow/eco_route.tcl``)
run by hand on release-5's routed database (``5_route``, built from the
files of 51f0a12), on eight threads, outside ``make``. Each detailed route
ran in an OpenROAD session of its own from the database that the step wrote;
after a DRT-1231 stop the wires of the named pin's net were destroyed and the
route was tried again.

.. code-block:: text

   timing 5_2_eco before: setup WNS 16.2 ps, TNS 0.0 ps (slow), hold WNS -2.0 ps, TNS -2.0 ps (fast), 20.5 ps, 0.0 ps (slow)
   eco before: 21 slew and 0 capacitance misses, setup WNS 16.2 ps, hold WNS -2.0 ps
   eco: 50 cells added or resized, 100 nets routed again
   eco: detailed route, try 1, in a session of its own: build/flow/5_2_eco_route_1.log
   [ERROR DRT-1231] Pin u_done_queue.memory\[52\]\[5\]/SI does not have access point
   eco: no access point at u_done_queue.memory\[52\]\[5\]/SI (_03205_); these nets' wires destroyed, routed again
   eco: detailed route, try 2, in a session of its own: build/flow/5_2_eco_route_2.log
   [INFO DRT-0199]   Number of violations = 429.
   [INFO DRT-0199]   Number of violations = 157.
   [ERROR DRT-1231] Pin u_checker.c4_data\[380\]/SI does not have access point
   eco: no access point at u_checker.c4_data\[380\]/SI (_11166_); these nets' wires destroyed, routed again
   eco: detailed route, try 3, in a session of its own: build/flow/5_2_eco_route_3.log
   [INFO DRT-0199]   Number of violations = 444.
   [INFO DRT-0199]   Number of violations = 157.
   [ERROR DRT-1231] Pin u_fail_log.g_entry\[0\].entry_data_low\[481\]/SI does not have access point
   eco: no access point after two tries, the wires of all 51458 signal nets destroyed
   eco: detailed route, try 4, in a session of its own: build/flow/5_2_eco_route_4.log

A fresh session passes the pin that stopped the one before, so the session
does matter, but every try stopped again at the scan input of another flop
that the repair did not touch: the first in its first pass, the second and
third in their third pass. All three stops in this run, and both in
release-4 and release-5, are at SI pins of scan flops. The nearest new cell
to u_done_queue.memory[52][5] is hold8981, 24 um away, so the stops are not
at the changed cells. Each pass took about 13 minutes on eight threads, as
long as a pass of the whole route, and each stopped try cost 13 to 33
minutes.

The fourth try (every wire destroyed) was stopped by hand after a minute,
to free the memory for release-7's detailed route. The run decided the next
change (dc1e744): after a first stop, the wires of every scan input's net
are destroyed with the named ones, so that the router reaches those pins as
new nets, and detailed routing runs on fourteen threads.
