release-14: clean make signoff with the credit hold (release 1.4)
================================================================

``make signoff`` in a fresh clone of 1b77e78 beside the project's folder,
with ``build/`` a link to an empty folder, on four threads to placement,
eight for the other back-end stages and fourteen for detailed routing
(00:22 to 02:28). The RTL differs from release 1.3 in ``rbc_merge``,
``rbc_credit`` and the wire between them in ``rbc``: the credit hold of run
bench-8. Floorplan, constraints and flow are those of release 1.3, and the
outline stays frozen.

Stages
------

.. code-block:: text

   size: cells 7395.9 um2, scan 983.6 um2, macros 2715.3 um2, core 111.02 x 178.20 um, die 112.10 x 179.33 um (112.54 um wide at the target utilization)
   utilization: 57.2%
   spares: 58 clusters, 1102 cells, 129.4 um2, 1.52% of the design's standard cell area (8489.6 um2)
   spares: clusters by region: west 11 channel 7 south 15 east 24 none 1
   spares: every register within 19.9 um of a cluster of its domain (reach 20.0 um)
   utilization: 57.9% with the spares
   timing 5_cts: setup WNS 10.9 ps, TNS 0.0 ps (slow), hold WNS 4.8 ps, TNS 0.0 ps (fast), 21.6 ps, 0.0 ps (slow)
   timing 5_1_grt before repair: setup WNS -10.2 ps, TNS -147.2 ps (slow), hold WNS -6.0 ps, TNS -19.1 ps (fast), 14.4 ps, 0.0 ps (slow)
   timing 5_1_grt: setup WNS 0.5 ps, TNS 0.0 ps (slow), hold WNS 3.0 ps, TNS 0.0 ps (fast), 21.1 ps, 0.0 ps (slow)
   Total          2524524        705210           27.93%             0 /  0 /  0
   timing 5_2_eco before: setup WNS -8.8 ps, TNS -8.8 ps (slow), hold WNS -3.3 ps, TNS -15.6 ps (fast), 14.1 ps, 0.0 ps (slow)
   timing 5_2_eco after: setup WNS 18.9 ps, TNS 0.0 ps (slow), hold WNS 2.2 ps, TNS 0.0 ps (fast), 20.5 ps, 0.0 ps (slow)
   eco after, fast corner alone: setup WNS 407.4 ps, hold WNS 1.8 ps, TNS 0.0 ps
   timing 6_final flow: setup WNS 18.9 ps, TNS 0.0 ps (slow), hold WNS 1.8 ps, TNS 0.0 ps (fast), 20.8 ps, 0.0 ps (slow)
   cells: 52799 placed, cell area 9399.3 um2

Synthesis gave 45,693 cells by sign-off's count (release 1.3: 45,622). The
clock-tree stage inserted 4,260 hold buffers (release 1.3: 4,327). At
global routing the first hold repair held through its incremental route
(+3.0 ps at FF), so the stage's second pass did not run. Global routing has
no overflow. Detailed routing passed 14,708, 1,846, 1,191, 22, 3, 3 and 0
violations, with no antenna. Both ECO steps routed at their first try:

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 16 18 16

   * - Step
     - Cells added or resized
     - Nets destroyed
     - Split ends merged
     - Nets with other wiring after the route
     - Route
   * - first (``5_2_eco``)
     - 172
     - 341
     - 10 nets
     - 283 rewired, 170 added
     - 751, 159, 149, 7, 0 violations
   * - second (``5_3_eco``)
     - 110
     - 220
     - 0
     - 194 rewired, 110 added
     - 266, 98, 96, 3, 3, 0 violations

Of the rewired nets, 112 (first step) and 84 (second) existed before the
step and were not destroyed by it.

The final layout has 52,799 cells and 9,399.3 um2 of cell area at 61.8%
utilization, with 58 spare clusters (19 link, 38 core, 1 ring; 1,102 cells,
129.4 um2, 1.52% of the standard cell area). On the final layout every
register lies within 20.5 um of a cluster of its domain (the views step
allows 23 um). ``runs/release-14.png`` is the final layout and
``runs/release-14-congestion.png`` the congestion at global routing.

