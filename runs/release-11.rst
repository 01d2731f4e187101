release-11: clean make signoff at 613c2fd (release 1.1)
=======================================================

``make signoff`` in a fresh clone of 613c2fd beside the project's folder,
with ``build/`` a link to an empty folder, started at 01:58 and ran every
stage, the views, the sign-off command and the project's own scripts. No
file was changed in the clone during the run. Stages to placement ran on
four threads, the other back-end stages on eight and detailed routing on
fourteen. The run was paused twice in its clock tree stage (02:16 to 02:42
and 02:44 to 03:03, SIGSTOP and SIGCONT on the stage's process) while the
metal fix's route trials of run eco-5 had the machine; a pause changes no
result, since each stage runs at a fixed thread count. Beside it ran the
second ECO step's trial of run refpin-1 (to 02:10), the metal fix's sign-off
trial of run eco-5 (03:16 to 03:48), the ``--release`` runs below (from
05:39) and CI (run ci-11, from 06:12). The run ended at 06:39.

613c2fd differs from release-10's 73d3663 in the flow only (run refpin-1):
the second ECO step repairs shift hold with the fast corner alone and the
parasitics read before the constraints, as sign-off times it, with the slow
corner's slew, capacitance and slacks from a session of its own; the final
timing report runs each mode at each corner alone; and ``make signoff`` no
longer runs the metal fix's sign-off, which has its own target.

Layout
------

Every stage database up to ``5_2_eco.odb`` equals release-10's (and
release-9's) byte for byte, as the flow before the second ECO step is
unchanged (``5_2_eco.odb`` 8daa580877f91668; the detailed route's passes
repeat release-10's counts). The SHA-256 prefixes of the two stages that
differ are ``5_3_eco.odb`` 5ebbffbb2ce6722e and ``6_final.odb``
5ae5205e87eb18c4. The second ECO step now picks
``u_fail_log.g_entry[2].entry_data_high[326]`` as the ``scan_clk``
reference and reads hold at FF alone as -10.7 ps (TNS -269.4 ps) before its
repair, against -16.4 ps with both corners loaded in release-10, so it
inserted 60 hold buffers (94 in release-10) and read +2.0 ps at FF and
+21.9 ps at SS after its route. Both ECO steps routed at their first try,
and neither fell back:

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 16 18 16

   * - Step
     - Cells added or resized
     - Nets destroyed (new nets among them)
     - Split ends merged
     - Nets with other wiring after the route
     - Route
   * - first (``5_2_eco``)
     - 47
     - 92 (47)
     - 14 nets
     - 142 rewired, 47 added
     - 385, 157, 152, 0 violations
   * - second (``5_3_eco``)
     - 60
     - 120 (60)
     - 0
     - 136 rewired, 60 added
     - 177, 104, 103, 0 violations

Of the nets that existed before a step, the first destroyed 45 and the
second 60, so 97 and 76 other nets came out of the router with other
wiring. 41 and 38 of them are clock nets that carry the tree's non-default
rule: a new router session reads their wires as too close to their own
pins and rails under that rule and rips them up (run eco-5). The first
step's others include the 14 merged nets.

The final layout has 51,861 cells (51,895 in release-10) at 61.4%
utilization, and the spares are those of release-10 (63 clusters, 1,197
cells, ``runs/release-10.rst`` gives them by domain and region; the picture
``runs/release-11.png`` shows them in yellow).

Sign-off
--------

613c2fd still listed release-10's miss in ``signoff/pending``
(rbc:slack:hold/shift/FF). Once the miss was met, that row itself fails
sign-off ("nothing fails under the pending row: remove the row"), so a
``--release`` run started on this build at 613c2fd at 05:39 reported the
row and was stopped at 05:49. Commit 551ddcd removes the row and changes no
input of any flow stage (it adds the metal fix's files, records and
documents). ``signoff run signoff/rbc.toml --release --out
build/signoff-release`` from a clone of 551ddcd beside the project's folder,
with ``build/`` linked to this run's build (run release-11b, 05:49 to
06:09), ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 39 s
           note: the design has 42064 of the 96000 cells planned
   PASS  placement    4 of 4 items passed, 49 s
   PASS  structure    7 of 7 items passed, 52 s
           note: unread inputs that are listed: 17
   PASS  design       14 of 14 items passed, 60 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 117 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  bench        18 of 18 items passed, 129 s
           note: no run toggles the clock scan_clk
   PASS  coverage     3 of 3 items passed, 175 s
   PASS  crossings    14 of 14 items passed, 187 s
           note: crossings inside fakeregfile_128x64, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/*
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  parasitics   3 of 3 items passed, 349 s
   PASS  electrical   19 of 19 items passed, 351 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      14 of 14 items passed, 361 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        54 of 54 items passed, 368 s
           note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  lvs          7 of 7 items passed, 419 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       11 of 11 items passed, 559 s
   PASS  power        5 of 5 items passed, 655 s
           note: no period was compared at scan_clk: these clocks stand still in the workload or start inside the block
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  gatesim      24 of 24 items passed, 772 s
   PASS  drc          3 of 3 items passed, 774 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
           note: the deck ran on 44 of the die's 216 windows; --seed draws others
           note: 60772 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 851 s
           note: static, with ideal supplies: VDD at the 72 points of power.sources; VSS at the 48 points of power.sources
   PASS  mutants      2 of 2 items passed, 886 s
           note: survivor 3 (all): rtl/rbc_stats.sv:62: bit 22 of 'counter[k]' stuck at 0 in '{32{selected[k]}} & counter[k]', in the logic of u_stats.read_word (Yosys's $and, pin B, bit 22 of 32)
           note: survivor 18 (all): rtl/rbc_clock_gate.sv:8: u_checker.g_pattern[0].u_pattern.clk inverted at pin CLK of u_fail_log.g_entry[0].u_low_gate.u_icg
           note: survivor 93 (control): rtl/rbc_checker.sv:131: u_checker.c2_long inverted in 'if (advance) begin', in the logic of u_checker.c2_long
           note: survivor 100 (control): rtl/rbc_ring.sv:227: u_ring.core_rst_previous inverted
   PASS  rtl          6 of 6 items passed, 914 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  exceptions   3 of 3 items passed, 1092 s
           note: paths through the arcs disabled at constraints/rbc_clocks.sdc:20, constraints/rbc_clocks.sdc:22 are not timed
   PASS  clocks       27 of 27 items passed, 1092 s
   PASS  constrained  26 of 26 items passed, 1092 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_link_n, rst_ring_n, test_trigger
   PASS  sdc          35 of 35 items passed, 1093 s
   PASS  routing      6 of 6 items passed, 1155 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every item of the release bars held: the design's own bench alone catches
28 of 30 mutants (93.3%, bar 85%) and 18 of 20 control mutants (90.0%, bar
70%), with survivors 3, 18, 93 and 100 as in release 1.0.1 (the
``mutant_survivors`` row). The record check passed against
``runs/signoff.csv`` without a new ``--record``.

Release-11's own ``make signoff`` at 613c2fd ended at 06:39 with ``make
signoff: FAIL``: its sign-off run passed 28 checks and
failed slack on the stale pending row alone (``fail pending/hold/shift/FF:
nothing fails under the pending row rbc:slack:hold/shift/FF: remove the
row``; every timing item passed), and every one of the project's own scripts
passed: ``scan_shift`` (16 chains, 13,429 flops, 2,684 shift cycles),
``occ_pulse``, ``four_state``, ``clock_tree`` (link 257.7 and core 285.7 ps
late in func and capture, 298.5 and 320.3 ps in shift, skew 51.5 and
62.6 ps), ``capture_masks`` (561 bits differ, all on the list of 1,937), the
mutant-93 proof, the SLVT share (1,118 of 51,861 cells, 2.2%), the flow and
floorplan checks (``ci-flow``) and ``views`` (15 of 15 items, the west pins
in the LEF and the pin order view the same). A clean ``make signoff`` of a
commit with the row already removed has not been run.

Worst paths
-----------

From release-11b's reports (``timing/MODE/CORNER``):

.. code-block:: text

   func     SS setup    17.3 ps  u_req_in.issued[63] -> u_req_in.issued[56]  (clk_core)
   func     SS hold     21.9 ps  u_fail_log.g_entry[4].entry_data_high[283] -> u_fail_log.g_entry[2].entry_data_low[283]  (clk_core)
   func     FF setup   320.7 ps  req_ready$_SDFF_PN0_ -> req_ready  (clk_core)
   func     FF hold      2.8 ps  u_fail_log.g_entry[4].entry_mask_high[51] -> u_fail_log.g_entry[4].entry_data_low[467]  (clk_core)
   shift    SS setup   224.0 ps  u_occ_core.pulse_count[1] -> u_occ_core.u_clock_gate.u_icg  (clk_core)
   shift    SS hold     21.9 ps  u_fail_log.g_entry[4].entry_data_high[283] -> u_fail_log.g_entry[2].entry_data_low[283]  (scan_clk)
   shift    FF setup   405.9 ps  u_occ_core.pulse_count[1] -> u_occ_core.u_clock_gate.u_icg  (clk_core)
   shift    FF hold      2.7 ps  ring_out_data_reg[16] -> ring_out_data[16]  (scan_clk)
   capture  SS setup    17.3 ps  u_req_in.issued[63] -> u_req_in.issued[56]  (clk_core)
   capture  SS hold     21.9 ps  u_fail_log.g_entry[4].entry_data_high[283] -> u_fail_log.g_entry[2].entry_data_low[283]  (clk_core)
   capture  FF setup   320.7 ps  req_ready$_SDFF_PN0_ -> req_ready  (clk_core)
   capture  FF hold      2.8 ps  u_fail_log.g_entry[4].entry_mask_high[51] -> u_fail_log.g_entry[4].entry_data_low[467]  (clk_core)

Against release-7 (+15.8 ps setup at SS, +1.5 ps hold at FF), setup gained
1.5 ps and hold 1.2 ps; against release-10, setup is the same and hold at
FF went from -1.2 ps (shift) and +0.4 ps (func, capture) to +2.7 and
+2.8 ps. The port path from ``cpl_header[17]`` to ``beat_request_length[1]``
is no longer the worst in any mode. The flow's per-corner final report read
+2.0 ps in shift at FF and +2.8 ps in func and capture, with the same
setup figures; in shift its reference register was chosen on ``5_2_eco``'s
layout, and sign-off's on the final one.

Per-layer GDS digest
--------------------

``scripts/gds_layers.py digest`` on the final GDS (44 layer records) is
committed as ``eco/rbc-1.1_gds_layers.txt`` and equals the views step's
``rbc_gds_layers.txt``; its base layers differ from release-10's digest, as
the second ECO step placed other hold buffers.
