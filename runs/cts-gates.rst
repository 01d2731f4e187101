cts-gates: where the core tree's insertion goes
==============================================

The clock-tree stage of 07d4173 (run release-1) ended with core shift
insertion at 344.2 ps nominal and 369.3 ps with the late derate, and link
shift at 340.4 ps and 365.1 ps, against the 350 ps limit. Four runs of the
clock-tree stage alone, each from release-1's placed database at 4 threads
(about 6 minutes each), found the cause and the fix that e486354 commits.

Diagnosis
---------

Counting the stages from each register's clock pin back to its root on
release-1's globally routed database:

.. list-table::
   :header-rows: 1

   * - Root
     - Branch
     - Stages
     - Registers
   * - ``u_occ_core`` multiplexer
     - through a clock gate
     - 9
     - 6,115
   * - ``u_occ_core`` multiplexer
     - ungated
     - 8
     - 4,487
   * - ``u_occ_link`` multiplexer
     - ungated
     - 6
     - 2,578
   * - ``u_ring_clock_mux``
     - ungated
     - 4
     - 249

The tree builder gave the core tree's fifteen clock gates (the failure log's
entries), which stand within a few microns of each other, a tree of their own
three levels deep, and then matched the rest with delay buffers: one after
the core multiplexer ahead of all 4,487 ungated registers, three on the
scan_clk branch to the link multiplexer and four on the branch to the ring
multiplexer. It also left a root buffer feeding only the ungated tree's root
buffer.

Runs
----

Figures at SS from the stage's own report after timing repair, nominal with
the late-derated figure in parentheses, in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Core shift
     - Core func
     - Core skew
     - Link shift
     - Setup, hold
   * - release-1
     - none
     - 344.2 (369.3)
     - 313.8 (337.6)
     - 32.5
     - 340.4 (365.1)
     - +10.8, +5.0
   * - cts-exp1
     - ``-delay_buffer_derate 0``
     - 344.2 (369.3)
     - 313.8 (337.6)
     - 32.5
     - 340.4 (365.1)
     - +10.8, +5.0
   * - cts-exp2
     - delay buffers removed
     - 339.7 (364.1)
     - 306.4 (329.4)
     - 47.7
     - 286.3 (307.9)
     - +10.8, +4.9
   * - cts-exp3
     - and the clock gates on one buffer at the multiplexer
     - 327.5 (352.0)
     - 294.2 (317.4)
     - 72.2
     - 286.3 (307.9)
     - +10.8, +4.7
   * - cts-exp4
     - and the series root buffer removed
     - 308.8 (332.2)
     - 275.5 (297.6)
     - 52.3
     - 286.3 (307.9)
     - +10.8, +4.7

The derate option changed nothing, since it governs the balance between
macros and registers, and the macros' clock pins are off the tree while it
is built. Removing the delay buffers alone barely moved the core figure,
because the gated branch then set it. cts-exp4 is what ``flow/cts.tcl``
does from e486354. Its core skew of 52.3 ps (55.8 ps late) is under the
80 ps limit but higher than before, since the gated registers now arrive
earlier than the ungated ones. These are clock-tree stage estimates; the
figures after extraction are in the run that routed e486354.
