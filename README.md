# Batam-PCS

Batam-PCS is the receive side of one 200GBASE-R port: it takes two 128-bit PAM4 lane words per cycle from the SerDes gearbox, recovers the eight PCS lanes, locks to each lane's alignment marker at any bit offset, removes the skew between lanes in SRAM, restores lane order and hands two RS(544,514) codeword streams to the FEC decoder. PRBS13 checkers and per-lane histograms of the decoder's corrected-symbol reports drive a link-training sequencer, and the registers sit on AXI4-Lite. It is one flat level, `batam_pcs`, in ASAP7, with about 50,000 cells and ten SRAMs, in two revisions from one routed database: 960 MHz for first silicon (`batam_pcs`) and 1.0 GHz by timing ECO (`batam_pcs-1g`).

<img src="runs/r11/layout_small.png" alt="routed layout of batam_pcs, release 1.1 (runs r11 and r12, whose pictures are byte-identical)" width="480">

## Releases

Release 1.1 is commit 94e340d. It recovers area and power in the flow alone, with the RTL, constraints and targets of release 1.0: hold repair with one RVT delay cell behind a setup guard, the ECO stage one corner a session, the clock tree's register leaves in LVT without dummy loads, and LVT logic with setup slack to spare swapped to RVT after routing (runs/r10_baseline.rst, runs/r11_recovery.rst). From a clean checkout of 94e340d, beside the locked limits and in an empty build folder, one `make signoff` (run r12, runs/r12_release_1_1.rst) built both revisions and gave SIGNOFF PASS for `batam_pcs` (29 passed, goals 5 of 5) and for `batam_pcs-1g` (30 passed, goals 7 of 7), with every own check passed, and `signoff run --release` passed on both. Every figure equals that of the trial r11, and the routed layout picture is byte-identical.

The previous release, 1.0, is commit add3df8: its clean `make signoff` (run r09, runs/r09_release.rst) gave SIGNOFF PASS for both configurations, and `signoff run --release` passed on both. Its figures stand in the release 1.0 columns below.

| target | specification | release 1.0 (r09), 960 MHz | release 1.0 (r09), 1.0 GHz | release 1.1 (r12), 960 MHz | release 1.1 (r12), 1.0 GHz |
|---|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 960 MHz (1041.667 ps), then 1.0 GHz | setup +57.4 ps, TNS 0 | setup +36.5 ps, TNS 0 | setup +40.0 ps, TNS 0 | setup +15.7 ps, TNS 0 |
| AXI clock | core clock / 2 | 2083.333 ps, met | 2000 ps, met | met | met |
| scan shift | 100 MHz | setup +882.0 ps | setup +840.3 ps | setup +891.3 ps | setup +849.7 ps |
| hold, SS and FF | 0 ps | +6.4 ps func, +5.9 ps scan at FF; +26.3 ps at SS | the same | +6.1 ps func and scan at FF; +25.3 ps at SS | the same |
| insertion delay | 350 ps, 420 ps through the divider | core 318.9 ps, AXI 305.9 ps (latest, SS) | the same tree | core 328.1 ps, AXI 318.3 ps | the same tree |
| skew | 80 ps | core 61.7 ps at SS, 40.9 ps at FF; AXI 7.7 ps | the same tree | core 60.8 ps at SS, 41.1 ps at FF; AXI 9.3 ps | the same tree |
| port budgets | gearbox 40%, codewords and reports 45%, training 50%, AXI 55% | met | met | met | met |
| ECO changes | at most 3% of the base's standard cells | | 0 cells | | 0 cells |
| SLVT share | at most 25% | 2.26% | 2.26% | 0.58% (294 cells, the clock tree above its leaves, gates and divider path) | 0.58% |
| floorplan | 1.3:1, 52%, outline 161.568 x 125.28 um | 52.1% at floorplan, 58.6% routed | the same | 52.1% at floorplan, 57.6% routed | the same |
| routing layers | M1 to M7 | M2 to M7; 0 router and 0 DRC violations | the same | M2 to M7; 0 and 0 | the same |
| static IR drop | 2% per rail | 1.10% at 72.5 mW | 1.13% at 74.5 mW | 1.10% (6.9 mV) at 68.7 mW | 1.13% (7.1 mV) at 70.6 mW |
| cell area (release 1.1 goal) | at most 7,300 um2 | 7,458.7 um2 | the same | 7,260.5 um2 | the same |
| power with the workload (release 1.1 goal) | at most 71.5 mW at 960 MHz, 73.5 mW at 1.0 GHz | 72.5 mW | 74.5 mW | 68.7 mW | 70.6 mW |
| hold buffers (release 1.1 goal, own check) | at most 2,086 | 4,172 BUFx2 LVT | the same | 1,874 HB4xp67 RVT | the same |
| cells | about 50,000 | 49,835 synthesized, 53,983 placed | the same | 49,835 synthesized, 51,018 placed | the same |
| throughput, release latency | 100%, at most 12 cycles | 100, 9 | 100, 9 | 100, 9 | 100, 9 |
| lock time | 2 marker periods with 8 searchers, 4 with 4 | AM_PERIOD + 19 words at 8, 2 x AM_PERIOD + 24 at 6, 2 x AM_PERIOD + 26 at 4 | the same RTL | the same RTL | the same RTL |
| coverage | 90% of lines and branches | 99.3% and 98.5% | the same | 99.3% and 98.5% | the same |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30 and 20 of 20 | the same | 29 of 30 and 20 of 20 | the same |
| power of the locked traffic (own, `make power-locked`, workload after every lane is locked) | | 73.2 mW (r10) | 75.3 mW (r10) | 69.3 mW | 71.2 mW |
| sign-off | SIGNOFF PASS | PASS, 29; `--release` passed | PASS, 30; `--release` passed | PASS, 29; `--release` passed | PASS, 30; `--release` passed |

