=========================================================
r16: metal-only ECO stage on r14's final database
=========================================================

The metal-only ECO stage of commit 0a2e368 (eco/metal.tcl: one routing window
round the touched nets, the other nets' guides set aside and their wires
detached, those inside the window standing in as obstructions) ran on a copy
of r14's 960 MHz final database, in the build that r14 left, with the test
change of tests/cases/metal_eco: a relock pulse is taken only when the
training sequencer was idle in the cycle before, one flip-flop and one NOR
gate. ``make metal-eco-trial JOBS=4 FLOW_THREADS=4`` ran the stage, wrote the
GDS by the flow's own target and ran the trial's sign-off configuration
(signoff/batam_pcs_metal_trial.toml) on frozen, equiv and rtl; the patched
RTL had been synthesised in r15. Nothing of it is part of either revision.

Stage
=====

.. code-block:: text

   metal eco: 360 spare gates and flops, 360 of them free
   metal eco: dff train_idle takes spare_27_dff at (88.56, 115.42), 10.64 um from the centroid of 6 pins, 25.55 um from the farthest
   metal eco: nor2 relock_gate takes spare_26_nor2_1 at (72.41, 113.81), 15.30 um from the centroid of 5 pins, 32.81 um from the farthest
   metal eco: _80597_/A from _39683_ to relock_taken
   metal eco: metal-only check after the edits: 311790 cells as in .../start/start.odb
   metal eco: 7 nets touched, 5 of them had wires
   metal eco: route in (67.83, 77.52) to (117.42, 124.26) for 7 nets
   metal eco: 514305 guides and 52228 wires set aside, 308265 obstructions for the wires in the window
   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0199]   Number of violations = 0.
   metal eco: 0 violations on the touched nets, 0 among the other wires of the window
   metal eco: metal-only check after routing: 311790 cells as in .../start/start.odb
   metal eco: 7 nets rerouted, 0 of them untouched by the change
   build/metal_eco/metal_eco/metal_eco.odb: 494 s
   build/metal_eco/metal_eco/metal_eco.gds: 22 s

Of the stage's 494 s, the router's pin access took 5 min 29 s at 4 threads
and the route of the window 1 min 32 s; its peak memory was 6.7 GB. The stage
did not stop on DRT-1231 as the three routes of r15 did.

Trial checks
============

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 106 s
   PASS  frozen       5 of 5 items passed, 146 s
   PASS  rtl          7 of 7 items passed, 316 s
           note: not a full proof: 18 of 24674 compare points rest on 20000 random cycles (u_prbs0.group_ones[11], u_prbs0.group_ones[21], u_prbs0.group_ones[36] and 15 more)
   SIGNOFF PARTIAL batam_pcs-metal-trial (not signed off): 3 passed; not run: ...
   metal-eco-trial: frozen, equiv and rtl passed

frozen kept base_layers, ports, pins, pin order and the outline, with 0
cells added, removed, resized or moved and 7 nets rerouted. equiv and rtl
judged the changed copy against the netlist of the patched RTL and the
patched RTL, as the trial's configuration names them, both with scan_en and
scan_mode at 0. 18 of
rtl's compare points, in the PRBS checker's group counters, rest on random
simulation and not on a proof, as the command notes. ``make metal-eco-bad``,
the stage against the routed database before the leakage stage as its
reference, stopped as it must:

.. code-block:: text

   Error: metal.tcl, 413 metal-only check after the edits: 256586 cells differ from .../build/flow/leakage/leakage.odb

Layout checks of the changed copy
=================================

The same configuration then ran routing, lvs and drc on the changed copy
(``signoff run signoff/batam_pcs_metal_trial.toml -j 4 --only
drc,lvs,routing``, now ``make metal-eco-layout``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 128 s
   FAIL  routing      4 of 5 items passed, 678 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net1319 and relock_taken at 77.594 81.405 um
   PASS  drc          3 of 3 items passed, 947 s
           note: the deck ran on 45 of the die's 221 windows; --seed draws others

The new M2 end of ``relock_taken`` (the M2 box of a ``VIA12`` up to x =
77.585 um, y 81.414 to 81.432 um) stands 26 nm left of and 18 nm above the M2
box of a ``VIA12`` of the untouched net ``net1319`` (from x = 77.611 um, y
81.378 to 81.396 um). The router judged the window clean: ``net1319``'s wire
stood in it as an obstruction, and the router did not hold the new wire to
the corner rule against the obstruction as it does against another net's
wire.

Two further forms were tried on the same database so that the router would
see the other nets' wires as metal of their own nets:

- the nets with wires in the window marked special for the route, their own
  wires kept: the router crashed in its first round (exit 139);
- a copy of each such net's wire as special wiring of that net, the wire
  itself detached, the net marked special for the route: the router cleared
  the window in four rounds (14, 1, 1 and 0 violations, against 47 and 0 in
  two rounds with obstructions) and then crashed while writing back the
  pins' access points (``drt::io::Writer::updateDbAccessPoints``, ``odb::dbITerm::setAccessPoint``,
  by a backtrace under gdb), so the stage wrote no database.

A fourth form kept the obstructions and gave the touched nets, for the route
only, a non-default rule of twice the spacing on M2 to M7 (36 nm), so that a
new wire would stand a track clear of every obstruction. The router applied
that spacing against the obstructions, but near the touched nets' pins it
could not keep it: it went from 168 violations to 6 after its 16 rounds, all
metal spacing between the touched nets (``_32453_`` on M3 and M4 and
``spare_27_low`` on M2) and obstructions, and the stage stopped as it must
on violations of the touched nets.

The committed stage keeps the obstructions without the wider spacing. A fix
made with it today needs the routing check on its layout and, where it finds
a violation, a manual repair of the named wire. Nothing else of the changed
copy was checked: timing, power and IR drop were not run on it.
