==========================================
v02: mutants after lock on one marker
==========================================

The mutant check was run on the RTL in which a lane locks on one marker with a
valid lane number, with its default draw, which CI holds at its bar, and with
``--seed 2`` and ``--seed 3`` for a review::

   signoff run signoff/batam_pcs.toml -j 4 --only mutants [--seed N] --out build/mutants/...

Every survivor of the three draws was read, and each one that a port can show
was answered with a test. The bench still has its twelve runs, so the new tests
extend existing runs.

Baseline
========

When the lock rule changed, the latency and marker_errors runs still expected
lock at a second marker and failed. The mutant check needs every run to pass
with no mutant on, and otherwise stops::

   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=... does not pass on the RTL as Yosys reads it

The first draws were therefore taken on a copy of the bench, outside the
repository, in which those three lock expectations were moved one marker
earlier. The later draws ran on the bench with the lock-cycle checks of the
specification's Lock control section and with the tests below.

Results
=======

.. list-table::
   :header-rows: 1

   * - draw
     - all modules, before
     - control logic, before
     - all modules, after
     - control logic, after
     - bar
   * - default
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 20 of 20
     - 26 of 30, 14 of 20
   * - seed 2
     - 28 of 30
     - 19 of 20
     - 28 of 30
     - 20 of 20
     - 26 of 30, 14 of 20
   * - seed 3
     - 25 of 30
     - 16 of 20
     - 30 of 30
     - 19 of 20
     - 26 of 30, 14 of 20

Seed 3 was below the bar before::

   FAIL  mutants      1 of 2 items passed, 311 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Survivors
=========

.. list-table::
   :header-rows: 1

   * - draw, number
     - mutant
     - disposition
   * - default 11
     - read word 3 of deskew memory 3 clocked by the inverted clock
     - survives, argued below
   * - default 108
     - searcher 3 released at its commit instead of at lock
     - caught by the lock-cycle checks (latency run)
   * - seed 2, 3
     - empty flag of deskew memory 1 with read address bit 0 stuck at 0
     - survives, argued below
   * - seed 2, 27
     - read word 2 of deskew memory 0 cleared in every cycle without a pop
     - survives, argued below
   * - seed 2, 105
     - a searcher never marked busy when it is given a lane
     - caught in the symbol_slip run, by the lock-cycle checks of its new restart and by the searcher offset rounds
   * - seed 3, 5
     - searcher 1 at offset 19 compares CM3 with one bit inverted
     - caught by the searcher offset rounds (symbol_slip run)
   * - seed 3, 10
     - searcher 1 not restarted on lane 4 after a dropped commit
     - caught by the dropped-commit round (skew run)
   * - seed 3, 15
     - bit 7 of the write data of histogram bank 0 stuck at 0
     - caught by the full bins (histogram run)
   * - seed 3, 19
     - pattern lock of PMA lane 0 kept when frame sync is lost
     - caught by three missed markers on PMA lane 0 (prbs run)
   * - seed 3, 29
     - bit 3 of lane 2's miss run stuck at 0
     - caught by LOSS_THRESHOLD 9 (skew run)
   * - seed 3, 96
     - score overflow flag updated outside the score collection
     - survives, argued below
   * - seed 3, 97
     - PMA lane 1 compares the word after its seed even when that word is not checked
     - caught by errors in every unchecked word (prbs run)
   * - seed 3, 105
     - PMA lane 0 keeps the previous word's tail from words without ``gb_valid``
     - caught by markers split across a gap (prbs run)
   * - seed 3, 108
     - a commit of searcher 4 routed to lane 5 whenever searcher 4 does not hold lane 5
     - caught by the relock after LOSS_THRESHOLD 9 (skew run) and by the lock-cycle checks

Seed 3 also holds a mutant that leaves final_missed out of the core reset
(TRN_RESULT bit 9). It was caught only because the resets run starts from a
random state, and when the bench's variables changed, that start no longer set
the bit. The training_drain run now reads TRN_RESULT after a core reset that
follows a final timeout, and catches it.

