release-13: clean make signoff with the timeout round robin (release 1.3)
========================================================================

``make signoff`` in a fresh clone beside the project's folder, with
``build/`` a link to an empty folder, on four threads to placement, eight
for the other back-end stages and fourteen for detailed routing. The RTL
differs from release 1.2 in ``rbc_merge`` alone (run bench-7). The clone
was brought forward twice, and each time ``make signoff`` redid the stages
whose inputs had changed.

First try, ee867d8
------------------

Synthesis gave 45,632 cells and 10,049.1 um2 (release 1.2: 44,813 and
9,975.5). Placement met timing (setup WNS +10.2 ps at SS with ideal clocks,
release 1.2 +8.4 ps). The global-route stage stopped at its gate:

.. code-block:: text

   timing 5_1_grt before repair: setup WNS -18.4 ps, TNS -436.4 ps (slow), hold WNS -6.3 ps, TNS -16.2 ps (fast), 7.7 ps, 0.0 ps (slow)
   timing 5_1_grt: setup WNS 5.3 ps, TNS 0.0 ps (slow), hold WNS -7.1 ps, TNS -7.1 ps (fast), 6.5 ps, 0.0 ps (slow)
   Error: route.tcl, 72 global route: timing is too far from closure for detailed routing

Hold repair had ended at +3.0 ps (42 buffers). The incremental route that
placed its buffers moved one port path by 10 ps, ``cpl_data[236]`` to
``beat_data[236]`` at FF, -7.1 ps against the reference register
``beat_offset[0]``. Commit 3a84592 repairs a miss left after that route once
more, against the new estimate.

Second try, 3a84592
-------------------

.. code-block:: text

   timing 5_1_grt after the incremental route: setup WNS 5.3 ps, TNS 0.0 ps (slow), hold WNS -7.1 ps, TNS -7.1 ps (fast), 6.5 ps, 0.0 ps (slow)
   timing 5_1_grt: setup WNS 5.3 ps, TNS 0.0 ps (slow), hold WNS 3.0 ps, TNS 0.0 ps (fast), 15.5 ps, 0.0 ps (slow)
   timing 6_final flow: setup WNS 14.7 ps, TNS 0.0 ps (slow), hold WNS 3.1 ps, TNS 0.0 ps (fast), 16.5 ps, 0.0 ps (slow)

The second pass added two hold buffers. Detailed routing ended with 0
violations and both ECO steps routed at their first try (33 and 109 cells
added or resized). Sign-off passed 27 checks and failed two:

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 20262 (at most 20104)
   FAIL  record       16 of 17 items passed, 0 s
           fail cell_area_um2: 9427.5, recorded as 9157.1 (within 183)
   SIGNOFF FAIL rbc (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

The floorplan sized the core from the netlist at 56% utilization, so the
round robin's 74 um2 of cells grew the die to 112.54 x 180.05 um. Commit
0952b33 keeps the outline frozen with release 1.0's RTL (core 111.024 um
wide, die 112.10 x 179.33 um). The cell area grew by 2.9%: 74 um2 at
synthesis, and the clock-tree stage inserted 4,907 hold buffers where
release 1.2 inserted 4,070, on a different tree. Setup was +14.7 ps at SS,
now on ``u_req_in.issued[60]`` to ``u_req_in.issued[44]`` (``clk_core``),
and hold +3.1 ps at FF inside the failure log.
