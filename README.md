# Roskilde-RBC

Roskilde-RBC (`rbc`) is the split-completion reassembly checker for one x8 link port of the exerciser ASIC.
It collects the partial completions of up to 64 outstanding reads in eight register-file banks, checks each
completed read against data regenerated from its address and seed, logs failures, and returns every tag to
the request generator with a verdict. It is an ASAP7 block with four clocks (`clk_link` at 1.0 GHz, `clk_core`
at 1.0625 GHz, `clk_ring` at 50 MHz and `scan_clk` at 100 MHz), ten register-file macros and about 51,500
placed cells, closed in three modes (func, shift, capture).

![final layout by unit, run release-5](runs/release-5.png)

The block is not signed off at the current commit, and release 1.0 is not declared. The last run that ended
**SIGNOFF PASS** is release-3 (f174c9a). The closure work found two faults that it did not see: the west-edge
pins were not in the order that the integration notes give, and in the shift mode the timer gave no clock
to the 6,115 core registers behind clock gates. release-3's own shift reports covered 4,487 of the 10,602
core registers, and sign-off's shift checks read the same constraints. Both are fixed (5cee6e2, 174e663). Under the corrected shift constraints, release-3's layout
misses the output hold budget at `ring_out_data[10]` by 2.9 ps at FF (a timing run on its database, not a
sign-off run), which the second ECO step repairs. The clean `make signoff` of the fixed design (release-5)
built every stage to the routed layout with 0 violations and no overflow, but its first ECO step's
incremental route stopped on DRT-1231 at scan inputs, and the retries inside the same session ended with
363 routing violations, so the run was stopped before sign-off. No sign-off figure of the fixed design
exists yet. Figures below name their run and commit; where release-3's layout is measured under the
corrected constraints, the row says so.

## Targets and measured results

Figures are at SS (0.63 V, 100 C) with 5% OCV and extracted parasitics unless a row says otherwise. Each
names its run (records in `runs/`) and the commit whose files it read.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| setup, fast clocks | 0.941 ns and 1.0 ns, 30 ps uncertainty | release-3: +16.1 ps (func and capture at SS); release-5: +5.1 ps at global routing, +16.2 ps routed, +14.3 ps after the first ECO step (363 routing violations left) | release-3, f174c9a; release-5, 51f0a12 |
| setup, shift | scan_clk 10 ns, 300 ps uncertainty | release-3: +204.4 ps; +204.4 ps on release-3's layout under the corrected constraints | release-3, f174c9a; 174e663 |
| hold | at SS and FF, 8 ps uncertainty | release-3: +2.0 ps, but under the corrected shift constraints −2.9 ps at `ring_out_data[10]` (FF); release-5: −2.0 ps routed, +1.0 ps after the first ECO step (flow constraints) | release-3, f174c9a; release-5, 51f0a12 |
| insertion delay, late arrival with the 5% derate | under 350 ps through the controller, each fast domain and mode | release-3: link 243 and core 284 ps (func), link 286 and core 318 ps (shift, all 10,602 core registers); release-5 after the clock trees: 268, 297, 312 and 333 ps | release-3, f174c9a; release-5, 51f0a12 |
| clock skew, late arrival | under 80 ps, each fast domain and mode | release-3: link 29.7 ps, core 53.6 ps (every mode, all core registers); release-5 after the clock trees: 50.4 and 60.3 ps | release-3, f174c9a; release-5, 51f0a12 |
| outline | at most 20,104 um2, 1.6 tall to 1 wide, 56% starting utilization | 112.10 x 179.33 um (1.600), 20,103 um2; 56.8% after global placement | release-5, 51f0a12 |
| west-edge pin order | as in the integration notes | 300 pins in order, on M4, 0.48 um apart in each group; the floorplan check fails on a swapped pair | release-5, 51f0a12; checks-2 |
| global routing | no overflow | 0 on every layer, 0.48% of gcells over 90%, 60.6% utilization | release-5, 51f0a12 |
| detailed routing | no violation, no antenna | 0 and 0 before the ECO steps | release-5, 51f0a12 |
| SLVT share | at most 35% of cells | 2.1% (1,077 of 51,555) | release-3, f174c9a |
| cells | about 48,000 placed | 45,137 placed, 51,555 routed in release-3 (44,813 synthesized), LOG_DEPTH 5 | release-5; release-3 |
| static IR drop | under 3% per rail | 1.77% (12.4 mV) at 96.9 mW, fed at the bump pads | release-3, f174c9a |
| slew | Liberty's limits | worst 312.0 ps against 320 ps (FF) | release-3, f174c9a |
| clock slew | 60 ps at TT | worst 28.2 ps | release-3, f174c9a |
| scan chains | 16, one domain each, fast chains within 10% | 3 link, 12 core, 1 ring, within 2.9% | release-5, 51f0a12 |
| capture masks | every bit that the pulse order changes is masked | 623 bits differ between the three orders over 256 loads, all on the list of 1,937 | capture-1 on release-3's layout, ad460a2 |
| controller pulses | two full-width pulses at every trigger phase, no runt | 100 phases at 1000 ps and 95 at 941 ps pass on the RTL and on the controller cells of the final netlist, zero delay and SDF at SS and FF | views-2 on release-3's layout, c1ad012 |
| beat rate | one beat per link cycle | 100% | bench-3, 836156b; ci-6, 51f0a12 |
| verdict latency | within 20 core cycles | 16.06 | bench-3, 836156b; ci-6, 51f0a12 |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches (99.4% and 98.1% by the design's own bench alone) | release-3, f174c9a; ci-6, 51f0a12 |
| mutants | killed by the bench | 100% of all and 90.0% of control; 83.3% of all by the design's own bench alone, against the release bar of 85% | bench-5, ad460a2 |

## Closed and open

Closed in the code, and checked on release-3's layout or in release-5 so far:

* The locked limits hold the outline goal, and the lock check passes in the project's checkout (run lock-4).
* The west-edge order is fixed in the floorplan script, held by the floorplan check, written as a hand-off
  view from the final database and compared with the LEF by the views step.
* The capture masks are traced from the final netlist and checked by a capture simulation in three pulse
  orders (`make capture`, part of `make signoff`). No pattern generation is run in the project, so no
  pattern set has applied them.
* Mutants 3 and 18 are caught by new runs, mutant 93 is proved equivalent at the checker's ports.
* Insertion and skew are judged at the late arrival with the derate.
* `make views` builds all 13 hand-off items with a manifest, and `make pictures` draws the layout by unit
  and the congestion at global routing.

Open, each in `signoff/pending` or below:

* No clean `make signoff` of the fixed design has passed (release-5, above). Until one does, the block is not
  signed off and release 1.0 is not declared, and `signoff run signoff/rbc.toml --release` has not been run.
* The ECO steps' incremental detailed route stops on DRT-1231 at scan inputs that the repair did not touch,
  and retrying in the same session leaves routing violations. Each try must run in a session of its own.
* Mutant 100 survives, and mutant 93 survives in sign-off's own run; the design's own bench alone catches
  83.3% of all mutants, under the release bar of 85% (`signoff/pending`, mutant_survivors).
* `runs/signoff.csv` still holds signoff-2's figures. It is to be written with `--record` from the clean run.
* The register files have a typical view only, so the SS and FF figures through them, and the Liberty views
  at SS and FF, are estimates.
* DRC runs the deck on 44 of the die's 216 windows, as sign-off samples them, and the register files are
  black boxes in DRC and LVS.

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
