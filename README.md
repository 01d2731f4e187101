# Roskilde-RBC

Roskilde-RBC (`rbc`) is the split-completion reassembly checker for one x8 link port of the exerciser ASIC.
It collects the partial completions of up to 64 outstanding reads in eight register-file banks, checks each
completed read against data regenerated from its address and seed, logs failures, and returns every tag to
the request generator with a verdict. It is an ASAP7 block with four clocks (`clk_link` at 1.0 GHz, `clk_core`
at 1.0625 GHz, `clk_ring` at 50 MHz and `scan_clk` at 100 MHz), ten register-file macros and about 51,900
placed cells, closed in three modes (func, shift, capture).

![final layout by unit, spare cells in yellow, run release-11](runs/release-11.png)

**Release 1.1 (commit 551ddcd, runs release-11 and release-11b) is the signed-off release.** `make signoff`
from a clean checkout of 613c2fd beside the project's folder, with `build/` empty (run release-11), built
every stage and the 15 hand-off views; on that build, `signoff run signoff/rbc.toml --release` at 551ddcd
ended **SIGNOFF PASS** at rbc with 29 checks passed, the lock compared, the die_area_um2 goal met and
the release bars held (run release-11b). 551ddcd differs from 613c2fd only in `signoff/pending`, where the
row for release-10's hold miss had to go once the miss was met, and in records, documents and the metal
fix's files; no input of any flow stage differs. A clean `make signoff` of 551ddcd itself has not been
run, and the sign-off inside release-11's own `make signoff` at 613c2fd fails on that stale row (see the
run record). Release 1.1 adds 63 clusters of spare cells for metal-only fixes, and its ECO steps destroy the
wires of only the nets that they change. The picture shows release 1.1's final layout (stage `6_final`, no
fill) with the cells coloured by unit and the spares in yellow; the congestion map at global routing is
`runs/release-10-congestion.png` (release-11's global routing is release-10's, byte for byte).

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | dc1e744 | release-7 | first signed-off layout: the ECO routes in sessions of their own, with every scan input's net routed again after a DRT-1231 stop |
| 1.0.1 | 0aa56cc | release-8 | the testbench's `test=reset_all,seed=3` run ends with a capture-mode case, so that the design's own bench meets the release bars, and `[[inserted]]` holds `scan_en` alone; RTL, constraints, flow and layout as in 1.0 |
| 1.1 | 551ddcd (stages built at 613c2fd) | release-11, release-11b | spare cells (63 clusters, 1,197 cells, 1.67% of the cell area), the ECO route's stop mended so that each step routes only the nets that it changed, the second ECO step timed one corner at a time as sign-off is, the spare list and a per-layer GDS digest as hand-off items; RTL and outline as in 1.0 |

Release-10 (73d3663, the first candidate for 1.1) missed one hold item by 1.2 ps in shift at FF; run
refpin-1 traced it to the flow reading its constraints before the parasitics, so that its port budgets
counted from another register than sign-off's. The commits after 551ddcd add records and this README, a
comment correction in the flow library (1ea99f1), and release 1.1.1, a metal-only fix of release 1.1 (section
Release 1.1.1).

## Targets and measured results

