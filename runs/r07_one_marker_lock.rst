========================================================
r07: one-marker lock and fixed outline, clean checkout
========================================================

``make signoff JOBS=8 ROUTE_THREADS=14`` from a clean checkout of commit
a218ad2, in an empty build folder and a bare environment: synthesis, the flow
to GDS and views, the whole ``signoff run``, then the project's own checks.
Other stages ran at 4 threads. The run stopped in the ECO's final route, whose
router the kernel killed when the machine ran out of memory (``Killed``,
``Error 137``) beside another routing session. The checkout was then advanced
to commit 597ecd0, which changes the bench, its cases, the lock-time unit test
and documents but no input of any flow stage, and ``make signoff`` was started
again in the same build folder. Every stage up to detailed routing was kept,
the ECO ran again from the routed database and gave the same changes as the
first attempt, and the sign-off run and the own checks ran with 597ecd0. The
later commit 49dae84 adds the 1.0 GHz ECO scripts, which ``make signoff`` does
not run.

What changed from r06
=====================

- RTL: a lane locks on one marker, when the lane-number check of its commit
  marker passes, and the lane number is not written when a drop ends the
  number check in the same cycle (commits 7226a18 and 2e3bb28). Synthesis gave
  49,835 cells.
- Outline: the die is fixed at 161.568 x 125.28 um (core 157.248 x 120.96 um)
  in place of being derived from the synthesized area. The new netlist fills
  the core to 52.1% at the floorplan.
- Hold repair runs one corner a session, the fast corner and then the slow
  one in each mode. With both corners loaded, the divided clock took its early
  latency from the fast corner and its late one from the slow corner, and
  about 430 buffers of r06 went on AXI paths that meet hold in either corner
  alone.

Trials before the run
=====================

The flow was first run from synthesis on the new RTL with r06's scripts
(build of commit 7226a18). The hold stage inserted 5,541 functional hold
buffers against r06's 2,982 (``RSZ-0032``), from a first WNS of -156.9 ps and
TNS of -22,450 ps over both corners. A probe of the clock tree at FF showed
why: each deskew memory was clocked only 6 to 36 ps before the registers that
drive its write data, which sit behind clock gates, and the macro asks for
50 ps of hold on every input.

Two changes were tried on that placement from the clock tree on:

.. list-table::
   :header-rows: 1

   * - trial
     - functional hold buffers
     - setup after hold (SS)
     - latest register (SS)
   * - r06's scripts (two corners a session)
     - 5,541
     - +40.4 ps
     - 301.3 ps
   * - memory lead of 60 ps, hold one corner a session
     - 3,677
     - +51.5 ps
     - 316.4 ps
   * - memory lead after the branch balancing, one corner a session
     - 6,114
     - not routed
     - 331.3 ps

The memory lead moved each memory's clock buffer up the tree until the memory
was clocked 60 ps ahead of the earliest core register within three cells of
its inputs. On the final netlist's own placement the same step put three
memories on the root's net and the latest register came to 368.9 ps, and
limited to the tree's clknet nets still 358.5 ps, over the 350 ps insertion
cap. The step was taken out again (commit a218ad2), and r07 feeds each memory
two levels above its nearest register leaf as r06 did. The one-corner hold
sessions stayed.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis to scan
     - 16 chains; 52.1% utilization at the floorplan
     - 10 min
   * - clock tree
     - 10 memory clock buffers, branch balancing in 3 rounds (registers
       281.9 to 331.3 ps, placement parasitics, SS); divider on clknet_0_clk,
       core 291.2 ps and AXI 297.9 ps
     - 3.5 min
   * - scan reorder, hold
     - 3,495 functional and 136 scan hold buffers, all in the fast-corner
       sessions; setup +64.7 ps after hold (SS)
     - 7 min
   * - global route
     - no overflow, 21.1% of the routing resources used; WNS +43.8 ps
     - 2 min
   * - detailed route
     - 0 violations after 6 passes (20,098, 2,776, 2,038, 124, 6, 0)
     - 43 min
   * - ECO
     - own extraction before it: setup +65.1 ps, hold -71.5 ps at
       ``u_axil_regs/loss_threshold_q[3]`` SI; functional step 537 hold
       buffers, 5 slew buffers and 1 resize, scan step 4 hold buffers; full
       route, 0 violations after 7 passes
     - 40 min
   * - fill, GDS, views
     - 307,099 instances of 74 cells in the GDS
     - 4 min

