r35: the result path, the 1 GB re-read and scan_en timing, trials for release 1.6
=================================================================================

Release 1.5 answered a 1 GB hit with a translation that an invalidation had
removed, let one busy port stop a bank that other ports were waiting for, read
STATUS.STATE as OFF across an APB reset, and timed ``scan_en`` nowhere. These
trials chose the changes of release 1.6. Each was a copy of the flow with the
RTL under trial, built at 8 threads into a folder of its own (``tNN`` for the
top, ``bNN`` for the partition, ``jNN`` for flat timing of both). The partition
only changed with the constraints: b02 holds ``scan_en`` free in scan shift,
b03 adds its -85 ps minimum. Figures are from the flow's own final timing of
the top at SS, with the last global route's overflow.

The result path
---------------

The testbench's mixed load (``test=stream``) sends every lookup of port 0 to
one bank B and a tenth of the other ports' lookups. On release 1.5 B answered
0.72 a cycle, with windows of 7 in 17. B's result buffer is one FIFO for the
four ports: its head waits for a port whose arbiter serves other banks, the
results behind it wait too, and B runs out of its eight result credits. A bank
that reads in every cycle also fills its buffer in every cycle, so every cycle
that a head waits costs the bank one read once the two cycles of slack in its
credits are spent.

.. list-table::
   :header-rows: 1

   * - trial
     - result path and 1 GB hit
     - cells
     - WNS (ps)
     - overflow
   * - t00
     - release 1.5's sources on this machine
     - 51,030
     - +15.3
     - 0
   * - t01
     - an entry per slot, written by any bank; per-slot 1 GB compare
     - 72,272 at placement
     - -139.5 at placement
     - 31,667 at placement, stopped
   * - t02
     - park queue of 4; per-slot 1 GB compare against the changed page
     - 62,491
     - -47.0
     - 2
   * - t03
     - t02 with the buffers' pop as their last select and the park entries
       written ahead of the pick
     - 62,005
     - +26.3 (0 at a lock-up latch)
     - 34
   * - t04
     - t03 with the 1 GB compare at the response
     - 61,180
     - -47.7
     - 44
   * - t05
     - t03 without the 1 GB change
     - 55,107
     - +24.3
     - 0
   * - t06
     - t03 without the park queue
     - 55,903
     - +16.4
     - 136
   * - t07
     - park queue of 4; 1 GB compare by one slot a cycle per port
     - 57,723
     - +19.4
     - 0
   * - t08
     - t07 with a park queue of 16
     - 63,779
     - +24.2
     - 42
   * - t09
     - t08 taking two park heads a cycle
     - 72,684
     - -12.2
     - 1
   * - t10
     - t07 with waited heads parked first (b03)
     - 66,832
     - -62.4
     - 0
   * - t11
     - t10 with a waited head's port taken from its stored entry
     - 60,025
     - -22.3
     - 0
   * - t12
     - t11 with the pick written per bank
     - 59,928
     - +17.7
     - 1
   * - t13
     - t12 comparing four slots a cycle, one of each group of four
     - 60,819
     - +6.3
     - 0
   * - t14
     - t12 on partition b04 (below)
     - 62,634 at repair
     - -9.9 at repair
     - 33

An entry for every slot (t01) takes every result as it arrives, but its 2,624
stored bits each select from eight banks, some 16,000 cells, and placement
left tens of thousands of tracks of overflow. The per-slot 1 GB comparators
against the changed page (t02, t03, t06) put 2,700 XOR cells into the slot
tables at the north edge and congested it; t05 shows the same top without
them at 0 overflow. Comparing at the response (t04) puts the entry read, the
compare and the hit into one path from the slot table to the giga array and
back, which missed by 48 ps.

In t10 the waited heads' pick missed by 62 ps on the path from a partition's
result pins through a port's arbiter to another bank's buffer pointers, which
crosses the die twice because the arbiters sit at the spine's east end and the
buffers beside their banks. Taking a waited head's port from the buffer's
stored entry (t11), which is a register, and writing the pick per bank so that
the grant enters only the last gates (t12) recovered +17.7 ps.

Bank reads in the mixed loads, counted at the partition's ``lk_pop`` by a probe
in the testbench (1,200 cycles, seed 7):

.. list-table::
   :header-rows: 1

   * - park queue
     - port 0 all on B, others a tenth
     - all four ports half on B
   * - 4 (or 16), next head only
     - 1,158 reads, 13 in the worst 17, 42 cycles without a credit
     - 1,198 reads, 15 in the worst 17
   * - 16, two heads a cycle (t09)
     - 1,200, 17
     - 1,200, 17
   * - 4, waited heads first (t10 to t12)
     - 1,197, 16
     - 1,200, 17