## What is closed and open

RTL freeze: the RTL of commit 2e3bb28. A later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification and interface (doc/), the Murphi models, the reference model and case generator, the RTL of every unit at full size, the self-checking bench with the lock-time unit test, the constraints of both modes with the period as a variable, the fixed outline, the flow from synthesis to GDS, the 1.0 GHz timing ECO as scripted rounds on a copy of the routed database (eco/), the hand-off views of both revisions, and the integration notes. Release 1.1's area and power recovery and its goals (cell area at most 7,300 um2, power at most 71.5 and 73.5 mW, at most 2,086 hold cells), with its clean run r12. The pending list is empty.

Open and noticed:
- In the trial r11, the 1.0 GHz round first added hold buffers and a route for 31 core-to-AXI misses of up to 49.7 ps that only a session with both corners shows; the rounds now repair only what FF shows alone (commit f8288f7).
- The ECO stage's fast functional step added 95 hold cells while its RSZ-0032 line reported 81; the hold-buffer count takes the database's figure.
- Hold at FF has the least margin: +6.1 ps in both modes.
- The SRAM inputs and input ports still take one or two hold cells each: the port registers sit at the mean clock arrival, and the need comes from the derates and uncertainty; the two forms of memory lead that were tried either broke the insertion cap or clocked the memories later (runs/r11_recovery.rst).
- Mutant survivors: the inverted clock gate (default draw), two deskew-memory mutants (seed 2) and the score overflow flag (seed 3), each with its argument in runs/v02_mutants.rst.
- Scan chains have no lockup latches and no test patterns are delivered; shift is simulated on both netlists.
- Tool notes: ASAP7 has no antenna rules, its SRAM views are typical only, so every figure on an SRAM path and the SRAM power are estimates (doc/integration.rst, Estimates), the kit has one set of extraction rules for both corners, and its RVT FF view of the XOR, XNOR and HA cells differs in its arcs from the SS one, so the leakage stage leaves them in LVT.

## Tools

The project needs Verilator, Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`) and its ASAP7 platform, KLayout, Python 3 (with docutils for rendering the documents), rumur (for `make model`) and the sign-off command `signoff`. Only `signoff run` judges sign-off; only SIGNOFF PASS is signed off.

## Use

test command: `make -j3 test`

| target | what it does |
|---|---|
| `make test` | the bench at four searchers, the lock-time unit test and the bench's lock-cycle check with their self-tests, the integration-table generator's and power scripts' self-tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement and scan, `signoff run --early` on the placed database, and the floorplan, cell-count and SLVT checks (the CI run) |
| `make bench`, `make bench4` | the bench's twelve runs at the design's searcher count, and at four |
| `make lock-time` | the lock-time unit test at 8, 6 and 4 searchers (`lock-time-bad` must fail) |
| `make flow-placed`, `make flow-routed` | the flow through placement and scan, then through routing, the ECO stage, the leakage stage and fill, each stage saving its database under build/flow |
| `make gds`, `make views` | the base's GDS and hand-off views: abstract LEF, netlist, Liberty and SPEF at SS and FF, and the SDC of both modes |
| `make eco-1g`, `make views-1g` | the 1.0 GHz ECO rounds on a copy of the routed database, with their timing and change counts, and the revision's GDS and views |
| `make signoff-1g`, `make checks-1g` | the whole sign-off run of `batam_pcs-1g`, and the own checks on the revision |
| `make signoff` | everything from a clean checkout: the base to GDS and views, the ECO rounds and the revision's views, then the whole `signoff run` of `batam_pcs`, that of `batam_pcs-1g` and the own checks of both revisions side by side (a log for each under build/signoff_checks, printed at the end), then the power groups; it fails if any of them fails, and each sign-off run passes only on SIGNOFF PASS. In r12 the whole run took about 2 hours 53 minutes from an empty build folder (detailed routing 38 minutes at 14 threads, the ECO stage 44, the leakage stage 12, the checks side by side about 23); no other routing session may run beside it, since two routes exceed the machine's memory |
| `make handoff-tables` | the pin map and measured port timing of both revisions for doc/integration.rst, from the views and sign-off runs |
| `make hold-report`, `make hold-report-eco` | the hold cells of the hold stage's and of the ECO stage's steps by endpoint class |
| `make hold-count`, `make checks-1g-hold-count` | the hold cells of every stage in the final database of each revision against the 2,086 limit (`hold-count-bad` must fail) |
| `make power-groups`, `make power-locked` | sign-off's per-instance power by unit, group and kind for both revisions, and the workload's power on the final netlist for the whole run and for the locked traffic (`power-groups-bad`, `power-locked-bad` must fail) |
| `make scan-shift`, `make four-state`, `make clock-check`, `make routed-report` | each own check alone, with its self-test (`-bad`) |
| `make flow-report`, `make flow-images`, `make flow-images-final` | worst paths of the placed database, and the placed and routed pictures |
| `make model` | the two Murphi models (outside CI) |
| `make cases` | regenerates tests/cases from the reference model |

`build/` holds every generated file. Runs and their records are in runs/.
