release-9: clean make signoff at 491e181, stopped at the capture step
====================================================================

``make signoff`` in a fresh clone of 491e181 beside the project's folder,
with ``build/`` a link to an empty folder, started at 19:13. It was the
first release run with the spare cells (stage ``4_2_spares``) and with the
ECO route that merges split wire ends first. Every stage from synthesis to
``6_final`` was built, in 2 h 8 min, and the run stopped at 21:28 in the
capture step:

.. code-block:: text

   capture: build/flow/../capture.log
   scan_shift: no simulation model for DFFASRHQNx1_ASAP7_75t_L
   capture_masks: FAIL (chains not traced)
   make: *** [flow/backend.mk:91: capture] Error 1

Cause and fix
-------------

The scan and capture simulations model each sequential cell of the final
netlist themselves, because the kit's primitives have no edge in the
simulators, and they knew only the scan flop and the clock gate. The spare
flop (``DFFASRHQNx1_ASAP7_75t_L``, two in each cluster) is the first
sequential cell of another kind in the layout, and the spare trial (run
spares-2) ended before the capture step. Commit 73d3663 adds its model (set
over reset, as in the kit) to ``tests/scan/cell_models.v`` and holds it to
the kit's model in the cell model testbench, which drives set and reset one
at a time. A model with set and reset swapped gave 142 differences there.
On release-9's final database the scan shift simulation then passed on all
16 chains (13,429 flops) and the capture masks passed (561 bits differ
between the three pulse orders, all on the list of 1,937). The same commit
was then started again from an empty build (run release-10).

Layout
------

The stages up to global placement equal those of the second machine's run
of f70cccd that the change request gives (``1_synth.v`` 8f84ab20456295b2,
``2_floorplan.odb`` 63ac1d2da897854d, ``3_scan.odb`` 97a80e3b3c7865e1,
``4_1_global.odb`` 207ad886b94047df), since the spares come after it. From
``4_2_spares`` on, every database equals the spare trial's (runs spares-1
and spares-2) as far as that trial went, ``5_2_eco.odb`` included.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Stage
     - SHA-256, first 16 digits
     - Result
   * - ``4_2_spares.odb``
     - 7fcfbf7b88076c3e
     - 63 clusters, 1,197 cells, utilization 57.5%
   * - ``4_place.odb``
     - 670ce3c0b5734216
     -
   * - ``5_cts.odb``
     - 7991cbbe299ee853
     - setup +10.1 ps, hold +5.0 ps
   * - ``5_1_grt.odb``
     - 3aef80d7133bf36a
     - setup +4.4 ps, hold +3.0 ps, no overflow, 61.3%
   * - ``5_route.odb``
     - 4c03ca2022eada25
     - 0 violations in 40 min, 0 antennas
   * - ``5_2_eco.odb``
     - 8daa580877f91668
     - setup +17.3 ps, hold +2.8 ps
   * - ``5_3_eco.odb``
     - 38ecadab69f9b721
     - setup +223.8 ps (shift), hold +1.0 ps
   * - ``6_final.odb``
     - 5dff8df08b1aea04
     - 51,895 cells, 9,308.6 um2, 61.4%
   * - ``6_final.gds``
     - 15ed26eddada3545
     -

Both ECO steps routed at their first try, with no fallback:

.. code-block:: text

   eco: 47 cells added or resized, 92 nets routed again
   eco: try 1 routed; against 5_route.odb: wire diff: 47 nets added, 0 removed, 0 lost their wire, 0 gained one, 142 rewired, 51571 unchanged
   eco: 94 cells added or resized, 188 nets routed again
   eco: try 1 routed; against 5_2_eco.odb: wire diff: 94 nets added, 0 removed, 0 lost their wire, 0 gained one, 179 rewired, 51581 unchanged

After the stop, the clone was moved to 73d3663 and ``make signoff`` was
started again on the same build to try the later steps early. It rebuilt no
stage, passed the capture step and wrote the views, and was ended by hand
at the start of the sign-off command, so that the command's large jobs
would not run beside release-10's router. Those results are release-10's
to give.
