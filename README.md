# Roskilde-RBC

Roskilde-RBC (`rbc`) is the split-completion reassembly checker for one x8 link port of the exerciser ASIC.
It collects the partial completions of up to 64 outstanding reads in eight register-file banks, checks each
completed read against data regenerated from its address and seed, logs failures, and returns every tag to
the request generator with a verdict. It is an ASAP7 block with four clocks (`clk_link` at 1.0 GHz, `clk_core`
at 1.0625 GHz, `clk_ring` at 50 MHz and `scan_clk` at 100 MHz), ten register-file macros and about 51,000
placed cells, closed in three modes (func, shift, capture).

![routed design, run route-1](runs/route-1.png)

The design is routed and streamed to GDS (run route-1), and whole sign-off runs have been made of it in all
three modes at SS, TT and FF (runs signoff-1 and signoff-2). The last ends SIGNOFF OPEN with 26 checks passed.
It is **not signed off**: slew at seven pins, clock slew at the controllers' own flops and the open items below
remain.

## Targets and measured results

Figures are at SS (0.63 V, 100 C) with 5% OCV and extracted parasitics unless a row says otherwise. Each
names its run (records in runs/) and the commit whose files it read.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| setup, fast clocks | 0.941 ns and 1.0 ns, 30 ps uncertainty | met in every mode at every corner; worst +17.7 ps (func and capture at SS) | signoff-1, c1462c4 |
| setup, shift | scan_clk 10 ns, 300 ps uncertainty | +314.5 ps | signoff-1, c1462c4 |
| hold | at SS and FF, 8 ps uncertainty | met; worst +0.1 ps (shift at FF), +0.8 ps (func and capture at FF) | signoff-1, c1462c4 |
| insertion delay | under 350 ps through the controller, each fast domain and mode | link 224 ps, core 298 ps (func, capture); link 320 ps, core 329 ps (shift), nominal; core shift 354 ps with the late derate | route-1, 5090676 |
| clock skew | under 80 ps, each fast domain and mode | link 26.7 ps, core 30.6 ps (func, capture); 26.7 ps and 29.3 ps (shift) | route-1, 5090676 |
| SLVT share | at most 35% of cells | 2.1% (1,092 of 51,330) | route-1, 5090676 |
| outline | 1.6 tall to 1 wide, 56% starting utilization | 112.10 x 179.33 um (1.600), 20,103 um2; 56.8% after global placement, 60.9% routed | place-depth5-4, b2e6527; signoff-1 |
| cells | about 48,000 placed | 51,330 routed (45,160 at placement), LOG_DEPTH 5 | signoff-1, c1462c4 |
| routing layers | signals on M1 to M7, M8 and M9 the chip grid | signal wire on M2 to M7 only; supply pins on M9 | signoff-1, c1462c4 |
| static IR drop | under 3% per rail | 1.77% (12.4 mV) at 97.1 mW, fed at the bump pads | signoff-1, c1462c4 |
| slew | Liberty's and the SDC's limits | 7 pins over 320 ps, up to 341 ps: miss | signoff-1, c1462c4 |
| clock slew | sharp clock edges | 110.9 ps at 14 controller flops at TT, against 60 ps: miss | signoff-1, c1462c4 |
| scan chains | 16, one domain each, fast chains within 10% | 3 link, 12 core, 1 ring, within 2.9%; every chain shifts in the routed netlist | route-1, 5090676 |
| beat rate | one beat per link cycle | 100% | bench-3, 836156b |
| verdict latency | within 20 core cycles | 16.06 | bench-3, 836156b |
| controller pulses | two full-width pulses at every trigger phase, no runt | 100 phases at 1000 ps and 95 at 941 ps pass (`scripts/occ_pulse.sh`) | own-1, 2c9a6af |
| coverage | 90% of lines and branches | 99.4% lines, 98.1% branches | signoff-1, c1462c4 |
| mutants | killed by the bench | 83.3% all, 90.0% control, 4 survivors listed in the bench record | signoff-1, c1462c4 |

DRC, LVS, equivalence with the synthesized netlist and with the RTL, gate-level simulation, crossings,
structure, routing, parasitics, corners, power, IR drop, constraints and exceptions pass in signoff-2 (commit
e3f3f9d). The block is one flat level, so flat timing
across a hierarchy does not apply to it.

## RTL freeze

The RTL is frozen at b2e6527, its last change (the ring answer's error flag, found by the crossings check).
Later RTL changes need a reason from a report, a review or a failing test. The outline at freeze is
112.10 x 179.33 um (20,103 um2) at a starting utilization of 56.8%.

## Open items

What is not met stands in `signoff/pending`, each row with its figure and reason; the testbench's items are
kept there too, since sign-off reads a single list. The next work is a slew repair ECO on the routed database,
a stronger clock for the controllers' own flops, and `make signoff` from a clean checkout, which has not been
run: the stages of route-1 were run one by one, as its record says.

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
make cts grt route eco final final-timing                # clock trees, routing, the slew ECO, fill, GDS, SPEF and per-mode timing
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
