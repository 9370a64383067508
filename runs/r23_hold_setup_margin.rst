r23: setup margin for the top's hold repair
===========================================

Flat timing left release 1.2 (run r22) only +1.74 ps of setup in ``func``, on
the path from the input ``fill_va[21]`` to ``u_maint_seq.g_fill[0].stored[0]``,
one bit of the bank hash that the fill queue computes on the way in. The port
fans out to the hash and, through the fill entries, straight to the stored
address bits of both entries. Those direct registers need about 80 ps of delay
for hold at FF, since their gated clocks come late there against the mean
arrival from which the input budgets count. The route stage's hold repair puts
each buffer at the first driver along a failing path, which for an input is
the port itself, so three of the buffers landed ahead of the fan-out (101 ps at
SS) and delayed the hash path too. At FF that path kept 88.7 ps of hold with
them, so it never needed them.

Trial A started from r22's clock-tree database and trial B from trial A's
routed database, with threads pinned at 8. Each ran through the final stage,
sign-off's ``slack``, ``electrical`` and ``clocks`` items, and
``make flat-timing``.

* Trial A gives the route stage's functional hold pass ``-setup_margin 30``,
  so that no hold buffer takes a path below 30 ps of setup in the flow's own
  timing. The first of ``fill_va[21]``'s three buffers ahead of the fan-out
  went, and its path to the hash is no longer among the 20 worst. Another
  input of the same hash bit, ``fill_va[24]``, still reaches it through four
  hold buffers that the route stage put ahead of its fan-out (+8.58 ps flat),
  since the flow's own timing read its setup above the margin then.
* Trial B adds the same margin to the repair stage's setup and hold passes in
  ``func`` and ``banks_off`` (10 ps before). The flow's own setup rose to
  +30.6 ps, but flat timing fell. The repair rebuffered ``fill_valid`` and then
  put a 41 ps hold buffer behind its new buffers, and
  ``fill_valid`` to ``u_maint_seq.fills_ahead[1]`` went from +32.47 ps in
  trial A to +3.15 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - r22
     - trial A
     - trial B
   * - sign-off setup at SS, worst mode
     - +17.2 ps
     - +24.0 ps
     - +20.3 ps
   * - sign-off hold at FF
     - +8.5 ps
     - +8.6 ps
     - +8.6 ps
   * - flat setup at SS: ``func`` / ``banks_off``
     - +1.74 / +17.19 ps
     - +7.24 / +23.99 ps
     - +3.15 / +20.34 ps
   * - flat hold at FF
     - +8.53 ps
     - +8.59 ps
     - +8.59 ps
   * - top cells, final
     - 50,113
     - 50,105
     - 50,113
   * - overflow of the last global route / router violations
     - 0 / 0
     - 0 / 0
     - 0 / 0

Trial A's change went into ``flow/top/route.tcl``, and trial B's was dropped.

A third trial, C, ran the ECO on trial A's repaired database with two higher
aims: hold buffers come off paths short of 40 ps of setup (25 before), and a
clock gate enabled from an input gets clock buffers below 25 ps (10 before).
The ECO took off 10 hold buffers where it had taken 8, the two new ones on
request ports' paths, and delayed no clock gate. The hold buffers left on the
fill hash paths carry the hold of the stored address bits behind them, which
the ECO keeps at 10 ps, and the output gate's check from ``miss_ready`` keeps
more than 25 ps in the ECO's own timing. The trial changed none of the paths
that bind in flat timing, so it was stopped after the final stage and
dropped.
In trial A the tightest flat path in ``func`` is the clock-gating check from
``miss_ready`` to ``u_miss_arb.u_out_gate.u_icg`` (+7.24 ps, +17.59 ps in
r22). Its cells are those of r22, but the rerouted spine took its last wire
from 10.3 to 13.2 ps and its port buffer's load from 8.3 to 9.9 fF, and the
gate's clock came 3.7 ps earlier. Flat ``func`` setup stays the thinnest
margin of the top, within reach of that much routing variation, and the
flow's own sessions cannot aim at it directly, since they count the budgets
from the top's registers alone, as sign-off does.

Not run in the trials: every other sign-off item and own check. The release
run that follows runs them all.