Every figure below is from release 1.1's build, run release-11 at 613c2fd (record `runs/release-11.rst`),
with sign-off's figures from run release-11b at 551ddcd on that build, unless the row names another run.
Figures are at SS (0.63 V, 100 C) with 5% OCV and extracted parasitics unless a row says otherwise.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| setup, fast clocks | 0.941 ns and 1.0 ns, 30 ps uncertainty | +17.3 ps (func and capture, SS); +320.7 ps at FF | release-11b, 551ddcd |
| setup, shift | scan_clk 10 ns, 300 ps uncertainty | +224.0 ps (SS) | release-11b, 551ddcd |
| hold | at SS and FF, 8 ps uncertainty | +2.7 ps in shift at FF (ring_out_data_reg[16] to the port ring_out_data[16]), +2.8 ps in func and capture at FF; +10.0 ps at TT, +21.9 ps at SS | release-11b, 551ddcd |
| insertion delay, late arrival with the 5% derate | under 350 ps through the controller, each fast domain and mode | link 257.7 and core 285.7 ps (func, capture), link 298.5 and core 320.3 ps (shift) | release-11, 613c2fd |
| clock skew, late arrival | under 80 ps, each fast domain and mode | link 51.5 ps, core 62.6 ps (every mode) | release-11, 613c2fd |
| port skew | sign-off's port budgets | within the budgets; shift 91.5 ps (at most 500) | release-11b, 551ddcd |
| outline | at most 20,104 um2, 1.6 tall to 1 wide, 56% starting utilization | 112.10 x 179.33 um (1.600), 20,103 um2; 56.8% after global placement without the spares, 57.5% with them | release-11b, 551ddcd; release-10, 73d3663 (placement, byte for byte the same) |
| west-edge pin order | as in the integration notes | 300 pins in order, on M4, 0.48 um apart in each group; LEF and pin order view agree | release-11, 613c2fd |
| global routing | no overflow | 0 on every layer (release-11's global routing is release-10's, byte for byte) | release-10, 73d3663 |
| detailed routing | no violation, no antenna | 0 and 0 after the route and after both ECO steps | release-11, 613c2fd |
| DRC, LVS | no violation; layout matches the netlist | DRC: 0 judged violations (the kit's deck on 44 of 216 windows, as sign-off samples them); LVS passes (sign-off traces metal and vias to the cells' pins, since the kit has no LVS deck) | release-11b, 551ddcd |
| SLVT share | at most 35% of cells | 2.2% (1,118 of 51,861) | release-11, 613c2fd |
| cells | about 48,000 placed | 51,861 placed and routed (44,803 synthesized, 1,197 spare cells), LOG_DEPTH 5 | release-11b, 551ddcd |
| static IR drop | under 3% per rail | 1.78% (12.5 mV) at 97.0 mW, fed at the bump pads | release-11b, 551ddcd |
| slew | Liberty's limits | worst 280.7 ps against 320 ps (FF) | release-11b, 551ddcd |
| clock slew | 60 ps at TT | worst 29.8 ps | release-11b, 551ddcd |
| capture masks | every bit that the pulse order changes is masked | 561 bits differ between the three orders over 256 loads, all on the list of 1,937 | release-11, 613c2fd |
| beat rate | one beat per link cycle | 100% | release-11b, 551ddcd |
| verdict latency | within 20 core cycles | 16.06 | release-11b, 551ddcd |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches, by the design's own bench alone too | release-11b, 551ddcd |
| mutants | 26 of 30 over all modules, 14 of 20 in control; at a release 85% and 70% by the design's own bench | 93.3% of all and 90.0% of control by the design's own bench alone, at the release bars | release-11b, 551ddcd |
| spare cells | about 1% to 2% of the cell area, every register within a stated reach of its domain's cluster | 1,197 cells in 63 clusters, 140.5 um2 (1.67%), every register within 19.9 um (reach 20 um) | release-11, 613c2fd |
| scan chains | 16, one domain each, fast chains within 10% | 3 link, 12 core, 1 ring, within 2.9%; every chain shifts on the final database | release-11, 613c2fd |
| controller pulses | two full-width pulses at every trigger phase, no runt | every phase at 1000 ps and 941 ps passes on the RTL and on the controller cells of the final netlist, zero delay and SDF at SS and FF | release-11, 613c2fd |
| hand-off views | every item, with a manifest | 15 of 15 items, views check passing | release-11, 613c2fd |

## Closed and open

Closed, each shown by release-11 and release-11b unless another run is named:

* The locked limits hold the outline goal; the goal is met (20,103 um2), and the lock is compared in
  release-11b, whose clone lies beside the project's folder.
* `signoff run signoff/rbc.toml --release` passes on release 1.1 (run release-11b) and on release 1.0.1
  (run release-8).
* Release-10's hold miss in shift at FF (-1.2 ps at beat_request_length[1], where the flow had read
  +1.0 ps): the flow read its constraints before the parasitics, so `at_mean_arrival` picked a register
  clocked 5.8 ps later at FF than sign-off's reference, and every shift port path read that much better in
  the flow (run refpin-1). The second ECO step now repairs hold with the fast corner alone and the
  parasitics read first, and the final timing report runs each mode at each corner alone; in release-11
  the step read -10.7 ps before its repair, inserted 60 hold buffers and left +2.0 ps, and sign-off read
  +2.7 ps (the pending row is gone). The design's own bench
  has a capture-mode case (`test=reset_all,seed=3`, run bench-6) that catches the test-mode mutants 11, 13
  and 15.
