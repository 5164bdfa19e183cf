=====================================================
r11: hold cell, one-corner ECO and Vt recovery
=====================================================

Trial of the flow of release 1.1 on the unchanged netlist and placement of
r09 (RTL of 2e3bb28, the same constraints, budgets, uncertainties and
derates). Synthesis was kept from r09, and every stage from the floorplan on
ran again with the new scripts; floorplan to scan reorder gave the same logs
and figures as r09. Those stages ran with an earlier state of
flow/setup.tcl, which differed only in the hold-guard procedures that they
do not call, and their content hashes were renewed by hand instead of
running them a third time. Each idea was judged at the hold stage or at global
route, and only the last set was routed. The routed database then went
through the ECO stage, the new leakage stage, fill, GDS, views and the 1.0
GHz round, and both sign-off configurations ran with ``--record``.

Hold cell
=========

``HB4xp67_ASAP7_75t_R`` gives the most delay per area of the kit's buffers and
delay cells (from the Liberty tables at 15 ps input slew and 1.5 fF):

.. list-table::
   :header-rows: 1

   * - cell
     - area (um2)
     - delay FF (ps)
     - delay SS (ps)
     - leakage FF (pW)
     - leakage SS (pW)
   * - BUFx2_ASAP7_75t_L (release 1.0)
     - 0.0729
     - 13.5
     - 23.2
     - 732
     - 12,892
   * - BUFx2_ASAP7_75t_R
     - 0.0729
     - 16.3
     - 29.8
     - 87
     - 1,886
   * - HB1xp67_ASAP7_75t_R
     - 0.0583
     - 19.7
     - 38.2
     - 33
     - 707
   * - HB4xp67_ASAP7_75t_R
     - 0.1021
     - 47.6
     - 99.0
     - 28
     - 514

The platform's ``*xp*`` exclusion keeps weak cells off logic for pin access.
The flow frees this one cell for hold repair only, and reads the RVT
libraries for it (every other RVT cell stays unused until the leakage stage).

.. list-table:: Hold stage on r09's placement, cells inserted
   :header-rows: 1

   * - trial
     - func FF
     - scan FF
     - setup at global route
     - note
   * - r09, BUFx2 LVT
     - 3,495
     - 136
     - +43.8 ps
     -
   * - HB4xp67 RVT
     - 1,708
     - 70
     - +7.2 ps
     - scan-mode session put HB4 cells (115 ps at SS) on the training timer's paths from ``trn_req_ready``
   * - HB4xp67, late derate 2 and 80 ps margin in the FF sessions
     - 1,708
     - 70
     - +7.2 ps
     - no change: the cells came from the scan session, which times functional paths at the shift period
   * - HB4xp67, nets under 125 ps of SS setup slack kept out (149 nets)
     - 1,708
     - 70
     - +44.7 ps
     - kept; no overflow
   * - the same, memories fed one tree level higher
     - 1,938
     - 176
     - -10.9 ps
     - rejected

By class, the kept hold stage (``make hold-report``) put 351 cells on 348
input-port endpoints, 855 on 493 deskew SRAM inputs, 34 on histogram SRAM
inputs, 244 on register paths and 224 on shift paths in its functional
session, and 70 in scan mode.

Input ports. At FF the port registers sit from -5.3 to +11.6 ps of the mean
clock arrival with placement parasitics (-4.9 to +11.9 ps routed), and the
reference register is within 1.7 ps of the mean. The hold need comes from
the 5% early and late derates on the two clock paths and the 8 ps
uncertainty, not from their clock structure, so each port endpoint now takes
one HB4 cell in place of 3.7 BUFx2. Clocking the port registers earlier would
take setup from the training inputs, whose path is the closest to the 1.0
GHz period.

