====================================================
r14: spare cells and hold cells sized to their deficit
====================================================

Trial of the flow of release 1.2 on the RTL, constraints, budgets and targets
of release 1.1. Synthesis was kept from r12 (the same RTL and settings), and
every stage from the floorplan on ran again with the new scripts. The spare
cells and the hold sizing were first judged at the hold stage and at global
route, and one change came from that look (below). Then ``make signoff
JOBS=12 ROUTE_THREADS=14`` ran in a checkout of commit 2e44bba whose build
already held the stages up to global route, so that those were kept by their
content hashes; the own checks' scripts were advanced to 1f17c8a (the
hold-setup-paths self-test) before the check phase began, with no flow input
changed. Detailed routing took 1,776 s, the ECO stage 2,131 s and the leakage
stage 561 s; the two sign-off runs ran one after the other at ``-j 8`` beside
the own checks at 4 threads.

.. code-block:: text

   SIGNOFF PASS batam_pcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS batam_pcs-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   make signoff: failed: scan-shift scan-shift-bad power-groups
   make signoff exit 2

Both sign-off runs passed against the record of r11, so runs/signoff.csv was
not renewed. Three own checks failed on the spare cells, not on the design.
The shift simulation counted the 30 spare flip-flops as flops without scan,
and the power table found a register outside every unit. Both scripts now
leave the spare cells out with a line that says so (commits a0e933e and
88b333b), and ``make scan-shift scan-shift-bad power-groups power-groups-bad``
then passed on the same build. ``checks-1g-scan-shift`` had already run with
the corrected script and passed.

Spare cells
===========

``insert_spares`` (flow/spares.tcl) runs in the placement stage after global
placement and repair_design. Its first form left 390 of the 420 cells without
supply connections, because a dont_touch instance takes no new connection, so
the supplies are now connected before the cells are marked. It placed 30
clusters on the 8 by 5 grid; the 10 points that fell into the SRAM columns,
the histogram memories or their pin channels took none, and no cluster had to
be added for reach.

.. code-block:: text

   spares: 30 clusters, 420 cells, 42.9 um2, every register within 25.0 um (worst 24.0 um)
   spare_check PASS 30 clusters, 420 cells, 42.9 um2, worst reach 24.02 um of 25.0 um,
     final databases: build/flow/final/final.odb, build/eco_1g/final/final.odb

Every spare cell is in the same place with the same master from the
placement database to both final databases. The structure, equiv and rtl
checks passed with no entry for the spare cells: their outputs are open, so
the flip-flops are no compare points (equiv counts 7,875 registers, as in
r12). gatesim passed. The clock-tree check counts the spare flip-flops as core
registers; the latest core register is at 330.3 ps against 328.1 in r12.

Hold cells
==========

After each repair session every new hold cell is sized down to the smallest
of ``HB1xp67``, ``HB2xp67``, ``BUFx2``, ``HB3xp67`` and ``HB4xp67`` (RVT) that
keeps hold 10 ps above zero at its output and at its driver's other loads.
A first form that watched only the cell's own output lowered the worst fast
hold slack of a trial session from 9.7 to 3.7 ps, because replace_cell drops
the estimated parasitics of the cell's nets and the smaller input load speeds
up the driver's other loads; the sizing now estimates those nets again after
each swap and watches the other loads too, and the session ended at 9.7 ps as
before sizing. On the sign-off extraction the hold stage's cells left the ECO
stage 239 hold cells to add at FF, against 95 in r12, since a cell sized to
the margin on placement estimates keeps no cushion for the routed wires.

The global route after the first hold stage gave +13.8 ps of setup at SS,
against +44.7 ps in r12. The worst path started at ``trn_req_ready``, whose
port net had taken an ``HB1xp67`` in front of the port buffer, on the trunk of
every path from the port. The setup guard listed the port buffer's output but
not the port's own net, which no cell drives. It now lists an input port's
net with its buffer, so the cell went behind the buffer, onto the branch that
needs it, and the global route gave +43.3 ps.

.. list-table:: Hold cells by stage and master (make hold-report, make hold-report-eco, make hold-count)
   :header-rows: 1

   * - step
     - r12
     - r14
   * - hold func FF
     - 1,708 ``HB4xp67``
     - 1,700: 1,302 ``HB1``, 46 ``HB2``, 2 ``BUFx2``, 74 ``HB3``, 276 ``HB4``
   * - hold scan FF
     - 70 ``HB4xp67``
     - 135: 117 ``HB1``, 10 ``HB2``, 6 ``HB3``, 2 ``HB4``
   * - ECO func FF
     - 95 ``HB4xp67``
     - 239: 236 ``HB1``, 3 ``HB2``
   * - ECO scan FF
     - 1 ``HB4xp67``
     - 1 ``HB1``
   * - final database
     - 1,874, 191.26 um2
     - 2,075, 136.40 um2 (1,656 ``HB1``, 59 ``HB2``, 2 ``BUFx2``, 80 ``HB3``, 278 ``HB4``)