* Spare cells for metal-only fixes (specification, section Spare cells): 63 clusters of 19 cells, one clock
  domain each, every register within 19.9 um of a cluster of its domain on the final layout (reach 20 um),
  1,197 cells and 140.5 um2, 1.67% of the standard cell area. By domain and region: link 19 (west strip 10,
  south band 9), core 42 (east region 26, south band 10, bank interface channel 6), ring 2 (south band).
  The utilization after global placement is 56.8% without them, as in release 1.0, and 57.5% with them; the
  final layout's is 61.4% (60.6% in release 1.0). `make views` writes their list (`rbc_spares.txt`).
* The ECO route's stop: the route stage stores some straight wires split at a boundary of the router's
  tiles, the second segment beginning with extension 0 on a pin of its own net. Read back by an ECO route,
  the tile beyond the split takes that end as a connection to the pin, finds none of the pin's access points
  inside itself and stops with DRT-1231 (at `_03205_`, which drives u_done_queue.memory[52][5]/SI, in every
  run from release-4 to release-8). `flow/heal_splits.py` merges such splits before every ECO route (14 nets
  in release-11's first step, no metal changed), and each ECO step destroys the wires of the nets whose pins
  changed or moved and of no other. In release-11 both steps routed at their first try with no fallback:
  the first destroyed 92 nets' wires (47 of them new nets) and left 142 nets with other wiring, the second
  120 (60 new) and 136 (`reports/5_2_eco_rewired.txt`, `reports/5_3_eco_rewired.txt`). Release 1.0 routed
  13,395 nets again in its first step.
* `make views` builds all 15 hand-off items with a manifest, the spare list and the final GDS's per-layer
  digest (`scripts/gds_layers.py`) included. The digest of release 1.1 is committed as
  `eco/rbc-1.1_gds_layers.txt` (generated by `scripts/gds_layers.py` from release-11's final GDS, and equal
  to the views step's `rbc_gds_layers.txt`), the base that a metal fix is held to.
* Gate-level simulation drives `test_mode` from the bench, and equivalence and the RTL comparison pass with
  it free, so `[[inserted]]` holds `scan_en` alone (run gate-1).
* The west-edge order is fixed in the floorplan script, held by the floorplan check, written as a hand-off
  view from the final database and compared with the LEF by the views step.
* The capture masks are traced from the final netlist and checked by a capture simulation in three pulse
  orders. No pattern generation is run in the project, so no pattern set has applied them.
* Insertion and skew are judged at the late arrival with the derate, in every fast domain and mode.

Open:

* Mutants 3 (REISSUE bit 22, which needs 2^22 requests) and 18 (a failure-log clock gate's clock inverted,
  seen only in shift) are caught only by the extra benches, so they count as survivors at a release (28 of
  30 by the design's bench, 93.3%). Mutant 100 survives every bench, and mutant 93 survives in sign-off's run
  (the project's own proof shows it equivalent at the checker's ports, which sign-off does not count); 18 of
  20 control mutants are caught (`signoff/pending`, mutant_survivors).
* The register files have a typical view only, so the SS and FF figures through them, the power and IR
  drop through them, and the Liberty views at SS and FF, are estimates.
* DRC runs the deck on 44 of the die's 216 windows, as sign-off samples them, and the register files are
  black boxes in DRC and LVS.
* The stages differ between machines from the clock tree on (section Use); the cause is not known.
* The ECO steps still leave nets that they did not change with other wiring: in release-11, 97 and 76
  nets beyond the destroyed ones that existed before the step. 41 and 38 of them are clock nets with the
  tree's non-default rule, whose wires a new router session reads as too close to their own pins and rails
  under the rule and rips up (run eco-5); the merged splits count among the first step's though their metal
  is the same; the rest are neighbours that the router moved while it mended the changed nets. The metal
  fix takes the rule off for its route and gives such nets their wire data back (below); the flow's ECO
  steps do not yet.
* Release 1.1's stages were built at 613c2fd and signed off at 551ddcd, which differs in `signoff/pending`
  and in files that no stage reads; a clean `make signoff` of a commit with the row already removed has not
  been run. The comment in `flow/rbc_lib.tcl` at `open_corner` that 613c2fd carries credits the 5.8 ps to
  loading both corners; run refpin-1 shows that reading the constraints first was the cause, and commit
  1ea99f1 corrects the comment. That changes the flow library's content, so a build made before it redoes
  every stage (only a comment differs; that rebuild has not been run).

## Release 1.1.1

Release 1.1.1 is a metal-only fix of release 1.1 (specification, section Metal fixes; integration notes,
section Release 1.1.1): ID bits 15:8 read 0x02, and LOG_STATUS bit 4 reads 1 while the failure log holds
LOG_DEPTH entries. It is in progress: its route now closes and its sign-off has run once, as a trial on
release-9's layout (run eco-5), but it has not yet been made on release 1.1's final layout.

* The RTL, reference model, testbench and interface specification change as `eco/rbc-1.1.1.patch`, which
  `make eco-src` applies to a copy in `build/eco/src`. The patched bench passes on the patched RTL (design
  14 of 14, bench 18 of 18, and in CI, run ci-9) and fails on release 1.1's RTL in all 12 runs, and on an
  RTL that sets bit 4 at LOG_DEPTH - 1 in 8 of them.
* `eco/metal_fix.tcl` finds its places by query and names each of its 22 edits: the ID revision needs two
  pins moved between existing nets, and LOG_STATUS bit 4 six gates and the tie-high cell of the nearest
  core spare cluster (`spare_core_35`). On the spare trial's routed database the edited netlist, before
  routing, passed sign-off's equivalence check against the patched RTL synthesized afresh and its frozen
  check.
* `make eco-base` compares the rebuilt release 1.1 GDS with the committed digest layer by layer, and
  `signoff/rbc_eco.toml` holds the fix to the same locked limits with a frozen table (ports, pins, pin
  order, outline, clock tree, placement, base layers) and goals of no cell added, removed, moved or resized
  and at most 17 rerouted nets. The committed digest is now release-11's, the layout that release 1.1 is;
  the trial below ran against release-10's digest, which described release-9's layout.
* The route: all 76 violations that stalled run eco-4 lie on the 42 clock nets with the tree's
  non-default rule, none on a touched net. `eco/metal_fix.tcl` takes the rule off for the route and puts it
  back after, and `eco/restore_wires.py` gives every untouched net whose metal the router left as it was
  the start's wire data again. On release-9's layout the route then closed in two passes (65, then 0
  violations, 14 min), and the wire diff counts only the 17 touched nets (6 added, 11 rewired).
* The trial's sign-off (`signoff run signoff/rbc_eco.toml` on release-9's layout, run eco-5) passed 28
  checks: frozen, goals (0 cells added, removed, moved or resized, 17 nets rerouted), equivalence with the
  patched RTL synthesized afresh, the patched bench on the fix's netlist, gate simulation, DRC, LVS, IR and
  the rest. It failed slack, with release-9's own hold miss in shift at FF (-1.4 ps, the item that release
  1.1 fixes), and record, since `runs/signoff.csv` has no row for the fix yet. Only metal and via layers
  differ from the start (M1 to M7, V1 to V6).
* Open: the fix has not been made on release 1.1's final layout, so it has no sign-off there, no row in
  `runs/signoff.csv` (its first run there needs `--record`) and no hand-off views of its own; the next step
  is `make eco-views` and `signoff run signoff/rbc_eco.toml --record` on release-11's build.
* A weakness of the route's method: the new wires keep the deck's spacing to the clock wires, not the
  clock rule's double spacing (sign-off holds nets with a non-default rule to the LEF's spacing too).