The ECO's functional step found 237 endpoints below its margin, against 127
in r06, most on AXI registers. The ECO still times both corners in one
session, where the divided clock's early latency comes from the fast corner
and its late latency from the slow one; the hold stage no longer does, so the
ECO now repairs what the hold stage used to over-repair. Moving the ECO to one
corner a session, as the hold stage, is the next step for it.

Hold buffers by endpoint class
==============================

``make hold-report`` on r07's hold stage counts each buffer under the class
of the worst path through the pins it delays. Slack is before repair, at the
step's own corner and mode, with placement parasitics.

.. list-table::
   :header-rows: 1

   * - step
     - class
     - buffers
     - endpoints
     - worst (ps)
     - median (ps)
   * - func, FF
     - memory pins
     - 1,571
     - 539
     - -18.0
     - -6.6
   * - func, FF
     - input ports
     - 1,288
     - 348
     - -35.2
     - -23.0
   * - func, FF
     - shift paths
     - 346
     - 222
     - -127.0
     - +0.1
   * - func, FF
     - register to register
     - 290
     - 297
     - -5.0
     - +4.5
   * - scan, FF
     - all four classes
     - 136
     - 99
     - -20.9
     -
   * - func and scan, SS
     - none below the 10 ps margin
     - 0
     - 0
     - +16.2, +14.0
     -

In all, 3,631 buffers, 6.8% of the placed cells; r06 had 3,174, and the
trial with r06's scripts 5,563.

The median path of each functional class at FF, in ps:

.. list-table::
   :header-rows: 1

   * - class
     - launch clock
     - capture clock
     - data
     - hold time
   * - memory pins
     - 168.0
     - 173.4
     - 53.6
     - 50.0
   * - input ports
     - 172.4 (reference register)
     - 194.7
     - 11.2
     - 5.1
   * - shift paths
     - 168.2
     - 194.9
     - 36.2
     - 4.8
   * - register to register
     - 168.4
     - 190.2
     - 37.3
     - 4.8

- Memory pins: all 539 endpoints are deskew memory inputs. The macro's
  Liberty asks for 50 ps of hold, and its clock arrives about 5 ps after the
  register that drives the write data through one gate. This is the class
  that the memory lead removed, and what it cost in insertion delay is given
  above. The figures rest on the typical-only fakeram model and are estimates.
- Input ports: every input delay has a minimum of 0 from the register that
  the SDC takes as the mean clock arrival, while the gearbox and report
  registers are clocked about 22 ps after it at FF and their path is one
  input buffer. The early and late clock arrivals of the two registers count
  in full, since they share no clock path with the port. Clocking the port
  registers earlier would also move them away from the mean that sign-off's
  port skew check holds them to (32.0 ps of 52.1 in r06).
- Shift paths: the functional mode times scan_in to SI on core_clk, so a
  chain link between registers far apart in the tree is short. The worst
  starts at the divider register at the tree root.
- Register to register: clock skew, about 22 ps at the median. The worst is
  lock control's start register into its searcher behind the searcher's clock
  gate (launch 168.6 ps, capture 205.5 ps, 46.7 ps of data, -5.0 ps). Most
  take one buffer.

No class cost timing or routing in r07 (setup +64.7 ps after hold at SS, no
global-route overflow), so the clock and placement structure stays as in
r06.

Sign-off
========

The whole run inside ``make signoff`` gave ``SIGNOFF FAIL batam_pcs (not
signed off): 27 passed; failed: record``, with::

   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.057364, recorded as 0.035301 (within 0.0208)

