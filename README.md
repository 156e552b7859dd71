# Kanab-KGEN

Kanab-KGEN is the Classic McEliece public-key generator of a post-quantum hardware security module,
for the parameter set m = 12, n = 3,488, t = 64. It takes one candidate (a monic Goppa polynomial of
degree 64 over GF(2^12) and a permuted support of 3,488 elements) on a 64-bit AXI4-Stream, builds the
768 x 768 block A of the parity-check matrix beside an identity, reduces it by constant-time
Gauss-Jordan elimination over GF(2) in 18 single-port SRAMs, and streams the public key T = A^-1 B on
a second AXI4-Stream. A singular candidate ends with a retry status. Control, status and the
interrupt are on AXI4-Lite. The block is hardened flat in ASAP7 as one level, `kgen`, at 850 MHz.

![Routed layout: cells, the 21 SRAMs and the keep-out in the north-east corner](doc/images/kgen_layout.png)

The picture is the routed layout of run eco-2 (commit 3470509): three lane groups of six matrix
tiles, each pair facing its lane channel, under the north-east keep-out (red), the support and
polynomial SRAMs in the west strip and the staging SRAM in the south-west corner. The congestion
map of the same run is `doc/images/kgen_congestion.png`.

**Status: not signed off.** The design is routed to GDS at 850 MHz and sign-off timing passes in
both modes at SS and FF. A whole sign-off run has not completed: its gate-level simulation needs
hours at this size, so several checks have no verdict yet. The open items, each with its figure,
are in `signoff/pending`. The zeroization change (an ECO) is not built yet, and the RTL is not
frozen.

## Targets and results

Figures come from the sign-off command unless the run column says otherwise. Run eco-2 is the
routed layout of commit 3470509; run gaps is the same netlist on the floorplan of commit fc33829,
which leaves routing gaps between the SRAM bands.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock 850 MHz, setup at SS (func) | slack >= 0 | +108 ps | sign-off slack, eco-2 |
| Control clock 425 MHz, scan shift 100 MHz | slack >= 0 | pass, all 36 items (func and shift, SS, TT, FF) | sign-off slack, eco-2 |
| Hold at FF, both modes | slack >= 0 | +12.6 ps | sign-off slack, eco-2 |
| Clock-pin slew at TT | 60 ps | 38.9 ps | sign-off clocks, eco-2 |
| Port registers against the mean clock arrival | 30 ps | 27 ps | sign-off clocks, eco-2 |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass | sign-off electrical, eco-2 |
| Pivot pass | 3,072/LANES + 12 = 1,036 cycles | 1,036 | bench workload |
| Product batch | 256 cycles | 256 | bench workload |
| Lanes | 2 to 6, dividing six | 3 | synthesis syn2-lanes3 |
| Cells | about 48,000 planned, 144,000 synthesized at most | 91,571 synthesized, 124,410 routed | syn2-lanes3, eco-2 |
| Utilization at the floorplan | 53% | 53.0% | place-1 |
| Outline | rectangle, width to height 1.2 | 401.112 x 334.26 um | place-1, gaps |
| SLVT share | at most 25% of cells | 0.0% | place-1 |
| Keep-out | 36 x 36 um north-east, no cells, no routing below M6 | no cells placed, routing blockages on M1 to M5 | floorplan check, place-1 |
| Signal layers | M1 to M7 | M1 to M7 | sign-off routing, gaps |
| Routing, opens and shorts | no marker | 0 markers, pass | sign-off routing, gaps (eco-2 had 16) |
| LVS | pass | pass | sign-off lvs, gaps |
| Scan | 16 balanced chains | 1,471 to 1,472 flops, one lockup latch, shift simulated | scan-shift, place-1 |
| Static IR drop | 3% per rail | not yet judged by sign-off (placer's analyzer: 1.46%, an estimate) | draft placement |
| DRC | no class beyond a stock block's | not yet judged | |
| Zeroization within 2,100 cycles | ECO | not built | |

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

It runs the model's tests, `signoff run signoff/kgen.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement with the floorplan check (and the check's bad case), equivalence of the
placed netlist with the RTL, the four-state reset run, the scan shift through all 16 chains, and
`signoff run --early` on the placed design. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner, redone only when its inputs' content changes |
| `make place` | floorplan, grid, scan, placement, picture |
| `make cts`, `make global-route`, `make detail-route`, `make finish` | clock trees, routing, GDS and pictures |
| `make verify` | equivalence, four-state run, scan shift |
| `make views` | hand-off views: LEF abstract with pins and keep-out, Liberty by corner, SPEF, netlist, SDCs |
| `make clock-report` | the project's own clock-tree figures on the final layout, one corner a session |
| `make flow-check-final` | the floorplan, keep-out, layer, SLVT and scan targets on the final layout |
| `make signoff` | the full build, the sign-off run, then `verify` (scan shift on the final netlist), `flow-check-final` and `clock-report` |

Every stage of the build runs again only when the content of one of its inputs changes: each
output keeps a stamp of its inputs' hashes beside it (`flow/stamps.mk`).

The sign-off command (`signoff`, read `signoff help`) is the project's sign-off: only its SIGNOFF
PASS counts. Items not yet met stand in `signoff/pending`.
