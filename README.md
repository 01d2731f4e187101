# Roskilde-RBC

Roskilde-RBC (`rbc`) is the split-completion reassembly checker for one x8 link port of the exerciser ASIC.
It collects the partial completions of up to 64 outstanding reads in eight register-file banks, checks each
completed read against data regenerated from its address and seed, logs failures, and returns every tag to
the request generator with a verdict. It is an ASAP7 block with four clocks (`clk_link` at 1.0 GHz, `clk_core`
at 1.0625 GHz, `clk_ring` at 50 MHz and `scan_clk` at 100 MHz), ten register-file macros and about 52,800
placed cells, closed in three modes (func, shift, capture).

![final layout by unit, spare cells in yellow, run release-14](runs/release-14.png)

**Release 1.4 (commit f298424, stages built at 1b77e78, runs release-14, release-14b and release-14c) is the
signed-off release.** Its RTL holds credits back only after a beat takes the slot offered to a timeout event,
until an event enters, so that beats and timeout events share the completion port however many tags time
out and the port recovers by itself after an outage (specification, section Credits). `make signoff` from
a clean checkout beside the project's folder, with `build/` empty, built every stage and ended `make
signoff: PASS` with **SIGNOFF PASS** at rbc (29 checks passed, the lock compared, the die_area_um2 goal met)
at 1b77e78; at d9a9195, which adds bench cases, the credit-hold model and the documents, `make signoff` on
the same build redid no stage and passed again with every project script passing (run release-14).
`signoff run signoff/rbc.toml --release` on that build passed at d9a9195 with a new surviving mutant
(run release-14b); f298424 adds the bench case that catches it, and `--release` there passed the release
bars with 93.3% and 90.0% (run release-14c). The commits after d9a9195 change the testbench, documents and
records only, so the project's own scripts were not run again, and the commits after f298424 change only
this README and the run records. CI passed on a fresh clone of f298424 with an empty HOME (run ci-16). The picture shows the final layout (stage `6_final`, no fill) with the cells
coloured by unit and the spares in yellow; the congestion map at global routing is
`runs/release-14-congestion.png`.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | dc1e744 | release-7 | first signed-off layout: the ECO routes in sessions of their own, with every scan input's net routed again after a DRT-1231 stop |
| 1.0.1 | 0aa56cc | release-8 | the testbench's `test=reset_all,seed=3` run ends with a capture-mode case, so that the design's own bench meets the release bars, and `[[inserted]]` holds `scan_en` alone; RTL, constraints, flow and layout as in 1.0 |
| 1.1 | 551ddcd (stages built at 613c2fd) | release-11, release-11b | spare cells (63 clusters, 1,197 cells, 1.67% of the cell area), the ECO route's stop mended so that each step routes only the nets that it changed, the second ECO step timed one corner at a time as sign-off is, the spare list and a per-layer GDS digest as hand-off items; RTL and outline as in 1.0 |
| 1.2 | 02654cd (stages built at b7a2fcf) | release-12, release-12b | a new placement: the bank interface channel held under 60% by a partial blockage in global placement (66.3% before, run fp-1), with 59 spare clusters placed anew; the SDC views written per mode and corner after the final SPEF, the Liberty views with the SPEF read first; RTL, floorplan and outline as in 1.1 |
| 1.3 | d1d2c84 (stages built at 0952b33) | release-13, release-13b | timeout events in round robin (`rbc_merge`), so that every timed-out tag is returned within a bound, with `test=timeout` ending on the case of every tag timing out (run bench-7); a new layout in the frozen outline, with a second hold repair after the global-route stage's incremental route; constraints as in 1.2 |
| 1.4 | f298424 (stages built at 1b77e78) | release-14, release-14b, release-14c | credits held only from a beat in an offered timeout slot until an event enters (`rbc_merge`, `rbc_credit`), with seven new or widened `test=timeout` cases and the credit-hold model (run bench-8); a new layout in the frozen outline; floorplan, constraints and flow as in 1.3 |

Release 1.1.1, a metal-only fix of release 1.1's layout, was not released, and it does not apply to the
new layouts of releases 1.2, 1.3 and 1.4. Its patch and scripts stay in `eco/`, outside make and CI (section
Release 1.1.1). Release 1.4 is a new layout, so it needs no ECO script of its own, and no change was made
on release 1.3's database.

## Targets and measured results

Every figure below is from release 1.4's build, run release-14 (stages built at 1b77e78, views, sign-off
and own scripts at d9a9195; record `runs/release-14.rst`), unless the row names another run. Figures are at
SS (0.63 V, 100 C) with 5% OCV and extracted parasitics unless a row says otherwise.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| setup, fast clocks | 0.941 ns and 1.0 ns, 30 ps uncertainty | +18.9 ps (func and capture, SS, u_req_in.issued[62] to issued[61] on clk_core); +105.3 ps on clk_link (u_merge.age[1][57] to timeout_tag[1]); +339.3 ps at FF | release-14, d9a9195 |
| setup, shift | scan_clk 10 ns, 300 ps uncertainty | +219.4 ps (SS) | release-14, d9a9195 |
| hold | at SS and FF, 8 ps uncertainty | +1.8 ps at FF in every mode (u_fail_log.g_entry[4].entry_data_low[66] to the scan input of u_fail_log.g_entry[1].entry_data_low[386]); +9.0 ps at TT, +20.8 ps at SS | release-14, d9a9195 |
| insertion delay, late arrival with the 5% derate | under 350 ps through the controller, each fast domain and mode | link 243.6 and core 274.2 ps (func, capture), link 292.5 and core 306.9 ps (shift) | release-14, d9a9195 |
| clock skew, late arrival | under 80 ps, each fast domain and mode | link 32.0 ps, core 44.7 ps (every mode) | release-14, d9a9195 |
| port skew | sign-off's port budgets | within the budgets; shift 97.8 ps (at most 500) | release-14, d9a9195 |
| outline | at most 20,104 um2, 1.6 tall to 1 wide, 56% starting utilization | 112.10 x 179.33 um (1.600), 20,103 um2, frozen since release 1.0; 57.2% after global placement without the spares, 57.9% with them | release-14, d9a9195 |
| region fill | at most 60% after global placement (specification, section Outline and regions) | west 47.7%, channel 51.5%, east 55.9%, south 48.4% after global placement; on the final layout before fill 54.3%, 58.2%, 62.1% and 52.5% | release-14, d9a9195; fp-1 |
| west-edge pin order | as in the integration notes | 300 pins in order, on M4, 0.48 um apart in each group; LEF and pin order view agree | release-14, d9a9195 |
| global routing | no overflow | 0 on every layer | release-14, d9a9195 |
| detailed routing | no violation, no antenna | 0 and 0 after the route and after both ECO steps | release-14, d9a9195 |
| DRC, LVS | no violation; layout matches the netlist | DRC: 0 judged violations (the kit's deck on 44 of 216 windows, as sign-off samples them); LVS passes (sign-off traces metal and vias to the cells' pins, since the kit has no LVS deck) | release-14, d9a9195 |
| SLVT share | at most 35% of cells | 2.2% (1,152 of 52,799) | release-14, d9a9195 |
| cells | about 48,000 placed | 52,799 placed and routed (45,693 synthesized, 1,102 spare cells), LOG_DEPTH 5 | release-14, d9a9195 |
| static IR drop | under 3% per rail | 1.77% (12.4 mV) at 97.5 mW, fed at the bump pads | release-14, d9a9195 |
| slew | Liberty's limits | worst 271 ps against 320 ps (SS) | release-14, d9a9195 |
| clock slew | 60 ps at TT | worst 28.0 ps | release-14, d9a9195 |
| capture masks | every bit that the pulse order changes is masked | 605 bits differ between the three orders over 256 loads, all on the list of 1,937 | release-14, d9a9195 |
| beat rate | one beat per link cycle | 100% | release-14, d9a9195 |
| verdict latency | within 20 core cycles | 16.06 | release-14, d9a9195 |
| timeout return | every timed-out tag returned within a bound, at every epoch length from 16 and any number of tags timing out | at most six epochs plus 1,260 link cycles after acceptance, derived in the specification's sections Timeouts and quarantine and Credits; with all 64 tags timing out again and again at an epoch of 48 and no beat, 26 or 27 returns per tag in 10 us, the latest 469 link cycles after its request (bound 712); with tags 0 to 39 timing out at an epoch of 32 and tags 40 to 63 answered, the latest 470 (bound 1,452) | bench-8, d45902a |
| credit hold | a link layer that keeps the integration notes' rules delivers each beat in time and its request is checked, at every epoch length from 16 and any number of tags timing out, and the port recovers after an outage by itself | credits held at most 34 link cycles at a time, and a credit again at most five cycles after the link layer's last beat (specification, section Credits; the credit-hold model measured 34 and 5); tags 0 to 39 timing out at an epoch of 32: every request of tags 40 to 63 checked (6,002 in 10 us); after a 2 us outage at an epoch of 16: 5,786 checked in the next 10 us (at least 2,256 required) | bench-8, d45902a |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches (222 of 223; the one left is `rbc_merge`'s hold of the epoch length at 16, which the ring's own hold makes unreachable), by the design's own bench alone too | release-14c, f298424 |
| mutants | 26 of 30 over all modules, 14 of 20 in control; at a release 85% and 70% by the design's own bench | 93.3% of all (28 of 30) and 90.0% of control (18 of 20) by the design's own bench alone, at the release bars; 90.0% of all at d9a9195, before the case that catches mutant 26 | release-14c, f298424; release-14b, d9a9195 |
| spare cells | about 1% to 2% of the cell area, every register within a stated reach of its domain's cluster | 1,102 cells in 58 clusters, 129.4 um2 (1.52%), every register within 19.9 um at placement (reach 20 um) and 20.5 um on the final layout (the views check allows 23 um) | release-14, d9a9195 |
| scan chains | 16, one domain each, fast chains within 10% | 3 link, 12 core, 1 ring, within 0.5%; every chain shifts on the final database | release-14, d9a9195 |
| controller pulses | two full-width pulses at every trigger phase, no runt | every phase at 1000 ps and 941 ps passes on the RTL and on the controller cells of the final netlist, zero delay and SDF at SS and FF | release-14, d9a9195 |
| hand-off views | every item, with a manifest; SDC reference registers as sign-off's | 21 of 21 items, views check passing; each of the nine SDC files names the same reference pins as sign-off's effective SDC of its mode and corner (compared by pin set, file by file) | release-14, d9a9195 |

## Closed and open

Closed, each shown by release-14, release-14b and release-14c unless another run is named:

* Credits and timeouts: credits are held back only from the second cycle after a beat takes the slot
  offered to a timeout event until an event enters L1, at most 34 link cycles at a time, so beats and
  timeout events share the slots however many tags time out; the timeout events are searched in round
  robin, so an event waits for at most one event of each other tag and enters L1 at most 610 link cycles
  after its tick, and a timed-out tag is returned at most six epochs plus 1,260 link cycles after its
  acceptance (specification, sections Timeouts and quarantine and Credits; interface specification,
  section Credits and section Key and timeout). `test=timeout` has the cases of every tag timing out (no
  beat), of tags 0 to 39 timing out while every request of tags 40 to 63 must be checked, of a 2 us outage
  at an epoch of 16, of a final beat in its own tag's offered slot, of the done queue at the credit
  reserve, and of idle tags beside timeouts (which catches sign-off's mutant 26 of release-14b); the former
  credit rule fails two of them, and each of four mutants of the new hold fails one (run bench-8). The credit-hold model checks the bounds cycle by cycle, and the pipeline model returns
  credits whenever the done queue has room, which covers every hold (`make model`, run bench-8).
* The documents give the requests around a `clk_link` stop (23 link cycles after the restart, counted while
  the clock runs) and the interface's timeout tick while `clk_core` is stopped.
* The outline is frozen: the floorplan keeps release 1.0's core width, so the cells added since raise the
  utilization (57.2% after global placement) and not the die, and the die_area_um2 goal is met (20,103
  um2). The lock is compared in release-14, whose clone lies beside the project's folder.
* `signoff run signoff/rbc.toml --release` passes on release 1.4 (runs release-14b and release-14c), release 1.3 (run
  release-13b), release 1.2 (run release-12b), release 1.1 (run release-11b) and release 1.0.1 (run release-8).
* The hand-off SDC files take their port reference registers as sign-off does: the views step writes each
  mode at each corner (SS, TT, FF) in a session of its own, with that corner's libraries and the final SPEF
  read before the constraints, and the Liberty views read the SPEF first too. In release-14 each of the nine
  files names the same reference pins as sign-off's effective SDC; in release-12 the old order (SS alone,
  no SPEF) named other registers, clocked 1.9 to 6.3 ps apart where measured. The views check fails a file
  with no reference pin, or with a clock that has port delays with and without one (two cases of
  `scripts/negative_checks.sh`), and `MANIFEST` lists every reference pin.
* Region fill: the floorplan check fails a region above 60% or below 40% after global placement, as the
  specification holds it. Release 1.1's flow fails it (bank interface channel 66.3%, run fp-1), so global
  placement sets a partial blockage of 85% over the channel and removes it after. Release 1.4 measures
  51.5% there, and a negative case that moves east region cells into the channel fails the check
  (release-12).
* Spare cells for metal-only fixes (specification, section Spare cells): 58 clusters of 19 cells, one clock
  domain each, every register within 19.9 um of a cluster of its domain at placement (reach 20 um) and
  20.5 um on the final layout (the views step allows 23 um), 1,102 cells and 129.4 um2, 1.52% of the
  standard cell area, 7 of the clusters in the channel.
  `make views` writes their list (`rbc_spares.txt`).
* The ECO routes: `flow/heal_splits.py` merges the straight wires that the route stage stores split at a
  router tile boundary (DRT-1231 in every run from release-4 to release-8) before every ECO route, and each
  ECO step destroys the wires of the nets whose pins changed or moved and of no other. In release-14 both
  steps routed at their first try: the first destroyed 341 nets' wires (170 of them new nets), the second
  220 (110 new).
* The global-route stage repairs hold once more when its incremental route leaves a miss (release-13's first
  try stopped at its gate, -7.1 ps on a port path after the first repair).
* `make views` builds all 21 hand-off items with a manifest, the spare list and the final GDS's per-layer
  digest (`scripts/gds_layers.py`) included.
* Gate-level simulation drives `test_mode` from the bench, and equivalence and the RTL comparison pass with
  it free, so `[[inserted]]` holds `scan_en` alone (run gate-1).
* The west-edge order is fixed in the floorplan script, held by the floorplan check, written as a hand-off
  view from the final database and compared with the LEF by the views step.
* The capture masks are traced from the final netlist and checked by a capture simulation in three pulse
  orders. No pattern generation is run in the project, so no pattern set has applied them.
* Insertion and skew are judged at the late arrival with the derate, in every fast domain and mode.

Open:

* Mutants 3 (REISSUE bit 22, which needs 2^22 requests) and 18 (a failure-log clock gate's clock inverted,
  seen only in shift) are caught only by the extra benches, so they count as survivors at a release.
  Mutant 100 survives every bench, and mutant 93 survives in sign-off's run (the project's own proof shows
  it equivalent at the checker's ports, which sign-off does not count); 18 of 20 control mutants are caught
  (`signoff/pending`, mutant_survivors).
* The credit-hold bounds (34 link cycles of hold, 610 of event wait) are derived by hand in the
  specification and checked by the credit-hold model's 240 runs of chosen link-layer strategies; no search
  over every link-layer behaviour has proved them. The bench measures the hold only through its effects
  (every answered request checked, every credit back), not cycle by cycle.
* At an epoch of 16 link cycles, 64 requests of one beat each in flight need more than the port gives: with
  one beat per link cycle and a verdict of about 16 core cycles, a beat comes about 46 link cycles after its
  request, past the two epochs within which the integration notes require it, so no link layer can keep
  that rule at that load, and the bench's outage case answers tags 40 to 63 only (run bench-8).
* The east region ends at 62.1% on the final layout before fill: the 60% limit holds after global
  placement, where the check reads it, and the clock trees, spares and repairs add 4.6 points of
  utilization after that stage.
* The hold margin is 1.8 ps at FF (a scan input inside the failure log, in every mode).
* The global-route stage's second hold repair was undone in part by its own incremental route in
  release-13 (`cpl_data[230]` to `beat_data[230]` ended at -4.2 ps, inside the stage's gate, and the first
  ECO step repaired it); the cause of the move was not traced. In release-14 the first repair held (+3.0 ps)
  and the second pass did not run.
* The register files have a typical view only, so the SS and FF figures through them, the power and IR
  drop through them, and the Liberty views at SS and FF, are estimates.
* DRC runs the deck on 44 of the die's 216 windows, as sign-off samples them, and the register files are
  black boxes in DRC and LVS.
* The stages differ between machines from the clock tree on (section Use); the cause is not known.
* The first ECO step still reads the flow's constraints with both corners loaded and before the
  parasitics, so its port budgets can count from other registers than sign-off's (run refpin-1); the second
  step and the final timing read them as sign-off does.
* The ECO steps still leave nets that they did not change with other wiring: in release-14, 112 and 84
  nets beyond the destroyed ones that existed before the step (release-13: 109 and 73; release-12: 106 and
  91, of which 42 and 41 were clock nets with the tree's non-default rule, whose wires a new router session
  reads as too close to their own pins and rails under the rule and rips up, run eco-5). Their clock-net
  share was not counted in release-13 or release-14. The rest are neighbours that the router moved while it
  mended the changed nets, and the merged nets of the first step.

## Release 1.1.1

Release 1.1.1 is a metal-only fix of release 1.1's layout (specification, section Metal fixes): ID bits
15:8 read 0x02, and LOG_STATUS bit 4 reads 1 while the failure log holds LOG_DEPTH entries. It was not
released. The layouts of releases 1.2 and 1.3 are new, so the fix has no base there. Its files stay in `eco/`
(`rbc-1.1.1.patch`, `metal_fix.tcl`, `restore_wires.py`, `eco_final.tcl`, `eco.mk`, the committed digest
`rbc-1.1_gds_layers.txt`) with `signoff/rbc_eco.toml`; neither make nor CI runs them at the commits after
70a8dc1. They run at **70a8dc1**, whose flow builds release 1.1's layout: there `make eco-src` applies the
patch to a copy of the sources, and `make eco-base eco-views` and `make signoff-eco` start from a build of
that checkout.

* What was run: the patched bench passes on the patched RTL and fails on release 1.1's (run ci-9); the
  metal fix's route closed on release-9's layout with only the 17 touched nets changed, and
  `signoff run signoff/rbc_eco.toml` there passed 28 checks and failed slack (release-9's own hold miss)
  and record (no row yet) (run eco-5).
* Not run: the fix on release 1.1's final layout, so it has no sign-off there, no row in
  `runs/signoff.csv` and no hand-off views of its own.
* Weaknesses: the new wires keep the deck's spacing to the clock wires, not the clock rule's double
  spacing; the patched bench reads LOG_STATUS only with one entry, fills the log before no ring reset, runs
  LOG_DEPTH 5 alone, and two of its expectations rely on the run's epoch length and on background traffic
  without corruption.

## Tools

The project needs the `signoff` command installed on the machine: it is the project's sign-off, and only
`SIGNOFF PASS` from it means signed off. The flow needs OpenROAD, Yosys (with read_slang), KLayout and its
Python module (GDS and pictures), Verilator and Icarus Verilog (testbench and own simulations), sby with
yosys-smtbmc and Z3 (the mutant proof), and rumur and Python 3 (`make model`, Debian package `rumur`). The ASAP7 platform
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
make ci-flow                                             # flow checks and the floorplan check (pin order included) on the globally placed design
make model                                               # the three protocol models (outside CI)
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
same). Release-12 gave release-11's synthesis, floorplan and scan databases byte for byte (the stages
after them changed with the flow). A clean `make signoff` of f70cccd on another machine with 15 cores gave the same databases up to placement, but its clock tree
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
