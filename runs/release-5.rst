release-5: clean make signoff of the closure changes, stopped after the first ECO step
======================================================================================

``make grt`` from a clean checkout of c1ad012, then ``make signoff`` in the
same clone, split only so that this run's detailed router would not share
the machine's memory with another one. Before each stage that reads them
ran, ca52670 (both ECO steps), 174e663 (the shift constraints) and 51f0a12
(the second ECO step) were fast-forwarded into the clone. make stamps each
stage with the content of its inputs, so every stage read the files of
51f0a12. The shift constraints of 174e663 also sit in the stamps of the
stages up to global routing, which read only the flow's constraints. A
clean checkout of 174e663 run to global routing (run verify-1) produced
byte-identical databases for every stage from synthesis to ``5_1_grt``.

.. image:: release-5.png
   :width: 320

The picture shows the routed layout (stage ``5_route``) with the cells
coloured by unit, the macros named and the pin groups marked. The
congestion at global routing is in ``release-5-congestion.png``.

Placement, clock trees and global routing
-----------------------------------------

.. code-block:: text

   controllers: link at 18.9 64.5 um, core at 72.4 99.3 um, scan_clk pin at x 45.7 um
   chains: 3 link, 12 core, 1 ring, fast chains within 2.9%
   utilization: 56.8%
   timing 5_cts: setup WNS 10.2 ps, TNS 0.0 ps (slow), hold WNS 5.0 ps, TNS 0.0 ps (fast), 15.9 ps, 0.0 ps (slow)
   tree core scan_clk: insertion 333.2 ps late, 309.1 ps nominal, skew 60.3 ps late, 55.9 ps nominal, 10602 registers, sink slew up to 26.9 ps
   timing 5_1_grt: setup WNS 5.1 ps, TNS 0.0 ps (slow), hold WNS 3.0 ps, TNS 0.0 ps (fast), 13.7 ps, 0.0 ps (slow)
   utilization: 60.6%

Congestion at global routing, from the map that global routing stored:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layer
     - Usage
     - Overflow
     - Gcells over 90%
   * - M2 (horizontal)
     - 79.6%
     - 0
     - 0.35% of the horizontal layers
   * - M3 (vertical)
     - 75.6%
     - 0
     - 0.13% of the vertical layers
   * - M4, M5, M6, M7
     - 46.7%, 52.5%, 42.0%, 32.1%
     - 0
     -
   * - total
     - 58.3%
     - 0
     - 0.48% (worse direction), none over 100%

Usage here counts the tracks that the layer adjustments and the blockages
take, so it reads higher than global routing's own table. The picture shows
the densest gcells in a vertical column just east of the odd bank column and
at the corner east of ``u_bank_odd3``, and none over capacity.

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14571.
   [INFO DRT-0199]   Number of violations = 2019.
   [INFO DRT-0199]   Number of violations = 1245.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:15:51, elapsed time = 00:52:01, memory = 18346.46 (MB), peak = 22001.71 (MB)
   antennas: 0 nets

First ECO step
--------------

.. code-block:: text

   timing 5_2_eco before: setup WNS 16.2 ps, TNS 0.0 ps (slow), hold WNS -2.0 ps, TNS -2.0 ps (fast), 20.5 ps, 0.0 ps (slow)
   eco before: 21 slew and 0 capacitance misses, setup WNS 16.2 ps, hold WNS -2.0 ps
   eco: 50 cells added or resized, 100 nets routed again
   [ERROR DRT-1231] Pin u_done_queue.memory\[52\]\[5\]/SI does not have access point
   eco: no access point at u_done_queue.memory\[52\]\[5\], moved and routed again
   [INFO DRT-0199]   Number of violations = 664.
   [INFO DRT-0199]   Number of violations = 363.
   [ERROR DRT-1231] Pin u_checker.c4_data\[380\]/SI does not have access point
   eco: no access point, the wires of all 51455 nets destroyed and routed again from the guides
   [INFO DRT-0199]   Number of violations = 15014.

The same pin stopped the route as in release-4, although the new and
resized cells were now legalized with a site of room on each side. Moving
the named cell (legalization left it where it was) and destroying its wires
let the route pass it, and 13 minutes later it stopped at the scan input of
another flop. The third try destroyed every wire and routes the whole layout
again from the guides. Both pins are scan inputs. Replaying the repair and
the legalization on the routed database outside the run shows no new or
resized cell within 2 um of either flop, so the room around the changed
cells cannot help here. The 50 changed cells are 44 hold buffers and six
buffers that repair_design added for slew. From 51f0a12 the second ECO step goes to the
whole route at the first such stop.

Result of the first ECO step
----------------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15014.
   [INFO DRT-0199]   Number of violations = 2255.
   [INFO DRT-0199]   Number of violations = 1501.
   [INFO DRT-0199]   Number of violations = 410.
   [INFO DRT-0199]   Number of violations = 368.
   [INFO DRT-0199]   Number of violations = 363.
   [INFO DRT-0267] cpu time = 07:13:25, elapsed time = 01:00:24, memory = 22553.39 (MB), peak = 25242.22 (MB)
   eco after: 0 slew and 0 capacitance misses, setup WNS 14.3 ps, hold WNS 1.0 ps

The whole route reached 363 violations in its fifth pass and then ran 59
more passes of no measurable time without changing the count (258 metal
spacing, 60 shorts, 24 end-of-line keep-outs, 10 rechecks, 8 cut spacing and
3 end-of-line spacing). The count equals the one that the second try had
reached before its stop, so the router most likely kept the earlier tries'
state inside the session, where destroying the database's wires does not
reach it. This is a reading of the log, not a tested cause. Timing after the
step is met (setup +14.3 ps, hold +1.0 ps) and every slew and capacitance
miss is mended, but the layout is not clean, so the run was stopped in the
second ECO step, 2 h 55 min after it started, and no sign-off ran.

The next change is to run each detailed route of the ECO steps in a session
of its own, as the extraction already is, so that a retry starts from the
database alone.