Tests added
===========

Each new check was seen to fail, on the mutant named in the table or on the
fault given here.

- Symbol slips on PMA lane 1 in both directions and a repeated symbol on PMA
  lane 0 (symbol_slip run). The gearbox driver moves a PMA lane's bits at a slip
  word, and the expected lane map and skews follow from the slips. The case
  ends every marker at offset 0 of one word, so in each slip two lanes keep
  their common markers and only the lane number check sees the swap. With that
  check removed from virtual lanes 4 to 7, the first slip of PMA lane 0 passed
  and the repeated symbol on PMA lane 1 ended in ``no relock after the slip``.
- A payload byte of every lane flipped at another place in each marker group
  (workload and skew runs), so the output is compared against a stream that
  does not repeat. With the bench's expected index moved by one stimulus repeat
  (three marker periods), the workload's data compare passed every word
  without the flips and failed at output word 1536 with them.
- Searcher offset rounds (symbol_slip run). Every virtual lane is moved one bit
  earlier per round, and each searcher sees a marker with one wrong common byte
  at every offset twice, with a different byte wrong each time. The stream
  restarts 24 words before the marker, so 64 rounds take about 4,500 cycles.
- A dropped-commit round (skew run). Every lane misses one marker and has no
  valid lane number at the next one, so each searcher holds the lane it was
  given in marker order and must lock it at the marker after.
- LOSS_THRESHOLD 9 on every lane (skew run). Eight missed markers in a row keep
  the lock and the ninth drops it.
- 128 reports with no corrected symbol in each histogram bank in turn
  (histogram run), so bin 0 of every lane reaches 128.
- PRBS checkers (prbs run). Three missed markers on PMA lane 0 clear its frame
  sync and pattern lock, and the lane-1 check now also reads its pattern lock
  bit. Six-word frames under the 1,1,1,0 pattern split the marker of both lanes
  across the cycle without ``gb_valid``. Forty errors in every word that is not
  checked leave lock and counts as they are.

Survivors left
==============

- Default 11. The four read-word registers of one deskew memory would load at
  the falling edge of ``clk`` the value that they load at the next rising edge,
  because their inputs settle after the rising edge. No port shows this in a
  simulation without delays. It is a timing fault, which static timing finds.
  Not proved.
- Seed 2, 3 and 27. The deskew drives each memory with pushes alone from its
  flush to the release, and after the release pops in exactly the cycles in
  which it pushes. Under that use the SRAM is empty at an odd address only in
  the cycle in which a read returns, when the read slot is full, so the wrong
  empty flag changes no grant (3). Read word 2 is cleared early only while its
  pair is still loading into an empty memory, when neither a returned read nor
  a write pair can load that slot (27). A simulation of the memory alone next to
  both mutants, with fills of 1 to 40 words and ``gb_valid`` densities of 30 to
  100% in some 8,000 sequences, gave the same ``rd_data`` in every cycle. Not
  proved.
- Seed 3, 96. The flag can only be set by a histogram bin of 2^22 counts or
  more, or by a lane sum of that size. At one report in 40 cycles that takes
  about 168 million cycles, which no run reaches, and without it the mutant
  changes nothing.

Cost
====

The runs simulate 32 us more (histogram 12, skew 9, symbol_slip 11), and the
twelve runs take 5.5 s of CPU in place of 5.0 s. The bench check took 26 s more
CPU (148 s to 174 s), most of it in compiling the bench. The default draw's
mutant check ran 384 s against 308 s on the same bench without these tests,
on a machine with a load of about 20, so the figure is loose. The added time in
CI is therefore about one minute.

Not run
=======

At four searchers all twelve runs pass in the project's own build. Mutants
that only the resets run catches, from its random start, were not checked for
a dependence on that start. Scan mode is still not simulated, the lane-byte
step still covers four lane maps, and STATUS[27] during the settling-time clear
is still not checked.
