r34: where the partition's remaining hold cells come from, trials after release 1.5
===================================================================================

Release 1.5 (run r33) keeps 2,718 hold-repair cells in each partition copy
against a target of 1,000. These trials, run after r33 on its sources, look for
the cause. None of their changes is in the repository: each was a copy of the
flow at f96e7e2 with one change, built into a folder of its own at 8 threads.

Over-padding of the memory inputs
---------------------------------

In r33's partition (trial b23), the worst hold path into ``u_page2m.u_macro``
in the flow's own timing at FF keeps +19.7 ps, from
``u_maint.page_fields[195]`` through one hold buffer of 15.4 ps, an inverter
and an AO32 to ``wd_in[204]``. Without the buffer the path would still meet
hold by about 4 ps. Over the macro's 246 inputs the smallest slack is 19.7 ps
and the median 34.9 ps. Flat timing of r33 (``make worst-hold-classes``) reads
the memory data's worst path at +22.9 ps.

The route stage's log shows where the cells come from. At global routing the
``scan_shift`` pass found 2 violating endpoints (-0.8 ps) and inserted 323
buffers; the ``func`` pass found none and reported "1186 endpoints meet hold
too narrowly for coupling and variation", then inserted 548 buffers; after
detailed routing one endpoint at -1.9 ps took 262. The router pads endpoints
that meet hold narrowly whenever the repair's hold margin is 0 or more, and
its message says that a margin just under 0 leaves that out. No limit of the
block asks for that padding: sign-off's hold check carries the locked 8 ps
uncertainty.

.. list-table::
   :header-rows: 1

   * - trial
     - change against r33's partition
     - hold cells / area per copy
     - memory / scan / inputs / register
   * - b23 (r33)
     - none
     - 2,718 / 221.4 um2
     - 744 / 723 / 1,231 / 20
   * - b24
     - no hold repair at the clock tree stage
     - 2,507 / 200.3 um2
     - 536 / 673 / 1,285 / 13
   * - b25
     - each repair asks for -0.01 ps, with the flow's own margin (0 ps at the
       clock tree and global routing, 1 ps on extracted wires) added to the
       session's hold uncertainty instead
     - 1,712 / 141.9 um2
     - 574 / 271 / 856 / 11

In b25 the global-route passes inserted 125 buffers for their one violating
endpoint, instead of 871 (323 and 548), and the pass after detailed routing 2
instead of 262. Most of b25's cells now come from the clock tree stage, whose
repair on placement parasitics found 1,886 violating endpoints and inserted
1,585 cells in both trials; b24 shows that leaving that repair to global
routing saves about 200 more. The flow's own final timing of b25 reads hold
+5.1 ps and setup +11.7 ps at the partition (b23: +6.3 and +21.0 ps).

The top on b25's views
----------------------

The top built on b25's views (t35) and flat timing of both (j35):

* Top, its own final stage: setup +26.7 ps, no overflow at either global route.
* Flat timing: setup at SS +32.79 ps in ``func``, +25.46 in ``banks_off``;
  hold at FF +5.13 ps in ``func`` and ``scan_shift``, +9.94 in ``banks_off``.
* Port budgets: every group meets its minimum in both modes at both corners.
* SLVT: the top 26.6% against 25% (13,552 of 50,950 cells), the partition 7.2%,
  the block 12.1%. ``make slvt-share`` fails.
* Top hold cells: 2,493 against release 1.4's 2,272 (none into the partitions).

Some of b25's outputs leave up to 8.6 ps later at SS with the smallest load
(``res_pa[22]``, ``res_pa[24]``, ``lk_pop[1]``) than b23's; their registers,
output inverters and loads are the same cells in both. The top's setup repair
on the paths from the partition outputs to the result buffers, the tightest of
r33, then swapped some 4,500 more cells to SLVT than in r33, as in run r30.
Whether that follows from the later outputs or from the top's own variation
between layouts on new views was not separated: one top was built.

Not run
-------

No sign-off ran on these trials, so IR drop was not measured; the top's added
SLVT cells raised ``VDD_AON``'s drop past its share in r30. The router's
padding of narrow hold endpoints also runs in the top's repairs (262 endpoints
in r33's route stage), which was not tried. The hold-cell target stays open in
``signoff/pending``; the next attempt is b25's repair aims with the top held to
its SLVT share, for example by holding the partition's output timing to r33's.