Region fill, each region's standard cells and taps over its free rows
(``flow/reports.tcl`` on ``4_place`` and ``5_3_eco``; the floorplan check on
``4_1_global``):

.. code-block:: text

   4_1_global  west 47.7%  channel 51.5%  east 55.9%  south 48.4%   (utilization 57.2%)
   4_place     west 49.9%  channel 55.9%  east 56.6%  south 49.7%   (utilization 58.1%, spares in)
   5_3_eco     west 54.3%  channel 58.2%  east 62.1%  south 52.5%   (utilization 61.8%)

Sign-off
--------

``make signoff`` at 1b77e78 ended ``make signoff: PASS``:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_beat_rate_pct=100 bench_verdict_latency_cycles=16.06 synth_cells=45693 die_area_um2=20103 core_area_um2=19784 cell_area_um2=9399.3 wire_length_um=4.0973e+05 power_mw=97.513 period_ns=1 setup_slack_ns=0.018933 hold_slack_ns=0.001826 timed_endpoints=85125 exceptions=22 excepted_endpoints=786 max_delays_ns=0.94
   SIGNOFF PASS rbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The cell area is within the record check's 2% of the figure recorded from
release 1.3 (9,400.0 um2), so no new record was written. The clone was then
brought to d9a9195 (the bench's new timeout cases, the credit-hold model and
the documents; no stage input differs), and ``make signoff`` there redid no
stage (02:28 to 02:59):

.. code-block:: text

   PASS  bench        18 of 18 items passed, 200 s
   PASS  mutants      2 of 2 items passed, 556 s
   SIGNOFF PASS rbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_shift: PASS
   occ_pulse: PASS
   four_state: PASS
   clock_tree: PASS
   PASS mutant 93: rbc_checker's outputs equal the design's in every cycle (k-induction, smtbmc z3)
   slvt: 1152 of 52799 cells, 2.2%
   chains: 3 link, 12 core, 1 ring, fast chains within 0.5%
   region west: 47.7%
   region channel: 51.5%
   region east: 55.9%
   region south: 48.4%
   ci-flow: PASS
   make signoff: PASS

Worst slack from sign-off's slack check (``timing/MODE/CORNER``):

.. code-block:: text

   func     SS setup    18.9 ps  u_req_in.issued[62] -> u_req_in.issued[61]  (clk_core)
   func     SS setup   105.3 ps  u_merge.age[1][57] -> timeout_tag[1]  (clk_link, its worst)
   func     SS hold     20.9 ps  u_fail_log.entry_word[1][20] -> u_fail_log.g_entry[1].entry_data_high[244]/SI
   func     TT hold      9.0 ps  u_fail_log.g_entry[3].entry_data_low[193] -> u_fail_log.g_entry[1].entry_data_low[289]/SI
   func     FF setup   339.3 ps  req_data[17] -> ctx_wdata[11]
   func     FF hold      1.8 ps  u_fail_log.g_entry[4].entry_data_low[66] -> u_fail_log.g_entry[1].entry_data_low[386]/SI
   shift    SS setup   219.4 ps  u_occ_core.pulse_count[1] -> u_occ_core.u_clock_gate.u_icg/ENA
   shift    FF hold      1.8 ps  as func
   capture  as func

Against release 1.3 (+16.1 ps setup at SS, +2.2 ps hold at FF), setup
gained 2.8 ps and hold lost 0.4 ps; the worst hold path is now a scan input
inside the failure log. Other figures: IR drop 1.77% (12.4 mV, VSS at
``u_cov``) at 97.5 mW, worst slew 271 ps (of 320), clock slew 28.0 ps at TT
(of 60), port skew 97.8 ps in shift (of 500).

The views step built 21 of 21 items (``views: PASS``). The capture
simulation found 605 bits that differ between the three pulse orders over
256 loads, all on the list of 1,937 (``capture_masks: PASS``). Insertion at
the late arrival was 243.6 ps (link) and 274.2 ps (core) in func and
capture, 292.5 and 306.9 ps in shift, and skew 32.0 and 44.7 ps.

``--release``
-------------

