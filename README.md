# Kanab-KGEN

Kanab-KGEN is the Classic McEliece public-key generator of a post-quantum hardware security module,
for the parameter set m = 12, n = 3,488, t = 64. It takes one candidate (a monic Goppa polynomial of
degree 64 over GF(2^12) and a permuted support of 3,488 elements) on a 64-bit AXI4-Stream, builds the
768 x 768 block A of the parity-check matrix beside an identity, reduces it by constant-time
Gauss-Jordan elimination over GF(2) in 18 single-port SRAMs, and streams the public key T = A^-1 B on
a second AXI4-Stream. A singular candidate ends with a retry status. Control, status and the
interrupt are on AXI4-Lite. The block is hardened flat in ASAP7 as one level, `kgen`, at 850 MHz.

![Placed design, cell density over the 21 SRAMs](doc/images/kgen_placed.png)

The picture is the cell density after detailed placement (run place-1, commit 9abbede): three lane
groups of six matrix tiles under the north-east keep-out, the support and polynomial SRAMs in the
west strip and the staging SRAM in the south-west corner.

**Status: not signed off.** The RTL, the testbench and placement at 850 MHz are in place. Clock
trees, routing, GDS and the full sign-off run are the next work, and the zeroization change is not
built yet.

## Targets and results

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS after placement | 1.176 ns, WNS >= -59 ps in placement | +111.6 ps (ideal clocks) | place-1, 9abbede |
| Pivot pass | 3,072/LANES + 12 = 1,036 cycles | 1,036 | bench workload, 9abbede |
| Product batch | 256 cycles | 256 | bench workload, 9abbede |
| Lanes | 2 to 6, dividing six | 3 | synthesis syn2-lanes3 |
| Cells | about 48,000 planned, 144,000 synthesized at most | 91,571 synthesized, 117,724 placed | syn2-lanes3, place-1 |
| Utilization at the floorplan | 53% | 53.0% | place-1 |
| Width to height | 1.2 | 1.2 (401.112 x 334.26 um) | place-1 |
| SLVT share | at most 25% of cells | 0.0% | place-1 |
| Keep-out | 36 x 36 um north-east, no cells, no routing below M6 | placed clean | floorplan check, place-1 |
| Scan | 16 chains, balanced | 1,471 to 1,472 flops, one lockup latch | scan-shift, place-1 |
| Static IR drop | 3% per rail | 1.46% (placer's analyzer, estimate) | draft placement |
| Setup and hold in func and shift, SS and FF | no negative slack | not run yet | |
| DRC, LVS, antennas, routing | clean | not run yet | |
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

It runs the model's tests, `signoff run signoff/kgen.toml --only lock,design,bench,mutants`, the flow
through global placement with the floorplan check (and the check's bad case), equivalence of the
placed netlist with the RTL, the four-state reset run, the scan shift through all 16 chains, and
`signoff run --early` on the placed design. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner, redone only when its inputs' content changes |
| `make place` | floorplan, grid, scan, placement, picture |
| `make cts`, `make global-route`, `make detail-route`, `make finish` | clock trees, routing, GDS and pictures |
| `make verify` | equivalence, four-state run, scan shift |
| `make signoff` | the full build and the sign-off run |

The sign-off command (`signoff`, read `signoff help`) is the project's sign-off: only its SIGNOFF
PASS counts. Items not yet met stand in `signoff/pending`.
