release-12: clean make signoff at b7a2fcf and 02654cd (release 1.2)
===================================================================

``make signoff`` in a fresh clone of b7a2fcf beside the project's folder,
with ``build/`` a link to an empty folder, started at 14:33 and built every
stage to ``6_final``, the per-corner final timing and the capture simulation.
It was stopped at 16:23, before its views step, because that step's new
check of the SDC views would have failed a correct file (below). Commit
02654cd changes only that check (``scripts/check_views.py``, which no stage
reads) and the documents; the clone was brought to it and ``make signoff``
ran again on the same build from 16:26 to 17:00. No stage ran again, since
no stage input differs, and it ran the phony parts: final timing per mode
and corner, capture masks, views, pictures, the sign-off command and the
project's own scripts. It ended ``make signoff: PASS``. Stages to placement
ran on four threads, the other back-end stages on eight and detailed
routing on fourteen. CI ran beside the first part (run ci-12).

b7a2fcf differs from release 1.1's flow in two places: global placement
sets a partial blockage of 85% over the bank interface channel and removes it
after (run fp-1), and the views step writes each mode's SDC at each corner
with the final SPEF read first, and the Liberty views read the SPEF before
the constraints.

Layout
------

``1_synth.v``, ``2_floorplan.odb`` and ``3_scan.odb`` equal release-9's to
release-11's byte for byte (8f84ab20456295b2, 63ac1d2da897854d,
97a80e3b3c7865e1). From global placement on, the layout is new
(``4_1_global.odb`` ce767ecb23800141, the same as run fp-1's 85% trial).

.. code-block:: text

   timing 4_place func: setup WNS 8.4 ps, TNS 0.0 ps, hold WNS 10.8 ps (slow corner, ideal clocks)
   timing 5_cts: setup WNS 10.5 ps, TNS 0.0 ps (slow), hold WNS 5.0 ps, TNS 0.0 ps (fast), 19.1 ps, 0.0 ps (slow)
   timing 5_1_grt: setup WNS 5.3 ps, TNS 0.0 ps (slow), hold WNS -1.8 ps, TNS -1.8 ps (fast), 11.8 ps, 0.0 ps (slow)
   Total          2529764        696263           27.52%             0 /  0 /  0
   timing 6_final flow: setup WNS 16.9 ps, TNS 0.0 ps (slow), hold WNS 1.4 ps, TNS 0.0 ps (fast), 21.3 ps, 0.0 ps (slow)

The hold miss at global routing (-1.8 ps, ``cpl_data[231]`` to
``beat_data[231]`` at FF) is one the first ECO step repairs. Global routing
has no overflow. Detailed routing passed 14,923, 1,748, 1,218, 22, 4, 4 and
0 violations, with no antenna. Both ECO steps routed at their first try, and
neither fell back:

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
     - 74
     - 147 (74)
     - 10 nets
     - 179 rewired, 74 added
     - 382, 173, 154, 5, 0 violations
   * - second (``5_3_eco``)
     - 62
     - 124 (62)
     - 0
     - 153 rewired, 62 added
     - 181, 95, 97, 4, 4, 0 violations

Of the nets that existed before a step, the first destroyed 73 and the
second 62, so 106 and 91 other nets came out of the router with other
wiring, 42 and 41 of them clock nets with the tree's non-default rule. The
second step picked ``u_fail_log.g_entry[4].entry_mask_low[2]`` as the
``scan_clk`` reference on ``5_2_eco``'s layout, read shift hold at FF as
-12.1 ps (TNS -257.2 ps) before its repair and +1.4 ps after its route.

The final layout has 51,642 cells at 61.3% utilization, 59 spare clusters
(19 link, 39 core, 1 ring, 1,121 cells, 131.6 um2, 1.57% of the standard cell
area; 8 in the west strip, 7 in the bank interface channel, 23 in the east
region, 21 in the south band), every register within 19.9 um of a cluster
of its domain. ``runs/release-12.png`` is the final layout and
``runs/release-12-congestion.png`` the congestion at global routing.

Region fill
-----------

Each region's standard cells and taps over its free rows (the floorplan
check's measure; ``flow/reports.tcl`` on ``4_place`` and ``5_3_eco``, the
final layout before fill):

.. code-block:: text

   4_1_global  west 46.2%  channel 53.7%  east 55.3%  south 47.9%   (floorplan check, 0 failures)
   4_place     west 48.3%  channel 57.4%  east 56.0%  south 49.3%   (utilization 57.7%, spares in)
   5_3_eco     west 52.5%  channel 59.6%  east 61.3%  south 52.1%   (utilization 61.3%)

