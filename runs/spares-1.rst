spares-1: spare cell clusters at placement
==========================================

The flow stage ``4_2_spares`` (``flow/spares.tcl``) inserts the spare
clusters of the specification, section Spare cells, after global placement,
and ``4_place`` legalizes and repairs as before. This run started from
release-7's globally placed database (identical to release-8's) with the
flow files of the working tree after 0aa56cc, in a build folder of its own,
and stopped after placement.

::

    spares: link, 19 clusters for 2578 registers, farthest register 19.8 um from its cluster
    spares: core, 42 clusters for 10602 registers, farthest register 19.9 um from its cluster
    spares: ring, 2 clusters for 249 registers, farthest register 15.5 um from its cluster
    spares: 63 clusters, 1197 cells, 140.5 um2, 1.67% of the design's standard cell area (8402.7 um2)
    spares: clusters by region: west 10 south 21 east 26 channel 6
    utilization: 57.5% with the spares

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At ``4_place``
     - release-7, no spares
     - spares-1
   * - cells placed (taps aside)
     - 45,137
     - 46,334
   * - cell area
     - 8,447.9 um2
     - 8,588.4 um2
   * - utilization (cells, taps and macros)
     - 57.0%
     - 57.7%
   * - setup, flow constraints, SS, ideal clocks
     - +7.75 ps
     - +14.98 ps
   * - routing estimate, overflow
     - 0 (18.95% used)
     - 0 (19.00% used)
   * - tie cells added by the tie fanout repair
     - 58 low, 100 high
     - 58 low, 100 high

The tie fanout repair left the spares' dont_touch ties alone, and a query
of the placed database found every spare input driven by its own cluster's
tie cell or, at a flop's clock, by its domain's root. The supplies are
connected before the gates are made dont_touch, because ``global_connect``
skips dont_touch cells. The setup figure moved with the repair's own
choices, not with the spares, which add no timed path.

``signoff run signoff/rbc.toml --early`` on this placed database passed
(lock, placement, exceptions, constrained, sdc). With a configuration whose
database was this one, ``--only structure,crossings,equiv`` passed structure
and equivalence. Crossings failed on ``u_ring.response_data`` to
``ring_out_data``, and failed the same way on release-7's own placed
database, which has no spares, while release-7's final database passed it.
The spares do not cause it. The spares have not been routed or signed off;
that is the next release run. The picture (``runs/spares-1.png``) shows
them in yellow.

The views step's spare list was written from this placed database standing
in for the final one: ``views: ... 1197 spare cells in 63 clusters, every
register within 19.9 um of a cluster of its domain``. It failed, as it
must, on release-7's final database (``views: FAIL, no spare cells ...``)
and with its reach set to 5 um in a copy (``views: FAIL, a register lies
19.9 um from the nearest spare cluster of its domain, over 5.0 um``).
