=====================================
r01: searcher count by trial synthesis
=====================================

The cell count of the block depends mostly on the number of lock searchers.
Synthesis was run with the project's flow settings (slow corner, LVT, stock
adder map disabled) at commit 832a333, once for each searcher count from five to
eight, with ``NUM_SEARCHERS`` given to the top through the flow's top
parameters.

.. list-table::
   :header-rows: 1

   * - NUM_SEARCHERS
     - cells
     - flip-flops
     - clock gates
     - area (um2, macros included)
   * - 5
     - 48,253
     - 7,742
     - 72
     - 9,592
   * - 6
     - 49,952
     - 7,880
     - 73
     - 9,767
   * - 7
     - 51,434
     - 8,018
     - 74
     - 9,913
   * - 8
     - 52,898
     - 8,155
     - 75
     - 10,100

Each searcher adds about 1,480 cells after mapping, well under the 3,000 of
the plan, while the lane aligners came out larger than planned (about 2,150
cells each against 500). Six searchers come nearest the planned 50,000 cells,
so ``NUM_SEARCHERS`` defaults to 6. With six searchers the first six lanes are
searched at once and the last two when a searcher is released, so every lane
locks within four marker periods (plus the search start and pipeline of about
20 lane words), the bound that the requirements give for four searchers.

The counts include about 3,900 buffers that ABC leaves in the netlist. The
count was not repeated at four searchers.
