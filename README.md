# Kanab-KGEN

Kanab-KGEN is the Classic McEliece public-key generator of a post-quantum hardware security module,
for the parameter set m = 12, n = 3,488, t = 64. It takes one candidate (a monic Goppa polynomial of
degree 64 over GF(2^12) and a permuted support of 3,488 elements) on a 64-bit AXI4-Stream, builds the
768 x 768 block A of the parity-check matrix beside an identity, reduces it by constant-time
Gauss-Jordan elimination over GF(2) in 18 single-port SRAMs, and streams the public key T = A^-1 B on
a second AXI4-Stream. A singular candidate ends with a retry status. After every candidate and at
every core reset, also while the reset is held, a zeroizer writes zero to all 20 SRAMs that held
secrets within 2,100 cycles and reads them back before the next start. Control, status and the
interrupt are on AXI4-Lite. The block is hardened flat in ASAP7 as one level, `kgen`, at 850 MHz.

![Routed layout of version 1.3 with the zeroization ECO: cells, the 21 SRAMs and the keep-out in the north-east corner](doc/images/kgen_eco_layout_1.3.png)

The picture is the routed layout of the ECO version of version 1.3 (run eco-record-1.3): three lane
groups of six matrix tiles, each pair facing its lane channel, under the north-east keep-out (red),
the support and polynomial SRAMs in the west strip with the zeroizer beside them, and the staging SRAM
in the south-west corner. Release 1.2's ECO layout is `doc/images/kgen_eco_layout_1.2.png` (run
eco-record-1.2) and release 1.1's `doc/images/kgen_eco_layout.png` (run eco-1.1); the frozen version,
the same but for the zeroizer's cells, is `doc/images/kgen_layout.png` (run signoff-3), and its
congestion map `doc/images/kgen_congestion.png`.

## Releases

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.0 | 7c4230c | release-1 | frozen design and the zeroization ECO; a held core reset and a stalled bad frame delay the sweep (design review E1 and E5) |
| 1.1 | 2b1b797 | release-1.1 | the ECO's sweep runs while a core reset is held and starts at a bad beat; frozen design unchanged |
| 1.2 | 776bbc2 | release-1.2 | hold repaired once on the routed database: 4,090 and 4,172 fewer hold buffers in the frozen and ECO layouts; RTL, ECO patches, bench, limits, ports and pins of 1.1 |

Releases 1.0 and 1.1 stay buildable from their own commits. Each release is `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of its commit, which builds both versions to GDS and
hand-off views and gives SIGNOFF PASS with `--release` for both sign-off configurations: `kgen`, the
frozen design, and `kgen_eco`, the frozen routed database with the zeroization ECO. The ECO version
is the one to integrate; the frozen one is kept as the ECO's reference.

Release 1.2 is the current release. Run release-1.2,
`make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit 776bbc2 with an empty home, gave
SIGNOFF PASS for `kgen` (29 checks) and `kgen_eco` (30 checks), with the figures recorded by runs
record-1.2 and eco-record-1.2, and the project's checks passed on both layouts
(`runs/release-1.2.rst`). Its layouts are byte-identical (DEF and netlist) to those of the two
record runs. Release 1.2 changes the layout flow alone, for area: hold is repaired once, on the
routed database's extraction, and only at the ends under its margin (`runs/hold-cause.rst`, design
review J1 and J2; `runs/hold-recovery-1.2.rst`); the RTL, the ECO patches, the bench and every limit
are release 1.1's, and the 1.2 ECO abstract passes the abstract check against release 1.1's. What
1.2 gives against 1.1:

