# Batam-PCS

Batam-PCS is the receive side of one 200GBASE-R port: it takes two 128-bit PAM4 lane words per cycle from the SerDes gearbox, recovers the eight PCS lanes, locks to each lane's alignment marker at any bit offset, removes the skew between lanes in SRAM, restores lane order and hands two RS(544,514) codeword streams to the FEC decoder. PRBS13 checkers and per-lane histograms of the decoder's corrected-symbol reports drive a link-training sequencer, and the registers sit on AXI4-Lite. It is one flat level, `batam_pcs`, in ASAP7, with about 50,000 cells and ten SRAMs, in two revisions from one routed database: 960 MHz for first silicon (`batam_pcs`) and 1.0 GHz by timing ECO (`batam_pcs-1g`).

<img src="runs/r14/layout_small.png" alt="routed layout of batam_pcs, release 1.2 (runs r14 and r17, whose pictures are byte-identical)" width="480">

## Releases

Release 1.2 is commit 0a2e368. It gives the 960 MHz revision spare cells for metal-only fixes after first silicon (30 clusters of 14 cells, every register within 25 um of one), sizes each hold cell down to its deficit (HB1xp67 to HB4xp67), keeps hold cells off the input port nets of setup-critical ports, redoes the leakage stage's extraction when the ECO database's content changes, and shares the cores in `make signoff`, with the RTL, constraints and targets of release 1.1. From a clean checkout of 0a2e368, beside the locked limits, in an empty build folder and a bare environment, one `make signoff JOBS=12 ROUTE_THREADS=14` (run r17, runs/r17_release_1_2.rst) built both revisions in 3 h 15 min, ended with make's exit status 0, and gave SIGNOFF PASS for `batam_pcs` (29 passed, goals 5 of 5) and for `batam_pcs-1g` (30 passed, goals 7 of 7), with every own check passed; `signoff run --release` then gave SIGNOFF PASS on both. Every figure equals that of the trial r14 (runs/r14_spares_hold_sizes.rst, which also gives hold cells by class and power by group), and the routed layout picture is byte-identical. The release also holds the metal-only ECO stage (eco/metal.tcl), tried on a copy of r14's final database (run r16, runs/r16_metal_eco_on_r14.rst): frozen with the base layers kept, equiv and rtl passed, and one routing violation is open (below). The target `make metal-eco-layout` and the records r16 and r17 came after the release commit.

Release 1.1 is commit 94e340d (run r12, runs/r12_release_1_1.rst): area and power recovered in the flow alone, with hold repair by one RVT delay cell behind a setup guard, the ECO stage one corner a session, the clock tree's register leaves in LVT, and LVT logic with setup slack to spare swapped to RVT after routing. Release 1.0 is commit add3df8 (run r09, runs/r09_release.rst). A repeat of release 1.1's `make signoff` (run r13, runs/r13_release_1_1_repeat.rst) failed once on a bench that the sign-off command could not start beside 16 busy threads; since release 1.2, `make signoff` runs the two sign-off runs one after the other within `JOBS`.

