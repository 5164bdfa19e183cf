==========================================================
r10: baseline of release 1.0 for hold repair and power
==========================================================

The figures below were read from the build of run r09 (release 1.0, commit
add3df8), with scripts that stand in this repository: ``make hold-report``
and ``make hold-report-eco`` classify the hold buffers of each repair step by
the endpoint they serve, ``make hold-count`` counts them in the final
database, and ``make power-groups`` groups sign-off's per-instance power
table. ``make power-locked`` simulates the unchanged testbench's workload on
the final netlist and times it for the whole run and for the cycles after
STATUS first shows every lane locked. No flow stage was run again for this
record.

Hold buffers
============

Release 1.0 holds 4,172 hold buffers, all BUFx2_ASAP7_75t_L (0.0729 um2,
about 13 ps at FF with its typical load), 304 um2 or 4.1% of the standard-cell
area. Each buffer takes the class of the worst path through what it delays.

.. list-table::
   :header-rows: 1

   * - step
     - buffers
     - input port
     - deskew SRAM
     - histogram SRAM
     - register
     - shift
     - other
     - endpoints below 10 ps
   * - hold, func, FF
     - 3,495
     - 1,288
     - 1,524
     - 47
     - 290
     - 346
     - 0
     - 1,406
   * - hold, func, SS
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - hold, scan, FF
     - 136
     - 10
     - 0
     - 3
     - 82
     - 41
     - 0
     - 99
   * - hold, scan, SS
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ECO, func, SS and FF in one session
     - 537
     - 15
     - 55
     - 6
     - 335
     - 126
     - 0
     - 240
   * - ECO, scan, SS and FF in one session
     - 4
     - 0
     - 0
     - 1
     - 0
     - 2
     - 1
     - 4
   * - total
     - 4,172
     - 1,313
     - 1,579
     - 57
     - 707
     - 515
     - 1
     -

In functional mode the input-port class includes the ``scan_in`` paths, which
func.sdc gives an input delay. The causes by class:

- Deskew SRAM inputs. The fakeram Liberty asks for 50 ps of hold, and each
  memory is clocked about 5 ps after the registers that drive its write
  data. The deficit at the hold stage is 8 ps in the median and 18 ps at
  worst, below the 10 ps margin, so every input takes one or more buffers.
- Input ports. The port registers sit at the mean clock arrival, from
  -5.3 to +11.6 ps of it at FF with placement parasitics and from -4.9 to
  +11.9 ps with the routed ones. The reference register that the constraints
  pick before any parasitics is 1.7 ps from the mean, and 0.9 ps in the
  routed timing. The hold need comes from the 5% early and late derates on
  both clock paths (the late capture against the early reference differs by
  about 24 ps at the reference itself), the 8 ps uncertainty and the one
  input buffer of the path, not from spread among the registers.
- ECO stage. With both corners in one session the divided clock's early
  latency comes from FF and its late one from SS, so 335 of the 537 buffers
  went on register paths, mostly in the AXI domain, that meet hold in each
  corner alone.
- Shift and register paths. At the hold stage their capture registers are
  clocked on average 22 to 27 ps after the launching ones at FF, early
  against late arrival with derates, since chains and logic cross clock
  leaves (``make hold-report``, the same input database in r11).

Power
=====

Sign-off's power figure is the per-instance table at SS on the workload
activity plus the limits' assumed SRAM power of 22.4 mW. The script
rebuilds it exactly (72.521 and 74.529 mW). At 960 MHz, in mW:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total 960 MHz
     - total 1.0 GHz
   * - SRAMs (table)
     - 10
     - 25.854
     - 0.045
     - 1.289
     - 27.188
     - 28.276
   * - SRAMs (limits' assumed power)
     - 10
     -
     -
     -
     - 22.400
     - 22.400
   * - clock tree and clock gates
     - 1,773
     - 5.003
     - 2.179
     - 0.391
     - 7.573
     - 7.874
   * - registers, u_lock_ctrl
     - 3,278
     - 3.498
     - 0.670
     - 0.081
     - 4.249
     - 4.424
   * - registers, other units
     - 4,596
     - 3.213
     - 0.375
     - 0.114
     - 3.704
     - 3.856
   * - hold buffers
     - 4,172
     - 0.394
     - 0.216
     - 0.035
     - 0.645
     - 0.671
   * - port buffers
     - 675
     - 0.093
     - 0.093
     - 0.006
     - 0.192
     - 0.200
   * - combinational logic
     - 39,489
     - 2.928
     - 3.257
     - 0.384
     - 6.569
     - 6.829
   * - total
     -
     - 40.984
     - 6.835
     - 2.301
     - 72.521
     - 74.529

The registers of the other units are, in mW at 960 MHz: g_lane[*].u_memory
1.232, u_cw_out 0.731, u_gb_in 0.517, u_xbar 0.366, u_fec_hist 0.339,
u_train_seq 0.183, g_lane[*].u_deskew 0.181, u_axil_regs 0.125, and 0.031 in
the PRBS checkers, synchronizers and divider.

What can be recovered in the flow is small against the 49.6 mW of the SRAMs.
The clock tree's leakage (0.391 mW) is almost all its SLVT BUFx12 cells,
which leak 431 nW each at SS against 68 nW in LVT. The LVT logic and
registers leak 0.58 mW, the hold buffers take 0.645 mW, and the clock tree's
internal and switching power follow the 7,875 registers that it clocks every
cycle.

Locked traffic
==============

The testbench's workload run was simulated on the final netlist with the
project's cell models, traced, and timed at SS with sign-off's SS parasitics
and the same 22.4 mW of SRAM power. The whole run reads 72.439 mW, 0.11%
under sign-off's figure: the kit's SRAM view gives the read-data pins a
clocked arc, so 1,216 pins have no activity in this timing (sign-off's copy
of the view makes that arc combinational). The window starts at the first
STATUS read with every lane locked (lanes_ready, 862.3 ns at 960 MHz).

.. list-table::
   :header-rows: 1

   * - window
     - 960 MHz (mW)
     - 1.0 GHz (mW)
   * - whole run
     - 72.439
     - 74.432
   * - after every lane is locked
     - 73.231
     - 75.257
   * - after deskew release
     - 74.222
     - 76.290

Locked traffic draws about 0.8 mW more than the whole run, since the lock
acquisition before it keeps the searchers busy but the deskew memories,
crossbar and codeword output idle. The sign-off figure of the workload is
therefore about 1% under the locked state that the chip budgets.

What this record orders
=======================

1. Hold cell: a delay cell with more delay per area (the deskew SRAM and
   input-port classes need 10 to 30 ps each, which BUFx2 gives 13 ps at a
   time).
2. ECO stage: one corner a session, as the hold stage.
3. Leakage: LVT logic with setup slack to spare, and the clock tree's SLVT
   leaves where insertion delay allows.
4. Input ports and deskew SRAM inputs: their clock structure, weighed
   against the insertion delay and port skew.