``signoff run signoff/rbc.toml --release`` in the clone at d9a9195 on this
build, after its ``make signoff`` (run release-14b):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 459 s
           note: survivor 3 (all): rtl/rbc_stats.sv:62: bit 22 of 'counter[k]' stuck at 0 in '{32{selected[k]}} & counter[k]', in the logic of u_stats.read_word (Yosys's $and, pin B, bit 22 of 32)
           note: survivor 18 (all): rtl/rbc_clock_gate.sv:8: u_checker.g_pattern[0].u_pattern.clk inverted at pin CLK of u_fail_log.g_entry[0].u_low_gate.u_icg
           note: survivor 26 (all): rtl/rbc_merge.sv:309: u_merge.outstanding[17] stuck at 1 in 'outstanding[tag] | quarantined[tag]', in the logic of u_merge.expired
           note: survivor 93 (control): rtl/rbc_checker.sv:131: u_checker.c2_long inverted in 'if (advance) begin', in the logic of u_checker.c2_long
           note: survivor 100 (control): rtl/rbc_ring.sv:227: u_ring.core_rst_previous inverted
   SIGNOFF PASS rbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The design's own bench caught 27 of 30 mutants (90.0%, bar 85%) and 18 of
20 control mutants (90.0%); sign-off proved one more equivalent (mutant 7,
a stuck bit of the issue queue's read data). Mutant 26 is new: it gives the idle tag 17 a timeout
event every three epochs, and no case of the bench watched for events of an
idle tag. Commit 28a409d adds the idle-tags case to ``test=timeout``, which
catches it (run bench-8), and f629ebb widens the short-epoch case to an
epoch length of 5. ``signoff run signoff/rbc.toml --release`` in the clone
brought to f298424, on the same build (run release-14c):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 81 s
   PASS  mutants      2 of 2 items passed, 486 s
           note: survivor 3 (all): rtl/rbc_stats.sv:62: bit 22 of 'counter[k]' stuck at 0 in '{32{selected[k]}} & counter[k]', in the logic of u_stats.read_word (Yosys's $and, pin B, bit 22 of 32)
           note: survivor 18 (all): rtl/rbc_clock_gate.sv:8: u_checker.g_pattern[0].u_pattern.clk inverted at pin CLK of u_fail_log.g_entry[0].u_low_gate.u_icg
           note: survivor 93 (control): rtl/rbc_checker.sv:131: u_checker.c2_long inverted in 'if (advance) begin', in the logic of u_checker.c2_long
           note: survivor 100 (control): rtl/rbc_ring.sv:227: u_ring.core_rst_previous inverted
   SIGNOFF PASS rbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release bars the design's own bench catches 28 of 30 mutants (93.3%)
and 18 of 20 control mutants (90.0%), with survivors 3, 18, 93 and 100 as in
release 1.3; lines 100% (634 of 634) and branches 99.6% (222 of 223, the
one left ``rbc_merge``'s hold of the epoch length at 16, which the ring's
own hold makes unreachable). The commits after d9a9195 change the testbench,
the documents and the records, none of them an input of a flow stage or of
the project's own scripts, so ``make signoff`` was not run again at
f298424.

Negative checks
---------------

``scripts/negative_checks.sh`` in the clone on this build, after the
sign-off runs, caught all 13 faults (none missed), for example:

.. code-block:: text

   region_full: caught: FAIL region channel is 65.0% full
   capture_drop: caught: capture_masks: FAIL (1 of 177 differing bits not on the list)
   sdc_no_reference: caught: sdc: FAIL .../sdc/no_reference.sdc: no port delay has a reference pin
   sdc_mixed_reference: caught: sdc: FAIL .../sdc/mixed_reference.sdc: some port delays on scan_clk have a reference pin and some have none
   negative_checks: PASS

Each of the nine hand-off SDC files names the same set of port reference
pins as sign-off's ``timing/MODE/CORNER/effective.sdc`` of its mode and
corner (compared by pin set, file by file, on the run at d9a9195). No ECO was
made on release 1.3's database, and release 1.1.1's metal fix was not run,
as it does not apply to this layout.
