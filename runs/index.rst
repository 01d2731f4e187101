Runs
====

Each run that decided something is listed here, failed ones too. The commit
is the one whose files the run read. Figures in the README and the documents
name the run that made them.

.. list-table::
   :header-rows: 1
   :widths: 16 12 40 32

   * - Run
     - Commit
     - What was run
     - Outcome
   * - model-1
     - 81e936c, 2c9a6af
     - ``make model``: both Murphi models
     - pass, 501,034 and 1,001,574 states, 1 min 47 s at 2c9a6af (record:
       model-1)
   * - place-depth4
     - 8dfc337
     - synthesis to placement at LOG_DEPTH 4, with the flow as it stood
       before it was committed
     - 42,536 cells synthesized, 42,764 placed, setup +10 ps after repair;
       static IR drop 5.73% (record: log-depth)
   * - synth-depth5
     - 8dfc337, LOG_DEPTH 5
     - synthesis alone at LOG_DEPTH 5
     - 44,684 cells, 13,443 registers; depth 5 chosen (record: log-depth)
   * - scan-tie
     - 7a9a8f1
     - scan shift simulation on the place-depth4 database
     - fail: every ``scan_out`` still driven by its tie-low buffer (record:
       scan-tie)
   * - bench-1
     - ffff9a5
     - ``signoff run --only lock,design,bench,coverage,mutants``
     - pass, 5 survivors (record: bench)
   * - place-depth5-1
     - fc27296 without its last three changes
     - ``make place reports timing ir``, then ``make ci-flow``
     - placed and timed; floorplan check fails on one pin; IR drop 9.74%
       (record: place-depth5-1)
   * - ir-split
     - as place-depth5-1
     - the IR drop run twice on the place-depth5-1 database, with M8 and M9,
       or M5 to M7, at a quarter of their resistance
     - each half of the drop away from the clock roots comes from each group
       of layers (record: place-depth5-1)
   * - bench-2
     - 2c9a6af
     - ``signoff run --only lock,design,bench,coverage,mutants``
     - pass, lines 99.4%, branches 98.1%, mutants 80.0% and 90.0%, the same
       5 survivors (record: bench)
   * - place-depth5-2
     - 2c9a6af
     - ``make place reports timing ir``, ``make ci-flow``, scan shift
       simulation
     - 44,873 placed cells, setup +11.3 ps, hold +7.4 ps, no overflow, chains
       within 2.9%, floorplan check passes, IR drop 8.65% at a clock root and
       2.12% elsewhere (record: place-depth5-2)
   * - bench-3
     - 836156b
     - ``signoff run --only lock,design,bench,size,coverage,mutants
       --record``
     - pass, mutants 83.3% and 90.0%, 4 survivors; wrote runs/signoff.csv
       (record: bench)
   * - own-1
     - 2c9a6af
     - controller simulation, four-state simulation
     - both pass, 195 trigger phases (record: own-1)
   * - ci-1
     - 5cc6d6e
     - ``.ci/run`` on a fresh clone with an empty HOME
     - pass in 11 min 35 s (record: checks-1)
   * - place-depth5-3
     - f6023bf
     - ``make place reports timing ir`` with a tie cell for each load
     - 45,029 placed cells, no slew violation left, timing unchanged
       (record: place-depth5-3)
   * - negative-1
     - 24351e0
     - ``scripts/negative_checks.sh`` on the place-depth5-3 database
     - all eight faults caught (record: checks-1)
   * - crossings-1
     - b2e6527
     - sign-off's structure and crossings checks on the placed netlist
     - a real fault in the ring answer's error flag, fixed; both pass on
       place-depth5-4 (record: crossings-1)
   * - bench-4
     - b2e6527
     - ``signoff run --only lock,design,bench,coverage,mutants``
     - pass, figures as bench-3 (record: bench)
   * - place-depth5-4
     - b2e6527
     - ``make place reports timing ir``, scan shift simulation, structure
       and crossings
     - 45,160 placed cells, setup +11.7 ps, hold +7.4 ps, no overflow, IR
       drop 10.54% at a clock root and 2.18% elsewhere (record:
       place-depth5-4)
   * - route-1
     - 5090676, c1462c4
     - clock trees, global and detailed routing, fill, GDS, SPEF, per-mode
       timing, insertion and skew, scan shift on the routed netlist
     - 0 routing violations, 51,330 cells, setup +17.7 ps, insertion and
       skew within limits (nominal), scan shift passes (record: route-1)
   * - signoff-1
     - c1462c4
     - ``signoff run signoff/rbc.toml``, whole, on route-1
     - FAIL: slack, IR drop (1.77%), DRC, LVS and equivalence pass; slew at
       7 pins, controller clock slew and a stale crossings entry fail
       (record: signoff-1)
   * - signoff-2
     - e3f3f9d
     - ``signoff run signoff/rbc.toml --record``, whole, on route-1
     - OPEN: 26 checks pass; slew and clock slew stay open (record:
       signoff-1)
   * - eco-try-1
     - 2d4b5dc before commit
     - the ECO stage's first form on route-1's database, extracting in the
       repair session itself
     - stopped: 14 slew misses under the flow's constraints, 31 buffers in
       20 nets, then 776,514 violations in the router's first pass at 25 GB
       (record: eco-1)
   * - eco-try-2
     - 43bdac4
     - the ECO stage with extraction in a session of its own, on route-1's
       database, beside release-1's detailed routing
     - stopped for memory (43 of 47 GB in use) with the router's first pass
       at 20% and 0 violations (record: eco-1)
   * - views-1
     - 43bdac4
     - ``flow/views.tcl`` on route-1's database: LEF, func SDC, Liberty at
       SS
     - written; the Liberty session took 1 min 16 s
   * - ci-2
     - 43bdac4
     - ``.ci/run`` on a fresh clone with an empty HOME
     - pass in 13 min 53 s
   * - release-1
     - 07d4173, 43bdac4
     - ``make route`` from a clean checkout, then ``make signoff``
     - FAIL: 25 checks pass; hold misses by under 1 ps at FF in every mode;
       slew and clock slew mended (record: release-1)
   * - cts-exp1 to cts-exp4
     - 07d4173 with changes to ``flow/cts.tcl``
     - the clock-tree stage alone from release-1's placed database
     - core shift insertion from 344.2 ps to 308.8 ps nominal by feeding
       the clock gates from one buffer and removing delay and series
       buffers (record: cts-gates)
   * - release-2
     - e486354
     - ``make signoff`` from a clean checkout (2 h 17 min)
     - FAIL: 25 checks pass; insertion within 350 ps with the late derate
       in every fast domain and mode; hold misses at the ring's output ports
       in shift (-13.8 ps at FF), 5 pins over the slew limit on one net
       (324.6 ps) (record: release-2)
   * - ci-3
     - f174c9a
     - ``.ci/run`` on a fresh clone with an empty HOME
     - pass in 15 min 46 s
   * - release-3
     - f174c9a
     - ``make signoff`` in a clone holding release-2's build folder: the
       second ECO step onward (67 min)
     - SIGNOFF PASS, 28 checks; the project's own scripts pass; make
       signoff: PASS (record: release-3)
   * - lock-3
     - f174c9a
     - ``signoff run signoff/rbc.toml --only lock`` in the project's own
       checkout
     - pass
   * - ci-4
     - c9719a3
     - ``.ci/run`` on a fresh clone with an empty HOME
     - pass in 10 min 42 s
