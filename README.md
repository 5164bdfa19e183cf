# Batam-PCS

Batam-PCS is the receive side of one 200GBASE-R port: it takes two 128-bit PAM4 lane words per cycle from the SerDes gearbox, recovers the eight PCS lanes, locks to each lane's alignment marker at any bit offset, removes the skew between lanes in SRAM, restores lane order and hands two RS(544,514) codeword streams to the FEC decoder. PRBS13 checkers and per-lane histograms of the decoder's corrected-symbol reports drive a link-training sequencer, and the registers sit on AXI4-Lite. It is one flat level, `batam_pcs`, in ASAP7, with about 50,000 cells and ten SRAMs, in two revisions from one routed database: 960 MHz for first silicon (`batam_pcs`) and 1.0 GHz by timing ECO (`batam_pcs-1g`).

<img src="runs/r07/layout_small.png" alt="routed layout of batam_pcs" width="480">

## Release 1.0

Release 1.0 is commit add3df8. From a clean checkout of it, beside the locked limits and in an empty build folder, one `make signoff` (run r09, runs/r09_release.rst) built both revisions and gave SIGNOFF PASS for `batam_pcs` and for `batam_pcs-1g`, with every own check passed, in 2 hours 40 minutes. `signoff run --release` then gave SIGNOFF PASS on both configurations, from the same build. Later commits add the release record, this README, the integration tables made from r09 and a fix to the `handoff-tables` rule, none of which is an input of a flow stage or of either sign-off run. The figures below are r09's, and every one of them equals r07's (the base) and r08's (the ECO round on r07's database).

