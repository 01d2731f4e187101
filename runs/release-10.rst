release-10: clean make signoff at 73d3663 (release 1.1), one hold miss
=====================================================================

``make signoff`` in a fresh clone of 73d3663 beside the project's folder,
with ``build/`` a link to an empty folder, started at 21:38 and ran every
stage, the views, the sign-off command and the project's own scripts. No
file was changed in the clone during the run. Stages to placement ran on
four threads, the other back-end stages on eight and detailed routing on
fourteen. From 22:10 to 22:33 CI (run ci-9) ran beside it at low priority,
and from 23:54 to 00:11 the metal fix's route (run eco-4).

Layout
------

Every stage database equals release-9's byte for byte, from ``1_synth.v``
to ``6_final.odb`` (``runs/release-9.rst`` gives the hashes). The GDS files
differ only in the date in their header: their per-layer digests are the
same, and equal ``eco/rbc-1.1_gds_layers.txt``. Both ECO steps routed at
their first try, and neither fell back:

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
     - 94
     - 188 (94)
     - 0
     - 179 rewired, 94 added
     - 269, 110, 108, 13, 0 violations

Of the nets that existed before a step, the first destroyed 45 and the
second 94, so at least 97 and 85 other nets came out of the router with
other wiring, the 14 merged nets among the first step's (the lists are in
``reports/5_2_eco_rewired.txt`` and ``reports/5_3_eco_rewired.txt``).
Release 1.0 routed 13,395 nets again in its first step.

Spare cells
-----------

The picture ``runs/release-10.png`` shows the spares in yellow. The views
step wrote ``rbc_spares.txt`` (1,197 cells) and found every register within
19.9 um of a cluster of its own domain on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Domain
     - West strip
     - Bank interface channel
     - East region
     - South band
   * - link (19)
     - 10
     -
     -
     - 9
   * - core (42)
     -
     - 6
     - 26
     - 10
   * - ring (2)
     -
     -
     -
     - 2

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 47 s
           note: the design has 42064 of the 96000 cells planned
   PASS  placement    4 of 4 items passed, 54 s
   PASS  structure    7 of 7 items passed, 65 s
           note: unread inputs that are listed: 17
   PASS  design       14 of 14 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 171 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  grid         7 of 7 items passed, 252 s
   PASS  lvs          7 of 7 items passed, 332 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  electrical   19 of 19 items passed, 404 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 407 s
   PASS  corners      14 of 14 items passed, 410 s
           note: one set of RC rules serves the slow and the fast corner
   FAIL  slack        53 of 54 items passed, 411 s
           fail hold/shift/FF: -0.001226 ns (at least 0), cpl_header[17] to beat_request_length[1]/D; 2 of 28173 endpoints miss, by 0.002151 ns in all
           note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  crossings    14 of 14 items passed, 510 s
           note: crossings inside fakeregfile_128x64, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/*
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 574 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 99.5% by the design's own bench alone, which is what binds at a release
   PASS  bench        18 of 18 items passed, 627 s
           note: no run toggles the clock scan_clk
   PASS  macros       11 of 11 items passed, 657 s
   PASS  gatesim      24 of 24 items passed, 676 s
   PASS  drc          3 of 3 items passed, 680 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
           note: the deck ran on 44 of the die's 216 windows; --seed draws others
           note: 60772 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  power        5 of 5 items passed, 706 s
           note: no period was compared at scan_clk: these clocks stand still in the workload or start inside the block
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  rtl          6 of 6 items passed, 782 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  ir           2 of 2 items passed, 858 s
           note: static, with ideal supplies: VDD at the 72 points of power.sources; VSS at the 48 points of power.sources
   PASS  routing      6 of 6 items passed, 893 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 895 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 93 (control): rtl/rbc_checker.sv:131: u_checker.c2_long inverted in 'if (advance) begin', in the logic of u_checker.c2_long
           note: survivor 100 (control): rtl/rbc_ring.sv:227: u_ring.core_rst_previous inverted
   PASS  exceptions   3 of 3 items passed, 987 s
           note: paths through the arcs disabled at constraints/rbc_clocks.sdc:20, constraints/rbc_clocks.sdc:22 are not timed
   PASS  clocks       27 of 27 items passed, 988 s
   PASS  constrained  26 of 26 items passed, 988 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_link_n, rst_ring_n, test_trigger
   PASS  sdc          35 of 35 items passed, 989 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL rbc (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS mutant 93: rbc_checker's outputs equal the design's in every cycle (k-induction, smtbmc z3)

The project's own scripts passed: ``scan_shift`` (16 chains, 13,429 flops),
``occ_pulse``, ``four_state``, ``clock_tree``, ``capture_masks`` (561 bits
differ, all on the list of 1,937), the mutant-93 proof, the SLVT share
(2.2%), the floorplan check and ``views`` (15 of 15 items). ``--release``
was not run on this build.

Worst paths
-----------

From sign-off's reports (``timing/MODE/CORNER``):

.. code-block:: text

   func     SS setup    17.3 ps  u_req_in.issued[63] -> u_req_in.issued[56]  (clk_core)
   func     SS hold     22.0 ps  u_fail_log.g_entry[4].entry_data_high[283] -> u_fail_log.g_entry[2].entry_data_low[283]  (clk_core)
   func     FF setup   320.7 ps  req_ready$_SDFF_PN0_ -> req_ready  (clk_core)
   func     FF hold      0.4 ps  cpl_header[17] -> beat_request_length[1]  (clk_link)
   shift    SS setup   223.8 ps  u_occ_core.pulse_count[1] -> u_occ_core.u_clock_gate.u_icg  (clk_core)
   shift    SS hold     22.0 ps  u_fail_log.g_entry[4].entry_data_high[283] -> u_fail_log.g_entry[2].entry_data_low[283]  (scan_clk)
   shift    FF setup   405.8 ps  u_occ_core.pulse_count[1] -> u_occ_core.u_clock_gate.u_icg  (clk_core)
   shift    FF hold     -1.2 ps  cpl_header[17] -> beat_request_length[1]  (scan_clk)
   capture  SS setup    17.3 ps  u_req_in.issued[63] -> u_req_in.issued[56]  (clk_core)
   capture  SS hold     22.0 ps  u_fail_log.g_entry[4].entry_data_high[283] -> u_fail_log.g_entry[2].entry_data_low[283]  (clk_core)
   capture  FF setup   320.7 ps  req_ready$_SDFF_PN0_ -> req_ready  (clk_core)
   capture  FF hold      0.4 ps  cpl_header[17] -> beat_request_length[1]  (clk_link)

Against release-7 (+15.8 ps setup at SS, +1.5 ps hold at FF), setup gained
1.5 ps and hold lost 2.7 ps. The worst hold path in every mode at FF is now
a port path in the link strip, from ``cpl_header[17]`` through two hold
buffers and the input buffer to ``beat_request_length[1]`` (-1.2 ps in
shift, whose port budget follows the scan_clk arrival, and +0.4 ps in func
and capture); ``beat_request_length[0]`` from ``cpl_header[16]`` misses by
0.9 ps in shift. In release-7 the worst hold paths were between failure-log
registers at +1.5 ps. The second ECO step repaired these port paths to
+1.0 ps by the flow's own timing, with a margin of 3 ps, and sign-off reads
them 2.2 ps worse. The spares add 38 flops to the link tree and 84 to the
core tree and move the registers around them, which changes the trees'
arrivals and so the port budgets, but the change in these paths has not yet
been traced to a cause in the placement picture or the reports. The miss
stands in ``signoff/pending`` (rbc:slack:hold/shift/FF), and release 1.1 is
not signed off.
