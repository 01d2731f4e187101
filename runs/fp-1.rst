fp-1: region fill after global placement, held at 60%
=====================================================

The floorplan check failed a region only above 70%, where the specification
holds 60%. This run restores the limit and looks for a floorplan that meets
it. Each trial ran synthesis, the floorplan, scan insertion and global
placement in a build folder of its own at four threads, from the flow of
e18148e (release 1.1's) with one change each, and then the floorplan check.
The check measures the standard cells and taps whose centre lies in a
region, over the free rows of that region, on ``4_1_global.odb``.

The check with the 60% limit, on the flow of release 1.1 unchanged:

.. code-block:: text

   region west: 45.2%
   region channel: 66.3%
   FAIL region channel is 66.3% full
   region east: 54.6%
   region south: 47.7%
   check_floorplan: 1 failures

The bank interface channel is 5.99 um wide there. The floorplan sizes it
for its 153.7 um2 of bank write and read capture registers at 1.6 times
their area and 60% fill, which gives less than the least width of 6 um, so
the least width sets it. The channel holds 3.45 times the area of those
registers after global placement: the placer puts other logic beside them,
since every bank pin faces the channel.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Trial
     - Channel width (um)
     - West
     - Channel
     - East
     - South
   * - release 1.1's flow
     - 5.99
     - 45.2%
     - 66.3%
     - 54.6%
     - 47.7%
   * - channel sized at 3.45 times its registers and 55%
     - 7.13
     - 44.8%
     - 65.1%
     - 54.7%
     - 47.7%
   * - the same at 50%
     - 7.88
     - 44.5%
     - 64.7%
     - 54.7%
     - 47.5%
   * - partial blockage of 50% over the channel
     - 5.99
     - 47.6%
     - 30.7%
     - 56.4%
     - 49.3%
   * - partial blockage of 50%
     - 7.13
     - 47.9%
     - 32.3%
     - 56.2%
     - 50.0%
   * - partial blockage of 80%
     - 5.99
     - 46.3%
     - 51.8%
     - 55.3%
     - 48.2%
   * - partial blockage of 88%
     - 5.99
     - 45.6%
     - 57.5%
     - 55.1%
     - 48.0%
   * - partial blockage of 85% in global placement alone (b7a2fcf)
     - 5.99
     - 46.2%
     - 53.7%
     - 55.3%
     - 47.9%

A wider channel gains little, because the placer fills the added room too.
A partial blockage (a blockage with a maximum density) is honoured by global
placement and sets the channel's fill. Left in the database, it stopped the
placement stage: the detailed placer takes it for a hard blockage, and
``check_placement`` failed on the 996 endcaps beside the channel
(``DPL-0004 Placed in rows check failed (996)``, ``DPL-0033``). The flow
therefore sets the blockage before ``global_placement`` and removes it
after, and the detailed placer sees none.

With the 85% blockage the placement stage ran through, with the spares:

.. code-block:: text

   utilization: 56.8%
   utilization: 57.5% with the spares
   timing 4_place func: setup WNS 8.4 ps, TNS 0.0 ps, hold WNS 10.8 ps (slow corner, ideal clocks)
   timing 4_place shift: setup WNS 168.5 ps, TNS 0.0 ps, hold WNS 7.5 ps (slow corner, ideal clocks)
   timing 4_place capture: setup WNS 8.4 ps, TNS 0.0 ps, hold WNS 10.8 ps (slow corner, ideal clocks)

Release 1.1's flow gave +15.0 ps of func setup and +180.6 ps of shift setup
at this stage in the same session. The worst func path is the tag pool
search of ``u_req_in`` (``u_req_in.issued[61]`` to ``u_req_in.issued[40]``)
in the east region, as in release 1.1. The negative case ``region_full`` of
``scripts/negative_checks.sh`` moves east region cells into the channel on
the 85% trial's database until it is 65.0% full, and the check fails with
``FAIL region channel is 65.0% full``.

Not run in this record: clock trees, routing and sign-off of the new
placement, which release-12 covers.
