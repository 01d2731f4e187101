release-2: the rebuilt clock gates' feed, from a clean checkout
================================================================

``make signoff`` in a fresh clone of e486354 with an empty build folder, at 4
threads to placement and 8 after, in 2 h 17 min: the clock trees as run
cts-gates found (the clock gates of each domain on one buffer at its
multiplexer, no delay or series buffers), global and detailed routing, the
ECO stage with its setup and hold repair, fill, GDS, SPEF, the views, the
whole sign-off and the project's own scripts. The clone's pending list was
still e486354's, with the rows for slew and clock slew that release-1 had
shown to be mended.

Routing and ECO
---------------

Global routing: 27.70% of the resources, no overflow, setup +6.8 ps and
hold +3.0 ps. Detailed routing went from 14,875 violations to 0 in seven
passes. The ECO stage then found, under the flow's constraints:

.. code-block:: text

   eco before: 10 slew and 0 capacitance misses, setup WNS 16.1 ps, hold WNS 0.8 ps
   [INFO RSZ-0038] Inserted 11 buffers in 9 nets.
   [INFO RSZ-0032] Inserted 47 hold buffers.
   eco: 58 cells added or resized, 113 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   eco after: 5 slew and 0 capacitance misses, setup WNS 16.1 ps, hold WNS 2.0 ps

The router's first pass over the whole die took about 15 minutes at 8
threads, the stage 39 minutes in all. The five pins left over the limit all
hang on one net of the scan enable's tree (``net481``, 36 loads, driven by a
BUFx16f), which ``repair_design`` judges under the limit by its own estimate.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   16 of 19 items passed, 189 s
           fail slew/func/FF: 5 pins over; worst u_fail_log.g_entry[3].entry_data_low[474]/SE 0.3246 ns (at most 0.32), u_fail_log.g_entry[3].entry_mask_high[26]/SE 0.3246 ns (at most 0.32)
   FAIL  slack        51 of 54 items passed, 198 s
           fail output_hold/shift/TT: -0.00542 ns (at least 0), ring_out_data_reg[7]/QN to ring_out_data[7]; 22 of 75 endpoints miss, by 0.05279 ns in all
           fail hold/shift/FF: -0.000796 ns (at least 0), req_data[21] to ctx_wdata[15]/D; 2 of 28158 endpoints miss, by 0.001009 ns in all
           fail output_hold/shift/FF: -0.013836 ns (at least 0), ring_out_data_reg[7]/QN to ring_out_data[7]; 49 of 75 endpoints miss, by 0.4465 ns in all
   FAIL  clocks       27 of 28 items passed, 829 s
           fail pending/*: nothing fails under the pending row rbc:clocks: remove the row
   SIGNOFF FAIL rbc (not signed off): 25 passed; failed: slack, clocks; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Func and capture close at every corner (setup +16.1 ps at SS, hold met at
FF). Shift misses hold at the output ports: their budgets follow the mean
``scan_clk`` arrival over all registers, and without the delay buffers that
had matched the domains the ring tree arrives about 60 ps before the core's
at FF (100.8 ps at ``ring_out_data_reg[7]`` against 163.0 ps at the
reference register). The flow's constraints don't time that budget, so the
ECO stage saw none of it. IR drop 1.77%, power 96.92 mW, 51,458 cells,
utilization 61.0%, clock slew 28.2 ps at TT; DRC, LVS, equivalence, RTL
comparison, gate-level simulation and crossings pass.

The project's own scripts pass: scan shift, controller simulation,
four-state simulation, SLVT 2.1% (1,077 of 51,458), the flow checks, and
insertion and skew, now within 350 ps with the late derate too:

.. code-block:: text

   func     link  clk_link  insertion  224.3 ps ( 242.9 late)  skew  26.5 ps ( 29.6 late)  ok
   func     core  clk_core  insertion  262.7 ps ( 284.3 late)  skew  49.7 ps ( 53.4 late)  ok
   shift    link  scan_clk  insertion  265.6 ps ( 285.7 late)  skew  26.5 ps ( 29.6 late)  ok
   shift    core  scan_clk  insertion  295.2 ps ( 317.9 late)  skew  30.0 ps ( 33.4 late)  ok

What followed: f174c9a adds a second ECO step that repairs hold under the
shift mode's constraints and sizes up the driver of each net still over the
slew limit (run release-3).