Record failed only because setup slack grew by 22 ps over r06's recorded
figure. Every other check passed: slack (36 items) and clocks at SS, TT and
FF in both modes, gatesim from random starts and all ones, equivalence, rtl,
crossings, structure, placement, macros, grid, routing, DRC, LVS, power, IR
drop, electrical, sdc, constrained, exceptions, bench, coverage and mutants.
A second whole run on the same build, ``signoff run --record``, renewed
runs/signoff.csv and gave ``SIGNOFF PASS batam_pcs: 27 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record``. Record is not
applicable in a run that renews the file.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - setup, func, SS
     - +35.3 ps
     - +57.4 ps (``trn_req_ready`` to the training timer)
   * - hold, FF
     - +5.6 ps, both modes
     - +6.4 ps func, +5.9 ps scan
   * - hold, SS
     - +30.4 ps
     - +26.4 ps func, +26.3 ps scan
   * - scan shift setup, SS
     - +929.5 ps
     - +882.0 ps
   * - port skew, the sign-off run's figure
     - 32.0 ps
     - 50.5 ps, ``scan_clk`` at SS (limit 500 ps); ``core_clk`` 12.7 ps at SS
       (limit 52.1 ps)
   * - clock slew
     - 40.6 ps
     - 41.6 ps
   * - static IR drop
     - 1.10% (6.9 mV)
     - 1.10% (6.9 mV)
   * - power, workload at SS
     - 72.0 mW
     - 72.5 mW, 49.6 mW of it the SRAMs
   * - synthesized cells, placed cells
     - 49,810, 53,138
     - 49,835, 53,983
   * - cell area, utilization
     - 7,381.8 um2, 58.2%
     - 7,458.7 um2, 58.6%
   * - wire length
     - 315,971 um
     - 314,759 um
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - lines, branches covered
     - 99.3%, 98.5%
     - 99.3%, 98.5%
   * - mutants caught, default draw
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The port skew figure of the sign-off run is the largest over every clock and
mode. In r07 it is the scan clock's at SS (50.5 ps against 5% of the 10 ns
shift period), and the core clock's is 12.7 ps at SS and 12.4 ps at FF, both
against 52.1 ps. An earlier version of this record read the 50.5 ps as the
core clock's and called it close to its limit.

Own checks
==========

Every own check inside ``make signoff`` passed, each with its bad-input
self-test failing as it should: the lock-time unit test at 8, 6 and 4
searchers, the floorplan check (outline 161.568 x 125.280 um, 52.07% at the
floorplan), scan shift through all 16 chains of the final netlist (lengths
492 to 494), the four-state simulation of RTL and netlist, the clock tree check
at SS and FF, the routed figures and the cell count. ``make signoff`` itself
ended with ``make signoff: failed: signoff-run``, from the record item alone.

Own clock tree check on the final layout (own extraction, func mode):

.. list-table::
   :header-rows: 1

   * - corner
     - core registers
     - axi registers
     - memories
   * - SS
     - 257.3 to 318.9 ps, skew 61.7 ps
     - 298.3 to 305.9 ps
     - 248.8 to 261.3 ps
   * - FF
     - 161.0 to 201.9 ps, skew 40.9 ps
     - 183.3 to 191.8 ps
     - 156.2 to 169.0 ps

Insertion is within its limits (core 318.9 ps of 350, axi 305.9 ps of 420),
and skew within 80 ps in each domain and between them.

The routed report (own extraction, SS): setup +57.36 ps, hold +26.36 ps,
+36.53 ps at 1000 ps, utilization 58.64%, 1,221 SLVT cells of 53,983
(2.26%).

Worst paths of the final database
=================================

From sign-off's own reports of the final database (func mode).

Setup at SS, +57.4 ps: ``trn_req_ready`` (input, 50% of the period) through
nine gates into ``u_train_seq/timer[10]``, as in r06::

   Startpoint: trn_req_ready (input port clocked by core_clk)
   Endpoint: u_train_seq/timer[10]$_DFFE_PN_
                                 0.5208    0.8059 ^ input external delay
                                 0.0282    0.8363 ^ input2640/Y (BUFx2_ASAP7_75t_L)
                                 0.0586    1.0470 v _72599_/Y (OA21x2_ASAP7_75t_L)
                                           1.1845   data arrival time
                                           0.0574   slack (MET)

Hold at FF, +6.4 ps: ``scan_in[15]`` into the SI pin of a codeword output
register through two hold buffers, timed in functional mode against the
reference register of the input delays::

   Startpoint: scan_in[15] (input port clocked by core_clk)
   Endpoint: u_cw_out/cw_a_data[10]$_DFF_P_
                                 0.0000    0.1590 v input external delay
                                 0.0094    0.1693 v hold6981/Y (BUFx2_ASAP7_75t_L)
                                 0.0094    0.1787 v hold4869/Y (BUFx2_ASAP7_75t_L)
                                           0.2021   data arrival time
                                           0.0064   slack (MET)

Not run or not checked
======================

- The ECO still repairs hold with both corners in one session (see Stages).
- Mutant draws other than the default ran outside this run (runs/v02_mutants.rst).
- The SRAM figures rest on the typical-only fakeram views and are estimates.
- The memory lead was tried twice and taken out; the memory-pin class of hold
  buffers (1,571) stays, as in r06.
- ASAP7 has no antenna rules, so sign-off's antenna check was not applicable.
