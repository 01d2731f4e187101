# Roskilde-RBC

Roskilde-RBC (`rbc`) is the split-completion reassembly checker for one x8 link port of the exerciser ASIC.
It collects the partial completions of up to 64 outstanding reads in eight register-file banks, checks each
completed read against data regenerated from its address and seed, logs failures, and returns every tag to
the request generator with a verdict. It is an ASAP7 block with four clocks (`clk_link` at 1.0 GHz, `clk_core`
at 1.0625 GHz, `clk_ring` at 50 MHz and `scan_clk` at 100 MHz), ten register-file macros and about 50,600
placed cells, closed in three modes (func, shift, capture).

![final layout by unit, run release-7 (release-8 is the same database)](runs/release-7.png)

**Release 1.0.1 is commit 0aa56cc.** `make signoff` from a clean checkout of 0aa56cc beside the project's
folder, with `build/` empty (run release-8), ended **SIGNOFF PASS** at rbc with the lock compared and the
die_area_um2 goal met, and every one of the project's own scripts passed (`make signoff: PASS`).
`signoff run signoff/rbc.toml --release` on the same build ended **SIGNOFF PASS** as well: at a release only the design's own bench counts, and it
catches 93.3% of all mutants and 90.0% of the control mutants (bars 85% and 70%). The picture shows the final
layout (stage `6_final`, no fill) with the cells coloured by unit; the congestion map at global routing is
`runs/release-7-congestion.png`, and release-8's layout is the same database byte for byte.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | dc1e744 | release-7 | first signed-off layout: the ECO routes in sessions of their own, with every scan input's net routed again after a DRT-1231 stop |
| 1.0.1 | 0aa56cc | release-8 | the testbench's `test=reset_all,seed=3` run ends with a capture-mode case, so that the design's own bench meets the release bars, and `[[inserted]]` holds `scan_en` alone; RTL, constraints, flow and layout as in 1.0 |

The commits after 0aa56cc add the run records and this README, and begin release 1.1 (section Work towards
release 1.1). No clean `make signoff` has run at them.

## Targets and measured results

Every figure below is from run release-8 at 0aa56cc (record `runs/release-8.rst`) unless the row names
another run. Its layout is release-7's byte for byte, so the layout's own figures and worst paths are in
`runs/release-7.rst`. Figures are at SS (0.63 V, 100 C) with 5% OCV and extracted parasitics unless a row says
otherwise.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| setup, fast clocks | 0.941 ns and 1.0 ns, 30 ps uncertainty | +15.8 ps (func and capture, SS); +305.5 ps at FF | release-8, 0aa56cc |
| setup, shift | scan_clk 10 ns, 300 ps uncertainty | +232.2 ps (SS) | release-8, 0aa56cc |
| hold | at SS and FF, 8 ps uncertainty | +1.5 ps (FF, every mode), +9.4 ps at TT, +20.7 ps at SS | release-8, 0aa56cc |
| insertion delay, late arrival with the 5% derate | under 350 ps through the controller, each fast domain and mode | link 246.8 and core 284.3 ps (func, capture), link 291.8 and core 319.0 ps (shift) | release-8, 0aa56cc |
| clock skew, late arrival | under 80 ps, each fast domain and mode | link 45.7 ps, core 63.0 ps (every mode) | release-8, 0aa56cc |
| port skew | sign-off's port budgets | core 24.8 ps (at most 47.1), link 20.7 ps (at most 50) at SS; shift 91.0 ps (at most 500) | release-8, 0aa56cc |
| outline | at most 20,104 um2, 1.6 tall to 1 wide, 56% starting utilization | 112.10 x 179.33 um (1.600), 20,103 um2; 56.8% after global placement | release-8, 0aa56cc |
| west-edge pin order | as in the integration notes | 300 pins in order, on M4, 0.48 um apart in each group; LEF and pin order view agree | release-8, 0aa56cc; checks-2 |
| global routing | no overflow | 0 on every layer, 0.48% of gcells over 90%, 60.6% utilization | release-8, 0aa56cc |
| detailed routing | no violation, no antenna | 0 and 0 after the route and after both ECO steps | release-8, 0aa56cc |
| DRC, LVS | no violation; layout matches the netlist | DRC: 0 judged violations (the kit's deck on 44 of 216 windows, as sign-off samples them); LVS passes (sign-off traces metal and vias to the cells' pins, since the kit has no LVS deck) | release-8, 0aa56cc |
| SLVT share | at most 35% of cells | 2.1% (1,083 of 50,610) | release-8, 0aa56cc |
| cells | about 48,000 placed | 50,610 placed and routed (44,803 synthesized), LOG_DEPTH 5 | release-8, 0aa56cc |
| static IR drop | under 3% per rail | 1.78% (12.5 mV) at 96.9 mW, fed at the bump pads | release-8, 0aa56cc |
| slew | Liberty's limits | worst 282.0 ps against 320 ps (FF) | release-8, 0aa56cc |
| clock slew | 60 ps at TT | worst 31.2 ps | release-8, 0aa56cc |
| scan chains | 16, one domain each, fast chains within 10% | 3 link, 12 core, 1 ring, within 2.9%; every chain shifts on the final database | release-8, 0aa56cc |
| capture masks | every bit that the pulse order changes is masked | 561 bits differ between the three orders over 256 loads, all on the list of 1,937 | release-8, 0aa56cc |
| controller pulses | two full-width pulses at every trigger phase, no runt | 100 phases at 1000 ps and 95 at 941 ps pass on the RTL and on the controller cells of the final netlist, zero delay and SDF at SS and FF | release-8, 0aa56cc |
| beat rate | one beat per link cycle | 100% | release-8, 0aa56cc |
| verdict latency | within 20 core cycles | 16.06 | release-8, 0aa56cc |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches, by the design's own bench alone too | release-8, 0aa56cc |
| mutants | 26 of 30 over all modules, 14 of 20 in control; at a release 85% and 70% by the design's own bench | 100% of all and 90.0% of control; 93.3% and 90.0% by the design's own bench alone | release-8, 0aa56cc; bench-6 |
| hand-off views | every item, with a manifest | 13 of 13 items, views check passing | release-8, 0aa56cc |

