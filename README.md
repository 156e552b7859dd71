# Kanab-KGEN

Kanab-KGEN is the Classic McEliece public-key generator of a post-quantum hardware security module,
for the parameter set m = 12, n = 3,488, t = 64. It takes one candidate (a monic Goppa polynomial of
degree 64 over GF(2^12) and a permuted support of 3,488 elements) on a 64-bit AXI4-Stream, builds the
768 x 768 block A of the parity-check matrix beside an identity, reduces it by constant-time
Gauss-Jordan elimination over GF(2) in 18 single-port SRAMs, and streams the public key T = A^-1 B on
a second AXI4-Stream. A singular candidate ends with a retry status. Control, status and the
interrupt are on AXI4-Lite. The block is hardened flat in ASAP7 as one level, `kgen`, at 850 MHz.

![Routed layout: cells, the 21 SRAMs and the keep-out in the north-east corner](doc/images/kgen_layout.png)

The picture is the routed layout of run signoff-3: three lane groups of six matrix tiles, each
pair facing its lane channel, under the north-east keep-out (red), the support and polynomial SRAMs
in the west strip and the staging SRAM in the south-west corner. The congestion map of the same run
is `doc/images/kgen_congestion.png`.

**Status: the frozen design is signed off; the zeroization ECO is not yet.** `make signoff` from a
clean checkout gave SIGNOFF PASS in run signoff-4, with every check of the sign-off command passing
in both modes at SS, TT and FF, the outline goal included, and the project's own checks passing on
the final layout. The RTL is frozen (see the specification, RTL freeze). The zeroization change is
designed and reviewed, its RTL and testbench are patches in `eco/`, and its layout ECO on the frozen
database is scripted; it has not passed sign-off, so release 1.0 is not declared.

## Targets and results

Figures come from the sign-off command in run signoff-4 (a clean build of commit bae7cae) unless the
run column names another source. That layout is byte-identical to the one of run signoff-3. The
level is flat, so there is no hierarchy to time across, and no partition views or flat top-level
timing are made.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock 850 MHz, setup at SS (func) | slack >= 0 | +131.4 ps | sign-off slack |
| Control clock 425 MHz, scan shift 100 MHz | slack >= 0 | pass, all 36 items (func and shift, SS, TT, FF) | sign-off slack |
| Hold at FF, both modes | slack >= 0 | +12.8 ps | sign-off slack |
| Clock-pin slew at TT | 60 ps | 38.2 ps | sign-off clocks |
| Port registers against the mean clock arrival | 58.8 ps (5% of the period) | 23.3 ps | sign-off clocks |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass | sign-off electrical |
| Static IR drop | 3% per rail | VDD 1.77%, VSS 1.71%, at the polynomial SRAM (1.0% elsewhere) | sign-off ir |
| DRC | no class beyond a stock block's | 0 violations in every window judged | sign-off drc and its further draws (see below) |
| Routing, opens and shorts | no marker | 0 | sign-off routing |
| LVS | pass | pass (metal and vias traced, no device extraction in ASAP7) | sign-off lvs |
| Signal layers | M1 to M7 | M2 to M7 | sign-off routing |
| Pivot pass | 3,072/LANES + 12 = 1,036 cycles | 1,036 | bench workload |
| Product batch | 256 cycles | 256 | bench workload |
| Lanes | 2 to 6, dividing six | 3 | synthesis syn2-lanes3 |
| Cells | about 48,000 in the requirements' estimate; about 92,000 planned at three lanes (specification, Size); 144,000 synthesized at most | 91,550 synthesized, 111,971 routed without fill and taps | sign-off size, floorplan check |
| Utilization at the floorplan | 53% | 53.0% | floorplan check |
| Outline | rectangle, width to height 1.2 | 401.112 x 334.26 um | floorplan check |
| Outline, fixed at RTL freeze | at most 134,076 um2 | 134,075.7 um2 | sign-off goals |
| SLVT share | at most 25% of cells | 1 of 111,971 cells | floorplan check on the final layout |
| Keep-out | 36 x 36 um north-east, no cells, no routing below M6 | no cells, no signal or supply shape below M6 | floorplan check on the final layout |
| Scan | 16 balanced chains | 1,471 to 1,472 flops, one lockup latch, shift simulated on the final netlist | scan-shift |
| Power (workload, TT) | none | 202.1 mW, 166.1 mW of it in the SRAMs (an estimate) | sign-off power |
| Gate-level simulation | every bench run from random and all-ones starts | 80 of 80 runs pass, synthesized and final netlists | sign-off gatesim |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | all and control survivors | 96.7% and 90% killed | sign-off mutants |
| Zeroization within 2,100 cycles | ECO | 2,052 cycles (ECO bench) | run eco-bench, see below |

Paths that touch the SRAMs rest on their typical-only timing views, and the SRAMs' power and IR
figures rest on the specification's macro currents, so those figures are estimates. Short excerpts
of the run's report and its worst path in each mode and corner are in `runs/signoff-4/`, and its
recorded figures in `runs/signoff.csv`. The block's static drop is inside the specification's 3%
but over the 1.5% that the specification set aside for it at the polynomial SRAM, which leaves the
top 1.2% there (specification, Power grid).

### Zeroization ECO

