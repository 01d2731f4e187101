release-7: clean make signoff at dc1e744
========================================

``make signoff`` in a fresh clone of dc1e744 with an empty ``build/``, started
at 06:53:55 and ended at 09:36:28 (2 h 43 min). No file was changed in the clone during the
run. Stages to placement ran on four threads, the other back-end stages on
eight and detailed routing on fourteen.

.. image:: release-7.png
   :width: 320

The picture shows the final layout (stage ``6_final``, without fill) with the
cells coloured by unit, the macros named and the pin groups marked. The
congestion at global routing is in ``release-7-congestion.png``.

Placement, clock trees and global routing
-----------------------------------------

.. code-block:: text

   size: cells 7315.4 um2, scan 979.0 um2, macros 2715.3 um2, core 111.02 x 178.20 um, die 112.10 x 179.33 um
   registers: link 2578, core 10602, ring 249, controller 14
   chains: link 3 core 12 ring 1 spread 0.029103608847497187
   timing 5_cts: setup WNS 10.2 ps, TNS 0.0 ps (slow), hold WNS 5.0 ps, TNS 0.0 ps (fast), 15.9 ps, 0.0 ps (slow)
   tree core scan_clk: insertion 333.2 ps late, 309.1 ps nominal, skew 60.3 ps late, 55.9 ps nominal, 10602 registers, sink slew up to 26.9 ps
   timing 5_1_grt: setup WNS 5.1 ps, TNS 0.0 ps (slow), hold WNS 3.0 ps, TNS 0.0 ps (fast), 13.7 ps, 0.0 ps (slow)
   utilization: 60.6%

These lines equal release-5's, whose stages up to global routing read the
same files on the same thread counts.

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14571.
   [INFO DRT-0199]   Number of violations = 2019.
   [INFO DRT-0199]   Number of violations = 1245.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:46:58, elapsed time = 00:36:06, memory = 20202.51 (MB), peak = 25000.07 (MB)
   antennas: 0 nets

On fourteen threads the route took 36 minutes, against 52 on eight in
release-5, with the same count after every pass.

First ECO step
--------------

.. code-block:: text

   timing 5_2_eco before: setup WNS 16.2 ps, TNS 0.0 ps (slow), hold WNS -2.0 ps, TNS -2.0 ps (fast), 20.5 ps, 0.0 ps (slow)
   eco before: 21 slew and 0 capacitance misses, setup WNS 16.2 ps, hold WNS -2.0 ps
   eco: 50 cells added or resized, 100 nets routed again
   eco: detailed route, try 1, in a session of its own: build/flow/5_2_eco_route_1.log
   [ERROR DRT-1231] Pin u_done_queue.memory\[52\]\[5\]/SI does not have access point
   eco: no access point at u_done_queue.memory\[52\]\[5\]/SI; the wires of 13395 nets destroyed, these and every scan input's
   eco: detailed route, try 2, in a session of its own: build/flow/5_2_eco_route_2.log
   [INFO DRT-0199]   Number of violations = 9276.
   [INFO DRT-0199]   Number of violations = 341.
   [INFO DRT-0199]   Number of violations = 224.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   antennas: 0 nets
   timing 5_2_eco after: setup WNS 15.8 ps, TNS 0.0 ps (slow), hold WNS 2.8 ps, TNS 0.0 ps (fast), 20.5 ps, 0.0 ps (slow)
   eco after: 11 slew and 0 capacitance misses, setup WNS 15.8 ps, hold WNS 2.8 ps

The first try stopped at the same pin as in release-4, release-5 and eco-2,
two minutes after pin access. The second try, with every scan input's net
routed again from its guides, was clean after five passes in 23.5 minutes.
The 11 slew misses left are scan-enable pins in the failure log (up to
325.2 ps against 320 ps), which the second step mends.

Second ECO step
---------------

