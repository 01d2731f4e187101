spares-2: the spare layout through the route and the first ECO step
===================================================================

spares-1's placed database (commit d78bc81's flow, with the spares) was
taken through the clock trees, global and detailed routing and the first
ECO step, in a build folder of its own with the flow's thread counts, as a
trial ahead of release 1.1's run. The stages are compared with release-8,
which has no spares.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage figure
     - release-8
     - spares-2
   * - clock trees: setup, hold (flow's report)
     - +10.2 ps, +5.0 ps
     - +10.1 ps, +5.0 ps
   * - core skew, late, func
     - 60.3 ps
     - 48.2 ps
   * - link skew, late, func
     - 50.4 ps
     - 52.4 ps
   * - ring skew, late
     - 2.1 ps
     - 9.0 ps
   * - global routing: setup, hold after repair
     - +5.1 ps, +3.0 ps
     - +4.4 ps, +3.0 ps
   * - global routing: overflow, utilization
     - 0, 60.6%
     - 0, 61.3%
   * - detailed route: violations after each pass
     - 14,571, 2,019, 1,245, 23, 2, 2, 0
     - 15,553, 1,919, 1,218, 27, 5, 5, 0
   * - detailed route: time on fourteen threads
     - 34 min
     - 38 min
   * - first ECO step: before its repair
     - 21 slew misses, setup +16.2 ps, hold -2.0 ps
     - 0 slew misses, setup +17.3 ps, hold -0.3 ps
   * - first ECO step: cells added or resized, nets routed again
     - 50, 100
     - 47, 92
   * - splits merged before the ECO route
     - (13 in eco-3)
     - 14 in 14 nets

The skews are those of the registers that the flow's report counts, which
leave the spare flops out. The spare flops are sinks of their domains'
trees, so the trees differ from release-8's. The ring tree's skew rose to
9 ps with two spare flops on it.

The first ECO step routed clean at its first try, with no DRT-1231:

.. code-block:: text

   heal: 14 splits merged in 14 nets, 41 wires of another form left alone
   [INFO DRT-0199]   Number of violations = 385.
   [INFO DRT-0199]   Number of violations = 157.
   [INFO DRT-0199]   Number of violations = 152.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:03:54, elapsed time = 00:24:50, memory = 21946.79 (MB), peak = 25686.12 (MB)
   antennas: 0 nets
   eco: try 1 routed; against 5_route.odb: wire diff: 47 nets added, 0 removed, 0 lost their wire, 0 gained one, 142 rewired, 51571 unchanged
   eco after: 0 slew and 0 capacitance misses, setup WNS 17.3 ps, hold WNS 2.8 ps

The route stage of this layout left its own splits (14, against 13 on
release-8's), and merging them again let the first try through. The second
ECO step, fill, extraction, the views and sign-off were not run; the spare
layout has therefore not been signed off, and its hold after the second step
is not known. That is release 1.1's run.