The check holds 60% after global placement. The east region ends at 61.3% on
the final layout, as the clock trees, spares and repairs add 4.5 points of
utilization after that stage.

SDC views and sign-off's reference registers
--------------------------------------------

The reference pins below are read from the written files: the views of
02654cd (``build/flow/views/rbc_MODE_CORNER.sdc``), sign-off's own
``timing/MODE/CORNER/effective.sdc``, and, for the order before the mend,
``VIEW=sdc`` of ``flow/views.tcl`` at 70a8dc1 run on this build's final
database (SS libraries, no parasitics, one file per mode). In func and
capture ``scan_clk`` reaches no register and has no reference pin in any of
them. Capture gives the same pins as func.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 24 24 24

   * - Mode
     - Corner
     - Clock
     - Before (SS, no SPEF)
     - After (views)
     - Sign-off
   * - func
     - SS
     - clk_link
     - ``done_free[6]``
     - ``bank_wdata[206]``
     - ``bank_wdata[206]``
   * - func
     - SS
     - clk_core
     - ``u_checker.c4_data[259]``
     - ``u_fail_log.g_entry[2].entry_data_high[395]``
     - the same
   * - func
     - SS
     - clk_ring
     - ``ring_out_data_reg[10]``
     - ``u_ring.answer_frame[40]``
     - the same
   * - func
     - TT
     - clk_link
     - ``done_free[6]``
     - ``done_free[3]``
     - the same
   * - func
     - TT
     - clk_core
     - ``u_checker.c4_data[259]``
     - ``u_fail_log.g_entry[3].entry_data_low[283]``
     - the same
   * - func
     - TT
     - clk_ring
     - ``ring_out_data_reg[10]``
     - ``u_ring.stage_frame[0][101]``
     - the same
   * - func
     - FF
     - clk_link
     - ``done_free[6]``
     - ``bank_wdata[249]``
     - the same
   * - func
     - FF
     - clk_core
     - ``u_checker.c4_data[259]``
     - ``u_fail_log.g_entry[3].entry_data_high[223]``
     - the same
   * - func
     - FF
     - clk_ring
     - ``ring_out_data_reg[10]``
     - ``u_ring.stage_frame[0][126]``
     - the same
   * - shift
     - SS
     - scan_clk
     - ``u_fail_log.g_entry[0].entry_data_high[108]``
     - ``u_fail_log.g_entry[3].entry_data_low[285]`` and
       ``u_fail_log.g_entry[4].entry_data_high[341]``
     - the same two
   * - shift
     - TT
     - scan_clk
     - ``u_fail_log.g_entry[0].entry_data_high[108]``
     - ``u_fail_log.g_entry[2].entry_data_high[253]``
     - the same
   * - shift
     - FF
     - scan_clk
     - ``u_fail_log.g_entry[0].entry_data_high[108]``
     - ``u_fail_log.g_entry[1].entry_data_high[421]``
     - the same

After the mend the reference pins of all 27 mode, corner and clock
combinations equal sign-off's, and before it none of the 21 that have a
reference pin did (the pins are the clock pins ``/CLK`` of the registers
named). Each constraint file calls
``at_mean_arrival``, and ``rbc_test.sdc`` sets ``scan_clk``'s driving cell
after the completion and request files have picked theirs, so in shift at SS
the ports count from two registers, in the views as at sign-off. The first
views check of b7a2fcf required one pin for each clock and a pin on every
port delay, which these files break where they are right (tried on files
written from this build's final database in a scratch folder: func at SS
has no pin for ``scan_clk``, and shift at SS has two); 02654cd fails a
view only when no port delay has a reference pin, or when a clock has port
delays with and without one, and lists every pin in the ``MANIFEST``.

The early clock arrivals at the pins that differ, at that corner with the
flow's SPEF (``clock_arrivals`` of ``flow/rbc_lib.tcl``, min side): in shift
at FF 156.3 ps before against 154.4 ps at sign-off's, in shift at SS 239.1 ps
against 235.9 and 235.8 ps, and in func at FF 128.0 against 130.5 ps
(``clk_link``) and 142.4 against 136.1 ps (``clk_core``). The old files
would have moved those port budgets by 1.9 to 6.3 ps.

Sign-off
--------

Inside ``make signoff`` at 02654cd:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 215 s
   PASS  mutants      2 of 2 items passed, 530 s
           note: survivor 93 (control): rtl/rbc_checker.sv:131: u_checker.c2_long inverted in 'if (advance) begin', in the logic of u_checker.c2_long
           note: survivor 100 (control): rtl/rbc_ring.sv:227: u_ring.core_rst_previous inverted
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_shift: PASS
   occ_pulse: PASS
   four_state: PASS
   clock_tree: PASS
   PASS mutant 93: rbc_checker's outputs equal the design's in every cycle (k-induction, smtbmc z3)
   slvt: 1085 of 51642 cells, 2.1%
   ci-flow: PASS
   make signoff: PASS