.. code-block:: text

   timing 5_3_eco before: setup WNS 232.2 ps, TNS 0.0 ps (slow), hold WNS -13.4 ps, TNS -433.7 ps (fast), 1.9 ps, 0.0 ps (slow)
   eco before: 11 slew and 0 capacitance misses, setup WNS 232.2 ps, hold WNS -13.4 ps
   eco: 1 drivers sized up
   eco: 81 cells added or resized, 162 nets routed again
   eco: detailed route, try 1, in a session of its own: build/flow/5_3_eco_route_1.log
   [INFO DRT-0199]   Number of violations = 230.
   [INFO DRT-0199]   Number of violations = 97.
   [INFO DRT-0199]   Number of violations = 99.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   antennas: 0 nets
   timing 5_3_eco after: setup WNS 232.2 ps, TNS 0.0 ps (slow), hold WNS 1.5 ps, TNS 0.0 ps (fast), 20.7 ps, 0.0 ps (slow)
   eco after: 0 slew and 0 capacitance misses, setup WNS 232.2 ps, hold WNS 1.5 ps

The second step times the shift mode. Its route kept every untouched wire
and did not stop (21 minutes).

Final layout, each mode
-----------------------

.. code-block:: text

   utilization: 60.6%
   antennas: 0 nets
   cells: 50610 placed, cell area 9157.1 um2
   timing 6_final func: setup WNS 15.8 ps, TNS 0.0 ps (slow), hold WNS 1.5 ps, TNS 0.0 ps (fast), 20.7 ps, 0.0 ps (slow)
   timing 6_final shift: setup WNS 232.2 ps, TNS 0.0 ps (slow), hold WNS 1.5 ps, TNS 0.0 ps (fast), 20.7 ps, 0.0 ps (slow)
   timing 6_final capture: setup WNS 15.8 ps, TNS 0.0 ps (slow), hold WNS 1.5 ps, TNS 0.0 ps (fast), 20.7 ps, 0.0 ps (slow)

These are the flow's own figures on the extracted layout, one mode at a time.

Sign-off
--------

The tool's lines, as ``make signoff`` printed them:

