# Roskilde-RBC

Roskilde-RBC (`rbc`) is the split-completion reassembly checker for one x8 link port of the exerciser ASIC.
It collects the partial completions of up to 64 outstanding reads in eight register-file banks, checks each
completed read against data regenerated from its address and seed, logs failures, and returns every tag to
the request generator with a verdict. It is an ASAP7 block with four clocks (`clk_link` at 1.0 GHz, `clk_core`
at 1.0625 GHz, `clk_ring` at 50 MHz and `scan_clk` at 100 MHz), ten register-file macros and about 50,600
placed cells, closed in three modes (func, shift, capture).

![final layout by unit, run release-7](runs/release-7.png)

**Release 1.0 is commit dc1e744.** `make signoff` from a clean checkout of dc1e744, with `build/` empty
(run release-7, 2 h 43 min), ended **SIGNOFF PASS** at rbc with the die_area_um2 goal met, and every one of
the project's own scripts passed (`make signoff: PASS`). The commits after dc1e744 change only the
README, the run records, the integration notes, the wording of the open row in `signoff/pending`, and
`runs/signoff.csv`, which `--record` rewrote from this build; no stage of the flow reads any of them.
`signoff run signoff/rbc.toml --release` on the same build ended **SIGNOFF FAIL** on one check: the design's
own bench alone catches 25 of the 30 drawn mutants (83.3%), under the release bar of 85%; every other check
passed (run release-7, listed below). The picture shows the final layout (stage `6_final`, no fill) with the
cells coloured by unit; the congestion map at global routing is `runs/release-7-congestion.png`.

## Targets and measured results

Every figure below is from run release-7 at dc1e744 (record `runs/release-7.rst`) unless the row names
another run. Figures are at SS (0.63 V, 100 C) with 5% OCV and extracted parasitics unless a row says
otherwise.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| setup, fast clocks | 0.941 ns and 1.0 ns, 30 ps uncertainty | +15.8 ps (func and capture, SS); +305.5 ps at FF | release-7, dc1e744 |
| setup, shift | scan_clk 10 ns, 300 ps uncertainty | +232.2 ps (SS) | release-7, dc1e744 |
| hold | at SS and FF, 8 ps uncertainty | +1.5 ps (FF, every mode), +9.4 ps at TT, +20.7 ps at SS | release-7, dc1e744 |
| insertion delay, late arrival with the 5% derate | under 350 ps through the controller, each fast domain and mode | link 246.8 and core 284.3 ps (func, capture), link 291.8 and core 319.0 ps (shift) | release-7, dc1e744 |
| clock skew, late arrival | under 80 ps, each fast domain and mode | link 45.7 ps, core 63.0 ps (every mode) | release-7, dc1e744 |
| port skew | sign-off's port budgets | core 24.8 ps (at most 47.1), link 20.7 ps (at most 50) at SS; shift 91.0 ps (at most 500) | release-7, dc1e744 |
| outline | at most 20,104 um2, 1.6 tall to 1 wide, 56% starting utilization | 112.10 x 179.33 um (1.600), 20,103 um2; 56.8% after global placement | release-7, dc1e744 |
| west-edge pin order | as in the integration notes | 300 pins in order, on M4, 0.48 um apart in each group; LEF and pin order view agree | release-7, dc1e744; checks-2 |
| global routing | no overflow | 0 on every layer, 0.48% of gcells over 90%, 60.6% utilization | release-7, dc1e744 |
| detailed routing | no violation, no antenna | 0 and 0 after the route and after both ECO steps | release-7, dc1e744 |
| DRC, LVS | no violation; layout matches the netlist | DRC: 0 judged violations (the kit's deck on 44 of 216 windows, as sign-off samples them); LVS passes (sign-off traces metal and vias to the cells' pins, since the kit has no LVS deck) | release-7, dc1e744 |
| SLVT share | at most 35% of cells | 2.1% (1,083 of 50,610) | release-7, dc1e744 |
| cells | about 48,000 placed | 50,610 placed and routed (44,803 synthesized), LOG_DEPTH 5 | release-7, dc1e744 |
| static IR drop | under 3% per rail | 1.78% (12.5 mV) at 96.9 mW, fed at the bump pads | release-7, dc1e744 |
| slew | Liberty's limits | worst 282.0 ps against 320 ps (FF) | release-7, dc1e744 |
| clock slew | 60 ps at TT | worst 31.2 ps | release-7, dc1e744 |
| scan chains | 16, one domain each, fast chains within 10% | 3 link, 12 core, 1 ring, within 2.9%; every chain shifts on the final database | release-7, dc1e744 |
| capture masks | every bit that the pulse order changes is masked | 561 bits differ between the three orders over 256 loads, all on the list of 1,937 | release-7, dc1e744 |
| controller pulses | two full-width pulses at every trigger phase, no runt | 100 phases at 1000 ps and 95 at 941 ps pass on the RTL and on the controller cells of the final netlist, zero delay and SDF at SS and FF | release-7, dc1e744 |
| beat rate | one beat per link cycle | 100% | release-7, dc1e744 |
| verdict latency | within 20 core cycles | 16.06 | release-7, dc1e744 |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches (99.4% and 98.1% by the design's own bench alone) | release-7, dc1e744 |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 100% of all and 90.0% of control; 83.3% of all by the design's own bench alone, against the release bar of 85% | release-7, dc1e744 |
| hand-off views | every item, with a manifest | 13 of 13 items, views check passing | release-7, dc1e744 |

## Closed and open

Closed, each shown by release-7:

* The locked limits hold the outline goal; the goal is met (20,103 um2), and the lock check passes in the
  project's own checkout (run lock-4; in a clone outside the project's folder it has nothing to compare).
