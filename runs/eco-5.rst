eco-5: why the metal fix's route did not converge, and a route of the touched nets alone
=========================================================================================

Run eco-4 left the metal fix's route (release 1.1.1 on release 1.1's final
layout) at 76 violations, 34 on M1 and 42 on M2, after 141 in its first pass.
This run reads where they are and routes the fix again. Its start is the
routing input that eco-4 wrote in the release-9 clone (96aa1c2's metal fix on
release-9's final database, which equals release-10's): the 22 edits made,
the fill taken out, and the wires of the 17 touched nets destroyed, with
global routing guides for each of them (checked: every touched net has
guides over its pins). Each router session ran alone on fourteen threads
while release-11 was paused (02:16 to 02:42 and 02:44 to 03:03).

Where the violations are
------------------------

``detailed_route -output_drc`` for two passes gave the same counts as eco-4
(141, then 76). All 76 markers left after the second pass name clock nets:
the 42 nets that carry the clock tree's non-default rule (``CTS_NDR_*``,
double spacing, the default width on every layer), at their own buffers'
pins, beside the supply rails, and beside four signal nets next to them, at
x from 10 to 80 um over the whole die. None names a net that the fix
touched; the spare cluster (``spare_core_35``) has none. The 65 others of
the first pass (M2 to M5) were the new routes' own and are gone after the
second pass.

A new router session reads the clock wires that the flow's route left as
too close to their own pins and rails under that rule, rips them up and
cannot close them all. The flow's ECO steps meet the same: of the nets that
release-10's two ECO steps rewired, 41 of 142 and 38 of 179 carry the rule,
which is where most of the nets rewired without an edit came from. The
stored wires of ``5_3_eco.odb`` and ``6_final.odb`` are identical (wire
diff: 51,854 unchanged), so the final stage does not cause it.

The route without the rule
--------------------------

The rule was taken off the 42 clock nets for the route alone. The route
then closed: 65 violations after the first pass, 0 after the second, in
14 min 25 s (peak 23.1 GB). The router wrote back 41 of the clock nets with
other data; decoded, their segments, vias and patches are identical to the
start's in all 42. ``eco/restore_wires.py`` puts the rule back on the 42
nets and gives each untouched net whose metal is unchanged the start's wire
data again; a net whose metal changed keeps its wiring and is named. Here it
restored 41 nets and named none, and the wire diff against release-9's
``6_final.odb`` then reads 6 nets added and 11 rewired, the 17 that the
edits touched, and 51,843 unchanged. Given a list of touched nets without
``_01477_``, the script names ``_01477_`` as an untouched net with other
metal, so that case is caught.

The new routes keep the deck's spacing to the clock wires, not the rule's
double spacing; that is a weakness of this method, listed in the README.

The rest of the fix on release-9's layout
-----------------------------------------

With that database as ``eco_route.odb`` in the release-9 clone,
``make eco-views`` placed the fill back (245,623 cells, as in the start),
wrote the fix's GDS, netlist and SPEF, and its base check passed: 44 layer
records, 31 the same, and only metal and via layers differing (M1 to M7 and
V1 to V6). The flow's timing report of the fixed layout read setup +17.3 ps
at SS and hold +2.8 ps at FF with both corners loaded (not sign-off's way,
see run refpin-1). The first attempt stopped because the fix's make rule
timed each mode before it moved the database into place; the rule now moves
it first.

``signoff run signoff/rbc_eco.toml`` on this trial (the clone's build, 29 min)
ended SIGNOFF FAIL with 28 checks passed. The frozen check passed (7 of 7:
ports, pins, pin order, outline, clock tree, placement and base layers kept),
and so did the goals (8 of 8): no cell added, removed, moved or resized, and
17 nets rerouted, within the goal of 17. Equivalence with the patched RTL
synthesized afresh, the patched bench on the fix's netlist, gate simulation,
LVS, DRC (44 windows), routing, IR and the rest passed. Two checks failed:
slack, with release-9's own hold miss in shift at FF (-1.4 ps at
``beat_request_length[1]``, the item that release-10 missed by 1.2 ps and
that release 1.1's new second ECO step addresses), and record, since
``runs/signoff.csv`` has no row for the fix's configuration yet (the first
run on release 1.1's layout must be made with ``--record``). Setup was
+17.3 ps at SS.

This is a trial on release-9's layout, which is not the layout that release
1.1 will be released with (release-11 changes the second ECO step), so the
digest that the base check compares with, and the fix's own run, must be
made again on release 1.1's final layout.
