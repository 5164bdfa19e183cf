=====================================================
r09: release 1.0, both revisions from a clean checkout
=====================================================

``make signoff JOBS=8 ROUTE_THREADS=14`` from a clean checkout of commit
add3df8, placed beside the locked limits, in an empty build folder. One run
built the 960 MHz base from synthesis to GDS and views, ran its whole sign-off
and its own checks, then ran the 1.0 GHz ECO round on a copy of the routed
database, the revision's views, its whole sign-off and its own checks. It
ended with ``make signoff: every check passed`` after 9,609 s. Other stages
ran at 4 threads.

.. code-block:: text

   build/flow/detail_route/detail_route.odb: 1898 s
   build/flow/eco/eco.odb: 2160 s
   build/eco_1g/round1/round1.odb: 156 s
   SIGNOFF PASS batam_pcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS batam_pcs-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff: every check passed
   make signoff rc=0 9609 s

Both runs compared the locked limits (lock passed) and their record (17 of
17 and 18 of 18 figures within 2%). Then ``signoff run --release`` ran on the
same build for each configuration, each in its own output folder:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS batam_pcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS batam_pcs-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

Same results as r07 and r08
===========================

The synthesized netlist differs from r07's only in the source paths of its
attributes, and the placement after scan reorder has the same 53,364
instances at the same places. The routed database has 53,983 standard cells
as in r07, and the routed layout picture is byte-identical to runs/r07/layout.png.
The ECO round again changed no cell (0 inserted, resized, swapped, moved or
removed). Every sign-off figure equals the recorded one:

.. list-table::
   :header-rows: 1

   * - figure
     - 960 MHz
     - 1.0 GHz
   * - setup, func, SS
     - +57.4 ps
     - +36.5 ps
   * - hold, FF
     - +6.4 ps func, +5.9 ps scan
     - +6.4 ps func, +5.9 ps scan
   * - power with the workload, SS
     - 72.5 mW
     - 74.5 mW
   * - cell area, wire length
     - 7,458.7 um2, 314,759 um
     - the same
   * - timed endpoints, exceptions
     - 33,608, 8
     - 33,608, 8

Own checks, all inside ``make signoff``: the lock-time unit test at 8, 6 and
4 searchers and its bound-short self-test, the floorplan check (its bad
settings give 5 failures), scan shift through all 16 chains on both
netlists with its broken-chain and wrong-length self-tests, four-state
simulation of RTL and both netlists with its no-reset self-test, insertion
and skew at SS and FF on both databases (core 318.9 ps latest, 61.7 ps skew
at SS) with the no-tree self-test, the routed figures (+36.5 ps at 1000 ps,
2.26% SLVT), the cell count, and the ECO change count with its self-test from
the placed database (13 failures).

``make handoff-tables`` on this build wrote doc/generated. The tables equal
those made from r07 and r08 except for the name of the 1.0 GHz sign-off
folder in their first line. The rule did not create doc/generated, which the
release commit lacks, and the folder was made by hand for this run. The rule
creates it since commit b07e08f.
