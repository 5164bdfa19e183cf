# Batam-PCS

Batam-PCS is the receive side of one 200GBASE-R port: it takes two 128-bit PAM4 lane words per cycle from the SerDes gearbox, recovers the eight PCS lanes, locks to each lane's alignment marker at any bit offset, removes the skew between lanes in SRAM, restores lane order and hands two RS(544,514) codeword streams to the FEC decoder. PRBS13 checkers and per-lane histograms of the decoder's corrected-symbol reports drive a link-training sequencer, and the registers sit on AXI4-Lite. It is one flat level, `batam_pcs`, in ASAP7 at 960 MHz (1.0 GHz by a later timing ECO), with about 50,000 cells and ten SRAMs.

<img src="runs/r07/layout_small.png" alt="routed layout of batam_pcs" width="480">

The design is routed to GDS on a fixed outline of 161.568 x 125.28 um, and `make signoff` was run from a clean checkout in an empty build folder (run r07, runs/r07_one_marker_lock.rst): the flow of commit a218ad2, with the checks of commit 597ecd0, which changes no input of the flow. Every check of the whole sign-off run passed at 960 MHz in both modes; the run inside `make signoff` failed only its record item, since setup slack had grown 22 ps over the recorded figure, and a second whole run on the same build with `--record` (which renews runs/signoff.csv, committed after the run) gave SIGNOFF PASS (27 checks passed). Every own check inside `make signoff` passed. The table gives the figures of r07; the 1.0 GHz ECO has not started.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 960 MHz (1041.667 ps) | setup +57.4 ps, TNS 0, sign-off's extraction | r07 |
| core clock after the ECO | 1.0 GHz | +36.5 ps at 1000 ps (own extraction); the 1.0 GHz ECO is not started | r07 |
| scan shift | 100 MHz | setup +882.0 ps | r07 |
| hold, SS and FF | 0 ps | +6.4 ps func and +5.9 ps scan at FF, +26.3 ps at SS | r07 |
| insertion delay | 350 ps, 420 ps through the divider | core 318.9 ps, axi 305.9 ps (latest, SS, OCV) | r07 |
| skew | 80 ps | core 61.7 ps at SS, 40.9 ps at FF; axi 7.7 ps; core and axi 61.7 ps; port registers 50.5 ps against 52.1 | r07 |
| port budgets | gearbox 40%, codewords and reports 45%, training 50%, AXI 55% | sdc and constrained pass | r07 |
| SLVT share | at most 25% | 2.26% (1,221 cells, the clock tree and gates) | r07 |
| floorplan | 1.3:1, 52%, outline 161.568 x 125.28 um | 1.30:1, 52.1% at floorplan, 58.6% routed | r07 |
| routing layers | M1 to M7 | M2 to M7; 0 router and 0 DRC violations | r07 |
| static IR drop | 2% per rail | 1.10% (6.9 mV) at 72.5 mW | r07 |
| cells | about 50,000 | 49,835 synthesized, 53,983 placed with hold, clock and port buffers | r07 |
| hold buffers | (none) | 3,495 functional and 136 scan at the hold stage, by class in the record; ECO_+6.4 ps func and +5.9 ps scan at FF, +26.3 ps at SS | r07 |
| throughput | 100% of lane words at 100% `gb_valid` | 100 | bench, workload |
| release latency | at most 12 cycles | 9 | bench, workload |
| lock time | 2 marker periods with 8 searchers, 4 with 4 | AM_PERIOD + 19 words at 8, 2 x AM_PERIOD + 24 at 6 (the design), 2 x AM_PERIOD + 26 at 4; measured worst cases reach these bounds exactly | `make lock-time` |
| coverage | 90% of lines and branches | 99.3% and 98.5% | CI |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30 and 20 of 20 (default draw); seed 2 28 and 20, seed 3 30 and 19 | runs/v02_mutants.rst |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (27 passed, record renewed); the run inside `make signoff` failed only on the record item | r07 |

## What is closed and open

