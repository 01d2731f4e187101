release-3: SIGNOFF PASS
=======================

``make signoff`` at f174c9a, in a fresh clone whose build folder held
release-2's stages. f174c9a adds a second ECO step (``flow/eco_shift.tcl``)
and leaves every input of the earlier stages unchanged, so make redid the
second ECO step, the final stage, the per-mode timing, the views, the whole
sign-off and the project's own scripts, in 67 minutes.

.. image:: release-3.png
   :width: 320

The picture shows cells and fill by threshold flavor: LVT green, RVT blue,
SLVT red.

Second ECO step
---------------

Under the shift mode's constraints, with both corners loaded:

.. code-block:: text

   timing 5_3_eco before: setup WNS 204.2 ps, TNS 0.0 ps (slow), hold WNS -17.4 ps, TNS -627.5 ps (fast), -2.5 ps, -7.4 ps (slow)
   eco before: 5 slew and 0 capacitance misses, setup WNS 204.2 ps, hold WNS -17.4 ps
   eco: 1 drivers sized up
   [INFO RSZ-0046] Found 51 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 97 hold buffers.
   eco: 98 cells added or resized, 196 nets routed again
   [INFO DRT-0199] Number of violations = 337.
   [INFO DRT-0199] Number of violations = 124.
   [INFO DRT-0199] Number of violations = 113.
   [INFO DRT-0199] Number of violations = 0.
   eco after: 0 slew and 0 capacitance misses, setup WNS 204.4 ps, hold WNS 0.6 ps

The sized driver is the BUFx16f of the scan enable's net with 36 loads, now
a BUFx24. Detailed routing took 31 minutes at 8 threads (24.7 GB at its
peak). On the final layout, in each mode's constraints:

.. code-block:: text

   timing 6_final func: setup WNS 16.1 ps, TNS 0.0 ps (slow), hold WNS 2.0 ps, TNS 0.0 ps (fast), 19.3 ps, 0.0 ps (slow)
   timing 6_final shift: setup WNS 204.4 ps, TNS 0.0 ps (slow), hold WNS 2.3 ps, TNS 0.0 ps (fast), 22.9 ps, 0.0 ps (slow)
   timing 6_final capture: setup WNS 16.1 ps, TNS 0.0 ps (slow), hold WNS 2.0 ps, TNS 0.0 ps (fast), 19.3 ps, 0.0 ps (slow)

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 241 s
   PASS  slack        54 of 54 items passed, 247 s
   PASS  clocks       27 of 27 items passed, 718 s
   SIGNOFF PASS rbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   make signoff: PASS

Worst slacks: setup +16.1 ps (func and capture at SS,
``u_req_in.issued[63]`` to ``u_req_in.issued[36]``), hold +2.0 ps (every
mode at FF, a scan path between failure-log entries), output hold +2.9 ps
(``ring_out_data[10]`` in shift at FF). Worst slew 312.0 ps at FF against
320 ps, clock slew 28.2 ps at TT against 60 ps, core port skew 19.4 ps
against 47.1 ps. Static IR drop 1.45% on VDD and 1.77% on VSS, power
96.92 mW at TT on the workload, 51,555 cells at 61.0% utilization, wire
407,147 um, DRC 0 beyond the stock markers (60,577 in rules that stock
blocks break too, on the deck's 44 sampled windows of 216), LVS, equivalence
with the synthesized netlist and with the RTL (with scan_en and test_mode at
0), gate-level simulation, crossings, coverage (100% of lines, 99.5% of
branches) and mutants (93.3% and 90.0%) pass. The lock check reads N/A in
this clone, which has no locked copy beside it; run lock-3 compared the
limits in the project's own checkout and passes.

The project's own scripts pass: scan shift through 13,429 flops, the
controller simulation, the four-state simulation, SLVT 2.1% (1,077 of
51,555), the flow and floorplan checks, and insertion and skew:

.. code-block:: text

   func     link  clk_link  insertion  224.0 ps ( 242.6 late)  skew  26.5 ps ( 29.7 late)  ok
   func     core  clk_core  insertion  262.8 ps ( 284.4 late)  skew  49.9 ps ( 53.6 late)  ok
   shift    link  scan_clk  insertion  265.6 ps ( 285.8 late)  skew  26.5 ps ( 29.7 late)  ok
   shift    core  scan_clk  insertion  295.7 ps ( 318.4 late)  skew  30.0 ps ( 33.4 late)  ok
   capture  link  clk_link  insertion  224.0 ps ( 242.6 late)  skew  26.5 ps ( 29.7 late)  ok
   capture  core  clk_core  insertion  262.8 ps ( 284.4 late)  skew  49.9 ps ( 53.6 late)  ok
   clock_tree: PASS

Left open: the two rows of the pending list (capture masks, mutant
survivors). The hold margins are small (2.0 ps at FF), and the shift-mode
port hold rests on 97 hold buffers that a later change to the trees would
have to redo. ``runs/signoff.csv`` still holds signoff-2's figures, which
the record check accepted within its tolerance; it was not rewritten.