* The west-edge order is fixed in the floorplan script, held by the floorplan check, written as a hand-off
  view from the final database and compared with the LEF by the views step.
* The capture masks are traced from the final netlist and checked by a capture simulation in three pulse
  orders. No pattern generation is run in the project, so no pattern set has applied them.
* Mutants 3 and 18 are caught by runs of their own, and mutant 93 is proved equivalent at the checker's
  ports (smtbmc with Z3).
* Insertion and skew are judged at the late arrival with the derate, in every fast domain and mode.
* In shift, scan_en is held at every load of its buffer tree except the clock gates' SE pins, so every
  core register has its clock in the shift reports.
* The ECO steps route in a session of their own; after a DRT-1231 stop at a scan input, every scan input's
  net is routed again, which routed clean in release-7 (run eco-2 showed the earlier retries failing).
* `make views` builds all 13 hand-off items with a manifest, and `runs/signoff.csv` holds release-7's
  figures (`--record`).

Open:

* `signoff run signoff/rbc.toml --release` fails its mutants check: at a release only the design's own bench
  counts, and it misses mutants 3 (REISSUE bit 22, which needs 2^22 requests), 18 (a failure-log clock
  gate's clock inverted) and the test-mode mutants 11, 13 and 15, which the extra benches catch (25 of 30,
  83.3%, against 85%). Sign-off also runs the own bench on the netlists with scan_en and test_mode held
  low (`[[inserted]]`), so a test-mode run added to it would fail there as the configuration stands; this
  is a reading of the configuration, not a tried change (`signoff/pending`, mutant_survivors).
* Mutant 100 survives every bench, and mutant 93 survives in sign-off's run (the project's own proof shows
  it equivalent at the checker's ports, which sign-off does not count); 90.0% of the control mutants are
  caught, against the bar of 70% (`signoff/pending`, mutant_survivors).
* Hold margins are small: +1.5 ps at FF in every mode, between two failure-log entry registers.
* The register files have a typical view only, so the SS and FF figures through them, the power and IR
  drop through them, and the Liberty views at SS and FF, are estimates.
* DRC runs the deck on 44 of the die's 216 windows, as sign-off samples them, and the register files are
  black boxes in DRC and LVS.
* The ECO route's first try stops with DRT-1231 at a scan input that the repair did not touch
  (u_done_queue.memory[52][5]/SI in every run since release-4). The cause inside the router is not known;
  the second try, with every scan input's net routed again, passes.

## Tools

The project needs the `signoff` command installed on the machine: it is the project's sign-off, and only
`SIGNOFF PASS` from it means signed off. The flow needs OpenROAD, Yosys (with read_slang), KLayout and its
Python module (GDS and pictures), Verilator and Icarus Verilog (testbench and own simulations), sby with
yosys-smtbmc and Z3 (the mutant proof), and rumur (`make model`, Debian package `rumur`). The ASAP7 platform
is read where it lies, under `$FLOW_HOME/platforms/asap7`.

## Use

```
signoff run signoff/rbc.toml --only lock,design,bench   # the test command
.ci/run                                                  # what CI runs: bench, coverage, mutants, flow to placement, early sign-off
make place reports timing ir                             # the flow to placement, its reports and picture, and the IR drop run
make cts grt route eco final final-timing                # clock trees, routing, the two ECO steps, fill, GDS, SPEF and per-mode timing
make capture                                             # capture mask list from the final netlist and the capture simulation
make views                                               # every hand-off item and its MANIFEST in build/flow/views
make pictures                                            # final layout by unit and congestion at global route
make signoff                                             # the whole flow to GDS, the views, the whole sign-off and the project's own scripts
make ci-flow                                             # flow checks and the floorplan check (pin order included) on the globally placed design
make model                                               # both protocol models (outside CI)
scripts/scan_shift.sh                                    # scan shift simulation through every chain
scripts/occ_pulse.sh                                     # controller simulation over every trigger phase, RTL and final netlist
scripts/four_state.sh                                    # four-state simulation of the control outputs after reset
scripts/clock_tree_check.sh                              # insertion delay and skew per fast domain and mode, at the late arrival
scripts/capture_masks.sh                                 # capture masks traced and checked by simulation
tests/formal/mutants.sh                                  # the proof that mutant 93 is equivalent at the checker's ports
scripts/negative_checks.sh                               # each of the project's own checks fed a fault that it must catch
```

`make` keeps each stage's database in `build/flow` and redoes a stage when the content of its inputs changes.
The stages to placement are pinned to four threads (`NUM_THREADS`), the back-end stages to eight
(`BACKEND_THREADS`) and detailed routing, in the route stage and in both ECO steps, to fourteen
(`ROUTE_THREADS`), at which they repeat exactly.

## Documents

The specification, the interface specification, the integration notes (clocks, resets, port budgets, the
west-edge pin order, the test protocol, the capture masks, the power grid and the hand-off items), the
design review and the protocol models are in `doc/` (reStructuredText). The run records and the run table
are in `runs/`.
