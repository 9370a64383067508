r27: mutants of release 1.4's bench with other draws
=====================================================

Sign-off's mutants check draws 30 mutants over the whole RTL and 20 more in
control logic. The default draw placed none in the logic that the ECO adds, so
other draws were run on the patched sources (``--seed N``, configuration
``signoff/lyndhurst_atc_eco.toml``) to find one that does. The bench was that
of commit 2dc683e, except for seeds 2 and 3, which ran on earlier drafts of
it.

.. list-table::
   :header-rows: 1

   * - draw
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - mutants in the new logic
   * - default
     - 30 of 30
     - 20 of 20
     - none
   * - seed 2
     - 25
     - 18
     - none
   * - seed 3
     - 24
     - 17
     - none
   * - seed 4
     - 25
     - 20
     - none
   * - seed 5
     - 25
     - 17
     - none
   * - seed 6
     - 29
     - 18
     - none
   * - seed 7
     - 25
     - 19
     - none
   * - seed 8
     - 23
     - 18
     - one, caught
   * - seed 9
     - 26
     - 18
     - none

Seed 8 drew mutant 7, the size compare of ``fill_reserved`` inverted, and
``test=fills`` caught it. The runs before the seed search also caught four
faults planted in a scratch copy of the patched RTL: ``fill_err``
without its reset, ``fill_err`` set with no fill, the same on idle cycles, and
``inv_err`` set in every cycle that an invalidation waits. The last one passed
until the bench held a scope-3 invalidation behind three 1 GB fills.

Every survivor of seeds 2 to 9 lies in logic of release 1.3, which its own
draws had not reached. Seed 8's nine survivors were taken up, and commit
448f526 (after the release run r26) added directed cases for seven of them:

.. list-table::
   :header-rows: 1

   * - mutant (seed 8)
     - caught by
   * - 4, ``atc_bank_merge`` ``!region_hit`` stuck at 1
     - ``test=fills``: in every bank and set, two regions take both ways, the
       first is extended, and a third must replace the first
   * - 92, ``atc_bank_merge`` ``!page_hit`` stuck at 1
     - ``test=fills``: the same for 2 MB pages
   * - 103, ``atc_bank_maint`` replacement bit of region set 27 never written
     - ``test=fills``: the same sequence then needs a fourth region to replace
       the second
   * - 15, ``atc_bank_range`` ``first[13]`` stuck at 0
     - ``test=invalidations``: for each start bit from VA[21] to VA[56], regions
       and 2 MB pages just below the range start must stay
   * - 28, ``atc_giga_array`` port 3's ``lookup_va[48]`` stuck at 0
     - ``test=fills``: every 1 GB entry hits on every port, and misses with one
       VA[56:30] or context bit flipped
   * - 19, ``atc_req_port`` ``slot_busy[5]`` stuck at 1
     - ``test=miss_backpressure``: with every place held by a miss, one miss is
       let go 96 times, and one lookup must be taken each time
   * - 11, ``atc_slot_table`` state compare of port 1, slot 12
     - ``test=rail_loss``: four rail losses while each port holds 15 or 16 hits
       queued behind fills

Two survivors change nothing that :doc:`../doc/interface` defines, and have no
test: mutant 10 inverts bit 7 of the read data that the APB registers hold
during a write, and mutant 13 makes the walk bitmap visit empty sets, which
only lengthens an invalidation.

With commit 448f526 the seed-8 draw catches 28 of 30 (one more proved
equivalent) and 20 of 20, and the default draw still catches 30 of 30 and 20 of
20. The twelve runs take 5.8 s together.

Weaknesses of the new cases: the one-miss-at-a-time case gives the port 16
cycles to take a lookup after a place frees, a bound of the bench's own, since
the specification only says that ready is high while a place is free. The
range-start case has no entry below VA[20] for regions or VA[21] for 2 MB
pages, and for start bits up to VA[23] some banks get none through the hash.
Default-draw mutant 9 (``atc_inv_tracker``) is caught only by the random mixed
traffic of ``test=miss_backpressure``.
