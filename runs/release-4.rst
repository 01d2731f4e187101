release-4: stopped in the first ECO step
========================================

``make signoff`` from a clean checkout of 5cee6e2, which fixes the west-edge
pin order, times every gated register in shift and judges insertion at the
late arrival. Every stage to detailed routing was built. The first ECO
step's detailed route stopped after 8 minutes, 88 minutes into the run.

Pin order at placement
----------------------

The west pins are now placed one by one in the order of the integration
notes instead of by ``place_pins``. The same inputs, built in the project's
checkout before the commit, were judged at placement against place-depth5-4,
whose pins ``place_pins`` had gathered near the middle of each bank row:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (SS, ideal clocks)
     - place-depth5-4
     - release-4
   * - setup WNS, func
     - 11.7 ps
     - 7.8 ps
   * - hold WNS, func
     - 11.0 ps
     - 10.9 ps
   * - setup slack from ``cpl_header``, ``cpl_valid``, ``cpl_data``
     - not recorded
     - 472, 395 and 479 ps
   * - hold slack from the same ports
     - not recorded
     - 14.0, 65.5 and 10.9 ps
   * - west strip fill
     - 47.2%
     - 46.3%
   * - routing estimate overflow
     - 0
     - 0

The worst func path is inside ``u_req_in`` on the east side and does not
involve the west pins. The floorplan check prints ``west edge: 300 pins in
order``, and on a copy with ``cpl_header[3]`` and ``cpl_header[4]`` swapped it
fails with ``FAIL west edge order differs at position 261: cpl_header[4]
where cpl_header[3] belongs`` (negative case ``pin_swap``).

Shift constraints
-----------------

In the shift mode ``scan_en`` was held at its port. The timer then drops the
rising CLK to GCLK arc of the kit's clock gate, whose SE pin is constant, so
the 6,115 core registers behind the 15 gates had only a falling clock and no
check in shift:

.. code-block:: text

   u_fail_log.g_entry[0].u_head_gate.u_icg CLK GCLK constant SE=1
   with scan_clk 4487 without 6115

release-3's shift hold and insertion figures therefore covered 4,487 of the
10,602 core registers. With ``scan_en`` held at the scan flops' SE pins and
the multiplexer selects instead, release-3's final layout gives every core
register its scan clock, a worst hold of −2.9 ps at ``ring_out_data[10]``
(the port's reference arrival moves with the gated registers) and a shift
insertion of 318.4 ps with the late derate. The second ECO step repairs hold
under these constraints.

Clock trees and routing
-----------------------

.. code-block:: text

   timing 5_cts: setup WNS 10.2 ps, TNS 0.0 ps (slow), hold WNS 5.0 ps, TNS 0.0 ps (fast), 15.9 ps, 0.0 ps (slow)
   tree core scan_clk: insertion 333.2 ps late, 309.1 ps nominal, skew 60.3 ps late, 55.9 ps nominal, 10602 registers, sink slew up to 26.9 ps
   timing 5_1_grt: setup WNS 5.1 ps, TNS 0.0 ps (slow), hold WNS 3.0 ps, TNS 0.0 ps (fast), 13.7 ps, 0.0 ps (slow)
   Total          2530395        696324           27.52%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:10:29, elapsed time = 00:50:51, memory = 18592.70 (MB), peak = 22114.35 (MB)

The failure
-----------

.. code-block:: text

   eco before: 21 slew and 0 capacitance misses, setup WNS 16.2 ps, hold WNS -2.0 ps
   eco: 50 cells added or resized, 100 nets routed again
   [ERROR DRT-1231] Pin u_done_queue.memory\[52\]\[5\]/SI does not have access point
   Error: eco.tcl, 113 DRT-1231

The flop was not changed by the repair. The likely cause, not confirmed by a
run, is that a cell beside it moved, so its pin access was computed again,
and the kept wire of its net left it none.
c1ad012 made both ECO steps catch this error and destroy the wires of every
net on the cells within 2 um of a changed cell, then 4 um, before routing
again on the existing guides. Tried on release-4's routed database, both
retries stopped at the same pin (2,376 and then 1,242 more nets destroyed),
so the cause is not a nearby wire. From the next commit each new or resized
cell is legalized with a site of room on each side, the cell named in the
router's error is legalized again with that room and its wires destroyed,
and a second failure destroys every wire and routes the whole layout again
from its guides. A third try of the fix on release-4's database, at four
threads beside release-5's detailed routing, was stopped at 20% of its
detailed route when the two routers had taken 41 GB of the machine's 47.
