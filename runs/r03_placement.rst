=====================================
r03: placement of the bench-checked RTL
=====================================

The flow through global placement and scan on the RTL of commit d960915, on 4
threads, with the same settings as r02. The RTL changes since r02 (the reset
synchronizers' lead registers, the training hold-off of twice the timeout and
the reset of the training results) moved no critical path.

.. list-table::
   :header-rows: 1

   * - figure
     - r02 (e77fdd2)
     - r03 (d960915)
   * - cells after synthesis
     - 49,940
     - 49,823
   * - utilization at floorplan / after scan
     - 52.02% / 55.4%
     - 52.0% / 55.43%
   * - WNS after placement
     - +87.5 ps
     - +89.1 ps
   * - WNS after scan, func, SS
     - +70.6 ps
     - +75.2 ps
   * - WNS at 1000 ps
     - +49.7 ps
     - +54.4 ps
   * - WNS, scan mode
     - +906.6 ps
     - +907.5 ps
   * - hold, ideal clocks
     - -7.3 ps
     - -7.3 ps
   * - SLVT share
     - 0%
     - 0%

Worst endpoints after scan (``make flow-report``, build/flow/report/paths.rpt)::

  max_delay/setup group core_clk (from inputs)
  u_train_seq/timer[11]$_DFFE_PN_/D (SDFHx1_ASAP7_75t_L)  983.39  908.21   75.18 (MET)
  u_train_seq/count[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  987.71  901.05   86.67 (MET)

  max_delay/setup group core_clk (register to register)
  g_lane[5].u_memory/g_word[3].read_data[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  977.07  847.87  129.20 (MET)
  g_lane[5].u_memory/g_word[1].read_data[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  977.07  847.87  129.20 (MET)

  max_delay/setup group axi_clk (register to register)
  u_axil_regs/rresp_q[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 2024.53 1574.21  450.32 (MET)

  max_delay/setup group core_clk (from memories)
  u_fec_hist/axi_data[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  982.86  385.38  597.48 (MET)

The worst path starts at the ``trn_req_ready`` input, whose 50% budget leaves
520 ps. The deskew memory's read path into the wrapper's read registers is the
worst register path at +129 ps. The lock commit loop is not among the worst
endpoints.

The pictures are layout.png, density.png and congestion.png in runs/r03. The
density map counts the SRAMs as full bins; logic bins have a median of 56% and
a 90th percentile of 78%. The congestion map is the placer's estimate; global
routing was not run. Not run or not checked here: clock tree, hold repair,
global and detailed routing, power and IR drop.