.. list-table:: Hold cells of the hold stage's functional FF session by class
   :header-rows: 1

   * - class
     - r12
     - r14
   * - input ports
     - 351 ``HB4``
     - 364: 54 ``HB1``, 8 ``HB2``, 33 ``HB3``, 269 ``HB4``
   * - deskew SRAM inputs
     - 855 ``HB4``
     - 852: 812 ``HB1``, 10 ``HB2``, 1 ``BUFx2``, 28 ``HB3``, 1 ``HB4``
   * - histogram SRAM inputs
     - 34 ``HB4``
     - 29: 28 ``HB1``, 1 ``BUFx2``
   * - register to register
     - 244 ``HB4``
     - 231: 230 ``HB1``, 1 ``HB2``
   * - shift paths
     - 224 ``HB4``
     - 224: 178 ``HB1``, 27 ``HB2``, 13 ``HB3``, 6 ``HB4``

The input ports keep most of the largest cells: their deficit comes from the
minimum input delay of 0 against the registers' mean clock arrival, beyond
the reach of a smaller cell. The ECO stage's 239 are 180 register to
register, 47 shift, 5 deskew SRAM, 4 histogram SRAM and 3 input port.

Hold cells on the worst setup paths (make hold-setup-paths, ECO database on
its own extraction, SS):

.. code-block:: text

   r12: worst 100 setup paths at 1000 ps, 19.5 to 127.0 ps: 10 through hold4929 (HB4xp67, 134.9 ps)
   r14: worst 100 setup paths, slack 23.9 to 131.8 ps: 0 through at least one hold cell
   r14: worst setup path, func 1000 ps: trn_req_ready -> u_train_seq/timer[10]$_DFFE_PN_/D, slack 23.91 ps, hold cells on it: 0
   hold_setup_paths PASS 0 hold cells on the worst setup paths of 4 runs, none keeps hold above 10 ps with a smaller master

Its self-test puts an ``HB4xp67`` in front of the worst endpoint of a copy of
the database, and the check then fails on it (60.1 ps of FF hold as
``HB1xp67``).

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - r12, 960 MHz
     - r14, 960 MHz
     - r12, 1.0 GHz
     - r14, 1.0 GHz
   * - setup, func, SS (sign-off)
     - +40.0 ps
     - +43.1 ps
     - +15.7 ps
     - +15.2 ps
   * - hold, worst of both modes at FF (sign-off)
     - +6.1 ps
     - +7.1 ps
     - +6.1 ps
     - +7.1 ps
   * - hold at SS, func and scan (round's own timing)
     - +25.3, +32.2 ps
     - +23.7, +32.6 ps
     - the same
     - the same
   * - cell area, spare cells counted
     - 7,260.5 um2
     - 7,250.3 um2
     - the same
     - the same
   * - spare cells
     - none
     - 420 in 30 clusters, 42.9 um2
     - none
     - the same cells
   * - power with the workload, SS
     - 68.71 mW
     - 68.78 mW
     - 70.58 mW
     - 70.66 mW
   * - static IR drop, worst rail
     - 1.10%
     - 1.10% (6.9 mV)
     - 1.13%
     - 1.13% (7.1 mV)
   * - core insertion, skew (own check, func)
     - 328.1 ps, 60.8 ps SS, 41.1 ps FF
     - 330.3 ps, 61.2 ps SS, 41.4 ps FF
     - the same tree
     - the same tree
   * - AXI insertion, skew
     - 318.3 ps, 9.3 ps
     - 317.4 ps, 12.5 ps
     - the same tree
     - the same tree
   * - standard cells, SLVT share
     - 51,018, 0.58%
     - 51,646, 0.57%
     - the same
     - the same
   * - ECO changes
     -
     -
     - 0
     - 0

.. list-table:: Power by group, SS, 960 MHz (make power-groups on r14), mW
   :header-rows: 1

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total
   * - SRAMs
     - 10
     - 25.854
     - 0.045
     - 1.289
     - 27.188
   * - clock tree and clock gates
     - 1,113
     - 3.177
     - 1.900
     - 0.123
     - 5.200
   * - hold cells
     - 2,075
     - 0.079
     - 0.116
     - 0.001
     - 0.196
   * - combinational logic
     - 39,489
     - 2.329
     - 3.219
     - 0.093
     - 5.641
   * - spare cells
     - 420
     - 0.029
     - 0.000
     - 0.004
     - 0.032

The spare cells' power is the clock pins of their flip-flops. The full table,
with the registers by unit, is in build/power/groups_960.txt and
groups_1g.txt of the run.

``make power-locked`` ran afterwards on the same build: 69.40 mW at 960 MHz
and 71.29 mW at 1.0 GHz for the traffic after every lane is locked (69.33
and 71.22 mW in r12). The layout picture
(runs/r14/layout.png) is that of the final database. The metal-only ECO
trial on this database has its own record.
