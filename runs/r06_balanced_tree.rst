====================================================
r06: balanced clock tree, from a clean checkout
====================================================

``make signoff JOBS=8 ROUTE_THREADS=14`` from a clean checkout of commit
bfbc0ef, in an empty build folder and a bare environment: synthesis, the flow
to GDS and views, the whole ``signoff run``, then the project's own checks.
Other stages ran at 4 threads. Commit f8aa1b9 changes no input of the flow; it
takes the rows that now pass off the pending list and sets 14 routing threads
in flow/flow.mk.

What changed from r05
=====================

- Each SRAM clock pin (25 fF) has a ``BUFx12`` of its own beside the macro,
  fed two levels above its nearest register leaf. In r05 the pins hung on a
  tree net directly: two memories and their long wires slowed that net's
  leaves by up to 50 ps, and the histogram banks were clocked 60 ps after
  their registers, the cause of the hold miss at ``ce_in``.
- After the tree, clock gates and register leaves more than 50 ps before the
  latest register get a buffer ahead of their clock input, and late gates
  move one level up where the early end allows (63 buffers in two rounds, one
  gate moved; registers from 281.1 to 331.0 ps at the last round, placement
  parasitics, SS).
- Every extraction of the flow and of the own checks sets the platform's via
  resistances first. The technology database has none, and without them the
  flow read hold at FF 28 ps better than sign-off on the same layout; with
  them it read -7.81 and -13.97 ps on the r05b database, sign-off's figures.
- The ECO has a functional step and a scan step (shift paths only), with 10
  ps of hold margin and one full route for both.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis to scan
     - 49,820 cells synthesized; 16 chains
     - 11 min
   * - clock tree
     - 10 memory clock buffers, 63 branch buffers; WNS +6.3 ps after setup
       repair (placement parasitics)
     - 3.5 min
   * - scan reorder, hold
     - 2,982 hold buffers in functional mode (1,508 endpoints), 192 in scan
       mode; r05 needed 5,596 and 83
     - 5.5 min
   * - global route
     - no overflow, 21.2% of M2 to M7 used; WNS +14.0 ps
     - 2 min
   * - detailed route
     - 0 violations after 8 passes (20,371, 2,685, 2,059, 118, 6, 1, 1, 0)
     - 32 min
   * - ECO
     - own extraction before it: setup +29.2 ps, hold +3.1 ps; functional
       step 131 hold buffers, 5 slew buffers and 1 resize, scan step 3 hold
       buffers; full route, 0 violations after 7 passes
     - 34 min
   * - fill, GDS, views
     - 308,792 instances of 76 cells in the GDS
     - 3.5 min

Sign-off
========

The whole run inside ``make signoff`` read the pending list of bfbc0ef and
gave ``SIGNOFF FAIL: 25 passed; failed: slack, clocks, record``. Slack and
clocks failed only as pending rows under which nothing fails any more; record
failed on the standard-cell area, 7,381.8 um2 against the recorded 7,540.1
(2.1% less, from fewer hold buffers). The figures of that run:

.. list-table::
   :header-rows: 1

   * - figure
     - r05b
     - r06
   * - setup, func, SS
     - +25.1 ps
     - +35.3 ps (``trn_req_ready`` to the training timer)
   * - hold, FF, func and scan
     - -7.8 ps, -14.0 ps
     - +5.6 ps (aligner output into a deskew write register), both modes
   * - port skew, core_clk, SS
     - 53.2 ps (3 registers over 52.1)
     - 32.0 ps
   * - clock slew, TT
     - 43.7 ps
     - 40.6 ps
   * - static IR drop
     - 1.10% (6.9 mV)
     - 1.10% (6.9 mV)
   * - power, workload at SS
     - 71.8 mW
     - 72.0 mW, 49.6 mW of it the SRAMs
   * - utilization, placed cells
     - 59.1%, 55,477
     - 58.2%, 53,138
   * - DRC, router violations
     - 0, 0
     - 0, 0

Own clock tree check on the final layout (own extraction):

.. list-table::
   :header-rows: 1

   * - corner
     - core registers
     - axi registers
     - memories
   * - SS
     - 253.1 to 311.3 ps, skew 58.2 ps
     - 294.7 to 304.7 ps
     - 225.0 to 245.8 ps
   * - FF
     - 159.4 to 197.4 ps, skew 38.1 ps
     - 181.8 to 191.9 ps
     - 140.8 to 159.2 ps

Insertion is within its limits (core 311.3 ps of 350, axi 304.7 ps of 420),
and skew within 80 ps in each domain and between them.

Second whole run
================

With the pending list down to the project's lock-time row and nothing else
changed (commit f8aa1b9, same build folder), ``signoff run --record`` on the
same database gave ``SIGNOFF PASS batam_pcs: 27 passed``, with power 100%
annotated over 196,525 pins, and wrote runs/signoff.csv. Record was not
applicable in that run, since it renews the file.

Own checks
==========

Every own check inside ``make signoff`` passed, each with its bad-input
self-test failing as it should: scan shift through all 16 chains of the final
netlist, the four-state simulation of RTL and netlist, the clock tree check at
SS and FF (and scan mode, reported), the routed figures and the cell count.
``make signoff`` itself exited with an error, from its sign-off run alone.

The routed report (own extraction, SS): setup +35.30 ps, hold +30.37 ps,
+14.47 ps at 1000 ps, utilization 58.23%, 1,257 SLVT cells of 53,138 (2.37%).