| Figure (sign-off, TT power) | Frozen 1.1 | Frozen 1.2 | ECO 1.1 | ECO 1.2 |
|---|---|---|---|---|
| Hold buffers | 6,328 | 2,238 | 6,366 | 2,194 |
| Unneeded at FF, 12 ps margin (`make hold-buffers`) | 3,481 (55.0%) | 60 (2.7%) | 3,575 (56.2%) | 3 (0.1%) |
| Placed cells | 111,971 | 107,880 | 115,153 | 110,962 |
| Cell area | 17,673 um2 | 17,326 um2 | 18,026 um2 | 17,669 um2 |
| Leakage, total power | 2.73 mW, 202.1 mW | 2.73 mW, 202.0 mW | 2.73 mW, 202.7 mW | 2.73 mW, 202.6 mW |
| Setup at SS | +131.4 ps | +131.1 ps | +97.2 ps | +73.2 ps |
| Hold at FF / TT / SS | +12.8 / 22.2 / 33.8 ps | +1.8 / 7.5 / 18.4 ps | +10.1 / 17.1 / 22.7 ps | +1.7 / 8.1 / 19.1 ps |

The 1.1 columns are run release-1.1's (commit 2b1b797; the count at 12 ps run on its folders), the
1.2 columns run release-1.2's (commit 776bbc2), equal to those of runs record-1.2 and eco-record-1.2.
Nearly all of the power is in the SRAMs, so the recovery is in area and cells; setup and hold are
discussed under "Known and left as it is".

### Version 1.3

Version 1.3, at this commit, mends three RTL defects that testing at the ports found in release 1.2
(specification, RTL freeze): `s_axis_tready`, the output stream's valid, data and last, the AXI4-Lite
responses and `irq` could take a transfer in the first cycle of their domain's reset; ELIM_CYCLES and
PRODUCT_CYCLES counted in place while the next phase of their kind ran; and in the ECO a power-up
state could stop the zeroizer's column stream for a whole restart while ZEROIZED was still set. The
frozen RTL and the ECO patch carry the same mends, and the bench has a check for each that fails on
release 1.2's RTL (`runs/bench-reset-counters.rst`, `make eco-powerup`). Both layouts are new runs:
the frozen flow from synthesis, and the zeroization ECO again on its routed database
(`runs/record-1.3.rst`). No ECO script or patch became unneeded.

Runs record-1.3 and eco-record-1.3 (`signoff run ... --record`) gave SIGNOFF PASS for `kgen` (28
checks) and `kgen_eco` (29 checks), and the project's checks passed on both layouts; their
figures are in `runs/signoff.csv` and the targets table below. Version 1.3 has not been through the
release run (`make signoff SIGNOFF_FLAGS=--release` on a clean checkout), so release 1.2 stays the
released version until it has. The version 1.3 ECO layout is the one to integrate; what the top sees change is
in `doc/integration.rst`.

## Targets and results

Both columns come from the sign-off command in runs record-1.3 and eco-record-1.3, made from this
commit's build, unless a row names another source; release 1.2's are in `runs/release-1.2.rst` and
release 1.1's in `runs/release-1.1.rst`. The level is flat, so there is no hierarchy to time across,
and no partition views or flat top-level timing are made.

