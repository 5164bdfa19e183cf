==============================================
r05: first routed database and whole sign-off
==============================================

The flow from synthesis to GDS with ``make flow-routed`` and the GDS stage, on
the RTL and scripts of commit 74e2e88, with 4 threads (8 for detailed routing
and the ECO). The whole ``signoff run`` was made twice: once on the database
as detailed routing left it (r05a), and once after the ECO stage (r05b), which
is the one that ``files.odb`` names.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - scan
     - 16 chains of 492 to 494 flops, a buffer on every switching port;
       WNS +41.5 ps (placement parasitics, ideal clocks)
     - 1.5 min
   * - clock tree
     - core_clk mean 275.8 ps, axi_clk 295.6 ps; divider tapped on
       ``clknet_0_clk``; WNS +12.3 ps after setup repair
     - 3 min
   * - scan reorder
     - chains stitched again by clock leaf
     - 1 min
   * - hold
     - 5,596 buffers in functional mode (1,747 endpoints), 83 in scan mode
     - 4 min
   * - global route
     - no overflow, 21% of the M2 to M7 resources used; WNS +15.8 ps
     - 2 min
   * - detailed route
     - 0 violations after 4 passes (20,076, 2,835, then 0)
     - 38 min
   * - ECO
     - from its own extraction: setup +29 ps, hold -16 ps at FF on 38
       endpoints; repairs and a full route of the signal nets
     - 42 min

Sign-off
========

.. list-table::
   :header-rows: 1

   * - figure
     - r05a, before the ECO
     - r05b, after the ECO
   * - verdict
     - FAIL: slack, electrical (record had no row yet)
     - OPEN: slack and clocks, on the pending list
   * - setup, func, SS
     - +17.2 ps
     - +25.1 ps
   * - hold, FF
     - -6.7 ps (11 endpoints, histogram clear address into a memory)
     - -7.8 ps func (2 endpoints), -14.0 ps scan (5 shift paths)
   * - slew
     - 71 pins over 320 ps at SS, worst 392 ps: the scan_mode net and one
       165-pin data net
     - none over
   * - clock latency (sign-off's mean), port skew
     - 282 ps, 49 ps
     - 279 ps, 54 ps (3 port registers over 52.1 ps)
   * - static IR drop
     - 1.10% (6.9 mV)
     - 1.10% (6.9 mV)
   * - power, workload at SS
     - 71.8 mW, 49.6 mW of it the SRAMs
     - 71.8 mW
   * - utilization, cells
     - 59.0%, 55,431 placed
     - 59.1%, 55,477 placed, 2.13% SLVT
   * - DRC, router violations
     - 0, 0 (18,284 markers in 14 rules that stock blocks break)
     - 0, 0

The slew misses come from nets that repair_design passes over: a net under
case analysis (scan_mode) is left alone, and the 165-pin net was buffered by
placement estimates only. The ECO now runs repair_design with scan_mode free
and 15% margins before its timing repair.

Own checks on r05a
==================

The scan shift simulation passed on all 16 chains (7,883 flops, 199 s in
Icarus), and the four-state simulation of the final netlist passed. The clock
tree check failed on skew: core registers arrive between 236.9 and 335.8 ps
at SS (99.0 ps) and between 152.0 and 237.5 ps at FF (85.6 ps), against 80 ps.
The insertion limits hold (core 335.8 ps, axi 310.6 ps). The earliest
registers sit behind the PRBS checkers' clock gates; the latest are the
aligner of lane 5 on one register leaf, and about 1,160 registers form a
second group between 300 and 320 ps. The tree builder balances gated and
ungated branches only coarsely, and the memories hung one level above their
leaves add load to those branches. This stays open.

After the ECO
=============

The ECO added 40 hold buffers and resized or buffered 7 nets for slew, and
routed the signal nets again in 47 minutes (0 violations). Sign-off then
passed every check but two, which stay on the pending list. Hold at FF misses
by 7.8 ps on two paths into a histogram macro's ce_in and by 14.0 ps on five
shift paths from AXI registers. The ECO repairs functional mode only, and its
own extraction read those paths as met, so the next round must repair scan
mode as well and keep a larger margin. Port skew at SS is 53.2 ps against
52.1 ps on three training status registers, a result of the core tree's
spread. Own checks on r05b: the scan shift passed (165 s), the four-state
simulation of the netlist passed, the routed report gives setup +25.06 ps,
hold +20.77 ps (own extraction), +4.23 ps at 1000 ps, utilization 59.07% and
2.13% SLVT, and the clock tree check fails on skew (96.7 ps at SS, 84.6 ps at
FF).

.. code-block:: text

   FAIL  slack    hold/func/FF: -0.007811 ns, u_fec_hist/read_phase$_SDFF_PP0_/QN to
                  u_fec_hist/u_bank0/u_ram/ce_in; 2 of 16505 endpoints miss
                  hold/scan/FF: -0.013968 ns, u_axil_regs/rdata_q[29]$_SDFFCE_PP0P_/QN to
                  u_fec_hist/stage1_addr[5]$_DFF_P_/SI; 5 of 16505 endpoints miss
   FAIL  clocks   port_skew/func/SS/core_clk: 0.053165 ns (at most 0.052084),
                  u_train_seq/status_preset[1]$_DFF_P_/CLK at 0.306, mean 0.2529

A second whole run on the same database, after the pending list was brought
up to date, gave ``SIGNOFF OPEN batam_pcs (not signed off): 27 passed; open:
slack, clocks``, with the record check holding the figures to
runs/signoff.csv.

``make signoff`` was not run from a clean checkout as one command in this
run; its stages were run as ``make flow-routed``, ``make gds``, the sign-off
run and each own check.
