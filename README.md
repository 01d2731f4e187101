# Roskilde-RBC

Roskilde-RBC (`rbc`) is the split-completion reassembly checker for one x8 link port of the exerciser ASIC.
It collects the partial completions of up to 64 outstanding reads in eight register-file banks, checks each
completed read against data regenerated from its address and seed, logs failures, and returns every tag to
the request generator with a verdict. It is an ASAP7 block with four clocks (`clk_link` at 1.0 GHz, `clk_core`
at 1.0625 GHz, `clk_ring` at 50 MHz and `scan_clk` at 100 MHz), ten register-file macros and about 51,500
placed cells, closed in three modes (func, shift, capture).

![routed design, run release-3](runs/release-3.png)

`make signoff` passes at f174c9a (run release-3): the whole sign-off command ends **SIGNOFF PASS** with 28
checks passed in all three modes at SS, TT and FF, and the project's own scripts pass. Its stages up to the
first ECO step were those of release-2, a `make signoff` from a clean checkout of e486354 (2 h 17 min),
whose inputs f174c9a leaves unchanged, so make kept them. What stays open is listed under Open items.

## Targets and measured results

Figures are at SS (0.63 V, 100 C) with 5% OCV and extracted parasitics unless a row says otherwise. Each
names its run (records in runs/) and the commit whose files it read.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| setup, fast clocks | 0.941 ns and 1.0 ns, 30 ps uncertainty | met in every mode at every corner; worst +16.1 ps (func and capture at SS) | release-3, f174c9a |
| setup, shift | scan_clk 10 ns, 300 ps uncertainty | +204.4 ps | release-3, f174c9a |
| hold | at SS and FF, 8 ps uncertainty | met; worst +2.0 ps (every mode at FF), +2.9 ps at the ring's outputs in shift at FF | release-3, f174c9a |
| insertion delay | under 350 ps through the controller, each fast domain and mode | link 224 ps, core 263 ps (func, capture); link 266 ps, core 296 ps (shift); with the late derate 243, 284, 286 and 318 ps | release-3, f174c9a |
| clock skew | under 80 ps, each fast domain and mode | link 26.5 ps, core 49.9 ps (func, capture); 26.5 ps and 30.0 ps (shift) | release-3, f174c9a |
| SLVT share | at most 35% of cells | 2.1% (1,077 of 51,555) | release-3, f174c9a |
| outline | 1.6 tall to 1 wide, 56% starting utilization | 112.10 x 179.33 um (1.600), 20,103 um2; 56.8% after global placement, 61.0% routed | place-depth5-4, b2e6527; release-3 |
| cells | about 48,000 placed | 51,555 routed (44,813 synthesized), LOG_DEPTH 5 | release-3, f174c9a |
| routing layers | signals on M1 to M7, M8 and M9 the chip grid | signal wire on M2 to M7 only; supply pins on M9 | release-3, f174c9a |
| static IR drop | under 3% per rail | 1.77% (12.4 mV) at 96.9 mW, fed at the bump pads | release-3, f174c9a |
| slew | Liberty's limits | worst 312.0 ps against 320 ps (FF) | release-3, f174c9a |
| clock slew | 60 ps at TT | worst 28.2 ps | release-3, f174c9a |
| scan chains | 16, one domain each, fast chains within 10% | 3 link, 12 core, 1 ring, within 2.9%; every chain shifts in the final netlist | release-3, f174c9a |
| beat rate | one beat per link cycle | 100% | bench-3, 836156b |
| verdict latency | within 20 core cycles | 16.06 | bench-3, 836156b |
| controller pulses | two full-width pulses at every trigger phase, no runt | 100 phases at 1000 ps and 95 at 941 ps pass (`scripts/occ_pulse.sh`) | own-1, 2c9a6af; again in release-3 |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | release-3, f174c9a |
| mutants | killed by the bench | 93.3% all (83.3% by the bench alone), 90.0% control, 4 survivors listed in the bench record | release-3, f174c9a |

DRC, LVS, equivalence with the synthesized netlist and with the RTL, gate-level simulation, crossings,
structure, routing, parasitics, corners, power, IR drop, constraints and exceptions pass in release-3. DRC ran
the deck on 44 of the die's 216 windows, as sign-off samples them, and the register files are black boxes
in DRC and LVS, taken as their LEF pins. The
limits were compared with the locked copy in a separate run of the lock check, which passes. The block is
one flat level, so flat timing across a hierarchy does not apply to it. Insertion is judged nominal, midway
between the early and the late arrival, by `scripts/clock_tree_check.sh`; the late figures above are under
the limit too. The hand-off views are built by `make views` (see the integration notes); the register files
have a typical view only, so the block's timing views at SS and FF are estimates through them.

## RTL freeze

The RTL is frozen at b2e6527, its last change (the ring answer's error flag, found by the crossings check).
Later RTL changes need a reason from a report, a review or a failing test. The outline at freeze is
112.10 x 179.33 um (20,103 um2) at a starting utilization of 56.8%.

## Open items

What is not met stands in `signoff/pending`, each row with its figure and reason; the testbench's items are
kept there too, since sign-off reads a single list. Two rows remain, both for the project's own items: no
pattern generation is run to apply the capture masks of the integration notes, and four mutants survive the
bench. The shift-mode hold at the ports rests on the second ECO step's hold buffers, since the clock trees no
longer match the three domains' shift arrivals (run release-2).

## Tools

The project needs the `signoff` command installed on the machine: it is the project's sign-off, and only
`SIGNOFF PASS` from it means signed off. The flow needs OpenROAD, Yosys (with read_slang), KLayout and its
Python module (GDS and layout picture), Verilator and Icarus Verilog (testbench and own simulations), and
rumur (`make model`, Debian package `rumur`). The ASAP7 platform is read where it lies, under
`$FLOW_HOME/platforms/asap7`.

## Use

```
signoff run signoff/rbc.toml --only lock,design,bench   # the test command
.ci/run                                                  # what CI runs: bench, coverage, mutants, flow to placement, early sign-off
make place reports timing ir                             # the flow to placement, its reports and the IR drop run
make cts grt route eco final final-timing                # clock trees, routing, the two ECO steps, fill, GDS, SPEF and per-mode timing
make views                                               # hand-off views: LEF, Liberty at SS, TT and FF, SDC per mode, netlist, SPEF, GDS
make signoff                                             # the whole flow to GDS, the views, the whole sign-off and the project's own scripts
make ci-flow                                             # flow checks and the floorplan check on the globally placed design
make model                                               # both protocol models (outside CI)
scripts/scan_shift.sh                                    # scan shift simulation through every chain
scripts/occ_pulse.sh                                     # controller simulation over every trigger phase
scripts/four_state.sh                                    # four-state simulation of the control outputs after reset
scripts/clock_tree_check.sh                              # insertion delay and skew per fast domain and mode
scripts/negative_checks.sh                               # each of the flow's own checks fed a fault that it must catch
```

`make` keeps each stage's database in `build/flow` and redoes a stage when the content of its inputs changes.
The stages to placement are pinned to four threads (`NUM_THREADS`) and the back-end stages to eight
(`BACKEND_THREADS`), at which they repeat exactly.

## Documents

The specification, the interface specification, the integration notes, the design review and the protocol
models are in `doc/` (reStructuredText). The run records are in `runs/`.