Deskew SRAM inputs. Feeding each memory's clock buffer one level higher in
the tree (``clknet_1`` in place of ``clknet_3``) clocked the memories later,
not earlier: the longer wire from the higher net outweighs the stage it
skips. The deskew class's worst deficit grew from 18.0 to 30.2 ps, the
register class doubled to 546 cells, and setup fell to -10.9 ps. The release
1.0 records give the other form of the memory lead (60 ps ahead of the
registers), which put the latest register at 358.5 to 368.9 ps against the
350 ps cap. No clock structure that leads the memories fits under the cap, so
the class stays with one or two HB4 cells per input.

ECO stage
=========

The ECO stage now runs one corner a session: setup and design repair at SS,
hold at FF then SS in functional mode, then in scan mode, and the last
session routes all changes. Before its repairs it swaps the clock tree's 812
register leaves from SLVT to LVT and removes the tree builder's 666 dummy
loads (551 inverters and 115 BUFx12, 84.9 um2), which the branch balancing
after the tree had made redundant: with placement parasitics at SS the skew
was 64.0 ps without them and 65.8 ps with them.

The first trial of the stage put a hold cell on the ``trn_req_ready`` port
net in its FF session, where the net guard did not reach (no cell drives a
port net), and SS setup fell to -19.5 ps. Port nets are now kept out of hold
repair, and the FF session judges setup per load with a late data derate of
2 and a 100 ps margin, so that other loads of a critical net can still take
a hold cell. SS setup after the FF session then read +61.0 ps. The ECO added
81 hold cells at FF and 1 in scan mode, against 537 and 4 in r09.

Leakage stage
=============

``flow/leakage.tcl`` swaps logic and hold cells from LVT to RVT on the
routed database, in batches ordered by setup slack at SS and 1000 ps, and
gives back the cells of a batch that takes an endpoint under 15 ps of setup
at 1000 ps or under 10 ps of hold (or makes one already under it worse).
Registers, cells on clock paths, and the XOR, XNOR and HA cells stay in LVT:
the kit's RVT FF view of the last group has other arcs than its SS view.
Every LVT and RVT pair has the same footprint, so the routing stands. The
stage's own timing, one mode and corner a session:

.. code-block:: text

   37310 cells swapped, 1195 refused by the margins, 0 under the setup margin by then, 67 timing checks, 615 s
     run                    figure            before      after
     func SS 1000           setup_wns_ps       19.48      15.71
     func SS 1041.667       setup_wns_ps       40.32      40.00
     func FF 1000           hold_wns_ps         6.12       6.12
     scan FF 1000           hold_wns_ps         7.97       8.48
   liberty leakage, uW       corner            before      after
     SS, all cells                            852.402    480.440

Results
=======

Both configurations ran in the trial build with ``--record``, which wrote
runs/signoff.csv:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS batam_pcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS batam_pcs-1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run --release`` then ran on the same build for both, each in its
own output folder:

.. code-block:: text

   SIGNOFF PASS batam_pcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS batam_pcs-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 1.0 GHz round found no endpoint under its margins at FF alone (worst
setup +15.7 ps at 1000 ps, hold +6.1 ps) and changed no cell. Every own check
of ``make signoff`` passed on both revisions in the trial build (lock time,
floorplan, scan shift through 16 chains, four-state, clock tree, routed
figures, synthesis count, hold-cell count, change count, each with its
self-test). Before and after, from sign-off unless marked own:

