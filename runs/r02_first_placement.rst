============================================
r02: first placement at six searchers
============================================

The first pass of the flow through global placement and scan, at commit
e77fdd2 (six searchers), on 4 threads. It showed that the floorplan and the
RTL's pipeline hold the base clock without any RTL change, so work went on to
the bench and the remaining checks.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 124 s
     - 49,940 cells, 7,883 flops, 10 SRAMs, no SLVT
   * - floorplan
     - 6 s
     - core 157.68 x 120.96 um, 1.30:1, 52.02%
   * - grid and taps
     - 61 s
     -
   * - global placement and repair
     - 304 s
     - WNS +87.5 ps, TNS 0
   * - scan and legalization
     - 75 s
     - WNS +70.6 ps, 16 chains of 492 to 494 flops

Timing is at SS with 5% derates, 30 ps of setup uncertainty and ideal clocks,
with placement parasitics. The worst path ran from the input
``trn_req_ready`` to the training sequencer's timer, inside its 50% input
budget. Hold showed -7.3 ps with ideal clocks, which is left to the clock-tree
stage. Logic density by region was 46% west of the SRAMs, 50% in the channel
and 42% in the east strip, with no global-route bin above 100%.

Two flow faults were found and fixed before this run: the generated clock on
``axi_clk_out`` left the port as an unconstrained endpoint, so the SDC gives it
an output delay of 0 against ``axi_clk``; and OpenSTA passes no clock through a
clock gate held at SE = 1, so the scan-mode report leaves ``scan_en`` free.
