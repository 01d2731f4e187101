release-1: make from a clean checkout, slew and controller clock mended
=======================================================================

A fresh clone of 07d4173 in an empty build folder ran ``make route``: synthesis
to placement at 4 threads, then the clock trees, global and detailed routing
at 8 (1 h 16 min in all, detailed routing 53 min of it). The clone was
then brought to 43bdac4, which adds the ECO stage, the hand-off views and
the views in ``make signoff``, and ``make signoff`` ran the ECO, the final
stage, the per-mode timing, the views, the whole sign-off and the project's
own scripts. Those two commits change nothing read by the stages before the
ECO, so make kept them (their stamps hold the inputs' hashes).

What 07d4173 changed against route-1: each clock controller's own flops are
placed at its multiplexer, where they had stood by the test pins 95 um from
the buffer that brings them the raw clock; and global routing's
``repair_design`` aims 15% under the slew limit and 10% under the
capacitance limit, since extraction had read up to 6% more slew than
global routing's estimate.

Routing
-------

Global routing used 27.72% of the resources with no overflow, and ended at
setup +6.9 ps and hold +3.0 ps. Detailed routing:

.. code-block:: text

   [INFO DRT-0199] Number of violations = 14654.
   [INFO DRT-0199] Number of violations = 1682.
   [INFO DRT-0199] Number of violations = 1317.
   [INFO DRT-0199] Number of violations = 15.
   [INFO DRT-0199] Number of violations = 4.
   [INFO DRT-0199] Number of violations = 4.
   [INFO DRT-0199] Number of violations = 0.

The ECO stage found nothing to mend under its own criteria at the time (slew
and capacitance only) and passed the database through:

.. code-block:: text

   timing 5_2_eco before: setup WNS 20.1 ps, TNS 0.0 ps (slow), hold WNS -0.2 ps, TNS -0.2 ps (fast), 15.8 ps, 0.0 ps (slow)
   eco before: 0 slew and 0 capacitance misses
   timing 6_final shift: setup WNS 224.7 ps, TNS 0.0 ps (slow), hold WNS -0.9 ps, TNS -0.9 ps (fast), 21.8 ps, 0.0 ps (slow)

Sign-off
--------

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 242 s
           fail pending/*: nothing fails under the pending row rbc:electrical: remove the row
   FAIL  slack        51 of 54 items passed, 252 s
           fail hold/func/FF: -0.000186 ns (at least 0), u_fail_log.g_entry[0].entry_data_low[386]/QN to u_fail_log.g_entry[0].entry_data_high[34]/SI; 1 of 28115 endpoints miss, by 0.000186 ns in all
           fail hold/shift/FF: -0.00084 ns (at least 0), cpl_data[209] to beat_data[209]/D; 2 of 28158 endpoints miss, by 0.001026 ns in all
           fail hold/capture/FF: -0.000186 ns (at least 0), u_fail_log.g_entry[0].entry_data_low[386]/QN to u_fail_log.g_entry[0].entry_data_high[34]/SI; 1 of 28115 endpoints miss, by 0.000186 ns in all
   FAIL  clocks       27 of 28 items passed, 781 s
           fail pending/*: nothing fails under the pending row rbc:clocks: remove the row
   SIGNOFF FAIL rbc (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both fixes held: the worst slew is 303.7 ps at FF against 320 ps
(``u_fail_log.g_entry[2].entry_mask_low[20]/SE``), and the worst clock slew
26.6 ps at TT against 60 ps, where the controllers' flops had read 110.9 ps.
Three hold paths miss at FF by under 1 ps: a scan path from one failure-log
entry's low half to its high half, whose two halves hang on different clock
gates, and two completion-port inputs in shift. Setup is met everywhere
(+20.1 ps at SS in func and capture). Static IR drop 1.77%, power 97.07 mW,
51,365 cells, utilization 61.0%; DRC, LVS, equivalence, RTL comparison,
gate-level simulation and crossings pass.

The project's own scripts all pass: scan shift through 13,429 flops in 2,684
cycles, the controller simulation, the four-state simulation, SLVT 2.1%
(1,092 of 51,365), the flow checks, and insertion and skew judged nominal:

.. code-block:: text

   func     link  clk_link  insertion  225.1 ps ( 243.7 late)  skew  27.7 ps ( 30.5 late)  ok
   func     core  clk_core  insertion  298.6 ps ( 321.6 late)  skew  30.4 ps ( 33.7 late)  ok
   shift    link  scan_clk  insertion  320.8 ps ( 344.2 late)  skew  27.7 ps ( 30.5 late)  ok
   shift    core  scan_clk  insertion  328.4 ps ( 352.4 late)  skew  30.4 ps ( 33.7 late)  ok

Core shift insertion is over 350 ps with the late derate; run cts-gates found
why. ``make views`` wrote the LEF, the three mode SDCs, Liberty at SS, TT
and FF, and copies of the netlist, SPEF and GDS.

What followed: e486354 lets the ECO stage repair setup and hold as well as
slew, and rebuilds the clock gates' feed as cts-gates found (run release-2).
The two pending rows for slew and clock slew were removed.
