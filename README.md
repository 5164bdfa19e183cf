# Batam-PCS

Batam-PCS is the receive side of one 200GBASE-R port: it takes two 128-bit PAM4 lane words per cycle from the SerDes gearbox, recovers the eight PCS lanes, locks to each lane's alignment marker at any bit offset, removes the skew between lanes in SRAM, restores lane order and hands two RS(544,514) codeword streams to the FEC decoder. PRBS13 checkers and per-lane histograms of the decoder's corrected-symbol reports drive a link-training sequencer, and the registers sit on AXI4-Lite. It is one flat level, `batam_pcs`, in ASAP7 at 960 MHz (1.0 GHz by a later timing ECO), with about 50,000 cells and ten SRAMs.

<img src="runs/r05/layout_small.png" alt="routed layout of batam_pcs" width="480">

The design is routed to GDS and the whole sign-off has been run; it is not signed off. `signoff run` gives SIGNOFF OPEN (27 checks passed): every check passes except hold at FF (by 7.8 ps in functional mode and 14.0 ps in scan mode) and port skew (53.2 ps against 52.1 ps), which signoff/pending lists with the project's own skew miss. The table gives the figures of run r05b (RTL and scripts of commit 74e2e88, runs/r05_routed.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 960 MHz (1041.667 ps) | setup +25.1 ps, TNS 0, sign-off's extraction | r05b |
| core clock after the ECO | 1.0 GHz | +4.23 ps at 1000 ps (own extraction); the 1.0 GHz ECO is not started | r05b |
| scan shift | 100 MHz | setup +928.7 ps | r05b |
| hold, SS and FF | 0 ps | -7.8 ps (func, FF, 2 endpoints), -14.0 ps (scan, FF, 5 endpoints); SS met | r05b, open |
| insertion delay | 350 ps, 420 ps through the divider | core 337.1 ps, axi 305.2 ps (latest, SS, OCV) | r05b |
| skew | 80 ps | core 96.7 ps at SS, 84.6 ps at FF; axi 7.5 ps; port registers 53.2 ps against 52.1 | r05b, open |
| port budgets | gearbox 40%, codewords and reports 45%, training 50%, AXI 55% | sdc and constrained pass | r05b |
| SLVT share | at most 25% | 2.13% (the clock cells) | r05b |
| floorplan | 1.3:1, 52% | 1.30:1, 52.0% at floorplan, 59.1% routed | r05b |
| routing layers | M1 to M7 | M2 to M7; 0 router and 0 DRC violations | r05b |
| static IR drop | 2% per rail | 1.10% (6.9 mV) at 71.8 mW | r05b |
| cells | about 50,000 | 49,810 synthesized, 55,477 placed with hold and port buffers | r05b |
| throughput | 100% of lane words at 100% `gb_valid` | 100 | bench, workload |
| release latency | at most 12 cycles | 9 | bench, workload |
| lock time | 2 marker periods with 8 searchers, 4 with 4 | within 4 periods plus about 20 words at 6 searchers (bench); 2 periods plus 19 words at 8 (unit test) | bench, open |
| coverage | 90% of lines and branches | 99.3% and 98.5% | CI |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: slack and clocks pending | r05b |

## What is closed and open

RTL freeze: the RTL of commit 8d78203 (the RTL of runs r04 and r05). A later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification and interface (doc/), the Murphi models, the reference model and case generator, the RTL of every unit at full size, the self-checking bench (twelve runs, 99.3% of lines and 98.5% of branches, 29 of 30 and 20 of 20 mutants), the constraints of both modes, and the flow from synthesis to GDS with scan (16 chains, reordered by clock leaf after the tree), clock tree, hold repair, routing, an ECO stage on the routed database, fill, GDS and the hand-off views. In the whole sign-off run of r05b every check passes but two: gatesim, equivalence, crossings, structure, placement, macros, grid, routing, DRC, LVS, power (95% of pins annotated), IR drop, electrical, sdc, constrained and exceptions among them. Own checks on r05b: scan shift through all 16 chains and the four-state simulation of RTL and netlist pass.

Open, each in signoff/pending with its figure: hold at FF after the ECO (its repair covers functional mode only, from the flow's own extraction), port skew on three training status registers, the core tree's skew of 96.7 ps against 80 (the tree builder balances the clock-gated branches coarsely), and the lock time's search-start term. Not started: the 1.0 GHz ECO rounds. Tool notes: ASAP7 has no antenna rules, and its SRAM views are typical only, so paths that touch them are estimates.

## Tools

The project needs Verilator, Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`) and its ASAP7 platform, KLayout, Python 3, rumur (for `make model`) and the sign-off command `signoff`. Only `signoff run` judges sign-off; only SIGNOFF PASS is signed off.

## Use

test command: `make -j3 test`

| target | what it does |
|---|---|
| `make test` | the bench at four searchers, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement and scan, `signoff run --early` on the placed database, and the floorplan, cell-count and SLVT checks (the CI run) |
| `make bench`, `make bench4` | the bench's twelve runs at the design's searcher count, and at four |
| `make flow-placed` | synthesis, floorplan, grid, taps, global placement and scan, each stage saving its database under build/flow |
| `make flow-routed` | then the clock tree, scan reorder, hold repair, global and detailed routing, the ECO on the routed database and fill |
| `make gds`, `make views` | the GDS, and the hand-off views: abstract LEF, Liberty and SPEF at SS and FF, netlist and SDC |
| `make signoff` | everything from a clean checkout to GDS and views, the whole `signoff run`, and the project's own checks: scan shift, four-state simulation of RTL and netlist, insertion delay and skew, the routed figures (1000 ps slack, utilization, SLVT share) and the cell count; it fails if any of them fails |
| `make scan-shift`, `make four-state`, `make clock-check`, `make routed-report` | each own check alone, with its self-test (`-bad`) |
| `make flow-report`, `make flow-images`, `make flow-images-final` | worst paths of the placed database, and the placed and routed pictures |
| `make model` | the two Murphi models (outside CI) |
| `make cases` | regenerates tests/cases from the reference model |

`build/` holds every generated file. Runs and their records are in runs/.