The ECO (`eco/`, `make eco-layout`, run eco-zeroize) copies 1,617 gates of changed cones and 42 new
scan flops into the frozen routed layout, sweeps 394 dead gates, repairs and routes the change
incrementally, and keeps the outline, pins and SRAM places (`make abstract-check` passes). Its
checks have so far run as separate `--only` groups of `signoff run signoff/kgen_eco.toml` on that
layout, not as one sign-off run, so the ECO is not signed off:

| Target (the specification's) | Limit | ECO, measured | Source |
|---|---|---|---|
| Setup at SS (func), hold at FF | slack >= 0 | +124.8 ps, +10.4 ps | sign-off slack (group run) |
| Clock-pin slew, port skew | 60 ps, 58.8 ps | 48.3 ps, 21.7 ps | sign-off clocks (group run) |
| Equivalence with the resynthesized RTL, and with the RTL | proved | pass, pass | sign-off equiv, rtl (group run) |
| Frozen outline, pins, pin order, ports | unchanged | pass; 2,197 cells added, 411 removed, 120 resized, 7,293 nets rerouted | sign-off frozen (group run) |
| Routing, LVS, grid | pass | pass, pass, pass | sign-off groups |
| Zeroization bound | 2,100 cycles | 2,052 | bench, run eco-bench |
| Coverage, mutants | 90%; bars | 100% and 100%; 96.7% and 95% | run eco-bench |
| Layout targets, four-state on the routed netlist, scan shift | pass | 51 of 51; pass; 16 chains of 1,474 to 1,475 flops | project checks |
| DRC, gate-level runs, IR on the ECO layout | as frozen | not yet judged in a whole run | |

The drc check samples the die: each run judges 279 of its 1,394 windows of about 10 um, and
`--seed` draws others. The sign-off run's draw and eight further seeds on the frozen layout found no
marker and judged 673 windows together, 48.3% of the die; the other 721 windows are not judged
(`runs/drc-draws.rst`, counted by `scripts/drc_windows.py`). Twelve or more draws are planned
before hand-off.

Known and left as it is:

- About 3,900 of the 6,328 hold buffers of the routed layout are no longer needed at the fast
  corner (5,996 at the slow one), by `make hold-buffers` (`flow/hold_buffers.tcl`). They cost area
  and leakage only; removing them would mean another routing pass on a signed-off layout.
- The static drop at the polynomial SRAM, 1.77%, is inside the specification's 3% but over the 1.5%
  share that it aimed for, as above.
- Three mutants survive the bench, within the sign-off bars; `runs/mutants.rst` gives each one and
  why no short test reaches it.

Runs and their records are in `runs/` (`runs/runs.csv` lists every run with its stage and figures).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `kgen` |
| `tb/` | self-checking top-level testbench (ports only) and the SRAM simulation models |
| `model/` | Python reference model of the key generation |
| `tests/` | model tests, generated test candidates (`tests/cases/`), the four-state and scan-shift harnesses |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `flow.sdc` for the layout flow |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and finishing stages (Tcl and Python) |
| `scripts/` | floorplan and scan checks |
| `signoff/` | sign-off configuration; `kgen.limits.toml` is the specification's and is never edited here |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with versions |

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`),
OpenROAD, Yosys, Verilator, KLayout, Python 3 with pytest, the installed `signoff` command, and the
four tools listed in `tools/README.rst`.

The test command, which CI runs on every landing:

    make ci

It runs the model's tests, `signoff run signoff/kgen.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with the floorplan check, equivalence of the placed netlist with
the RTL, the four-state reset run, the scan shift through all 16 chains, the bad cases that the
floorplan, four-state and scan-shift checks must reject, and `signoff run --early` on the placed
design. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner, redone only when its inputs' content changes |
| `make place` | floorplan, grid, scan, placement, picture |
| `make cts`, `make global-route`, `make detail-route`, `make finish` | clock trees, routing, GDS and pictures |
| `make verify` | equivalence, four-state run, scan shift, and the bad cases of the last two |
| `make fourstate-netlist` | four-state reset run on the routed netlist, with its bad case (`fourstate-netlist-case`) |
| `make views` | hand-off views: LEF abstract with pins and an open keep-out, Liberty by corner, SPEF, netlist, stand-alone SDCs by mode and corner |
| `make abstract-check` | the ECO abstract's pins and SRAM places against the frozen ones, with its bad case (`abstract-check-case`) |
| `make hold-buffers` | the count of hold buffers that the routed layout no longer needs, by corner |
| `make clock-report` | the project's own clock-tree figures on the final layout, one corner a session |
| `make flow-check-final` | the floorplan, keep-out, layer, SLVT and scan targets on the final layout |
| `make signoff` | the full build, the sign-off run, then `verify` (scan shift on the final netlist), `fourstate-netlist`, `flow-check-final`, `clock-report` and `hold-buffers` |

Every stage of the build runs again only when the content of one of its inputs changes: each
output keeps a stamp of its inputs' hashes beside it (`flow/stamps.mk`).

The sign-off command (`signoff`, read `signoff help`) is the project's sign-off: only its SIGNOFF
PASS counts. Items not yet met stand in `signoff/pending`. A whole run takes about 85 minutes with
`make signoff SIGNOFF_CORES=10`, most of it in the gate-level simulation of 80 runs and the sampled DRC.