| target | specification | release 1.1 (r12), 960 MHz | release 1.1 (r12), 1.0 GHz | release 1.2 (r17, equal to r14), 960 MHz | release 1.2 (r17, equal to r14), 1.0 GHz |
|---|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 960 MHz (1041.667 ps), then 1.0 GHz | setup +40.0 ps, TNS 0 | setup +15.7 ps, TNS 0 | setup +43.1 ps, TNS 0 | setup +15.2 ps, TNS 0 |
| AXI clock | core clock / 2 | met | met | met | met |
| scan shift | 100 MHz | setup +891.3 ps | setup +849.7 ps | setup +897.5 ps | setup +855.9 ps |
| hold, SS and FF | 0 ps | +6.1 ps func and scan at FF; +25.3 ps at SS | the same | +7.1 ps func and scan at FF; +23.7 ps at SS | the same |
| insertion delay | 350 ps, 420 ps through the divider | core 328.1 ps, AXI 318.3 ps | the same tree | core 330.3 ps, AXI 317.4 ps | the same tree |
| skew | 80 ps | core 60.8 ps at SS, 41.1 ps at FF; AXI 9.3 ps | the same tree | core 61.2 ps at SS, 41.4 ps at FF; AXI 12.5 ps | the same tree |
| port budgets | gearbox 40%, codewords and reports 45%, training 50%, AXI 55% | met | met | met | met |
| ECO changes | at most 3% of the base's standard cells | | 0 cells | | 0 cells |
| SLVT share | at most 25% | 0.58% (294 cells) | 0.58% | 0.57% (294 cells) | 0.57% |
| floorplan | 1.3:1, 52%, outline 161.568 x 125.28 um | 52.1% at floorplan, 57.6% routed | the same | 52.1% at floorplan, 57.5% routed | the same |
| routing layers | M1 to M7 | M2 to M7; 0 router and 0 DRC violations | the same | M2 to M7; 0 and 0 | the same |
| static IR drop | 2% per rail | 1.10% (6.9 mV) at 68.7 mW | 1.13% (7.1 mV) at 70.6 mW | 1.10% (6.9 mV) at 68.8 mW | 1.13% (7.1 mV) at 70.7 mW |
| cell area, spare cells counted (goal) | at most 7,300 um2 | 7,260.5 um2 | the same | 7,250.3 um2 | the same |
| power with the workload (goal) | at most 71.5 mW at 960 MHz, 73.5 mW at 1.0 GHz | 68.7 mW | 70.6 mW | 68.8 mW | 70.7 mW |
| hold cells of every stage (goal, own check) | at most 2,086 | 1,874 HB4xp67, 191.3 um2 | the same | 2,075 (1,656 HB1, 59 HB2, 2 BUFx2, 80 HB3, 278 HB4), 136.4 um2 | the same |
| hold cells on the 100 worst setup paths at 1000 ps (own check) | none that a smaller one could replace | 10 paths through one HB4xp67 of 134.9 ps | | 0 | |
| spare cells (own check) | every register within the stated reach | none | none | 30 clusters, 420 cells, 42.9 um2, worst reach 24.0 um of 25 um | the same cells |
| cells | about 50,000 | 49,835 synthesized, 51,018 placed | the same | 49,835 synthesized, 51,646 placed | the same |
| throughput, release latency | 100%, at most 12 cycles | 100, 9 | 100, 9 | 100, 9 | 100, 9 |
| lock time | 2 marker periods with 8 searchers, 4 with 4 | AM_PERIOD + 19 words at 8, 2 x AM_PERIOD + 24 at 6, 2 x AM_PERIOD + 26 at 4 | the same RTL | the same RTL | the same RTL |
| coverage | 90% of lines and branches | 99.3% and 98.5% | the same | 99.3% and 98.5% | the same |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30 and 20 of 20 | the same | 29 of 30 and 20 of 20 | the same |
| power of the locked traffic (own, `make power-locked`) | | 69.3 mW | 71.2 mW | 69.4 mW | 71.3 mW |
| sign-off | SIGNOFF PASS | PASS, 29; `--release` passed | PASS, 30; `--release` passed | PASS, 29; `--release` passed | PASS, 30; `--release` passed |

## What is closed and open

RTL freeze: the RTL of commit 2e3bb28. A later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification and interface (doc/), the Murphi models, the reference model and case generator, the RTL of every unit at full size, the self-checking bench with the lock-time unit test, the constraints of both modes with the period as a variable, the fixed outline, the flow from synthesis to GDS, the 1.0 GHz timing ECO as scripted rounds on a copy of the routed database (eco/), the hand-off views of both revisions, and the integration notes. Release 1.1's area and power recovery and its goals (r12). Release 1.2 with its clean run r17: the spare cells with their own check, hold cells sized to their deficit with the hold cells of every stage (2,075) within the 2,086 of the goal and none on the 100 worst setup paths, cell area 7,250.3 um2 with the spare cells, power 68.8 and 70.7 mW, the 1.0 GHz revision on the new base with no ECO change, and the metal-only ECO stage with its trial's frozen, equiv and rtl (r16). The pending list is empty.

