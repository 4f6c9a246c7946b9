Surviving mutants
=================

The mutation check of the whole sign-off run at commit 88873b7 passed both bars (29 of 30 over
all modules, 15 of 20 in control logic) and left six survivors. The bench then got two more
checks, and a run of ``signoff run ... --only lock,design,bench,mutants`` on the same draw
caught 30 of 30 and 16 of 20, with all twelve runs together taking 10.5 s.

The drain then lost the logic that cleared lane 1 of a beat, which only a tile with an odd
number of values could reach (survivor 101 below). It now zeroes lanes 2 and 3 when a tile's
last value lands in lane 1, and an assertion holds the last value to an odd lane. The draw
follows the RTL, so the mutants after 101 moved down by one, and survivor 109 is now 108. Two
runs of ``signoff run signoff/comal_mxu.toml --only lock,design,bench,coverage,mutants -j 4``
were made on commit 056db56 with the new drain, the first with the bench as it was and the
second with the check of the fill pauses described below.

.. list-table::
   :header-rows: 1

   * - Figure
     - New drain, old bench
     - New drain, pause check
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - ``mac_efficiency_pct``
     - 96.76
     - 96.76
   * - Line and branch coverage
     - 754 of 754, 347 of 347
     - 754 of 754, 347 of 347
   * - Mutants over all modules
     - 30 of 30 (mutant 16 set aside and redrawn)
     - 30 of 30 (the same)
   * - Mutants in control logic
     - 17 of 20
     - 18 of 20
   * - Survivors
     - 92, 96, 108
     - 92, 108
   * - Simulation time of the twelve runs
     - 11.2 s
     - 10.9 s

Both runs failed the lock check, because the repository's limits file lacks the outline goal
(``die_area_um2`` at most 20,310) that the locked copy gained at RTL freeze. The other checks
of the sign-off command were not run.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Outcome
   * - 13
     - ``~scan_mode`` stuck at 1 in a feeder SRAM's chip enable
     - Caught by the registers run: four tiles are filled while ``scan_mode`` is 1 and must
       return the results of the tile that last filled their bank pair
   * - 105, now 104
     - ``fill_pair`` not reset by a core reset
     - Caught by the core-reset run: a reset in the second segment of a tile, then a lone tile
       that must complete
   * - 92
     - a round-robin candidate of RMW unit 1 stuck at 0
     - Not observable, see below
   * - 96
     - ``pair_full[~fill_pair]`` stuck at 1 in ``other_pair_free``
     - Caught by the sustained and half-load runs, which now bound the fill port's pause at
       each bank swap
   * - 101
     - lane 1 of the drain never cleared
     - Removed with the logic, see below
   * - 109, now 108
     - a shadow register's slot tag copied from its west neighbour while it waits
     - Not observable, see below

Survivor 92. When two rows wait, the arbiter takes the second one first. It still takes a sum in
every cycle that a row buffer holds one, and the skipped row is served within three picks, so
every row drains well inside its 64-cycle chunk. Sums go to their own addresses and the result
does not depend on their order, so only completion times move, by 1.1 to 2.2 ns in the formats
run. The interface defines no result latency.

Survivor 96. The next segment is assigned a cycle later unless the other pair's compute ends in
the same cycle, so the fill port's pause at each bank swap grows from 2 to 4 cycles. Every result
is the same, and the sustained efficiency falls from 96.76% to 96.05%, still above the 95% of the
specification. The interface now gives the steady-state pattern of ``fill_ready`` for
back-to-back tiles (Comal-MXU interface, Tiles, Fill acceptance), which was measured from the
sustained run: 256 beats in 256 cycles, then ``fill_ready`` at 0 for two cycles after the last
beat of every segment, tile boundaries included, 63 pauses in the eight tiles. The sustained and
half-load runs fail when ``fill_ready`` falls inside a segment or stays 0 for more than two
cycles at a swap. With the mutant applied by hand to the sequencer, both runs failed at every
swap, and in the mutation run the half-load run caught it with 31 errors, the first of them::

   ERROR 381.629 ns: fill_ready low for more than 2 cycles at the bank swap before beat 256 of tile 0

A pause moved into a segment by hand (``fill_ready`` dropped after beat 99 of each segment)
failed the sustained run with ``fill_ready fell inside a segment, before beat 100 of tile 0``.

Survivor 101. Lane 1 was cleared only when a tile's last value landed in lane 0, which needs
M x 10 mod 4 = 1. With ten outputs a row that never happens for any M from 1 to 8, and other
values of M get ERROR. The logic is gone. The new drain's assertion ``last_value_odd_lane`` held
in all twelve runs on the simulator, and with its condition inverted it failed 32 times in the
packing run, once for each tile. That run still sends odd M, whose last beat has two zero
lanes, and checks them.

Survivor 108. A waiting shadow register can only pick up a different slot if its west
neighbour holds a sum of another chunk. Both close a chunk in the same cycle, the row drains in
under 50 of the 64 cycles before the next chunk ends, and result back-pressure never reaches a
row, because the RMW arbiter takes a sum in every cycle and a tile that would reuse an undrained
slot waits before compute. A probe across all twelve runs found no wait in which the west slot
differed, and the mutant passes every run with identical logs.

The low-power level
-------------------

The low-power level's RTL has the same text plus the blocks under ``COMAL_LOW_POWER``, so its
draw differs. A run of ``signoff run signoff/comal_mxu_lp.toml --only mutants -j 8`` on the RTL
of commit e57fc6d caught 30 of 30 over all modules (mutant 16 proved equal and redrawn) and 18 of
20 in control logic, both over their bars. Neither survivor lies in the code that the define
adds.

Survivor 92 is the arbiter mutant above, drawn again.

Survivor 109 holds ``quiet_done`` at 1 in the sequencer, so ``core_busy`` falls as soon as the
work ends, without the trailing cycles that keep BUSY at 1 until DONE has counted the last tile
(review row SR-3). A host that polls STATUS in every fabric cycle around the end of a tile could
then read BUSY 0 and LEVEL 0 with DONE one tile short. The testbench checks the idle rule on every
STATUS read and polls in every cycle around descriptor takes, but not around the end of a tile,
and the mutant passes. The testbench is locked for this release, so the test that would catch
it, polling STATUS back to back around each tile's last beat and holding the first BUSY 0 to a
DONE equal to the tiles sent, is not added. The sign-off command's proof did not decide whether
the mutant changes an output, so it stays a survivor, and the RTL is not changed for it.

The speed grade
---------------

The speed grade has the low-power level's RTL and defines, so the sign-off command draws the
same mutants. Its run in the release 1.3 sign-off of commit c4b0e9c passed the mutants check with
the same two survivors, 92 and 109, and neither test above was added, since the testbench is
locked.