| Target (the specification's) | Limit | Frozen 1.3 (`kgen`, record-1.3) | ECO 1.3 (`kgen_eco`, eco-record-1.3) |
|---|---|---|---|
| Core clock 850 MHz, setup at SS (func) | slack >= 0 | +133.8 ps | +76.7 ps |
| Control clock 425 MHz, scan shift 100 MHz | slack >= 0 | pass, 36 items (func and shift, SS, TT, FF) | pass, 36 items |
| Hold, both modes | slack >= 0 | +3.5 ps at FF, +17.7 at TT, +22.6 at SS | +3.2 ps at FF, +20.9 at TT, +28.4 at SS |
| Clock-pin slew at TT | 60 ps | 37.5 ps | 37.5 ps |
| Port registers against the mean clock arrival | 58.8 ps (5% of the period) | 13.9 ps | 16.1 ps |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass | pass |
| Static IR drop | 3% per rail | 1.78% (12.4 mV) at the polynomial SRAM | 1.78% (12.5 mV) |
| DRC | no class beyond a stock block's | 0 in the 279 windows drawn | 0 in the 279 windows drawn; 0 in 546 windows over 4 draws (run drc-eco-draws-1.3) |
| Routing, opens and shorts | no marker | 0 | 0 |
| LVS | pass | pass (metal and vias traced, no device extraction in ASAP7) | pass |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| Pivot pass | 3,072/LANES + 12 = 1,036 cycles | 1,036 | 1,036 |
| Product batch | 256 cycles | 256 | 256 |
| Zeroization, abandonment edge to every address zero | 2,100 cycles | none (not in the frozen design) | 2,051 on the workload run, 2,052 at worst over all runs |
| Lanes | 2 to 6, dividing six | 3 | 3 |
| Cells | about 48,000 in the requirements' estimate; about 92,000 planned at three lanes (specification, Size); 144,000 synthesized at most | 91,939 synthesized, 108,897 placed without fill and taps | 94,454 synthesized, 112,335 placed |
| Utilization at the floorplan | 53% | 53.0% (floorplan check) | outline and macros kept |
| Outline, fixed at RTL freeze | at most 134,076 um2 | 401.112 x 334.26 um = 134,075.7 um2 | 134,075.7 um2 |
| SLVT share | at most 25% of cells | 0 cells (layout check) | 10 cells (layout check) |
| Keep-out | 36 x 36 um north-east, no cells, no routing below M6 | kept (layout check) | kept (layout check, abstract check) |
| Scan | 16 balanced chains | 1,475 to 1,476 flops, one lockup latch (scan shift on the final netlist) | 1,488 to 1,489 flops (scan shift on the final netlist) |
| Power (workload over the key, TT) | none | 203.1 mW, 166.1 mW of it in the SRAMs (an estimate) | 203.8 mW, 166.1 mW in the SRAMs |
| Gate-level simulation | every bench run from random and all-ones starts | 80 of 80 runs | 96 of 96 runs |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 99.1% |
| Mutants | 85% of 30 drawn, 70% of 20 in control logic | 96.7% and 90% caught | 100% and 95% caught |

Paths that touch the SRAMs rest on their typical-only timing views, and the SRAMs' power and IR
figures rest on the specification's macro currents, so those figures are estimates. The ECO's
power is counted over the key alone (from `key_start_ns` to `key_end_ns`, which its bench prints),
as the frozen workload run is, since the zeroization cases that its bench runs afterwards have far
less activity. Short excerpts of each configuration's report and its worst path in each mode and
corner are in `runs/release-1.2/`, and the recorded figures in `runs/signoff.csv` (written by runs
record-1.2 and eco-record-1.2; the release compared its figures with them). The static drop is inside
the specification's 3% but over the 1.5% that the specification set aside for the block at the
polynomial SRAM, which leaves the top 1.2% there (specification, Power grid).

### The zeroization ECO

The late change of the requirements, zeroization, is an ECO on the frozen routed database
(specification, Zeroization; `eco/`). Its RTL and testbench are patches that make applies to a copy
of the frozen sources under the build folder, so that the frozen sources still rebuild the frozen
database. `make eco-layout` synthesizes the patched RTL, lets the equivalence checker find the
changed registers and SRAM pins, copies their cones and the new scan flops into the frozen routed
database, sweeps the gates left without loads, places the new cells (the zeroizer's registers
guided to the west channel beside the support and polynomial SRAMs, and no placement bin past 60%),
stitches the new flops into the 16 chains, and repairs and routes the change incrementally. The
outline, pins and SRAM places equal the frozen abstract's (`make abstract-check`).

Release 1.1 runs the sweep while a core reset is held, from the top of the addresses still pending
while the zeroizer sees the reset and from the bottom otherwise, so every address is zero within
2,051 cycles of the first edge that samples `core_rst_n` low, however long the reset lasts, and a
format error ends its candidate at the bad beat while the rest of the frame is dropped. Its ECO
changes 231 points (199 new flops) against release 1.0's 209 (42), adds 2,592 gates, and its
layout, bench and figures before and after are in `runs/eco-1.1.rst` and `runs/eco-bench-1.1.rst`.

For the top owner, the ECO adds three STATUS bits (5 ZEROIZED, 6 ZEROIZE_ERROR, 7
ZEROIZE_CHECKED), refuses START with SLVERR until the sweep of the last candidate has ended, and
keeps every port, pin and the keep-out. `doc/integration.rst` gives both versions' views, what
changes between releases 1.0 and 1.1 at the ports and registers, and what the top sees change in
release 1.2 (ports and pins unchanged; new netlist, parasitics and timing views).

### DRC sampling

The drc check samples the die: each run judges 279 of its 1,394 windows of about 10 um, and `--seed`
draws others. On the release 1.0 frozen layout, the sign-off draw and twelve further seeds found no marker and
judged 754 windows together, 54.1% of the die (`runs/drc-draws.rst`, counted by
`scripts/drc_windows.py`); the draws overlap heavily and favour logic
(`scripts/drc_window_classes.py`). On the release 1.1 ECO layout, the sign-off draw of run eco-record-1.1
and the same twelve seeds found no marker and judged 820 windows, 58.8% of the die
(`runs/drc-eco-draws.rst`). On the release 1.2 ECO layout, the sign-off draw of run eco-record-1.2
and the same twelve seeds, each `signoff run signoff/kgen_eco.toml --only drc --seed N` in a folder
of its own, found no marker and judged 818 windows, 58.7% of the die (`runs/drc-eco-draws-1.2.rst`).
The 1.2 frozen layout is judged by its sign-off draw alone (runs record-1.2 and release-1.2, no
marker in 279 windows).
The 1.3 layouts are new, cells and wires. On the 1.3 ECO layout the sign-off draw of run
eco-record-1.3 and seeds 1 to 3 found no marker and judged 546 windows, 39.2% of the die
(`runs/drc-eco-draws-1.3.rst`); the 1.3 frozen layout is judged by its sign-off draw alone (run
record-1.3, no marker in 279 windows).

### Known and left as it is

- The cell count, about 92,000 to 94,500 synthesized and 109,000 to 112,000 placed, is
  nearly twice the requirements' estimate of 48,000, for the reasons in the specification (Size);
  the size limit holds.
- The version 1.3 frozen layout, a new placement, got a deeper `core_clk` tree than release 1.2's:
  1,270 buffers in 13 levels against 919 in 11, and a latency about 50 ps longer at SS (453.6 ps
  at sign-off against 392.6 ps). It meets every clock check, but clock power rises from 6.6 to
  7.5 mW and the hand-off SDCs carry later arrivals (`doc/integration.rst`). The cause was not
  looked into.
- Hold buffers: 2,622 in the 1.3 frozen layout, 43 of them (1.6%) unneeded at FF and a 12 ps margin
  by the count of `make hold-buffers`, and 3,069 in the ECO layout, none of them unneeded, counted at the ECO's
  16 ps margin (runs record-1.3 and eco-record-1.3). About 85% of the buffers that 1.2's count found needed sat on shift
  paths (`runs/hold-recovery-1.2.rst`), and in release 1.1 4,290 of 6,328 lay on shift hops between
  registers behind different clock gates (`runs/hold-cause.rst`). A scan order kept within each
  clock-gate domain and a closer balance of the gated trees would likely need fewer; neither was
  tried.
- Hold at FF is +3.5 ps (frozen) and +3.2 ps at FF, +20.9 at TT, +28.4 at SS_FF (ECO) at sign-off. The frozen flow's 12 ps margin
  covers its extraction's measured disagreement with sign-off's (at worst 11.8 ps on the 1.2
  layouts); on the 1.3 ECO layout that disagreement reached 13.7 ps, at registers of the second
  product slice whose gated clock sign-off puts later, so the ECO's routed stage repairs to 16 ps and
  fails under 14 ps (`flow/eco_4_routed.tcl`, `runs/record-1.3.rst`). The cause of the disagreement
  was not found. The sign-off command's notes on closing (`signoff help closing`, ASAP7 at 20,000
  cells and more) report hold inside a block 4 to 6 ps worse in flat timing of a top than alone; no
  top exists here to measure it.
