========================================================
r12: release 1.1, both revisions from a clean checkout
========================================================

``make signoff JOBS=8 ROUTE_THREADS=14`` from a clean checkout of commit
94e340d, placed beside the locked limits, in an empty build folder and a bare
environment (empty HOME). No other flow ran on the machine at the same time.
One run built the 960 MHz base from synthesis to GDS and views, ran the 1.0
GHz ECO round on a copy of the routed database and the revision's views, then
ran the whole sign-off of ``batam_pcs``, that of ``batam_pcs-1g`` and the own
checks of both revisions side by side, and last the power groups. It ended
with ``make signoff: every check passed`` about 10,400 s after it started
(15:31 to 18:24 by the clock; make's own exit status was not kept). Other
stages ran at 4 threads.

.. code-block:: text

   build/flow/place/place.odb: 373 s
   build/flow/hold/hold.odb: 354 s
   build/flow/detail_route/detail_route.odb: 2254 s
   build/flow/eco/eco.odb: 2637 s
   build/flow/leakage/leakage.odb: 705 s
   build/flow/final/final.odb: 87 s
   build/eco_1g/round1/round1.odb: 297 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS batam_pcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS batam_pcs-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   hold_count PASS 1874 of at most 2086
   power_groups: table and totals agree
   make signoff: every check passed

Both sign-off runs compared the locked limits and the record that r11 wrote
(17 of 17 and 18 of 18 figures within 2%). Then ``signoff run --release`` ran
on the same build for each configuration, each in its own output folder under
build/signoff_release, the two side by side at 4 threads each:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS batam_pcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS batam_pcs-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off command was version 1.6d.

Same results as the trial r11
=============================

r11 ran the same flow inputs (commit f8288f7) in a build that kept r09's
synthesis and restarted stages as their scripts changed; r12 ran every stage
from nothing. The routed layout picture of r12's final database, made by
``make flow-images-final``, is byte-identical to runs/r11/layout.png and
runs/r11/layout_small.png. The 1.0 GHz ECO round again changed no cell (0
inserted, resized, swapped, moved or removed, of 51,018 standard cells), and
``make handoff-tables`` on r12's build rewrote doc/generated without a
change. Every figure read equals r11's:

.. list-table::
   :header-rows: 1

   * - figure
     - 960 MHz
     - 1.0 GHz
   * - setup, func, SS
     - +40.0 ps
     - +15.7 ps
   * - hold, func SS and FF (round's own timing)
     - +25.3 ps, +6.1 ps
     - the same
   * - hold, scan SS and FF (round's own timing)
     - +32.2 ps, +8.5 ps
     - the same
   * - hold, sign-off (worst of both modes and corners)
     - +6.1 ps
     - +6.1 ps
   * - power with the workload, SS
     - 68.71 mW
     - 70.58 mW
   * - power of the locked traffic (``make power-locked``)
     - 69.33 mW
     - 71.22 mW
   * - static IR drop, worst rail
     - 1.10% (6.9 mV)
     - 1.13% (7.1 mV)
   * - cell area, wire length
     - 7,260.5 um2, 311,640 um
     - the same
   * - hold cells by stage (own count on the final database)
     - 1,708 hold func FF, 70 hold scan FF, 95 ECO func FF, 1 ECO scan FF:
       1,874
     - the same
   * - clock tree, func mode (own check)
     - core registers 267.3 to 328.1 ps (skew 60.8 ps) at SS, 41.1 ps skew at
       FF; AXI registers 309.0 to 318.3 ps (9.3 ps) at SS; memories 249.4 to
       261.9 ps at SS
     - the same tree
   * - standard cells, SLVT share
     - 51,018, 0.58% (294)
     - the same
   * - timed endpoints, exceptions
     - 33,608, 8
     - 33,608, 8

The clock-tree check's limits (350 ps, 420 ps through the divider, 80 ps
skew) passed in the functional mode at SS and FF; the scan mode is reported
without limits. ``make power-locked`` ran after ``make signoff``, beside the two
``--release`` runs, and is not part of ``make signoff``.

Own checks, all inside ``make signoff`` and each with its self-test: the
lock-time unit test at 8, 6 and 4 searchers, the floorplan check, the
synthesis check, scan shift through all 16 chains on both netlists, four-state
simulation of RTL and both netlists, the clock-tree check at SS and FF on both
databases, the routed figures (+15.7 ps at 1000 ps, 0.58% SLVT), the cell
count, the ECO change count, the hold-cell count of both revisions against
2,086, and the power groups of both revisions against sign-off's totals.
