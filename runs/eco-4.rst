eco-4: the release 1.1.1 metal fix on release-9's final database, stopped
=======================================================================

``eco/metal_fix.tcl`` at 42a5088 was run by hand on a copy of release-9's
``6_final.odb`` (the layout that release 1.1 rebuilds), with the detailed
route on fourteen threads. The edits found their places by query as
planned, the same as on the spare trial's database (run spares-2):

.. code-block:: text

   eco edit 1: _56710_/D (AND5x1_ASAP7_75t_L) from _29452_ to net3692, ID bit 8 no longer reads 1
   eco edit 2: _56701_/A (AND4x1_ASAP7_75t_L) from net3692 to _29452_, ID bit 9 reads 1
   eco: LOG_STATUS bit 4 on spare_core_35, 171.0 um of distance to the 8 cells that it joins
   eco edit 22: log_rdata\[4\]/D (SDFHx1_ASAP7_75t_L) from _31554_ to eco_log_status_4, LOG_STATUS bit 4
   eco: 22 edits, 17 nets touched, 11 wires destroyed
   heal: 0 splits merged in 0 nets, 41 wires of another form left alone

On the spare trial's database the same edits, unrouted, passed sign-off's
equivalence check against the patched RTL synthesized afresh (6 of 6
items) and its frozen check (7 of 7).

The route did not converge. Its first pass took 11 minutes over the whole
die and left 141 violations, and the next passes stayed at 76, all metal
spacing on M1 (34) and M2 (42):

.. code-block:: text

   Viol/Layer          M1     M2
   Metal Spacing       34     42

The final database holds the fill (245,623 cells), which the flow's own ECO
steps never route beside, so the fill was taken for the cause. The run was
stopped in its third pass, and commit 90d1908 takes the fill out before the
route and puts it back after it with the final stage's command. Tried
without the route on the same database, the restored fill equals the
start's in name, cell, place and orientation for all 245,623 cells.

That was not the cause. With the fill taken out (``make eco-views`` at
96aa1c2 in release-9's clone, 23:54), the first pass again left 141
violations with the same counts per rule and layer (34 M1 and 43 M2
spacing, 15 M3 shorts among them), and its next pass was again a full pass
over the die. That run was stopped at 00:10 so that its router would not
run beside release-10's sign-off, and so was a route of two passes started
to write the violations' places (``-output_drc``). Where the violations
lie, and so their cause, is not known yet: the release 1.1.1 layout has not
been routed, and none of its checks beyond the unrouted equivalence and
frozen checks has run.