Counted at the response ports instead, no design kept 16 answers in every 17
cycles: with two heads a cycle the bank read 17 in every 17 and the answers
still fell to 14 and 15, because each port answers one result a cycle and a
parked result answers late. Two reviews of the changed plan found the same
(R3-2, R4-1 in doc/design_review.rst), so the specification now gives the
figures for the bank's reads.

scan_en
-------

With ``scan_en`` free in scan shift, flat timing of release 1.5's layout (j00)
first missed setup by 5,212 ps on 60 endpoints, all registers of the pclk
chain: ``scan_en`` carried only a clk budget, and the clk-to-pclk bound of one
core period applied to it. With a pclk budget as well, and neither clock timing
it into the other's registers, the worst path from ``scan_en`` meets setup by
3,711 ps at SS, into a partition's queue clock gate. On release 1.5's SDC the
new check in flat timing fails with "no timed path from scan_en".

The partitions then saw ``scan_en`` as early as -68.9 ps (j00, SS) and
-74.9 ps (j07, FF) against their mean register clock, ahead of the 0 ps minimum
that the port check holds, so the partition's minimum for ``scan_en`` is now
-85 ps. On t12 (j12) the port check passes, ``scan_en`` meets setup by
3,458 ps, and flat setup is +4.20 ps in func at SS, inside the partitions
(``u_maint.page_fields[19]`` to ``page_mask[17]``), with +13.10 ps on b02 (j07).

t12's one track of overflow is one gcell edge in the spine at x = 120 um,
which the router reports as over its adjusted capacity with free tracks, and
detailed routing ends with no violation. Its nets are the slot bits that the
per-port 1 GB compare selects, 16 ways into one place. Comparing four slots a
cycle, one of each group of four (t13), spreads those selects over four smaller
ones and left no overflow, but its clock tree put port 3's slot registers at
572.8 ps at SS, 104.7 ps after the earliest top register, against the 100 ps
limit (t12: 79.2 ps), and its flow timing kept only +6.3 ps. Release 1.6 keeps
t12.

The partition's flow also times ``scan_en`` at the core period in the mode
that leaves both test controls free, where the top's SDC keeps only their
hold. With the -85 ps minimum the hold padding on ``scan_en``'s tree (b03) made
that mode read -110.3 ps at the partition, against +21.0 ps on b02, and its
setup repair works on those paths. A setup false path from the test controls in
that mode, as the top has (b04), gave +12.6 ps, but the top built on b04's views
(t14) left 33 tracks of overflow, so the change is not in the flow; it is one
to make with the next layout of the partition.

The testbench
-------------

``test=stream`` judges what the ports show. A check that counted the bank's
reads at each partition's ``lk_pop`` (0.998 reads a cycle and 16 in the worst
17 with port 0 all on B; 1.000 and 17, at least 4 of each port in 16, with all
four ports half on B, and on release 1.5 "bank 5 read 7 lookups in the 17
cycles from edge 2845") reached inside the design, which sign-off's bench
check refuses and its mutant builds cannot compile, so it is not in the bench.
The bench now holds the answers over the 1,200 recorded cycles to the
specification's figure less the results that can still wait at the end (at
least 1,065 of B's lookups, and 209 of each port's while all four wait), and
reports the windows of 17 and 16: 1,196 answers (0.997 a cycle, 12 in the
worst 17) with port 0 all on B, 1,199 (15 in the worst 17, 3 of each port in
16) with all four ports half on B. On release 1.5 the check fails with "bank 5
had 862 lookups answered in 1200 cycles in which lookups waited for it, fewer
than 1065". The window figures for reads stand on the probe and the reviews,
not on the bench.

``test=fills`` and ``test=invalidations`` hold the two 1 GB cases of release
1.5's fault, and each fails on release 1.5 with a stale hit or a miss where the
refilled page was due. A third case sends an entry from page X to Y and back to
X: the answers after X left the entry are judged (about 30 lookups in each of
six trials, all misses or Y's translation), but no lookup reaches the window
after the refill. That needs a lookup to wait about 38 cycles from its
transfer, and a lookup of a busy bank waits at most 36 here; the case reports
``FIGURE giga_return_refill_lookups 0`` and is not judged there. Run first on
release 1.5, whose lookups wait longer, the case fails with a miss after the
refill.

What was not run
----------------

The trials ran no sign-off command, no testbench on netlists and no hold
classes; the release run does. The probe was a copy of the testbench with a
monitor added, not committed.