Open and noticed:
- The metal-only ECO stage (eco/metal.tcl) leaves one routing violation in its trial. On a copy of r14's final database (run r16, runs/r16_metal_eco_on_r14.rst) it mapped the test change onto spare_27_dff and spare_26_nor2_1, rerouted the 7 touched nets and no other, kept all 311,790 cells, wrote the GDS, and passed frozen (base layers kept), equiv, rtl, lvs and drc; the routing check (`make metal-eco-layout`) failed on one M2 corner spacing violation between relock_taken and the untouched net1319, whose wire stood in the routing window as an obstruction, against which the router does not apply that rule. Two forms that gave the router the other nets' wires as their own metal crashed it (in its first round, and in writing back the access points after a clean route), and a third that routed the touched nets at twice the spacing, a track clear of the obstructions, left 6 spacing violations next to their pins. r15 records the earlier forms that stopped on DRT-1231.
- The hold cells leave 11 to spare under the 2,086 of the goal: the ECO stage's fast functional step now adds 239 (95 in r12), since a cell sized to the margin on placement estimates keeps no cushion for the routed wires. Its RSZ-0032 line reported 236; the hold-cell count takes the database's figure.
- A hold cell goes on the branch that needs it where the repair splits a net's loads, and behind the port buffer for a port whose paths are short of setup; a cell shared by a setup-critical and a hold-critical endpoint behind one gate is not moved further down. hold-setup-paths tries smaller cells only on the worst path of each mode and period.
- Hold at FF has the least margin: +7.1 ps in both modes.
- The input ports keep most of the largest hold cells (269 of 364 at the hold stage are HB4xp67): the port registers sit at the mean clock arrival, and the need comes from the derates and uncertainty; the two forms of memory lead that were tried either broke the insertion cap or clocked the memories later (runs/r11_recovery.rst).
- The metal-only ECO trial's copy was not timed and its power and IR drop were not run. On a database without spare cells, the stage's free-site spare placement (used only to make scratch copies of older releases) found room for two clusters.
- The spare flip-flops are on the core clock only; a fix that needs an AXI-clock register has none. A fix register is not scanned.
- Mutant survivors: the inverted clock gate (default draw), two deskew-memory mutants (seed 2) and the score overflow flag (seed 3), each with its argument in runs/v02_mutants.rst.
- Scan chains have no lockup latches and no test patterns are delivered; shift is simulated on both netlists.
- Tool notes: ASAP7 has no antenna rules, its SRAM views are typical only, so every figure on an SRAM path and the SRAM power are estimates (doc/integration.rst, Estimates), the kit has one set of extraction rules for both corners, and its RVT FF view of the XOR, XNOR and HA cells differs in its arcs from the SS one, so the leakage stage leaves them in LVT. The sign-off command once failed to start a bench of its own under load (r13).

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
| `make signoff` | everything from a clean checkout: the base to GDS and views, the ECO rounds and the revision's views, then the whole `signoff run` of `batam_pcs` and that of `batam_pcs-1g` one after the other at `-j` of `JOBS` minus 4, beside the own checks of both revisions one at a time at 4 threads (a log for each under build/signoff_checks, printed at the end), then the power groups; it fails if any of them fails, and each sign-off run passes only on SIGNOFF PASS and is not retried. It needs 15 cores for `JOBS=12 ROUTE_THREADS=14`, and about 22 GB of memory at its peak (the detailed route and the ECO stage's route); no other routing session may run beside it. From an empty build folder it took 3 hours 15 minutes in r17, with runs of the metal-only ECO stage and its checks at 4 threads beside it for about 80 of its minutes (the stages up to global route 27 minutes, detailed routing 42, the ECO stage 52, the leakage stage 12, the checks 43); alone it is expected to take about 2 hours 40 minutes, as in r14 (detailed routing 30 minutes, the ECO stage 36) |
| `make handoff-tables` | the pin map and measured port timing of both revisions for doc/integration.rst, from the views and sign-off runs |
| `make hold-report`, `make hold-report-eco` | the hold cells of the hold stage's and of the ECO stage's steps by endpoint class and by size, with their area |
| `make hold-setup-paths` | the hold cells on the 100 worst setup paths of both modes at 1000 and 1041.667 ps before the leakage stage, and a trial of every smaller size for the cells on each worst path at FF (`hold-setup-paths-bad` must fail) |
| `make spare-check` | the spare clusters by cell type, the reach from every register, the ties, open outputs and clocks, and the same cells in the same places from placement to both final databases (`spare-check-bad` must fail) |
| `make metal-eco`, `make metal-eco-trial`, `make metal-eco-layout` | the metal-only ECO stage on a copy of the final database with the change file of tests/cases/metal_eco, and its trial: the patched RTL synthesised, then `signoff run signoff/batam_pcs_metal_trial.toml --only frozen,equiv,rtl` (`metal-eco-bad` must fail); `metal-eco-layout` runs routing, lvs and drc on the changed copy. In r16 the trial passed and `metal-eco-layout` failed on one routing violation |
| `make hold-count`, `make checks-1g-hold-count` | the hold cells of every stage in the final database of each revision against the 2,086 limit (`hold-count-bad` must fail) |
| `make power-groups`, `make power-locked` | sign-off's per-instance power by unit, group and kind for both revisions, and the workload's power on the final netlist for the whole run and for the locked traffic (`power-groups-bad`, `power-locked-bad` must fail) |
| `make scan-shift`, `make four-state`, `make clock-check`, `make routed-report` | each own check alone, with its self-test (`-bad`) |
| `make flow-report`, `make flow-images`, `make flow-images-final` | worst paths of the placed database, and the placed and routed pictures |
| `make model` | the two Murphi models (outside CI) |
| `make cases` | regenerates tests/cases from the reference model |

`build/` holds every generated file. Runs and their records are in runs/.
