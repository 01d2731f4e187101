Runs
====

Each run that decided something is listed here, failed ones too. The commit
is the one whose files the run read. Figures in the README and the documents
name the run that made them.

Timing is the worst over the three modes, with setup at SS. At placement it
is taken at SS with ideal clocks, hold included, and at the clock-tree stage
from that stage's own report at SS. After routing it comes from the extracted
layout with hold at SS and FF, and a run that reached sign-off gives sign-off's
worst slack, port hold included. TNS is 0 wherever WNS is positive. Overflow
is the total from global routing, or from the estimate that ``make reports``
runs on the placed design. The DRC count is what detailed routing left, and in
every run that reached sign-off the deck found nothing beyond the rules that
stock blocks break. Utilization counts cells, taps and macros over the core. A
run name in parentheses marks a figure from the run whose database this one
started from. An empty cell is a stage the run did not reach, and "not
recorded" marks a stage that the run reached without its record giving the
figure.

.. list-table::
   :header-rows: 1
   :widths: 11 10 12 6 6 6 7 7 7 28

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Global-route overflow
     - DRC count
     - Utilization (%)
     - Note
   * - model-1
     - 81e936c, 2c9a6af
     - protocol models
     -
     -
     -
     -
     -
     -
     - Both models pass, 501,034 and 1,001,574 states, in 1 min 47 s at
       2c9a6af (record: model-1)
   * - place-depth4
     - 8dfc337, flow not yet committed
     - placement
     - +10
     - 0
     - not recorded
     - not recorded
     -
     - not recorded
     - LOG_DEPTH 4 meets setup, and its 5.73% static IR drop led to the
       grid change (record: log-depth)
   * - synth-depth5
     - 8dfc337 at LOG_DEPTH 5
     - synthesis
     -
     -
     -
     -
     -
     -
     - Depth 5 gives 44,684 cells and 13,443 registers and is chosen
       (record: log-depth)
   * - scan-tie
     - 7a9a8f1
     - scan shift simulation on place-depth4's database
     -
     -
     -
     -
     -
     -
     - Every ``scan_out`` stays driven by its tie-low buffer, so stitching
       has to remove the tie drivers (record: scan-tie)
   * - bench-1
     - ffff9a5
     - RTL bench, coverage and mutants
     -
     -
     -
     -
     -
     -
     - The bench passes with 5 surviving mutants (record: bench)
   * - place-depth5-1
     - fc27296 without its last three changes
     - placement
     - +10.7
     - 0.0
     - +7.2
     - 0
     -
     - 56.9
     - A pin on a bank row boundary and 9.74% IR drop lead to narrower pin
       regions and a denser grid (record: place-depth5-1)
   * - ir-split
     - as place-depth5-1
     - IR drop on place-depth5-1's database
     -
     -
     -
     -
     -
     -
     - M8 and M9, and M5 to M7, each carry about half of the drop (record:
       place-depth5-1)
   * - bench-2
     - 2c9a6af
     - RTL bench, coverage and mutants
     -
     -
     -
     -
     -
     -
     - The counterexample cases pass with lines 99.4%, branches 98.1% and
       the same 5 survivors (record: bench)
   * - place-depth5-2
     - 2c9a6af
     - placement
     - +11.3
     - 0.0
     - +7.4
     - 0
     -
     - 57.0
     - Floorplan check and scan shift pass, and 8.65% IR drop at a clock root
       waits for the clock trees (record: place-depth5-2)
   * - bench-3
     - 836156b
     - RTL bench, coverage, mutants and size
     -
     -
     -
     -
     -
     -
     - Mutant 30 is killed, 4 survive, and the figures were written to
       runs/signoff.csv (record: bench)
   * - own-1
     - 2c9a6af
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - Controller simulation over 195 trigger phases and four-state
       simulation pass (record: own-1)
   * - ci-1
     - 5cc6d6e
     - placement, early sign-off
     - not recorded
     - not recorded
     - not recorded
     -
     -
     - not recorded
     - ``.ci/run`` passes on a fresh clone with an empty HOME in 11 min 35 s
       (record: checks-1)
   * - place-depth5-3
     - f6023bf
     - placement
     - +11.3
     - 0.0
     - +7.4
     - 0
     -
     - not recorded
     - A tie cell beside each load clears the 2.6 ns test-enable slew that a
       clock-tree trial showed (record: place-depth5-3)
   * - negative-1
     - 24351e0
     - flow checks on place-depth5-3's database
     -
     -
     -
     -
     -
     -
     - All eight injected faults are caught (record: checks-1)
   * - crossings-1
     - b2e6527
     - structure and crossings on placed netlists
     -
     -
     -
     -
     -
     -
     - A real fault in the ring answer's error flag is found and fixed
       (record: crossings-1)
   * - bench-4
     - b2e6527
     - RTL bench, coverage and mutants
     -
     -
     -
     -
     -
     -
     - The ring answer fix keeps bench-3's figures (record: bench)
   * - place-depth5-4
     - b2e6527
     - placement
     - +11.7
     - 0.0
     - +7.4
     - 0
     -
     - 57.0
     - The placement at RTL freeze passes structure and crossings, with 10.54%
       IR drop at a clock root (record: place-depth5-4)
   * - route-1
     - 5090676, c1462c4
     - final
     - +17.7
     - 0.0
     - -0.2
     - 0
     - 0
     - 60.9
     - Routing is clean, but 13 pins are over the slew limit and core shift
       insertion is 353.5 ps late (record: route-1)
   * - signoff-1
     - c1462c4
     - sign-off on route-1's layout
     - +17.7
     - 0
     - +0.1
     - 0 (route-1)
     - 0 (route-1)
     - 60.9
     - SIGNOFF FAIL on slew at 7 pins, controller clock slew and a stale
       crossings entry (record: signoff-1)
   * - signoff-2
     - e3f3f9d
     - sign-off on route-1's layout
     - +17.7
     - 0
     - +0.1
     - 0 (route-1)
     - 0 (route-1)
     - 60.9
     - SIGNOFF OPEN with 26 checks passed and its figures written to
       runs/signoff.csv (record: signoff-1)
   * - eco-try-1
     - 2d4b5dc before commit, not in git
     - ECO on route-1's database, stopped in detailed routing
     - +17.7 before repair
     - 0.0 before repair
     - +0.8 before repair
     - 0 (route-1)
     - 1,244,318 at 60% of the first pass
     - not recorded
     - Extraction in the repair session drops the router's patches, so it
       moved to a session of its own (record: eco-1)
   * - eco-try-2
     - 43bdac4
     - ECO on route-1's database, stopped in detailed routing
     - not recorded
     - not recorded
     - not recorded
     - 0 (route-1)
     - 0 at 20% of the first pass
     - not recorded
     - Stopped for memory at 43 of 47 GB, so the repaired slew on route-1 was
       never measured (record: eco-1)
   * - views-1
     - 43bdac4
     - hand-off views from route-1's database
     -
     -
     -
     -
     -
     -
     - ``flow/views.tcl`` writes the LEF, func SDC and Liberty at SS, the
       Liberty in 1 min 16 s
   * - ci-2
     - 43bdac4
     - placement, early sign-off
     - not recorded
     - not recorded
     - not recorded
     -
     -
     - not recorded
     - ``.ci/run`` passes on a fresh clone with an empty HOME in 13 min 53 s
   * - release-1
     - 07d4173, 43bdac4
     - sign-off
     - +20.1
     - 0
     - -0.8
     - 0
     - 0
     - 61.0
     - Slew and controller clock slew are mended, but hold misses by under
       1 ps at FF and core shift insertion is 352.4 ps late (record:
       release-1)
   * - cts-exp1
     - 07d4173 with ``flow/cts.tcl`` changed
     - clock trees from release-1's placed database
     - +10.8
     - 0
     - +5.0
     -
     -
     - not recorded
     - The delay buffer derate leaves core shift insertion at 344.2 ps
       (record: cts-gates)
   * - cts-exp2
     - 07d4173 with ``flow/cts.tcl`` changed
     - clock trees from release-1's placed database
     - +10.8
     - 0
     - +4.9
     -
     -
     - not recorded
     - Removing the delay buffers moves core shift insertion only to
       339.7 ps (record: cts-gates)
   * - cts-exp3
     - 07d4173 with ``flow/cts.tcl`` changed
     - clock trees from release-1's placed database
     - +10.8
     - 0
     - +4.7
     -
     -
     - not recorded
     - Feeding the clock gates from one buffer brings core shift insertion
       to 327.5 ps (record: cts-gates)
   * - cts-exp4
     - 07d4173 with ``flow/cts.tcl`` changed
     - clock trees from release-1's placed database
     - +10.8
     - 0
     - +4.7
     -
     -
     - not recorded
     - Removing the series root buffer as well gives 308.8 ps, and e486354
       adopts this tree (record: cts-gates)
   * - release-2
     - e486354
     - sign-off
     - +16.1
     - 0
     - -13.8
     - 0
     - 0
     - 61.0
     - Insertion is within 350 ps late, but shift port hold misses at FF and
       5 pins stay over the slew limit (record: release-2)
   * - ci-3
     - f174c9a
     - placement, early sign-off
     - not recorded
     - not recorded
     - not recorded
     -
     -
     - not recorded
     - ``.ci/run`` passes on a fresh clone with an empty HOME in 15 min 46 s
   * - release-3
     - f174c9a
     - sign-off on release-2's stages up to the first ECO step
     - +16.1
     - 0
     - +2.0
     - 0 (release-2)
     - 0, with 60,577 stock markers
     - 61.0
     - SIGNOFF PASS with 28 checks, and ``make signoff`` passes (record:
       release-3)
   * - lock-3
     - f174c9a
     - lock check
     -
     -
     -
     -
     -
     -
     - The limits match the locked copy in the project's own checkout
       (record: release-3)
   * - ci-4
     - c9719a3
     - placement, early sign-off
     - not recorded
     - not recorded
     - not recorded
     -
     -
     - not recorded
     - ``.ci/run`` passes on a fresh clone with an empty HOME in 10 min 42 s
   * - release-4
     - 5cee6e2
     - first ECO step, stopped in its detailed route
     - +16.2
     - 0
     - −2.0
     - 0
     - 0 after detailed routing
     - 60.6 at global route
     - The fixed west-edge order costs 4 ps of func setup at placement and
       routes clean; the ECO route stops on DRT-1231 at a pin that the
       repair did not touch (record: release-4)
   * - bench-5
     - ad460a2
     - RTL bench and mutants
     -
     -
     -
     -
     -
     -
     - Runs ``reissue_count`` and ``shift_log`` catch mutants 3 and 18, and
       mutant 93 is proved equivalent on the checker (record: bench)
   * - capture-1
     - ad460a2
     - capture simulation on release-3's final netlist
     -
     -
     -
     -
     -
     -
     - 623 bits differ between the pulse orders and every one is on the
       list of 1,937 (integration notes, section Capture masks)
   * - checks-2
     - 5cee6e2 to c1ad012
     - the new own checks on bad inputs
     -
     -
     -
     -
     -
     -
     - Every new check fails on its fault (record: checks-2)
   * - views-2
     - c1ad012
     - ``make capture views`` on release-3's final database
     -
     -
     -
     -
     -
     -
     - All 13 hand-off items and the manifest are built, the west pins agree
       with the LEF, and the pulse report passes on the RTL and on the
       controller cells with SDF at SS and FF
   * - ci-5
     - ca52670
     - placement, early sign-off
     -
     -
     -
     -
     -
     - 56.8
     - Fails the early sign-off's crossings item on the shift-mode false path
       from ``scan_en`` into the controllers, which 174e663 replaces (16 min
       6 s)
   * - verify-1
     - 174e663
     - global routing, from a clean checkout
     - +5.1
     - 0
     - +3.0
     - 0
     -
     - 60.6
     - Every database from synthesis to global routing is byte-identical to
       release-5's (record: release-5)
   * - lock-4
     - 51f0a12
     - lock check
     -
     -
     -
     -
     -
     -
     - The limits, with the die_area_um2 goal, match the locked copy in the
       project's own checkout
   * - release-5
     - c1ad012 to 51f0a12
     - first ECO step; stopped in the second
     - +14.3 after the first ECO step
     - 0
     - +1.0 after the first ECO step
     - 0
     - 0 after detailed routing, 363 after the first ECO step
     - 60.6 at global route
     - The ECO route stops on DRT-1231 at scan inputs twice, and the whole
       route in the same session keeps 363 violations, so each try needs a
       session of its own (record: release-5)
   * - ci-6
     - 51f0a12
     - placement, early sign-off
     -
     -
     -
     -
     -
     - 56.8
     - ``.ci/run`` passes on a fresh clone with an empty HOME in 20 min 44 s,
       beside release-5's detailed routing
   * - eco-2
     - b58e0ca, on release-5's routed database
     - first ECO step, three detailed-route tries stopped
     - (+16.2 before the step)
     - 0
     - (−2.0 before the step)
     - (0)
     - 157 when the third try stopped
     - (60.6 at global route)
     - Each try in a fresh session passes the pin that stopped the one
       before and stops at another flop's scan input, so every scan input's
       net is routed again after a first stop (dc1e744) (record: eco-2)
   * - release-6
     - b58e0ca
     - global routing, from a clean checkout
     - +5.1
     - 0
     - +3.0
     - 0
     -
     - 60.6
     - Stopped after global routing, since eco-2 showed that b58e0ca's ECO
       route would stop again; its figures equal release-5's
   * - release-7
     - dc1e744
     - sign-off, from a clean checkout (``make signoff``)
     - +15.8
     - 0
     - +1.5
     - 0
     - 0
     - 60.6
     - SIGNOFF PASS at rbc with the die_area_um2 goal met, and every own
       script passing: release 1.0. The first ECO route stopped on
       DRT-1231 and the second, with every scan input's net routed again,
       was clean (2 h 43 min; record: release-7)
   * - lock-5
     - 38b7cd4
     - lock check
     -
     -
     -
     -
     -
     -
     - LOCK PASS in the project's own checkout after release 1.0
   * - ci-7
     - 38b7cd4
     - placement, early sign-off
     -
     -
     -
     -
     -
     - 56.8
     - ``.ci/run`` passes on a fresh clone with an empty HOME in 11 min
       28 s, with no other run on the machine
   * - bench-6
     - 0aa56cc
     - RTL bench and mutants
     -
     -
     -
     -
     -
     -
     - A capture case in ``test=reset_all,seed=3`` catches mutants 11, 13
       and 15; the design's own bench catches 93.3% of all mutants and
       90.0% of control (record: bench-6)
   * - gate-1
     - 0aa56cc
     - gate-level simulation, equivalence, RTL comparison
     -
     -
     -
     -
     -
     -
     - On release-7's layout, all pass with ``test_mode`` held and with it
       free, and the capture case passes on both netlists; ``test_mode`` is
       no longer held (record: gate-1)
   * - release-8
     - 0aa56cc
     - sign-off, release bars
     - +15.8
     - 0
     - +1.5
     - 0
     - 0
     - 60.6
     - SIGNOFF PASS at rbc with the lock compared and every own script
       passing, and SIGNOFF PASS with ``--release``: release 1.0.1. Every
       database equals release-7's (2 h 46 min; record: release-8)
   * - repeat-1
     - 0aa56cc
     - clock trees
     - (release-8)
     -
     -
     -
     -
     -
     - Stage hashes of release-7, release-8 and another machine: the clock
       tree stage is the first to differ between machines, and repeats
       here with the C library's FMA and AVX2 paths masked (record: repeat-1)
   * - spares-1
     - 0aa56cc and the working tree
     - placement
     - +15.0
     - 0
     -
     - 0
     -
     - 57.7
     - 63 spare clusters, 1.67% of the cell area, on release-7's global
       placement; early sign-off passes (record: spares-1)
   * - ci-8
     - d78bc81
     - placement, early sign-off
     -
     -
     -
     -
     -
     - 57.5
     - ``.ci/run`` passes on a fresh clone with an empty HOME in 19 min 54 s,
       beside a detailed route, with the spare stage in the flow
   * - lock-6
     - d78bc81
     - lock check
     -
     -
     -
     -
     -
     -
     - LOCK PASS in the project's own checkout
   * - eco-3
     - d78bc81
     - first ECO step
     - +16.2
     - 0
     - +2.9
     -
     - 0
     -
     - With the route stage's split wire ends merged, the first ECO step
       routes clean at its first try on release-8's database: 50 nets
       added, 142 rewired (record: eco-3)
   * - spares-2
     - d78bc81
     - first ECO step
     - +17.3
     - 0
     - +2.8
     - 0
     - 0
     - 61.3
     - spares-1 through the clock trees, routing (0 violations, 0
       antennas) and the first ECO step, clean at its first try with 142
       nets rewired; not signed off (record: spares-2)
   * - release-9
     - 491e181
     - final layout, views
     - +17.3
     - 0
     - +2.1
     - 0
     - 0
     - 61.4
     - Clean ``make signoff`` with the spares: every stage built in 2 h 8 min,
       both ECO steps routed at their first try (92 and 188 nets destroyed,
       142 and 179 rewired), then the capture step failed for want of a
       spare flop model; with the model (73d3663) the capture masks and the
       views (15 of 15 items) passed on the same build; sign-off not run
       (record: release-9)
   * - eco-4
     - 42a5088
     - metal fix, detailed route
     -
     -
     -
     -
     - 76
     - 61.4
     - The 1.1.1 edits on release-9's final database (22 edits, 17 nets); the
       route stalled on 76 M1 and M2 spacing violations, with the fill in
       place and again without it, so the fill was not the cause; their
       places are not known yet (record: eco-4)
   * - ci-9
     - 7efe265
     - placement, early sign-off
     -
     -
     -
     -
     -
     - 57.5
     - ``.ci/run`` passes on a fresh clone with an empty HOME in 23 min
       (1,378 s) at low priority beside a detailed route, with the release
       1.1.1 design and bench checks (14 of 14, 18 of 18) run beside the
       flow
   * - release-10
     - 73d3663
     - sign-off
     - +17.3
     - 0
     - -1.2
     - 0
     - 0
     - 61.4
     - Release 1.1 from a clean checkout: the same databases as release-9,
       both ECO steps at their first try, 15 of 15 views; SIGNOFF FAIL with
       28 checks passed and one hold item missed in shift at FF (-1.2 ps,
       cpl_header[17] to beat_request_length[1]); the project's own scripts
       pass (record: release-10)
   * - refpin-1
     - f7569df
     - timing of release-10
     - +17.3
     - 0
     - -1.2
     - 0
     - 0
     - 61.4
     - The flow read shift hold at FF 5.8 ps better than sign-off because it
       read the constraints before the parasitics, so the port budgets
       counted from another register; one corner alone, parasitics first,
       gives sign-off's -1.2 ps (record: refpin-1)
   * - eco-5
     - 96aa1c2, f6d4cf0
     - metal fix, sign-off
     - +17.3
     - 0
     - -1.4
     - 0
     - 0
     - 61.4
     - The 76 violations that stalled eco-4 all lie on the 42 clock nets with
       the tree's non-default rule; with the rule off for the route it closed
       in two passes, and only the 17 touched nets differ; the fix's sign-off
       on release-9's layout passed frozen, goals, equivalence and bench, and
       failed release-9's own hold item and the missing record row (record:
       eco-5)
   * - release-11
     - 613c2fd
     - sign-off
     - +17.3
     - 0
     - +2.7
     - 0
     - 0
     - 61.4
     - Release 1.1 from a clean checkout with the second ECO step timed one
       corner at a time: the same databases as release-10 to the first ECO
       step, 60 hold buffers in the second, both steps at their first try,
       15 of 15 views; its own sign-off at 613c2fd fails only on the pending
       row of the miss that it met (record: release-11)
   * - release-11b
     - 551ddcd
     - sign-off, release bars
     - +17.3
     - 0
     - +2.7
     - 0
     - 0
     - 61.4
     - ``--release`` on release-11's build at 551ddcd, which removes that
       row and changes no stage input: SIGNOFF PASS, 29 checks, mutants
       93.3% and 90.0% by the design's own bench (record: release-11)
   * - ci-11
     - 1ea99f1
     - placement, early sign-off
     -
     -
     -
     -
     -
     - 56.8
     - CI on a fresh clone with an empty HOME, at low priority beside
       release-11's sign-off and own scripts: passed in 2,108 s, the metal
       fix's patched design and bench included
   * - fp-1
     - e18148e, b7a2fcf
     - global placement, placement
     - +8.4
     - 0
     - +7.5
     -
     -
     - 56.8
     - Region fill after global placement against the restored 60% limit:
       release 1.1's flow puts the bank interface channel at 66.3%, a wider
       channel gains a point, and a partial blockage of 85% in global
       placement alone gives 53.7% (record: fp-1)
   * - ci-12
     - b7a2fcf
     - placement, early sign-off
     -
     -
     -
     -
     -
     - 56.8
     - CI on a fresh clone with an empty HOME, at low priority beside
       release-12's first stages: passed in 851 s, with the floorplan check
       at 60% (channel 53.7%) and without the metal fix's bench
   * - release-12
     - b7a2fcf, 02654cd
     - sign-off
     - +16.9
     - 0
     - +1.4
     - 0
     - 0
     - 61.3
     - Release 1.2 from a clean checkout: the channel's partial blockage in
       global placement, both ECO steps at their first try; stopped before
       the views at b7a2fcf, whose check would have failed correct files,
       and at 02654cd make signoff redid no stage and passed, SIGNOFF PASS
       with 29
       checks, 21 of 21 views, every SDC reference pin equal to sign-off's
       (record: release-12)
   * - release-12b
     - 02654cd
     - sign-off, release bars
     - +16.9
     - 0
     - +1.4
     - 0
     - 0
     - 61.3
     - ``--release`` on release-12's build: SIGNOFF PASS, 29 checks,
       mutants 93.3% and 90.0% by the design's own bench (record:
       release-12)
   * - ci-13
     - 9f66a7e
     - placement, early sign-off
     -
     -
     -
     -
     -
     - 56.8
     - CI on a fresh clone of the release 1.2 records with an empty HOME:
       passed in 664 s, regions as in release-12
   * - bench-7
     - b3dee9f, ee867d8
     - RTL bench and mutants
     -
     -
     -
     -
     -
     -
     - ``test=timeout`` ends with every tag timing out again and again at
       an epoch of 48 link cycles: it fails on the lowest-tag-first
       selection (tags 55 to 63 wait 10,306 link cycles, bound 780) and
       passes with the round robin (latest 458); mutants 93.3% and 90.0%
       by the design's own bench (record: bench-7)
   * - ci-14
     - ee867d8
     - placement, early sign-off
     -
     -
     -
     -
     -
     - 56.8
     - CI on a fresh clone with an empty HOME: passed in 675 s, with the
       round robin and the new ``test=timeout`` (die still sized from the
       netlist)
   * - release-13
     - ee867d8, 3a84592, 0952b33, d1d2c84
     - sign-off
     - +16.1
     - 0
     - +2.2
     - 0
     - 0
     - 61.8
     - Release 1.3 from a clean checkout: the first try stopped at the
       global-route gate (hold -7.1 ps after the incremental route, mended
       by a second hold pass), the second ended SIGNOFF FAIL on the die
       area (20,262 um2, the floorplan sized from the netlist) and the
       record, and the third, in the frozen outline, passed make signoff
       at d1d2c84 with the figures of ``--record``: SIGNOFF PASS with 29
       checks (record: release-13)
   * - release-13b
     - d1d2c84
     - sign-off, release bars
     - +16.1
     - 0
     - +2.2
     - 0
     - 0
     - 61.8
     - ``--release`` on release-13's build: SIGNOFF PASS, 29 checks,
       mutants 93.3% and 90.0% by the design's own bench (record:
       release-13)
   * - ci-15
     - d1d2c84
     - placement, early sign-off
     -
     -
     -
     -
     -
     - 57.2
     - CI on a fresh clone of release 1.3 with an empty HOME: passed in
       702 s, in the frozen outline
   * - bench-8
     - 1b77e78, d45902a
     - RTL bench, protocol models
     -
     -
     -
     -
     -
     -
     - credits held only after a beat takes an offered timeout slot: the
       new ``test=timeout`` cases fail on release 1.3's RTL (credit storm,
       credits at the reserve) and pass on the new one (6,002 checked in
       the credit storm); four mutants of the hold each fail; the
       credit-hold model passes (wait 599 of 610, hold 34 of 34) and fails
       the former rule (record: bench-8)
   * - release-14
     - 1b77e78, d9a9195
     - sign-off
     - +18.9
     - 0
     - +1.8
     - 0
     - 0
     - 61.8
     - Release 1.4 from a clean checkout: make signoff passed at 1b77e78
       (SIGNOFF PASS, 29 checks, no new record needed) and again at
       d9a9195 with no stage redone (record: release-14)
   * - release-14b
     - d9a9195
     - sign-off, release bars
     - +18.9
     - 0
     - +1.8
     - 0
     - 0
     - 61.8
     - ``--release`` on release-14's build: SIGNOFF PASS, 29 checks,
       mutants 90.0% and 90.0% by the design's own bench, with mutant 26
       (an idle tag's timeout event) surviving (record: release-14)
   * - release-14c
     - f298424
     - sign-off, release bars
     - +18.9
     - 0
     - +1.8
     - 0
     - 0
     - 61.8
     - ``--release`` on release-14's build with the idle-tags case:
       SIGNOFF PASS, 29 checks, mutants 93.3% and 90.0% by the design's
       own bench (record: release-14)
   * - ci-16
     - f298424
     - placement, early sign-off
     -
     -
     -
     -
     -
     - 57.2
     - CI on a fresh clone of release 1.4 with an empty HOME: passed in
       706 s. A first invocation that emptied the whole environment
       (``env -i``) stopped at synthesis without ``FLOW_HOME``, the
       machine's flow location; CI runs with the machine's environment