## Closed and open

Closed, each shown by release-8 unless another run is named:

* The locked limits hold the outline goal; the goal is met (20,103 um2), and the lock is compared in
  release-8, whose clone lies beside the project's folder.
* `signoff run signoff/rbc.toml --release` passes. The design's own bench has a capture-mode case
  (`test=reset_all,seed=3`, run bench-6) that catches the test-mode mutants 11, 13 and 15.
* Gate-level simulation drives `test_mode` from the bench, and equivalence and the RTL comparison pass with
  it free, so `[[inserted]]` holds `scan_en` alone (run gate-1).
* The west-edge order is fixed in the floorplan script, held by the floorplan check, written as a hand-off
  view from the final database and compared with the LEF by the views step.
* The capture masks are traced from the final netlist and checked by a capture simulation in three pulse
  orders. No pattern generation is run in the project, so no pattern set has applied them.
* Insertion and skew are judged at the late arrival with the derate, in every fast domain and mode.
* In shift, scan_en is held at every load of its buffer tree except the clock gates' SE pins, so every
  core register has its clock in the shift reports.
* `make views` builds all 13 hand-off items with a manifest. `runs/signoff.csv` holds release-7's figures
  (`--record`), which release-8 repeats.

Open:

* Mutants 3 (REISSUE bit 22, which needs 2^22 requests) and 18 (a failure-log clock gate's clock inverted,
  seen only in shift) are caught only by the extra benches, so they count as survivors at a release (28 of
  30 by the design's bench, 93.3%). Mutant 100 survives every bench, and mutant 93 survives in sign-off's run
  (the project's own proof shows it equivalent at the checker's ports, which sign-off does not count); 18 of
  20 control mutants are caught (`signoff/pending`, mutant_survivors).
* Hold margins are small: +1.5 ps at FF in every mode, between two failure-log entry registers.
* The register files have a typical view only, so the SS and FF figures through them, the power and IR
  drop through them, and the Liberty views at SS and FF, are estimates.
* DRC runs the deck on 44 of the die's 216 windows, as sign-off samples them, and the register files are
  black boxes in DRC and LVS.
* The first ECO step's route stops with DRT-1231 at u_done_queue.memory[52][5]/SI in every run since
  release-4, release-8 included, and release 1.0.1 recovers by routing every scan input's net again (13,395
  nets). The cause is a wire that the route stage stored split at a router tile boundary over the pin
  (section Work towards release 1.1). The fix passed the first ECO step alone (run eco-3) and has not yet
  been through a release run.
