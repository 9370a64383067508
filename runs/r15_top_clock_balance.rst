r15: the top's clock tree balanced with the partitions' registers
=================================================================

In r13 the clock reached the registers of both levels between 486.4 and
585.4 ps at SS, 9.6 ps inside the insertion limit and 1.0 ps inside the skew
limit. The whole spread was in the top's own tree: its 12,351 registers spanned
486.4 to 585.4 ps, the partitions' 497.8 to 540.7 ps.

Cause
-----

Traced per clock gate on the release database, the tree builder had balanced
every register within 45 ps on its own estimate (449 to 494 ps), and routing
then added 15 to 108 ps, more where there was more clock wire.

.. list-table:: Routing's addition over the estimate, r13 (SS, func)
   :header-rows: 1

   * - registers
     - count
     - wire below the gate (um)
     - arrival at SS (ps)
     - added at the gate / below it (ps)
   * - slot table entries (64 gates)
     - 5,440
     - 160 to 561
     - 500 to 585
     - 53 / 22 (up to 50)
   * - result buffer entries (64 gates)
     - 3,008
     - 42 to 255
     - 519 to 546
     - 56 / 3
   * - 1 GB entries (16 gates)
     - 1,104
     - 177 to 313
     - 519 to 562
     - 29 / 26
   * - ungated, the miss arbiter's slot arbiters among them
     - 1,622
     - 
     - 487 to 559
     - 57 in all

Each slot table entry has one gate for its 85 registers, which lie over 230 to
400 um of the spine and up to 144 um north of it. Below the gate the builder
hangs 3 to 5 levels, whose first net runs 250 to 360 um to seven buffers. The
estimate priced such nets at about half their extracted delay: on the 360 um
net below ``g_port[1].u_slot_table.g_slot[7]``, 18 to 23 ps from the buffer's
output to its loads against 29 to 42 ps extracted. Over all 2,487 driver stages
routing added 4.6 ps per 100 um of net beyond the estimate, while the routes
were no longer than the nets' spanning trees (1.01 on average). So the latest
registers were slot table bits (``g_port[1].u_slot_table.g_slot[7].stored[1]``,
585.4 ps), and the earliest were ungated ones on short leaves
(``u_miss_arb.g_port[1].u_slot_arbiter.after_last[5]``, 486.4 ps).

A second, smaller cause is the trunk's last net (268 um), whose west half was
routed on M4: the four west partitions' clock pins arrive about 20 ps after the
east ones. A routing bound on M6 and M7 made both halves about 10 ps later
without evening them out, so it was dropped.

Fix
---

``flow/top/cts.tcl`` builds the tree, and repairs the clock stage, on estimates
that follow the extraction rules. The tree then has 88,448 um of clock wire in
place of 104,298, and routing adds 2.9 ps per 100 um over it in place of 4.6.

Balanced that way, the clock gates whose enables come from input ports missed
setup (-15.1 ps in sign-off from ``fill_valid`` to
``u_maint_seq.g_fill[0].u_gate``): an input's budget counts from the registers'
mean arrival, and such a gate takes its clock 150 ps or more ahead of its
registers. Each gate whose enable starts at an input port, has under 100 ps of
slack at the clock stage and a clock more than 100 ps before the mean now gets
a buffer of its own ahead of its clock pin (five gates). Slack alone missed
``u_inv_gate`` (82.6 ps at the clock stage, -5.3 ps in sign-off), because the
south inputs' wires route far slower than their estimate. The clock stage's
setup repair also keeps a 10 ps margin, since with none the top missed by
1.9 ps in sign-off.

Results
-------

Every trial started from r13's placement; a rerun of r13's scripts gave r13's
final DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r15
   * - clock arrival at SS over both levels (ps)
     - 486.4 to 585.4
     - 492.6 to 584.6
   * - skew at SS / FF (ps), limit 100
     - 99.0 / 75.5
     - 92.1 / 75.4
   * - partitions' registers at SS (ps)
     - 497.8 to 540.7
     - 504.9 to 535.3
   * - port skew (ps), limit 47.05
     - 39.6
     - 35.8
   * - setup / hold in sign-off, worst mode (ps)
     - +13.5 / +8.4
     - +8.2 / +9.1
   * - cells as routed
     - 61,798
     - 60,183

.. list-table:: Trials, on r13's placement
   :header-rows: 1

   * - change
     - spread at SS (ps)
     - sign-off setup / hold (ps)
   * - a routing bound on the trunk's last net
     - 499.2 to 603.4
     - not run
   * - estimates from the extraction rules
     - 492.1 to 576.0
     - -15.1 / -0.1
   * - and a buffer for input-enabled gates that miss at the clock stage
     - 488.2 to 579.4
     - -5.3 / +0.9
   * - the same under 20 ps of slack (the miss queue's gates came in)
     - 490.6 to 599.8
     - not run
   * - gates behind inputs clocked 100 ps before the mean
     - 491.2 to 574.8
     - -1.9 / +0.6
   * - and setup repaired to 10 ps at the clock stage (r15)
     - 492.6 to 584.6
     - +8.2 / +9.1

The builder's useful-skew option changed nothing, since the port budgets do not
exist before the tree, and rebalancing the built tree with skew spent on timing
made the skew worse.

Open
----

The skew at SS is 92.1 ps, over the 90 ps that would leave 10 ps to the limit.
The latest registers are one leaf of ``g_port[2].u_slot_table.g_slot[10]``,
240 um west of its gate below four levels and 465 um of clock wire. The slot
tables' gates still have 200 to 550 um of wire below them, and the spread moves
by 5 to 9 ps from run to run with any change to the clock stage. Shortening
those subtrees needs the slot entries' registers placed together or the gates
cloned, which the tree builder is told not to do. The lock-up latches of r14
were not in this placement; the release run (r17) has both.
