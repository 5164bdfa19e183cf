====
Runs
====

Each row is one run of the flow. Timing is at SS with 5% derates and 30 ps of
setup uncertainty; before the clock tree the clocks are ideal and the
parasitics are placement estimates. Area is the standard-cell area after the
last stage, without the 3,591.5 um2 of SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 832a333
     - synthesis at 5 to 8 searchers
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 6,001 to 6,508 (synthesis)
     - r01_searcher_count.rst
   * - r02
     - e77fdd2
     - global placement and scan
     - +70.6
     - 0
     - -7.3 (ideal clocks)
     - not run
     - not run
     - 6,975 (from 55.4%)
     - r02_first_placement.rst
   * - r03
     - d960915
     - global placement and scan
     - +75.2
     - 0
     - -7.3 (ideal clocks)
     - not run
     - not run
     - 6,951.5
     - r03_placement.rst

The bench and its mutants have their own record, v01_bench.rst.
