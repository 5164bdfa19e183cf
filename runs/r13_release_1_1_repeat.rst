==============================================================
r13: release 1.1 built again, and a bench that did not start
==============================================================

Commit 94e340d was built once more from a clean checkout, beside the locked
limits, in an empty build folder, with the same command as r12:

.. code-block:: text

   make signoff JOBS=8 ROUTE_THREADS=14

on a machine with 15 cores and 47 GB. It ended after 8,586 s with make's exit
status 2:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 968 s
           error run: the bench did not start: prlimit: failed to execute build/signoff_1g/final/mutants/bench0/test=training_drain.sh: Text file busy
   SIGNOFF FAIL batam_pcs-1g (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
   make signoff: failed: signoff-1g

Every own check passed (lock time, floorplan, scan shift, four-state, clock
tree, routed figures, synthesis count, hold count 1,874 of at most 2,086,
change count, power groups, each with its self-test), ``batam_pcs`` gave
SIGNOFF PASS with 29 checks passed, and every figure of both revisions equals
r12's (setup +40.0 and +15.7 ps, hold +6.1 ps, 68.71 and 70.58 mW, 7,260.5
um2, 49,835 synthesized cells, no ECO change).

Cause
=====

The failed item is the sign-off command's own start of a bench process: the
kernel refused to execute the bench's script while a file handle to it was
still open for writing (ETXTBSY), not a surviving mutant. The same check,
run again alone on the same build with its own output folder, passed:

.. code-block:: text

   signoff run signoff/batam_pcs_1g.toml --only mutants --out build/signoff_1g_mutants
   PASS  mutants      2 of 2 items passed, 188 s

with the known survivor 11 of the default draw. The failure came while
``make signoff`` ran both sign-off runs at ``-j 8`` each beside the stream of
own checks, 16 or more busy threads on 15 cores, which widens the window in
which another process holds the script open.

Change
======

``make signoff`` now runs the two sign-off runs one after the other, each at
``-j`` of what the own checks leave of ``JOBS`` (``JOBS`` minus the 4 threads
of an own check's OpenROAD session), beside one stream of own checks, so
that what runs side by side adds up to at most ``JOBS``. A sign-off run is
not retried inside ``make signoff``, and its verdict stands as it is. The
race itself is inside the command, so fewer busy threads make it less likely
but are not shown to remove it.

Not checked: the repeat's build was not kept, so its logs were not read
beyond the lines above.