- The frozen finishing stage prints hold at FF of 5.2 ps for a layout whose routed stage and
  sign-off read 12.0 and +3.5 ps: it reads the port budgets before it extracts the wires, so its
  mean-arrival reference register is another one. The figure is a report alone and was left as it is.
- The ECO layout's setup at SS is +76.7 ps, against +97.2 ps in release 1.1: its worst path is the
  zeroizer's support-interval decrement between two of the ECO's leaf clock buffers
  (`runs/record-1.3/kgen_eco/worst_paths.txt`).
- The frozen routed stage's control-clock balancing prints the two clocks' mean arrivals apart by
  tens of picoseconds while it reports a gap of a few (as in releases 1.1 and 1.2); the cause was
  not found. On the 1.3 layout the clock report puts the control clock's mean 19 ps after the core
  clock's at SS (the specification asks for 20 ps at most), and the sign-off command's clocks check
  passes.
- The static drop at the polynomial SRAM, 1.78%, is inside the specification's 3% but over the 1.5%
  share that it aimed for, as above.
- Three mutants survive the frozen bench, within the sign-off bars (`runs/mutants.rst`, numbers 27,
  104 and 108 there, drawn as 28, 104 and 109 by run record-1.3). The ECO's draw on the 1.3 RTL
  also takes mutant 104 (the evaluator's
  front end leaving DONE when the power unit refuses, argued there to change no port output), which
  survives; the 1.2 ECO draw did not contain it. No bench case was found for it: in the ECO the
  zeroizer uses the support and polynomial SRAMs only when the evaluator is idle or already reset,
  so the shifted reads meet no zeroizer access (reasoned from the RTL, not proved).
