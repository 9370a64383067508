r32: input budgets over every top layout, the fill gates' pins and the top's last global route
==============================================================================================

Run r31 failed two own checks: ``port-budgets`` (``u_bank1/lk_ctx[1]`` 4.84 ps
ahead of its 16 ps minimum) and ``route-overflow`` (one track on the top's last
global route). This record gives the trials that found the causes and the fixes
that went into commits 0d52840, 61238b5 and 3291667. Each trial is a build of one
or both levels at 8 threads into its own folder (partition ``bNN``, top ``tNN``),
with flat timing (``jNN``) on the flow's own parasitics of both levels. Trials of
the same inputs at 4 and 8 threads gave the same top (t26 and t27).

The lookup context's early arrival
-----------------------------------

In r31's top, ``u_bank1/lk_ctx[1]`` comes from ``g_port[0].u_dispatch.lk_ctx[1]``
through one inverter and no other cell. That register sits on a gated leaf of the
top's tree whose clock reaches it 44 ps ahead of the partition's mean register
arrival at FF, and it was placed beside ``u_bank1``'s pins. Its flat hold slack
at FF is +31.0 ps, since the partition's input padding (about 36 ps) covers it.
Any group that a top register drives through one gate can arrive that early
when the top places the register near a copy, so a budget taken from one layout
of the top holds only for that layout.

The earliest arrival of each group over every top layout measured in flat
timing so far, nine in all: release 1.4's (r26), the six trials j3, j9, j12,
j13, j17 and j18 of run r29, and the candidates r30 and r31 (trial j22 is r31's
layout). The message of commit 0d52840 says twelve layouts; there are nine.

.. list-table::
   :header-rows: 1

   * - group
     - r26 (ps)
     - earliest over r26 to r31 (ps)
     - layout
     - old minimum (ps)
     - new minimum (ps)
   * - ``lk_ctx``
     - 26.23
     - 11.16
     - r31
     - 16
     - 1
   * - ``op_kind``
     - 53.59
     - 39.99
     - trial j17
     - 43
     - 29
   * - ``op_pages``
     - 30.34
     - 15.70
     - trial j17
     - 20
     - 5
   * - ``rst_n``
     - 46.37
     - 41.15
     - r30
     - 36
     - 31

Every other group's earliest arrival was release 1.4's, so its minimum stays.
Each new minimum is that earliest arrival less 10 ps, rounded down to a whole
picosecond (commit 0d52840). The partition built on them (b23) carries 2,718
hold cells (221.4 um2): memory pins 744, scan links 723, input ports 1,231,
register to register 20, against r31's 2,606 (213.4 um2).

The fill gates' setup on the new partition views
------------------------------------------------

The top built on b23's views (t23) missed setup by 23.9 ps at its final stage,
on ``fill_valid`` to the clock gate of ``u_maint_seq.g_fill[1]``, although
b23's views differ from b22's by about 1 ps per arc. Synthesis of the top reads
those views, and a changed view changes its netlist (34,469 cells against
34,685), and with it the placement.

The path's budget is 470 ps after the reference register's clock (498.5 ps at SS
in t23), and the gate's clock arrives at 297.6 ps, 201 ps ahead of it, since the
gate stands above its own subtree. In the routed tops t22, t23 and t24 the
clocks of the gates that an input enables came 104 to 174 ps ahead of the
reference register at SS (fill, invalidation and request gates) and 53 to
116 ps (miss queues and the miss output gate), measured on extracted wires.
``fill_valid``'s pin stood at x = 10.7 um, the west end of the fill interface's
stretch, while the two fill gates sat at x = 138 to 190 um in the four tops
t22, t23, t24 and t26: four repeaters and an AND gate, about 200 ps at SS,
against some 175 ps left by the budget and the gate's early clock.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - top setup at its final stage (ps)
     - last global route overflow (tracks)
   * - t23
     - b23's views, no other change
     - -23.9 (``fill_valid`` to ``g_fill[1]``)
     - 5
   * - t24
     - placement times each input-enabled gate's clock 100 ps early
     - -28.4 (``fill_valid`` to ``g_fill[0]``)
     - 3
   * - t26
     - the same at 160 ps
     - -17.1 (``fill_valid`` to ``g_fill[1]``)
     - 3
   * - t28
     - 160 ps, and the south edge's handshake pins toward the die's middle
     - +21.9
     - 3
   * - t29
     - handshake pins alone
     - +37.0
     - 1
   * - t30
     - t29, no reserve on M4, M6, M7
     - +24.7
     - 1
   * - t31
     - t30, second global route in a session of its own
     - +15.3
     - 0

At 100 ps the placement still read 48 ps of slack on the fill paths and left the
gates where they were; at 160 ps it read -55 ps, yet the gates stayed by their
103 registers, and the path's repair stalled. Neither is in the flow. Moving
the handshake pins (commit 3291667) puts ``fill_valid`` at x = 151.3 um and
``miss_ready`` at 236.5 um, beside where their gates sat in every trial;
``inv_valid`` and the APB pins keep the west ends of their stretches, which
already face the middle. Trial t29 met setup with 37 ps.

The top's last global route
---------------------------

r31's route stage logged that its second global route "stored no congestion
markers"; the one track in its report came from the first global route,
before hold repair. Commit 61238b5 clears the database's global-route markers
ahead of every global route at both levels and in the top's final stage.

With that, the second route still left 1 to 5 tracks over in trials t23 to t30,
one track in each gcell, every one with free tracks, on the spine's M5 strap
columns (x = 98.0, 119.7, 130.5, 141.4, 237.1, 245.1, 249.1 and 288.4 um, 10.8 um
apart) in its north half. The router's layer table put the overflow on M4.
Routed again in a session of its own from the saved databases:

.. list-table::
   :header-rows: 1

   * - layout
     - as in the flow (ps: M2 20%, M4, M6, M7 5%)
     - M2 15%
     - M4, M6, M7 0%
   * - t23
     - 2
     - (not run)
     - 0
   * - t26
     - 1
     - 1
     - 0
   * - t30 (already at 0% on M4, M6, M7)
     - 0
     - 0
     - 0

The flow's own second route on t30 left 1 track where the separate session
left none; so did t23's and t26's against their separate sessions (5 against 2,
3 against 1). The route stage therefore runs its full second route in a session
of its own (``flow/top/route_wires.tcl``), with no reserve on M4, M6 and M7,
which carry no cell pins. Trial t31 left no overflow at either of its routes,
and detailed routing finished with no violation. Raising the router's round
limit from 50 to 150 changed nothing: it ended after 23 rounds either way.

Trial t31 with b23, in flat timing (j31)
----------------------------------------

* Setup at SS: func +15.67 ps, banks_off +23.13 ps, scan_shift +669.82 ps; hold at
  FF: func and scan_shift +6.32 ps, banks_off +8.33 ps.
* Port budgets: every group meets its minimum in func and scan_shift at FF and
  SS; the thinnest is ``op_physical`` (``u_bank4/op_pa[11]``), 11.59 ps above
  its 4 ps.
* Clock over both levels at SS: insertion up to 556.5 ps, skew 84.6 ps (64.8 ps
  at FF).
* SLVT: partition 5.8%, top 17.6%, block 8.6%.
* Top hold cells: 2,190 (177.4 um2), none into the partitions.

Not run
-------

No sign-off ran on these trials; IR drop, power and the sign-off command's own
timing are for the release run. The latency trials t24 to t28 read the clock
gates' gaps on three tops only.
