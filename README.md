# Batam-PCS

Batam-PCS is the receive side of one 200GBASE-R port: it takes two 128-bit PAM4 lane words per cycle from the SerDes gearbox, recovers the eight PCS lanes, locks to each lane's alignment marker at any bit offset, removes the skew between lanes in SRAM, restores lane order and hands two RS(544,514) codeword streams to the FEC decoder. PRBS13 checkers and per-lane histograms of the decoder's corrected-symbol reports drive a link-training sequencer, and the registers sit on AXI4-Lite. It is one flat level, `batam_pcs`, in ASAP7 at 960 MHz (1.0 GHz by a later timing ECO), with about 50,000 cells and ten SRAMs.

<img src="runs/r03/layout_small.png" alt="placed layout of batam_pcs" width="480">

The design is placed, not routed, and is not signed off. The table gives the figures of run r03 (placement, RTL of commit d960915, unchanged since) and of the bench at commit 32f71f5.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 960 MHz (1041.667 ps) | WNS +75.2 ps, TNS 0, placed with scan, ideal clocks | r03 |
| core clock after the ECO | 1.0 GHz | WNS +54.4 ps at 1000 ps, placed, ideal clocks | r03 |
| scan shift | 100 MHz | WNS +907.5 ps, placed | r03 |
| hold, SS and FF | 0 ps | -7.3 ps at SS with ideal clocks; FF not run | r03 |
| insertion delay and skew | 350 ps, 420 ps through the divider, 80 ps | not measured: no clock tree yet | open |
| port budgets | gearbox 40%, codewords and reports 45%, training 50%, AXI 55% | set in the SDC; `signoff --early` passes sdc and constrained | r03 |
| SLVT share | at most 25% (base 20%) | 0% | r03 |
| floorplan | 1.3:1, 52% | 1.30:1, 52.0% at floorplan, 55.4% after repair and scan | r03 |
| routing layers | M1 to M7 | M2 to M7 set; not routed | r03 |
| static IR drop | 2% per rail | not measured | open |
| cells | about 50,000 | 49,823 at six searchers | r03 |
| throughput | 100% of lane words at 100% `gb_valid` | 100 | bench, workload |
| release latency | at most 12 cycles | 9 | bench, workload |
| lock time | 2 marker periods with 8 searchers, 4 with 4 | within 4 periods plus about 20 words at 6 searchers (bench); 2 periods plus 19 words at 8 (unit test) | bench |
| sign-off | SIGNOFF PASS | not run whole; see signoff/pending | open |

## What is closed and open

Closed: the specification and interface (doc/), the Murphi models of training and of lock, deskew and release, the reference model and case generator, the RTL of every unit at full size, the self-checking bench with twelve runs (all pass at six and at four searchers; the default mutant draw catches 29 of 30 and 19 of 20 in control logic, runs/v01_bench.rst), the constraints of both modes, the flow through global placement with scan, and the project's checks of the floorplan, cell count and SLVT share.

Open: clock tree, routing, GDS and the whole sign-off run; hold repair; insertion delay, skew and IR drop; the 1.0 GHz ECO. signoff/pending lists each open sign-off item with its figure. Lock time is two (or four) marker periods plus the search start and pipeline of about 20 lane words, which the specification states. The PRBS13 checkers came out at about 2,000 cells each against 400 planned and the lane aligners at about 2,150 against 500; the searchers at about 1,200 against 3,000 balance them.

## Tools

The project needs Verilator, Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`) and its ASAP7 platform, KLayout, Python 3, rumur (for `make model`) and the sign-off command `signoff`. Only `signoff run` judges sign-off; only SIGNOFF PASS is signed off.

## Use

test command: `make -j3 test`

| target | what it does |
|---|---|
| `make test` | the bench at four searchers, `signoff run --only lock,design,bench,mutants`, the flow through placement and scan, `signoff run --early` on the placed database, and the floorplan, cell-count and SLVT checks |
| `make bench`, `make bench4` | the bench's twelve runs at the design's searcher count, and at four |
| `make flow-placed` | synthesis, floorplan, grid, taps, global placement and scan, each stage saving its database under build/flow |
| `make flow-report`, `make flow-images` | worst paths at the base period and at 1000 ps, and the layout, density and congestion pictures |
| `make model` | the two Murphi models (outside CI) |
| `make cases` | regenerates tests/cases from the reference model |

`build/` holds every generated file. Runs and their records are in runs/.