- Four branch arms of the ECO (the restart's handling of random power-up pointers) are not reached
  by the bench (99.1% of branches). The power-up test of `make eco-powerup` covers the one
  stopped-stream state of the column stream, forced by internal names, and ZEROIZED still follows
  the support count alone: with the mend every stream state reaches a column pick within eleven
  cycles, so the column interval ends well before the support count (reasoned from the RTL).
- The bench reads PRODUCT_CYCLES through the second key's first batches only, since its runs end
  there, so the copy at the end of a second key is not seen (the first key's is), and it reads
  ELIM_CYCLES every 256 control cycles, so the exact edge of the copy (E - 1 at a retry) is not
  checked. The product-phase core reset of the retry run now falls at a fixed beat of a 256-bit word
  where it fell up to 40 cycles later at random.
- The ECO bench's `zeroize +seed=1` run fails in the simulator that the project's own checks use
  (a bad beat seen one edge later than the bench expects) with no mutant in the RTL, and passes in
  the sign-off command's simulator; it was not looked into.
- 61% of the 1.3 ECO layout (848 windows, 280 of them wholly over an SRAM, all nine of the
  keep-out's) is not judged by DRC, and of the 1.3 frozen layout all but its sign-off draw's 279
  windows.
- The rtl check proves all but two of the frozen netlist's 76,108 compare points equal to the RTL;
  those two (`u_evaluator.field[1]`, `u_evaluator.support_address[1]`) rest on 20,000 random cycles.
  The ECO netlist is proved equal to the patched RTL in full by the equivalence check (`make
  eco-equiv`), and by the sign-off command's rtl check in all but one point
  (`u_evaluator.support_address[1]`, on 20,000 random cycles).
- The ECO's bench runs take 48 s in all (run eco-record-1.3), over the 40 s at which the sign-off command notes
  that gate-level runs and mutants grow slow (a note, not a miss).
- The hand-off SDCs budget the outputs up to 53 ps more pessimistically than the block's own SDC
  (`doc/integration.rst`), and the hand-off Liberty views are written from a copy of the block's SDC,
  which needs the installed sign-off command at build time.
- A control reset that overlaps a core reset delays a pending address by one cycle (the bound still
  holds), and a power-up of the core alone, with `ctrl_rst_n` high, can end its sweep early and set
  ZEROIZE_ERROR from the power-up contents (interface, Zeroization). In a four-state simulation the
  sweep after a power-up has unknown addresses, so its ZEROIZE_ERROR is unknown there; the four-state
  run checks a core reset's sweep after it instead.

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
| `eco/` | the zeroization ECO: RTL and testbench patches, the make include and the scripts that bring the changed cones into the frozen database |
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
design; then, on the ECO's patched sources, the model tests, `signoff run signoff/kgen_eco.toml
--only lock,design,bench`, the four-state reset run on the RTL and the power-up run from a
deposited zeroizer state (`make eco-powerup`). Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner, redone only when its inputs' content changes |
| `make place` | floorplan, grid, scan, placement, picture |
| `make cts`, `make global-route`, `make detail-route`, `make finish` | clock trees, routing, GDS and pictures |
| `make verify` | equivalence, four-state run, scan shift, and the bad cases of the last two |
| `make fourstate-netlist` | four-state reset run on the routed netlist, with its bad case (`fourstate-netlist-case`) |
| `make views` | hand-off views: LEF abstract with pins and an open keep-out, Liberty by corner, SPEF, netlist, stand-alone SDCs by mode and corner |
| `make abstract-check` | the ECO abstract's pins and SRAM places against the frozen ones, with its bad case (`abstract-check-case`) |
| `make hold-buffers` | the count of hold buffers that the routed layout no longer needs at FF: every counted buffer removed at once and every endpoint timed again, and the bad case, a needed buffer forced onto the list, which must be rejected |
| `make hold-cause` | after a sign-off run: each endpoint's worst hold path at FF with sign-off's wires and with each stage's, and the tables of where the hold buffers came from (`scripts/hold_stages.py`) |
| `make clock-report` | the project's own clock-tree figures on the final layout, one corner a session |
| `make flow-check-final` | the floorplan, keep-out, layer, SLVT and scan targets on the final layout |
| `make eco-source`, `make eco-synth`, `make eco-layout` | the ECO's patched sources, their synthesis, and the ECO on the frozen routed database to GDS, pictures and views |
| `make eco-equiv`, `make eco-scan-shift` | equivalence of the ECO netlist with the patched RTL, and the scan shift on it |
| `make eco-powerup` | the ECO bench's power-up test, with the zeroizer forced at time zero into a sweep on word 11 with its word flag low and every other flop and memory random: every address written, ZEROIZED on R + 2,051, ZEROIZE_CHECKED on R + 4,101, ZEROIZE_ERROR 0 |
| `make eco-clock-report`, `make eco-hold-buffers`, `make eco-hold-cause` | the clock report, the hold-buffer count and the hold tables on the ECO's layout |
| `make eco-signoff` | `signoff run signoff/kgen_eco.toml` on the ECO layout (`ECO_SIGNOFF_FLAGS` passes flags) |
| `make signoff` | both versions: the frozen build and its sign-off run, then `verify` (scan shift on the final netlist), `fourstate-netlist`, `flow-check-final`, `clock-report` and `hold-buffers`; then the ECO, its sign-off run, `eco-equiv`, `eco-scan-shift`, `eco-clock-report` and `eco-hold-buffers`, `abstract-check`, the four-state run on its routed netlist, `eco-powerup` and the layout targets on its DEF |

Every stage of the build runs again only when the content of one of its inputs changes: each
output keeps a stamp of its inputs' hashes beside it (`flow/stamps.mk`).

The sign-off command (`signoff`, read `signoff help`) is the project's sign-off: only its SIGNOFF
PASS counts. Items not yet met stand in `signoff/pending`, which is empty. `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=10` from a clean checkout takes three to three and a half hours
(runs release-1, release-1.1 and release-1.2), most of it in the two sign-off runs' gate-level simulations and sampled DRC. A release
compares its figures with `runs/signoff.csv`: after a change that moves them, record them first in a
run of their own (`SIGNOFF_FLAGS=--record`, or `ECO_SIGNOFF_FLAGS=--record` with `make
eco-signoff`), commit the file, then release.