| target | specification | 960 MHz, `batam_pcs` | 1.0 GHz, `batam_pcs-1g` | run |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 960 MHz (1041.667 ps), then 1.0 GHz | setup +57.4 ps, TNS 0 | setup +36.5 ps, TNS 0 | r09 |
| AXI clock | core clock / 2 | 2083.333 ps, met | 2000 ps, met | r09 |
| scan shift | 100 MHz | setup +882.0 ps | setup +840.3 ps | r09 |
| hold, SS and FF | 0 ps | +6.4 ps func and +5.9 ps scan at FF, +26.3 ps at SS | the same | r09 |
| insertion delay | 350 ps, 420 ps through the divider | core 318.9 ps, AXI 305.9 ps (latest, SS) | the same tree | r09 |
| skew | 80 ps | core 61.7 ps at SS, 40.9 ps at FF; AXI 7.7 ps (own check; sign-off's clock_skew_ns figure, 231.1 ps, has no limit) | the same tree | r09 |
| port budgets | gearbox 40%, codewords and reports 45%, training 50%, AXI 55% | met; port registers within 12.7 ps of the mean (limit 52.1) | met; 12.7 ps (limit 50.0) | r09 |
| ECO changes | at most 3% of the base's standard cells | | 0 cells in one round | r09 |
| SLVT share | at most 25% | 2.26% (1,221 cells, the clock tree and gates) | 2.26% | r09 |
| floorplan | 1.3:1, 52%, outline 161.568 x 125.28 um | 1.30:1, 52.1% at floorplan, 58.6% routed | the same | r09 |
| routing layers | M1 to M7 | M2 to M7; 0 router and 0 DRC violations | the same | r09 |
| static IR drop | 2% per rail | 1.10% (6.9 mV) at 72.5 mW | 1.13% (7.1 mV) at 74.5 mW | r09 |
| cells | about 50,000 | 49,835 synthesized, 53,983 placed with hold, clock and port buffers | the same | r09 |
| throughput | 100% of lane words at 100% `gb_valid` | 100 | 100 | bench, workload |
| release latency | at most 12 cycles | 9 | 9 | bench, workload |
| lock time | 2 marker periods with 8 searchers, 4 with 4 | AM_PERIOD + 19 words at 8, 2 x AM_PERIOD + 24 at 6 (the design), 2 x AM_PERIOD + 26 at 4; measured worst cases reach these bounds exactly | the same RTL | `make lock-time` |
| coverage | 90% of lines and branches | 99.3% and 98.5% | the same | r09 |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30 and 20 of 20 (default draw) | the same | r09 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, lock and record included; `--release` passed (29) | SIGNOFF PASS, 30 passed, frozen included; `--release` passed (30) | r09 |

## What is closed and open

RTL freeze: the RTL of commit 2e3bb28. A later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification and interface (doc/), the Murphi models, the reference model and case generator, the RTL of every unit at full size, the self-checking bench with the lock-time unit test at 8, 6 and 4 searchers, the constraints of both modes with the period as a variable, the fixed outline, the flow from synthesis to GDS (scan, clock tree, hold repair one corner a session, routing, an ECO stage on the routed database, fill), the 1.0 GHz timing ECO as scripted rounds on a copy of the routed database (eco/), the hand-off views of both revisions, and the integration notes with generated pin map and port timing (doc/integration.rst). Every check of both sign-off configurations passes, and the project's own checks pass on both revisions: the lock-time unit test, the floorplan check, scan shift through all 16 chains, four-state simulation of RTL and netlist, insertion and skew at SS and FF, the routed figures, the cell count and, for the revision, the change count, each with its bad-input self-test. The pending list is empty.

Open and noticed:
- The 1.0 GHz revision needed no change: round 1 found every endpoint above its 10 ps margin (worst +37.0 ps, `trn_req_ready` into the training timer) and changed no cell, so the revision's netlist, layout and GDS equal the base's, and it differs only in its constraints and views (runs/r08_eco_round1.rst). Rounds 2 and 3 exist in eco/eco.mk but are not run.
- Hold at FF has the least margin of any figure: +5.9 ps in scan mode, +6.4 ps functional.
- The base's ECO stage still repairs hold with both corners in one session, which added 537 buffers, mostly on AXI paths, that sign-off one corner at a time would not ask for. It was left, since changing it would move the base after its record.
- 1,288 of the hold buffers sit at input ports, because the constraints' reference register for the mean clock arrival is picked before parasitics and every input has a minimum external delay of 0.
- Mutant survivors: the inverted clock gate (default draw), two deskew-memory mutants (seed 2) and the score overflow flag (seed 3), each with its argument in runs/v02_mutants.rst. Ten mutants are caught only through the random start of the resets run.
- Scan chains have no lockup latches and no test patterns are delivered; shift is simulated on both netlists.
- Tool notes: ASAP7 has no antenna rules, its SRAM views are typical only, so every figure on an SRAM path and the SRAM power are estimates (doc/integration.rst, Estimates), and the kit has one set of extraction rules for both corners.

## Tools

The project needs Verilator, Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`) and its ASAP7 platform, KLayout, Python 3 (with docutils for rendering the documents), rumur (for `make model`) and the sign-off command `signoff`. Only `signoff run` judges sign-off; only SIGNOFF PASS is signed off.

## Use

test command: `make -j3 test`

| target | what it does |
|---|---|
| `make test` | the bench at four searchers, the lock-time unit test and the bench's lock-cycle check with their self-tests, the integration-table generator's self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement and scan, `signoff run --early` on the placed database, and the floorplan, cell-count and SLVT checks (the CI run) |
| `make bench`, `make bench4` | the bench's twelve runs at the design's searcher count, and at four |
| `make lock-time` | the lock-time unit test at 8, 6 and 4 searchers (`lock-time-bad` must fail) |
| `make flow-placed`, `make flow-routed` | the flow through placement and scan, then through routing, the ECO stage and fill, each stage saving its database under build/flow |
| `make gds`, `make views` | the base's GDS and hand-off views: abstract LEF, netlist, Liberty and SPEF at SS and FF, and the SDC of both modes |
| `make eco-1g`, `make views-1g` | the 1.0 GHz ECO rounds on a copy of the routed database, with their timing and change counts, and the revision's GDS and views |
| `make signoff-1g`, `make checks-1g` | the whole sign-off run of `batam_pcs-1g`, and the own checks on the revision |
| `make signoff` | everything from a clean checkout: the base to GDS and views, the whole `signoff run` of `batam_pcs`, the own checks, then the ECO rounds, the revision's views, its sign-off run and own checks; it fails if any of them fails, and each sign-off run passes only on SIGNOFF PASS; about 2 hours 40 minutes with 14 threads for detailed routing and 8 sign-off jobs |
| `make handoff-tables` | the pin map and measured port timing of both revisions for doc/integration.rst, from the views and sign-off runs |
| `make hold-report` | the hold stage's buffers by endpoint class |
| `make scan-shift`, `make four-state`, `make clock-check`, `make routed-report` | each own check alone, with its self-test (`-bad`) |
| `make flow-report`, `make flow-images`, `make flow-images-final` | worst paths of the placed database, and the placed and routed pictures |
| `make model` | the two Murphi models (outside CI) |
| `make cases` | regenerates tests/cases from the reference model |

`build/` holds every generated file. Runs and their records are in runs/.
