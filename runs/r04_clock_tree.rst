=========================
r04: clock tree and hold
=========================

The clock tree, scan reorder and hold stages on the placed database of r03's
flow (RTL with the training request fields reset), at SS with placement
parasitics and the clock wires estimated on M5, 4 threads. Latencies are the
mean over the registers of each clock, from the ``clk`` pin with its BUFx2
driver, as the port budgets count them. Four tree builds decided the clock
structure.

.. list-table::
   :header-rows: 1

   * - build
     - clock cells
     - core_clk mean
     - axi_clk mean
     - what it showed
   * - 1
     - BUFx12 LVT, ICGs LVT, divider on the clock pin
     - 350.0 ps
     - 430.2 ps
     - at the limit on core_clk (latest register 392.8 ps); the tree adds
       72 ps of delay buffers ahead of the register tree to meet the gated
       branches
   * - 2
     - as 1, with a BUFx24 at the clock pin and clusters of 30
     - 366.1 ps
     - 430.0 ps
     - worse; the pin buffer adds its own delay and the clusters save no
       level
   * - 3
     - BUFx12 and ICGs in SLVT
     - 298.9 ps
     - 412.2 ps
     - the divider output drove 17.7 fF (its data loads and scan neighbour)
       with a 155 ps slew, and the select gate drove the wire to the north
   * - 4
     - as 3, divider path in SLVT and sized up, moved to the root of the
       axi tree, data loads behind a buffer, tapped on the tree
     - 268.6 ps
     - 277.8 ps
     - kept

In build 4 the divider register and the scan mux are clocked from the tree's
first net (``clknet_0_clk``, 74 ps), chosen among the six nets whose arrival
comes nearest to levelling the two means. The clock cells in SLVT are about
860 of some 60,000 cells, under 2%.

Hold
====

Hold repair runs at SS and FF together, once with the functional
constraints and once with the scan constraints, with scan_en free so that
the shift paths are repaired.

.. list-table::
   :header-rows: 1

   * - database
     - endpoints under 10 ps at FF
     - hold buffers (func)
   * - chains by placement, memories on their nearest register leaf
     - 3,147 (1,882 scan inputs, 613 data, about 650 memory inputs)
     - 9,477
   * - chains by clock leaf, memories one level above the registers
     - 1,680 (222 scan inputs, 879 data, about 580 memory inputs)
     - 5,283, and 268 more in scan mode

Reordering the chains by clock leaf (811 leaves) took most of the shift
paths out. Clocking the memories one level earlier moved part of their input
hold onto the read data, which now reaches its registers sooner, so the data
count rose. The memory model's hold of 50 ps on every input remains the
largest single cause.