The views step built 21 of 21 items (``views: PASS``, the west pins of the
LEF and the pin order view the same), and the capture simulation found 595
bits that differ between the three pulse orders over 256 loads, all on the
list of 1,937 (``capture_masks: PASS``). Insertion at the late arrival was
244.2 ps (link) and 280.1 ps (core) in func and capture, 282.7 and 310.0 ps
in shift, and skew 33.2 and 56.3 ps.

Worst paths from sign-off's reports (``timing/MODE/CORNER``):

.. code-block:: text

   func     SS setup    16.9 ps  u_merge.outstanding[63] -> timeout_tag[0]  (clk_link)
   func     SS hold     21.3 ps  u_fail_log.g_entry[4].entry_data_low[102] -> u_checker.c5_dw_in_length[11]  (clk_core)
   func     TT hold      8.8 ps  u_fail_log.g_entry[1].entry_data_low[187] -> u_fail_log.g_entry[1].entry_data_high[123]  (clk_core)
   func     FF setup   309.3 ps  req_ready$_SDFF_PN0_ -> req_ready  (clk_core)
   func     FF hold      1.4 ps  u_fail_log.g_entry[1].entry_data_low[187] -> u_fail_log.g_entry[1].entry_data_high[123]  (clk_core)
   shift    SS setup   209.0 ps  u_occ_core.pulse_count[1] -> u_occ_core.u_clock_gate.u_icg  (clk_core)
   shift    FF setup   397.7 ps  u_occ_core.pulse_count[1] -> u_occ_core.u_clock_gate.u_icg  (clk_core)
   shift    FF hold      1.4 ps  u_fail_log.g_entry[1].entry_data_low[187] -> u_fail_log.g_entry[1].entry_data_high[123]  (scan_clk)
   capture  as func

Against release 1.1 (+17.3 ps setup at SS, +2.7 ps hold in shift and
+2.8 ps in func and capture at FF), setup lost 0.4 ps and hold 1.3 ps; the
worst setup path is now the timeout search on ``clk_link`` and the worst
hold path lies inside the failure log, not at a port. Other figures: IR
drop 1.78% (12.5 mV) at 96.9 mW, worst slew 270.9 ps (of 320), clock slew
37.9 ps at TT (of 60), port skew 88.4 ps in shift (of 500).

``--release``
-------------

``signoff run signoff/rbc.toml --release --out build/signoff-release`` in
the clone at 02654cd on this build (run release-12b, 17:00 to 17:08):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 475 s
           note: survivor 3 (all): rtl/rbc_stats.sv:62: bit 22 of 'counter[k]' stuck at 0 in '{32{selected[k]}} & counter[k]', in the logic of u_stats.read_word (Yosys's $and, pin B, bit 22 of 32)
           note: survivor 18 (all): rtl/rbc_clock_gate.sv:8: u_checker.g_pattern[0].u_pattern.clk inverted at pin CLK of u_fail_log.g_entry[0].u_low_gate.u_icg
           note: survivor 93 (control): rtl/rbc_checker.sv:131: u_checker.c2_long inverted in 'if (advance) begin', in the logic of u_checker.c2_long
           note: survivor 100 (control): rtl/rbc_ring.sv:227: u_ring.core_rst_previous inverted
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release bars the design's own bench catches 28 of 30 mutants (93.3%,
bar 85%) and 18 of 20 control mutants (90.0%, bar 70%), with survivors 3,
18, 93 and 100 as in release 1.1. The record check passed against
``runs/signoff.csv`` without a new ``--record``.

Negative checks
---------------

``scripts/negative_checks.sh`` at 489d9be in the clone on this build, after
the sign-off runs, caught every fault, the new ones included (489d9be adds
the two SDC cases and changes no stage or sign-off input):

.. code-block:: text

   region_full: caught: FAIL region channel is 65.0% full
   capture_drop: caught: capture_masks: FAIL (1 of 111 differing bits not on the list)
   sdc_no_reference: caught: sdc: FAIL .../sdc/no_reference.sdc: no port delay has a reference pin
   sdc_mixed_reference: caught: sdc: FAIL .../sdc/mixed_reference.sdc: some port delays on scan_clk have a reference pin and some have none
   negative_checks: PASS

Release 1.1.1's metal fix was not run, as it does not apply to this layout.