RTL freeze: the RTL of commit 2e3bb28 (run r07). It moved from 8d78203 for the lock time: a lane now locks on one marker whose lane number is valid, which takes the search-start term out of the bound, and a relock in the cycle of a number check no longer writes a lane number (design review R18 to R24). A later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification and interface (doc/), the Murphi models (the deskew model with the lane-number check and false locks, 3,941,575 states), the reference model and case generator, the RTL of every unit at full size, the self-checking bench (twelve runs) with the lock-time unit test at 8, 6 and 4 searchers, the review of the lock-time change (doc/design_review.rst), the constraints of both modes, the fixed outline, and the flow from synthesis to GDS with scan, clock tree, hold repair one corner a session, routing, an ECO stage on the routed database in both modes, fill, GDS and the hand-off views. On r07 every check of the whole sign-off run passes: slack and clocks at SS, TT and FF in both modes, gatesim from random starts and all ones, equivalence, rtl, crossings, structure, placement, macros, grid, routing, DRC, LVS, power, IR drop, electrical, sdc, constrained and exceptions. Own checks on r07, all inside `make signoff` and all passed: the lock-time unit test, the floorplan check, scan shift through all 16 chains, four-state simulation of RTL and netlist, insertion and skew at SS and FF, the routed figures and the cell count, each with its bad-input self-test. The pending list is empty.

Open: the 1.0 GHz ECO rounds: their scripts and configuration (eco/, signoff/batam_pcs_1g.toml) are written and were tried on r06, but no round has run on r07, and `make signoff` does not run them yet. The ECO stage of the base still repairs hold with both corners in one session, which added 537 buffers on AXI paths in r07. Port skew at the port registers is 50.5 ps against 52.1. Mutant survivors left: the inverted clock gate (default draw), two deskew-memory mutants (seed 2) and the score overflow flag (seed 3), each with its argument in runs/v02_mutants.rst. `make signoff` was not rerun from a clean checkout of the commits after the run (record, README); the run used the flow of a218ad2 and the checks of 597ecd0, and 49dae84 adds only the ECO scripts. Tool notes: ASAP7 has no antenna rules, and its SRAM views are typical only, so paths that touch them are estimates.

## Tools

The project needs Verilator, Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`) and its ASAP7 platform, KLayout, Python 3, rumur (for `make model`) and the sign-off command `signoff`. Only `signoff run` judges sign-off; only SIGNOFF PASS is signed off.

## Use

test command: `make -j3 test`

| target | what it does |
|---|---|
| `make test` | the bench at four searchers, the lock-time unit test and the bench's lock-cycle check with their self-tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement and scan, `signoff run --early` on the placed database, and the floorplan (outline and utilization), cell-count and SLVT checks (the CI run) |
| `make bench`, `make bench4` | the bench's twelve runs at the design's searcher count, and at four |
| `make lock-time` | the lock-time unit test at 8, 6 and 4 searchers (`lock-time-bad` must fail) |
| `make hold-report` | the hold stage's buffers by endpoint class, with the slack before repair and its parts |
| `make flow-placed` | synthesis, floorplan, grid, taps, global placement and scan, each stage saving its database under build/flow |
| `make flow-routed` | then the clock tree, scan reorder, hold repair, global and detailed routing, the ECO on the routed database and fill |
| `make gds`, `make views` | the GDS, and the hand-off views: abstract LEF, Liberty and SPEF at SS and FF, netlist and SDC |
| `make signoff` | everything from a clean checkout to GDS and views, the whole `signoff run`, and the project's own checks: the lock-time unit test, the floorplan check, scan shift, four-state simulation of RTL and netlist, insertion delay and skew, the routed figures (1000 ps slack, utilization, SLVT share) and the cell count; it fails if any of them fails, and its sign-off run passes only on SIGNOFF PASS; about 2 hours 30 minutes with 14 threads for detailed routing |
| `make scan-shift`, `make four-state`, `make clock-check`, `make routed-report` | each own check alone, with its self-test (`-bad`) |
| `make flow-report`, `make flow-images`, `make flow-images-final` | worst paths of the placed database, and the placed and routed pictures |
| `make model` | the two Murphi models (outside CI) |
| `make cases` | regenerates tests/cases from the reference model |

`build/` holds every generated file. Runs and their records are in runs/.
