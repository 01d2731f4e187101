release-8: clean make signoff at 0aa56cc (release 1.0.1)
========================================================

``make signoff`` in a fresh clone of 0aa56cc beside the project's folder,
with ``build/`` a link to an empty folder, started at 13:36 and ended at
16:22:42 (2 h 46 min). No file was changed in the clone during the run.
Stages to placement ran on four threads, the other back-end stages on eight
and detailed routing on fourteen. Release 1.0.1 changes the testbench and
the sign-off configuration only (runs bench-6 and gate-1).

Layout
------

Every stage database equals release-7's byte for byte, from ``1_synth.v``
to ``6_final.odb`` (run repeat-1 gives the hashes up to the route). The
route's passes left 14,571, 2,019, 1,245, 23, 2, 2 and 0 violations in 34
minutes. The first ECO step stopped again on DRT-1231, and the recovery was
used:

.. code-block:: text

   eco: 50 cells added or resized, 100 nets routed again
   [ERROR DRT-1231] Pin u_done_queue.memory\[52\]\[5\]/SI does not have access point
   eco: no access point at u_done_queue.memory\[52\]\[5\]/SI; the wires of 13395 nets destroyed, these and every scan input's
   eco: detailed route, try 2, in a session of its own: build/flow/5_2_eco_route_2.log
   eco after: 11 slew and 0 capacitance misses, setup WNS 15.8 ps, hold WNS 2.8 ps
   eco: 81 cells added or resized, 162 nets routed again
   eco after: 0 slew and 0 capacitance misses, setup WNS 232.2 ps, hold WNS 1.5 ps
   timing 6_final func: setup WNS 15.8 ps, TNS 0.0 ps (slow), hold WNS 1.5 ps, TNS 0.0 ps (fast), 20.7 ps, 0.0 ps (slow)
   timing 6_final shift: setup WNS 232.2 ps, TNS 0.0 ps (slow), hold WNS 1.5 ps, TNS 0.0 ps (fast), 20.7 ps, 0.0 ps (slow)
   timing 6_final capture: setup WNS 15.8 ps, TNS 0.0 ps (slow), hold WNS 1.5 ps, TNS 0.0 ps (fast), 20.7 ps, 0.0 ps (slow)

The layout figures, the worst paths and the pictures are therefore those of
release-7 (``runs/release-7.rst``, ``runs/release-7.png``).

Sign-off
--------

The tool's lines, as ``make signoff`` printed them:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
           note: the design has 42064 of the 96000 cells planned
   PASS  structure    7 of 7 items passed, 37 s
           note: unread inputs that are listed: 17
   PASS  placement    4 of 4 items passed, 38 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 114 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  bench        18 of 18 items passed, 230 s
           note: no run toggles the clock scan_clk
   PASS  lvs          7 of 7 items passed, 269 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    14 of 14 items passed, 301 s
   PASS  coverage     3 of 3 items passed, 361 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 99.5% by the design's own bench alone, which is what binds at a release
   PASS  macros       11 of 11 items passed, 399 s
   PASS  parasitics   3 of 3 items passed, 405 s
   PASS  electrical   19 of 19 items passed, 406 s
   PASS  corners      14 of 14 items passed, 407 s
   PASS  slack        54 of 54 items passed, 411 s
           note: paths that touch fakeregfile_128x64, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  drc          3 of 3 items passed, 598 s
           note: the deck ran on 44 of the die's 216 windows; --seed draws others
           note: 60325 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 610 s
   PASS  power        5 of 5 items passed, 659 s
   PASS  rtl          6 of 6 items passed, 733 s
           note: compared only with scan_en = 0
   PASS  routing      6 of 6 items passed, 776 s
   PASS  ir           2 of 2 items passed, 794 s
   PASS  mutants      2 of 2 items passed, 800 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 93 (control): rtl/rbc_checker.sv:131: u_checker.c2_long inverted in 'if (advance) begin', in the logic of u_checker.c2_long
           note: survivor 100 (control): rtl/rbc_ring.sv:227: u_ring.core_rst_previous inverted
   PASS  clocks       27 of 27 items passed, 913 s
   PASS  exceptions   3 of 3 items passed, 913 s
   PASS  constrained  26 of 26 items passed, 913 s
   PASS  sdc          35 of 35 items passed, 914 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Some notes that equal release-7's are left out above. Against release-7,
the lock is compared (the clone lies beside the project's folder),
equivalence and the RTL comparison hold ``scan_en`` alone, the design's own
bench reaches 100.0% of the lines and 99.5% of the branches (99.4% and 98.1%
before), and it catches 93.3% of all mutants (83.3% before).

The project's own scripts passed as in release-7, with the same figures:
``scan_shift``, ``occ_pulse``, ``four_state``, ``clock_tree``,
``capture_masks`` (561 bits differ, all on the list of 1,937), the mutant-93
proof, the SLVT share (2.1%), the floorplan check and ``views`` (13 items),
ending with ``make signoff: PASS``.

Release bars
------------

``signoff run signoff/rbc.toml --release --out build/signoff-release`` on
the same build (16:23 to 16:38) ran every check with only the design's own
bench counting, and ended:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 220 s
   PASS  bench        18 of 18 items passed, 225 s
   PASS  gatesim      24 of 24 items passed, 650 s
   PASS  mutants      2 of 2 items passed, 737 s
           note: survivor 3 (all): rtl/rbc_stats.sv:62: bit 22 of 'counter[k]' stuck at 0 in '{32{selected[k]}} & counter[k]', in the logic of u_stats.read_word (Yosys's $and, pin B, bit 22 of 32)
           note: survivor 18 (all): rtl/rbc_clock_gate.sv:8: u_checker.g_pattern[0].u_pattern.clk inverted at pin CLK of u_fail_log.g_entry[0].u_low_gate.u_icg
           note: survivor 93 (control): rtl/rbc_checker.sv:131: u_checker.c2_long inverted in 'if (advance) begin', in the logic of u_checker.c2_long
           note: survivor 100 (control): rtl/rbc_ring.sv:227: u_ring.core_rst_previous inverted
   SIGNOFF PASS rbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in the run above. The report records the
verdict PASS with the release flag set. Mutants 3 and 18 count as survivors
at a release, and 28 of 30 (93.3%) against the bar of 85% and 18 of 20
(90.0%) against 70% are caught by the design's bench alone.

Mutants
-------

.. list-table::
   :header-rows: 1
   :widths: 28 12 26 20 14

   * - Draw
     - Drawn
     - Caught by the design's bench
     - Caught only by an extra bench
     - Survivors at a release
   * - all modules
     - 30
     - 28 (one replaced by an equivalence proof)
     - 2 (3, 18)
     - 2 (3, 18)
   * - control logic
     - 20
     - 18
     - 0
     - 2 (93, 100)

Mutant 3 (bit 22 of REISSUE) needs 2^22 requests and is caught by
``test=reissue_count``; mutant 18 (a failure-log clock gate on the inverted
clock) shows only in shift and is caught by ``rbc_test_tb test=shift_log``.
Mutant 93 is proved equivalent at the checker's ports by
``tests/formal/mutants.sh``, which sign-off does not count, and mutant 100
moves the link copy of TIMEOUT two link cycles earlier, which the interface
specification does not fix to a cycle.
