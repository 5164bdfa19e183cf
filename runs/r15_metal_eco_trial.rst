===================================================
r15: metal-only ECO stage, first trial on r14
===================================================

The metal-only ECO stage (eco/metal.tcl, targets in eco/metal.mk) was tried
on a copy of r14's 960 MHz final database with the test change of
tests/cases/metal_eco: a relock pulse is taken only when the training
sequencer was idle in the cycle before, which needs one flip-flop and one
NOR gate. The patched copy of the RTL was synthesised as the flow's synthesis
stage does (``make metal-eco-synth``), and the stage then ran with
``make metal-eco-trial JOBS=8`` in its own build folder. Nothing of it is part
of either revision.

The stage mapped the change onto the spare cells and kept every cell in its
place:

.. code-block:: text

   metal eco: 360 spare gates and flops, 360 of them free
   metal eco: dff train_idle takes spare_27_dff at (88.56, 115.42), 10.64 um from the centroid of 6 pins, 25.55 um from the farthest
   metal eco: nor2 relock_gate takes spare_26_nor2_1 at (72.41, 113.81), 15.30 um from the centroid of 5 pins, 32.81 um from the farthest
   metal eco: _80597_/A from _39683_ to relock_taken
   metal eco: metal-only check after the edits: 311790 cells as in .../start/start.odb
   metal eco: 7 nets touched, 5 of them had wires

It did not route them. A plain incremental detailed route after
``global_route -end_incremental`` routes every net that has guides, which on
this block is a whole new route, so the stage routes the touched nets in a
window (49.6 x 46.7 um here) with the die and the gcell grid cut down to it
and the other nets' wires set aside. Both tries stopped in the router:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 199.
   [INFO DRT-0199]   Number of violations = 137.
   [ERROR DRT-1231] Pin u_lock_ctrl\/g_lane\[7\].u_align\/miss_run_q\[3\]$_SDFFE_PP0P_/D does not have access point
   Error: metal.tcl, 576 DRT-1231

The pin belongs to a net that the change does not touch, inside the window.
The first try routed one window for each touched net and stopped the same
way; the second routed one window for all seven nets with at most 16 rounds.
A third try, from a copy of the script with the window left out, ran the
router over the whole die at 8 threads (about 19.6 GB). It kept the routed
wires and started from 479 violations, 458 after the second round, and then
stopped the same way on another untouched pin:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[3\].u_memory\/g_word\[0\].write_data\[31\]$_DFF_P_/SI does not have access point
Since the stage did not write its database, the sign-off configuration of
the trial (signoff/batam_pcs_metal_trial.toml: frozen with base_layers kept,
equiv against the patched RTL's netlist, rtl against the patched RTL) did not
run, and nothing of frozen, equiv or rtl was judged.

So three different routes of the same change stopped on a pin without an
access point on a net that the change does not touch. The next change is the
one that the error points at: detach the wires of each net that the router
names as well, and route it again with the touched nets until no pin is
named, or route the touched nets with the other nets' shapes kept as special
wires in a session of their own, so that the router cannot replan them. The
whole-die route is not in the committed script.

Later form of the stage, on a scratch copy
==========================================

The committed script was then changed to route one window with every
untouched wire detached, those inside the window kept as obstructions, and
the nets named by a pin. It ran on a scratch copy of release 1.1's final
database that carried two spare clusters placed on free sites (spare_00 and
spare_01; the free-only placement found room for no more), not on r14's
database. There it used spare_01_dff and spare_01_nor2_1, 68.7 and 39.2 um
from the pins they serve, rerouted the 7 touched nets and no other, with no
violation, and the trial's checks passed:

.. code-block:: text

   PASS  equiv   6 of 6 items passed, 102 s
   PASS  frozen  5 of 5 items passed, 154 s   (cells_added/removed/resized/moved 0, nets_rerouted 7)
   PASS  rtl     7 of 7 items passed, 416 s

The same script has not yet run on r14's final database, and the timing,
DRC and LVS of the changed copy were not checked.