* Weaknesses of the patched bench: `rbc_test_tb` reads LOG_STATUS only with one entry, where bit 4 is 0 in
  both releases; no run fills the log before a ring reset, or fails and pops in the same cycle with the log
  full; only LOG_DEPTH 5 is run; two expectations (LOG_STATUS after the core reset, and after the resets
  of every domain) rely on the run's epoch length and on background traffic without corruption.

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
make cts grt route eco final final-timing                # clock trees, routing, the two ECO steps, fill, GDS, SPEF and timing per mode and corner
make capture                                             # capture mask list from the final netlist and the capture simulation
make views                                               # every hand-off item and its MANIFEST in build/flow/views
make pictures                                            # final layout by unit and congestion at global route
make signoff                                             # the whole flow to GDS, the views, the whole sign-off and the project's own scripts
make eco-src                                             # release 1.1.1's patch applied to a copy of rtl/, tb/ and doc/ in build/eco/src
make eco-base eco-views                                  # the base-layer check of the rebuilt 1.1 GDS, the metal fix, its layout files and mask change list
make signoff-eco                                         # from this build's final layout: the metal fix, its sign-off (signoff/rbc_eco.toml) and the scripts that read its layout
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
another folder, gave release-7's databases from synthesis to `6_final` (run repeat-1), and release-10 gave
release-9's (the GDS files differ only in the date in their header, and their per-layer digests are the
same). A clean `make signoff`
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