* The stages differ between machines from the clock tree on (section Use); the cause is not known.

## Work towards release 1.1

The working tree after 0aa56cc adds, without a release run yet:

* Spare cells (specification, section Spare cells): 63 clusters of 19 cells, one clock domain each, every
  register within 20 um of a cluster of its domain, 1,197 cells and 140.5 um2, 1.67% of the standard cell
  area. They raise the utilization after global placement from 56.8% to 57.5%, and to 57.7% after placement
  (57.0% without them), with no routing overflow estimated at placement (run spares-1, picture
  `runs/spares-1.png`, spares in yellow). `make views` writes their list (`rbc_spares.txt`) and checks their
  reach on the final layout. Taken through the clock trees and routing as a trial, the spare layout had no
  global-route overflow (setup +4.4 ps, hold +3.0 ps there), routed with 0 violations and 0 antennas, and its
  first ECO step routed clean at its first try with 47 nets added and 142 rewired (run spares-2). It has not
  been signed off.
* The ECO route merges the route stage's split wire ends before every try (`flow/heal_splits.py`), reports
  plainly when it falls back to the wide recovery, and counts the nets whose wiring differs after each step
  (`flow/wire_diff.py`). The route stage leaves some straight wires stored as two segments split at a
  boundary of the router's tiles, the second beginning with extension 0 on a pin of its own net. Read back
  by the ECO route, the tile beyond the split takes that end as a connection to the pin, finds none of the
  pin's access points inside itself and stops with DRT-1231 (at `_03205_`, which drives
  u_done_queue.memory[52][5]/SI). On release-8's routed database the merge changed 13 nets and no metal,
  and the first ECO step then routed clean at its first try, with 50 nets added and 142 rewired instead of
  10,840 (run eco-3).
* `scripts/gds_layers.py` writes a per-layer digest of a GDS and compares two GDS files layer by layer,
  failing on any base layer that differs (run checks-3). `make views` writes the final GDS's digest as a
  hand-off item, so the views of release 1.1 will hold 15 items.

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
make place reports timing ir                             # the flow to placement (spare cells included), its reports and picture, and the IR drop run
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
$PYTHON_EXE scripts/gds_layers.py compare A.gds B.gds rbc OUT --allow-metal   # base layers of two GDS files equal
```

`make` keeps each stage's database in `build/flow` and redoes a stage when the content of its inputs changes.
The stages to placement are pinned to four threads (`NUM_THREADS`), the back-end stages to eight
(`BACKEND_THREADS`) and detailed routing, in the route stage and in both ECO steps, to fourteen
(`ROUTE_THREADS`). On this machine every stage has repeated byte for byte: release-8, a clean checkout in
another folder, gave release-7's databases from synthesis to `6_final` (run repeat-1). A clean `make signoff`
of f70cccd on another machine with 15 cores gave the same databases up to placement, but its clock tree
database differed (with the same figures up to global routing), its detailed route differed from the first
pass (14,806, 2,018, 1,302, 26 and 0 violations, against 14,571, 2,019, 1,245, 23, 2, 2 and 0 here), its ECO
steps added or resized 57 and 104 cells (50 and 81 here), and its final figures moved: setup +15.3 ps at SS,
hold +3.0 ps at FF, 50,641 cells, core insertion 320.6 ps late in shift and core skew 64.4 ps. It also ended
SIGNOFF PASS. The folder of the clone and the C library's FMA and AVX2 code paths do not change the clock tree
stage here (run repeat-1); the cause of the difference between machines is not known yet.

## Documents

The specification, the interface specification, the integration notes (clocks, resets, port budgets, the
west-edge pin order, the test protocol, the capture masks, the power grid and the hand-off items), the
design review and the protocol models are in `doc/` (reStructuredText). The run records and the run table
are in `runs/`.