.. code-block:: text

   N/A   lock         there is no .../lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 25 s
           note: the design has 42064 of the 96000 cells planned
   PASS  placement    4 of 4 items passed, 26 s
   PASS  structure    7 of 7 items passed, 29 s
           note: unread inputs that are listed: 17
   PASS  grid         7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 82 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  crossings    14 of 14 items passed, 97 s
           note: crossings inside fakeregfile_128x64, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/*
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 176 s
           note: lines: 99.4% by the design's own bench alone, which is what binds at a release
           note: branches: 98.1% by the design's own bench alone, which is what binds at a release
   PASS  parasitics   3 of 3 items passed, 201 s
   PASS  electrical   19 of 19 items passed, 202 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      14 of 14 items passed, 202 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        54 of 54 items passed, 206 s
           note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  lvs          7 of 7 items passed, 216 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  power        5 of 5 items passed, 253 s
           note: no period was compared at scan_clk: these clocks stand still in the workload or start inside the block
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  bench        18 of 18 items passed, 282 s
           note: no run toggles the clock scan_clk
   PASS  macros       11 of 11 items passed, 348 s
   PASS  gatesim      24 of 24 items passed, 391 s
   PASS  drc          3 of 3 items passed, 408 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
           note: the deck ran on 44 of the die's 216 windows; --seed draws others
           note: 60325 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 409 s
           note: static, with ideal supplies: VDD at the 72 points of power.sources; VSS at the 48 points of power.sources
   PASS  rtl          6 of 6 items passed, 469 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  routing      6 of 6 items passed, 503 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 512 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 93 (control): rtl/rbc_checker.sv:131: u_checker.c2_long inverted in 'if (advance) begin', in the logic of u_checker.c2_long
           note: survivor 100 (control): rtl/rbc_ring.sv:227: u_ring.core_rst_previous inverted
   PASS  exceptions   3 of 3 items passed, 668 s
           note: paths through the arcs disabled at constraints/rbc_clocks.sdc:20, constraints/rbc_clocks.sdc:22 are not timed
   PASS  clocks       27 of 27 items passed, 668 s
   PASS  constrained  26 of 26 items passed, 669 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_link_n, rst_ring_n, test_trigger
   PASS  sdc          35 of 35 items passed, 669 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's folder,
as in release-3; it passes in the project's own checkout (run lock-4). The
die_area_um2 goal is met: 20,103 um2 against at most 20,104.

Worst paths of each mode, from sign-off's reports at SS and FF (setup and
hold, each the smallest slack over its report):

.. code-block:: text

   func     SS setup    15.8 ps  u_req_in.issued[62] -> u_req_in.issued[45]  (clk_core)
   func     SS hold     20.7 ps  u_fail_log.g_entry[4].entry_data_low[263] -> u_fail_log.entry_word[2][7]  (clk_core)
   func     FF setup   305.5 ps  req_ready$_SDFF_PN0_ -> req_ready  (clk_core)
   func     FF hold      1.5 ps  u_fail_log.g_entry[2].entry_data_low[415] -> u_fail_log.g_entry[2].entry_data_high[415]  (clk_core)
   shift    SS setup   232.2 ps  u_occ_core.pulse_count[1] -> u_occ_core.u_clock_gate.u_icg  (clk_core)
   shift    SS hold     20.7 ps  u_fail_log.g_entry[4].entry_data_low[263] -> u_fail_log.entry_word[2][7]  (scan_clk)
   shift    FF setup   414.7 ps  u_occ_core.pulse_count[1] -> u_occ_core.u_clock_gate.u_icg  (clk_core)
   shift    FF hold      1.5 ps  u_fail_log.g_entry[2].entry_data_low[415] -> u_fail_log.g_entry[2].entry_data_high[415]  (scan_clk)
   capture  SS setup    15.8 ps  u_req_in.issued[62] -> u_req_in.issued[45]  (clk_core)
   capture  SS hold     20.7 ps  u_fail_log.g_entry[4].entry_data_low[263] -> u_fail_log.entry_word[2][7]  (clk_core)
   capture  FF setup   305.5 ps  req_ready$_SDFF_PN0_ -> req_ready  (clk_core)
   capture  FF hold      1.5 ps  u_fail_log.g_entry[2].entry_data_low[415] -> u_fail_log.g_entry[2].entry_data_high[415]  (clk_core)

Setup binds at SS inside the core domain's request bookkeeping in func and
capture (+15.8 ps); hold binds at FF between two failure-log entry
registers (+1.5 ps) in every mode. At TT the
worst hold is +9.4 ps. The worst data slew is 282.0 ps at FF against
320 ps, the worst clock slew 31.2 ps at TT against 60 ps, and the static
IR drop 1.78% (12.5 mV) at 96.9 mW.

The project's own scripts
-------------------------

.. code-block:: text

   scan flops 13429, on chains 13429, shift cycles 2684
   scan_shift: PASS
   occ_pulse: PASS
   FOUR_STATE returns 49 ring answers 6 unknown samples 0
   four_state: PASS
   func     link  clk_link  insertion  246.8 ps late ( 228.4 nominal)  skew  45.7 ps late ( 41.2 nominal)  ok
   func     core  clk_core  insertion  284.3 ps late ( 263.3 nominal)  skew  63.0 ps late ( 58.7 nominal)  ok
   shift    link  scan_clk  insertion  291.8 ps late ( 271.8 nominal)  skew  45.7 ps late ( 41.2 nominal)  ok
   shift    core  scan_clk  insertion  319.0 ps late ( 296.8 nominal)  skew  63.0 ps late ( 58.7 nominal)  ok
   capture  link  clk_link  insertion  246.8 ps late ( 228.4 nominal)  skew  45.7 ps late ( 41.2 nominal)  ok
   capture  core  clk_core  insertion  284.3 ps late ( 263.3 nominal)  skew  63.0 ps late ( 58.7 nominal)  ok
   clock_tree: PASS
   bits that differ between orders in 256 patterns: 561, listed 561, not listed 0
   listed bits 1937, of which differ 561
   capture_masks: PASS
   PASS mutant 93: rbc_checker's outputs equal the design's in every cycle (k-induction, smtbmc z3)
   slvt: 1083 of 50610 cells, 2.1%
   west edge: 300 pins in order
   chains: 3 link, 12 core, 1 ring, fast chains within 2.9%
   check_floorplan: 0 failures
   ci-flow: PASS
   make signoff: PASS

Every chain shifts its pattern through on the final database (16 chains,
859 to 884 flops in the fast domains, 249 in the ring). The controller
simulation passes at every trigger phase at both functional periods on the
RTL and on the controller cells of the final netlist, with zero delay and
with the SDF of the final layout at SS and FF. The capture mask list holds
1,937 of the 13,429 scan flops; 561 bits differ between the three pulse
orders over 256 loads, all on the list.

Hand-off views
--------------

.. code-block:: text

   west pins: PASS, 300 pins with the same layers and offsets in build/flow/views/rbc.lef and build/flow/views/rbc_west_pins.txt
   manifest: build/flow/views/MANIFEST, 13 of 13 items
   views: PASS

Congestion at global routing
----------------------------

.. code-block:: text

   5_1_grt_congestion: build/flow/5_1_grt_congestion.log
   layer   usage  overflow
   M2      79.6%         0
   M3      75.6%         0
   M4      46.7%         0
   M5      52.5%         0
   M6      42.0%         0
   M7      32.1%         0
   total   58.3%         0
   gcells beside macros 53073, over 90% / 100%: horizontal 0.35% / 0.00%, vertical 0.13% / 0.00%, worse 0.48% / 0.00%
   layout_image: build/flow/reports/5_1_grt_congestion.png, 1400 x 813 px

Record and release runs on the same build
-----------------------------------------

``signoff run signoff/rbc.toml --record`` then rewrote ``runs/signoff.csv``
from this build, and ``signoff run signoff/rbc.toml --release --out
build/signoff-release`` applied the release bars, both in the same clone
after ``make signoff`` and side by side (about 24 minutes each):

.. code-block:: text

   SIGNOFF PASS rbc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1111 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see build/signoff-release/mutants/mutants.csv
           note: survivor 3 (all): rtl/rbc_stats.sv:62: bit 22 of 'counter[k]' stuck at 0 in '{32{selected[k]}} & counter[k]', in the logic of u_stats.read_word (Yosys's $and, pin B, bit 22 of 32)
           note: survivor 11 (all): rtl/rbc_sync.sv:13: u_occ_link.u_trigger_sync.sync_stage1 stuck at 0
           note: survivor 13 (all): rtl/rbc.sv:60: u_fail_log.scan_en stuck at 1 in 'test_mode & scan_en', in the logic of ring_scan_select
           note: survivor 15 (all): rtl/rbc_occ.sv:45: u_occ_core.trigger_rise stuck at 1 in 'trigger_rise && !scan_en', in the logic of u_occ_core.pulse_count
           note: survivor 18 (all): rtl/rbc_clock_gate.sv:8: u_checker.g_pattern[0].u_pattern.clk inverted at pin CLK of u_fail_log.g_entry[0].u_low_gate.u_icg
           note: survivor 93 (control): rtl/rbc_checker.sv:131: u_checker.c2_long inverted in 'if (advance) begin', in the logic of u_checker.c2_long
           note: survivor 100 (control): rtl/rbc_ring.sv:227: u_ring.core_rst_previous inverted
   SIGNOFF FAIL rbc (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

At a release the extra benches do not count. The design's own bench
catches 25 of the 30 drawn mutants; 3 and 18 are caught by their own runs
(``rbc_tb`` run ``test=reissue_count``, ``rbc_test_tb`` run
``test=shift_log``) and 11, 13 and 15 by ``rbc_test_tb`` run
``test=capture``. Coverage, which also counts the own bench alone at a
release, passed (99.4% of lines, 98.1% of branches). Every other check
passed as in the sign-off run.

What the run decided
--------------------

dc1e744 is release 1.0: a clean checkout's ``make signoff`` ends SIGNOFF
PASS at rbc with the die_area_um2 goal met and every own script passing.
The release bars are not met, by the mutants check alone, which stays open
in ``signoff/pending``.
