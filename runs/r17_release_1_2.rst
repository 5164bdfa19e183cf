========================================================
r17: release 1.2, both revisions from a clean checkout
========================================================

``make signoff JOBS=12 ROUTE_THREADS=14`` from a clean checkout of commit
0a2e368, placed beside the locked limits, in an empty build folder and a bare
environment (empty HOME, ``env -i`` with PATH, FLOW_HOME, PDK_ROOT,
PYTHON_EXE and TMPDIR only). One run built the 960 MHz base from synthesis to
GDS and views, ran the 1.0 GHz ECO round on a copy of the routed database and
the revision's views, then ran the sign-off of ``batam_pcs`` and then that of
``batam_pcs-1g`` at ``-j 8``, beside the own checks of both revisions at 4
threads, and last the power groups. It started at 04:22:45 and ended at
07:37:55 (3 h 15 min) with make's exit status 0, kept in a file:

.. code-block:: text

   build/flow/synth/1_synth.v: 166 s
   build/flow/place/place.odb: 402 s
   build/flow/hold/hold.odb: 395 s
   build/flow/global_route/global_route.odb: 146 s
   build/flow/detail_route/detail_route.odb: 2521 s
   build/flow/eco/eco.odb: 3110 s
   build/flow/leakage/leakage.odb: 727 s
   build/eco_1g/round1/round1.odb: 221 s
   make signoff: sign-off runs at -j 8, own checks at 4 threads
   PASS  mutants      2 of 2 items passed, 1098 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS batam_pcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1065 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS batam_pcs-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   hold_count PASS 2075 of at most 2086
   hold_setup_paths PASS 0 hold cells on the worst setup paths of 4 runs, none keeps hold above 10 ps with a smaller master
   spare_check PASS 30 clusters, 420 cells, 42.9 um2, worst reach 24.02 um of 25.0 um, final databases: build/flow/final/final.odb, build/eco_1g/final/final.odb
   power_groups: table and totals agree
   make signoff: every check passed
   exit status 0

The runs of r16 (the metal-only ECO stage on r14's database, its checks and
two further forms of it) went on beside this run at 4 threads for about 80
of its minutes, and lengthened the detailed route and the ECO stage (2,521
and 3,110 s, against 1,776 and 2,131 s in r14); they wrote nothing that this
run read. The sign-off runs and the own checks took 43 minutes, from 06:55
to 07:38. Both sign-off runs compared the locked limits and
the record that r11 wrote (17 of 17 and 18 of 18 figures within 2%), so
runs/signoff.csv was not renewed.

Then ``signoff run --release`` ran on the same build for each configuration,
each in its own output folder under build/signoff_release, the two side by
side at 4 threads each:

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

Same results as the trial r14
=============================

r14 ran the same flow inputs in a build that kept the stages up to global
route; r17 ran every stage from nothing. The final netlist of the 960 MHz
revision is byte-identical to r14's, and every figure of both sign-off
reports equals r14's, but for the bench's own run time. The routed layout
picture made by ``make flow-images-final`` is byte-identical to
runs/r14/layout.png and runs/r14/layout_small.png, and ``make handoff-tables``
on r17's build rewrote doc/generated without a change. ``make power-locked``
ran after ``make signoff``, beside the two ``--release`` runs, and is not
part of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - figure
     - 960 MHz
     - 1.0 GHz
   * - setup, func, SS
     - +43.1 ps
     - +15.2 ps
   * - hold, func and scan, SS and FF (sign-off)
     - +23.7 ps SS, +7.1 ps FF
     - the same
   * - scan shift setup, SS
     - +897.5 ps
     - +855.9 ps
   * - power with the workload, SS
     - 68.78 mW
     - 70.66 mW
   * - power of the locked traffic (``make power-locked``)
     - 69.40 mW
     - 71.29 mW
   * - static IR drop, worst rail
     - 1.10% (6.9 mV)
     - 1.13% (7.1 mV)
   * - cell area with the spare cells, wire length
     - 7,250.3 um2, 311,816 um
     - the same
   * - hold cells by stage (own count on the final database)
     - 1,700 hold func FF, 135 hold scan FF, 239 ECO func FF, 1 ECO scan FF:
       2,075 (1,656 ``HB1xp67``, 59 ``HB2xp67``, 2 ``BUFx2``, 80
       ``HB3xp67``, 278 ``HB4xp67``), 136.4 um2
     - the same
   * - hold cells on the 100 worst setup paths at 1000 ps
     - 0
     - the same
   * - spare cells
     - 30 clusters, 420 cells, 42.9 um2, worst reach 24.0 um of 25 um
     - the same cells in the same places
   * - standard cells, SLVT share
     - 51,646, 0.57% (294)
     - the same
   * - ECO changes
     -
     - 0 inserted, resized, swapped, moved or removed
   * - timed endpoints, exceptions
     - 33,608, 8
     - 33,608, 8

The clock tree is that of r14 (core insertion 330.3 ps, skew 61.2 ps at SS
and 41.4 ps at FF, AXI 317.4 ps and 12.5 ps). Power by group and kind, hold
cells by class and the record of each figure before and after the changes of
release 1.2 are in r14's record, which this run repeats.

Own checks, all inside ``make signoff`` and each with its self-test: the
lock-time unit test, the floorplan check, the synthesis check, scan shift
through all 16 chains on both netlists, four-state simulation of RTL and both
netlists, the clock-tree check at SS and FF on both databases, the routed
figures, the cell count, the ECO change count, the hold-cell count of both
revisions against 2,086, the hold cells on the worst setup paths, the spare
cells, and the power groups of both revisions against sign-off's totals.
