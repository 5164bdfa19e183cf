==============================================
r08: 1.0 GHz timing ECO, round 1 on r07
==============================================

Round 1 of the 1.0 GHz revision (``make eco-1g``, ``ECO_ROUNDS = 1``) on a
copy of r07's routed database, with the scripts of commit 05c842c. The base's
stages were kept by their content hashes and nothing of the base was rebuilt.
The constraints are func.sdc and scan.sdc with ``core_period`` at 1000 ps, so
the AXI clock is 2000 ps, every port budget keeps its share of the period and
the scan shift stays at 10 ns. The setup margin of the round is 10 ps over the
project's own extraction at SS, and the hold margin is that of the base's
repairs.

Paths before the round
======================

Every endpoint has more than 10 ps of setup slack at 1000 ps, and the worst
are the training timer's, from ``trn_req_ready``:

.. code-block:: text

   before the round, 1000 ps:
   worst slack max 37.04
   tns max 0.00
   worst slack min 5.28
   path to u_train_seq/timer[10]$_DFFE_PN_/D from trn_req_ready: slack 37.0 ps, 11 stages, cells 362.6 ps, wires 16.0 ps, port path
     _72451_      NOR2x1_ASAP7_75t_L   cell  54.7 wire   2.2 slew  97.3 fanout  6: weak driver, high-Vt cell
     _72599_      OA21x2_ASAP7_75t_L   cell  58.5 wire   5.8 slew  73.6 fanout 13: weak driver, high-Vt cell
   paths below the setup margin of 10 ps:
   0 endpoints below the setup margin

The port path takes half the period as its input budget and then runs
through 11 LVT stages, with two weak drivers at fanouts of 6 and 13 and no
long wire (16 ps of wire delay in all). It is the same path as in r06, where
a trial with a 25 ps margin upsized the two drivers for 13 ps. With 37 ps of
slack it needs no change, and the round made none, so the revision's
database equals the base's.

Changes
=======

Counted from the databases by eco/count.tcl, against round 1's input and
against the base:

.. list-table::
   :header-rows: 1

   * - kind
     - this round
     - since the base
   * - inserted
     - 0
     - 0
   * - resized
     - 0
     - 0
   * - Vt-swapped
     - 0
     - 0
   * - moved by legalization
     - 0
     - 0
   * - removed
     - 0
     - 0
   * - share of the base's 53,983 standard cells
     - 0.00%
     - 0.00% (limit 3%)

The SLVT share stays at 2.26% (1,221 cells).

After the round
===============

The project's own extraction and timing of round 1, one corner a session
(eco/timing.tcl):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func, SS
     - +36.5 ps
     - 0
     - +26.4 ps
     - 0
   * - func, FF
     - +239.0 ps
     - 0
     - +6.4 ps
     - 0
   * - scan, SS
     - +840.3 ps
     - 0
     - +24.8 ps
     - 0
   * - scan, FF
     - +891.9 ps
     - 0
     - +5.7 ps
     - 0

Sign-off of ``batam_pcs-1g``
============================

The first whole run (``signoff run signoff/batam_pcs_1g.toml --record``)
passed 26 checks and failed two that did not run. ``/dev/null`` was missing
for about 40 seconds while the run went on, so Yosys did not start in the
frozen check, and goals then had no changed-instance figure. The device was
made again and the run repeated. That second whole run passed every check
but record, which failed only because the first run had not written
``eco_changed_cells_pct``. A run of frozen, placement and goals with
``--record`` wrote it (0), and the other checks' figures were already
recorded. A third whole run, with ``--release``, then gave SIGNOFF PASS
(29 passed, record 18 of 18). The checkout of these runs had no locked limits
beside it to compare, so lock was not applicable there.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 152 s
   PASS  frozen       6 of 6 items passed, 169 s
   PASS  slack        36 of 36 items passed, 573 s
   PASS  clocks       13 of 13 items passed, 1348 s
   PASS  rtl          7 of 7 items passed, 1761 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=74.529 period_ns=1 setup_slack_ns=0.03653 hold_slack_ns=0.005924 ... eco_changed_cells_pct=0
   SIGNOFF PASS batam_pcs-1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - r07, 960 MHz
     - round 1, 1.0 GHz
   * - setup, func, SS (sign-off)
     - +57.4 ps
     - +36.5 ps
   * - hold, FF (sign-off)
     - +6.4 ps func, +5.9 ps scan
     - +6.4 ps func, +5.9 ps scan
   * - power with the workload, SS
     - 72.5 mW
     - 74.5 mW
   * - static IR drop, VDD
     - 1.10% (6.9 mV)
     - 1.13% (7.1 mV)
   * - port skew, core clock, SS
     - 12.7 ps of 52.1 ps
     - 12.7 ps of 50.0 ps
   * - equivalence to the synthesized netlist and the RTL
     - equiv and rtl pass
     - equiv 6 of 6 (7,875 registers, 308 outputs) and rtl 7 of 7 pass
   * - frozen (tree, pins, order, outline, logic, ports)
     -
     - 6 of 6 pass, 0 cells changed

Own checks on the revision (``make checks-1g``) all passed: clock insertion
and skew at SS and FF (the database is the base's, so the figures are r07's:
core 318.9 ps latest at SS, 61.7 ps skew), the routed report (+36.5 ps at
1000 ps, 2.26% SLVT), scan shift through all 16 chains and the four-state
simulation on the revision's netlist, and the change count, which fails as
it must (13 failures) when it counts from the placed database.

Verdict
=======

Round 1 closes the 1.0 GHz revision with no cell changed. No second or third
round is needed. Hold at FF is the base's, +5.9 ps in scan mode, and it is
the figure with the least margin. The hand-off views were written again by
``make views-1g``, since the FF view's session had also run in the time
without ``/dev/null``.
