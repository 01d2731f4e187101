eco-3: the first ECO step with the split ends merged
====================================================

Every run from release-4 to release-8 stopped the first ECO step's route
with DRT-1231 at ``u_done_queue.memory[52][5]/SI``, a scan input that the
step did not touch, and recovered by routing the nets of all scan inputs
again (13,395 nets). The cause was found in the databases before and after
the step's edits. Nothing near the pin changed (the nearest new cell is
24 um away), its access points were kept unchanged, and no other net's wire
covers it. The route stage had stored the M2 wire of ``_03205_``, which
drives the pin, as two segments split at x = 11970 dbu, a boundary of the
router's tiles (7 gcells of 570 dbu), the second beginning with extension 0
on the pin's shape. Read back by the ECO route, the tile beyond the split
takes that end as a connection to the pin, finds none of the pin's access
points inside itself and stops. The route stage never reads its own wires
back this way. The analysis reproduced the stop on a cropped database in
46 s and showed that merging the split, which changes no metal, removes it.

``flow/heal_splits.py`` now merges every such split before each ECO route
try. This run repeated the first ECO step of the working tree after d78bc81
on release-8's routed database, in a build folder of its own, with the
flow's thread counts:

.. code-block:: text

   eco before: 21 slew and 0 capacitance misses, setup WNS 16.2 ps, hold WNS -2.0 ps
   eco: 50 cells added or resized, 100 nets routed again
   heal: 13 splits merged in 13 nets, 41 wires of another form left alone
   eco: detailed route, try 1, in a session of its own: .../5_2_eco_route_1.log
   [INFO DRT-0199]   Number of violations = 428.
   [INFO DRT-0199]   Number of violations = 157.
   [INFO DRT-0199]   Number of violations = 151.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:38:34, elapsed time = 00:23:39, memory = 22234.95 (MB), peak = 25720.84 (MB)
   wire diff: 50 nets added, 0 removed, 0 lost their wire, 0 gained one, 142 rewired, 51368 unchanged
   eco after: 0 slew and 0 capacitance misses, setup WNS 16.2 ps, hold WNS 2.9 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - First ECO step
     - release-8
     - eco-3
   * - tries
     - 2 (DRT-1231, then the recovery)
     - 1
   * - nets whose wires the step destroyed
     - 100, then 13,395
     - 100 (50 of them new)
   * - nets added or rewired after the route
     - 50 added, 10,840 rewired
     - 50 added, 142 rewired
   * - slew misses after the step
     - 11
     - 0
   * - setup and hold after the step
     - +15.8 ps, +2.8 ps
     - +16.2 ps, +2.9 ps

Of the 142 rewired nets, 13 are the merged ones, whose metal is unchanged,
and 50 are the existing nets that the step split with its new buffers. The
other 79 are nets that the step did not change and that the router moved
while it cleared its violations. The release-8 figure of 10,840 comes from
the same comparison made on release-7's identical database.

An earlier attempt of this run, beside release-8's sign-off, had its route
killed by the system for memory after three passes, with no DRT-1231. The
count's summary line was printed badly in this run (the tool's banner came
first); the step now takes the ``wire diff`` line itself and fails without
it. The second ECO step and the rest of the flow were not run here; they
come with the next release run, with the spares in.
