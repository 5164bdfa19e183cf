===================================
v01: bench and mutants at six searchers
===================================

The bench's twelve runs, signoff's bench and mutant checks, and the project's
own build at four searchers, on the RTL of commit d960915 (the bench itself
changed in the commits that follow it).

First pass
==========

With the bench first built against the integrated RTL, eight of twelve runs
passed. The four failures were read one by one:

.. list-table::
   :header-rows: 1

   * - failure
     - cause
     - fix
   * - ``cw_valid`` high into a core reset, TRN_RESULT and scores unknown after a random start
     - the interface document gave no exact edges, and the training results had no reset
     - the reset synchronizers got lead registers, the training results a reset, and the interface document the exact edges
   * - an AXI response shown during the AXI reset
     - BVALID and RVALID were cleared one cycle after the AXI logic entered reset
     - cleared from the lead of the AXI reset
   * - ``cw_valid`` expected low in an AXI reset alone
     - the bench followed an earlier text; the core is not reset by the AXI reset
     - the bench follows the settled interface document
   * - PRBS_FRAMES one frame short
     - the stream ran on during two register reads, so the bench's first stop fell nine words late (51 words between stops, not 60)
     - stops land exactly on the case's words and fail when they overrun

The design was not changed for the last two.

Mutants
=======

``signoff run --only lock,design,bench,mutants`` with its default draw, then
with ``--seed 2`` and ``--seed 3`` for a second look. Only the default draw is
held in CI.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - default, first bench
     - 22 of 30
     - 17 of 20
   * - default
     - 29 of 30
     - 19 of 20
   * - seed 2
     - 28 of 30
     - 20 of 20
   * - seed 3
     - 25 of 30
     - 16 of 20

Tests added for survivors: a write and read-back of every read-write
register, searcher hand-off rules at every lock wait, markers with one wrong
common byte and one wrong lane byte in every byte position, near matches with
three and four right common bytes before and between markers, first markers
with no valid lane number, each lane made the last to lock and then missing a
marker, a search started inside a marker, PMA lane 1 delayed by 2 to 8 words
under the 1,1,1,0 and random valid patterns, random 86.5% ``gb_valid`` in the
PRBS run, and train_start clearing TRN_RESULT after a final timeout.

Survivors still open:

- default 11: a read-pair clock gate of one deskew memory driven by the inverted
  clock. Those registers would capture at the falling edge the value of the
  next rising edge, which no port shows; it is a timing fault for static timing
  analysis. Not proved.
- default 97: the training timer's flag during the settling time, which is
  reloaded when the window starts and not read before. Not proved.
- seed 2, 3 and 27: a deskew memory's empty compare and read-clear constant.
  The delayed-lane rounds did not reach them.
- seed 3, 5, 10, 15, 18, 29, 96, 97, 105 and 108: a searcher's byte constant at
  one offset, searcher hold logic, one histogram write-data bit, a PRBS pattern
  condition, the miss-run counter's bit 3 (needs LOSS_THRESHOLD of 8 or more),
  the score overflow, a PRBS countable condition and the previous tail of lane
  0's marker search, whose marker never crosses a word. Not analysed yet.

Weaknesses of the bench
=======================

- The per-lane lock check allowed -8 to +32 words, so it saw only whole-period
  errors. It now predicts each lane's lock cycle and checks every STATUS read
  in its cycle (runs/v02_mutants.rst and the lock-time unit test).
- The lane-byte step covers four lane maps.
- The slip was on PMA lane 0 in one direction only (now on both PMA lanes and
  in both directions); scan mode is not simulated.
- Stimulus repeats every three marker periods (two in the latency cases), so a
  misalignment by a whole repeat would not be seen.
- STATUS[27] during the settling-time clear is not checked.

Build time
==========

One function of the bench grew to 14 MB of C++, which took about twenty
minutes to compile at -O1 in the project's own build. signoff's build places it
among the slow functions and takes about a minute. The project's own build now
compiles at -O0: under a minute to build and about 50 s for the twelve runs at
four searchers.
