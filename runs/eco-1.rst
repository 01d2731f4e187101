eco-1: the ECO stage on a routed database
=========================================

The ECO stage (``flow/eco.tcl``, between detailed routing and the final
stage) extracts the routed layout, repairs against the extracted parasitics
with only new and resized cells free to move, removes the wires of the nets
whose pins changed or moved, and routes them again. Both tries ran on
route-1's routed database at 4 threads.

First try
---------

Extraction ran in the repair session itself, before the repair:

.. code-block:: text

   timing 5_2_eco before: setup WNS 17.7 ps, TNS 0.0 ps (slow), hold WNS 0.8 ps, TNS 0.0 ps (fast), 15.3 ps, 0.0 ps (slow)
   eco before: 14 slew and 0 capacitance misses
   [INFO RSZ-0038] Inserted 31 buffers in 20 nets.
   eco: 32 cells added or resized, 52 nets routed again
       Completing 30% with 776514 violations.
       Completing 60% with 1244318 violations.

The router keeps the wires of nets that it finds routed in its first passes,
so 52 nets cannot explain that count, which had reached 25 GB of memory. The
final stage had shown earlier that extraction drops the router's patches from
the wires that it reads, and a database without them breaks the spacing and
area rules all over the die. The run was stopped. The stage now extracts in
an OpenROAD session of its own, from the database as written, and the final
stage writes its database before it extracts.

Second try
----------

With extraction in its own session, the first pass of the router reported 0
violations at 10% and 20% of the die, but its memory rose past 18 GB while
release-1's detailed routing held another 22 GB, and the run was stopped at
43 of 47 GB. The repaired layout's slew was therefore not measured on
route-1.

In release-1 the stage ran on its own database and found no slew or
capacitance miss, so it passed the database through. Release-2 is the first
run in which it repairs (hold).