.. list-table::
   :header-rows: 1

   * - figure
     - r09 (release 1.0)
     - r11
   * - hold cells, all stages (own)
     - 4,172 BUFx2 LVT
     - 1,874 HB4xp67 RVT
   * - by class: input port, deskew SRAM, histogram SRAM, register, shift, other
     - 1,313, 1,579, 57, 707, 515, 1
     - 380, 859, 38, 344, 252, 0
   * - by stage: hold func FF, hold scan FF, ECO func, ECO scan
     - 3,495, 136, 537, 4
     - 1,708, 70, 95, 1
   * - cell area
     - 7,458.7 um2
     - 7,260.5 um2
   * - placed cells
     - 53,983
     - 51,018
   * - power, 960 MHz
     - 72.521 mW
     - 68.710 mW
   * - power, 1.0 GHz
     - 74.529 mW
     - 70.583 mW
   * - clock tree and gates, 960 MHz (internal, switching, leakage)
     - 7.573 mW (5.003, 2.179, 0.391)
     - 5.156 mW (3.149, 1.885, 0.123)
   * - hold cells, 960 MHz
     - 0.645 mW
     - 0.186 mW
   * - combinational logic, 960 MHz (internal, switching, leakage)
     - 6.569 mW (2.928, 3.257, 0.384)
     - 5.644 mW (2.327, 3.226, 0.092)
   * - registers, 960 MHz
     - 7.953 mW
     - 7.954 mW
   * - leakage, all, 960 MHz
     - 2.301 mW
     - 1.702 mW
   * - power of the locked traffic, own, 960 MHz and 1.0 GHz
     - 73.231 mW, 75.257 mW
     - 69.332 mW, 71.220 mW
   * - setup, func, SS, 1041.667 ps
     - +57.4 ps
     - +40.0 ps
   * - setup, func, SS, 1000 ps
     - +36.5 ps
     - +15.7 ps
   * - hold, FF, func and scan
     - +6.4 ps, +5.9 ps
     - +6.1 ps, +6.1 ps
   * - insertion, latest at SS, core and AXI (own)
     - 318.9 ps, 305.9 ps
     - 328.1 ps, 318.3 ps
   * - skew, core at SS and FF, AXI (own)
     - 61.7 ps, 40.9 ps, 7.7 ps
     - 60.8 ps, 41.1 ps, 9.3 ps
   * - clock slew, worst at TT
     - (not recorded)
     - 43.1 ps
   * - SLVT share (own)
     - 2.26%
     - 0.58%
   * - IR drop, 960 MHz and 1.0 GHz
     - 1.10%, 1.13%
     - 1.10%, 1.13%

The clock tree's power fell most: its 812 leaves in LVT and the 666 dummy
loads gone took 2.4 mW, 1.9 mW of it internal power. The tree's root buffer
also clocks the divider register, so it counts as a leaf and went to LVT as
well. The registers' power is unchanged, since the flow leaves them as they
are.

Setup at 960 MHz fell by 17 ps. The worst path runs from ``trn_req_ready``
to ``u_train_seq/request_preset[0]``, and the ECO's fast hold step put a
delay cell on it, behind the port buffer, for a short path that shares the
net. With its 2.5 fF load the cell takes 135 ps at SS, more than the 100 ps
margin of the FF session covers (the path had about 175 ps of SS slack
before it). The leakage stage took 0.3 ps at 1041.667 ps and 3.8 ps at 1000
ps, and kept every endpoint 15 ps above the 1.0 GHz period.

.. code-block:: text

   startpoint trn_req_ready, endpoint u_train_seq/request_preset[0], func, SS
        input2640/Y (BUFx2_ASAP7_75t_L)         31.7 ps
        hold4929/Y (HB4xp67_ASAP7_75t_R)       134.9 ps
        ...                                    40.0 ps slack (MET)

Not run or not checked: the trial kept r09's synthesis and restarted stages
whose scripts changed, so it is no clean run; the hold cells' class split of
the ECO steps is by the project's own extraction.

A clean ``make signoff`` of commit 0656075 was started beside the trial and
was killed by the kernel, out of memory, in its detailed route, while the
trial's first 1.0 GHz round was routing the hold buffers that it had added
for the two-corner misses (commit f8288f7 removed their cause):

.. code-block:: text

   Out of memory: Killed process 20071 (openroad.bin) total-vm:20875008kB, anon-rss:20124204kB
   make: *** [flow/flow.mk:122: build/flow/detail_route/detail_route.odb] Error 137
