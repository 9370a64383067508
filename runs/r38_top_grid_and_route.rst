r38: the top's VDD_AON drop, its last track of overflow and the setup that the route moved
=========================================================================================

The release 1.6 candidate (run r36) failed sign-off's ``ir`` check on
``VDD_AON``: 2.550% against the top's 2.0% share, at a clock leaf buffer in the
north strip (285.5, 248.7 um). Its last global route also ended one track over
on M2 in the spine, with free tracks, which the own check ``route-overflow``
refuses. These trials found the causes and the flow changes of release 1.6.
Each was a copy of the flow at the commit after run r37 (the constraints of
ec0d34e), on r36's partition, with the top built at 8 threads into a folder of
its own (``s20`` to ``s26``). Timing figures are the flow's own final report
of the top at SS; sign-off figures come from partial runs of the sign-off
command on the trial's layout, named below.

Causes
------

* ``VDD_AON``: the strips hold the port registers and their buffers, at least
  1.56 mW in the north strip (r36's sign-off power per instance, summed over the
  cells placed there). They drew it from the spine through the single 2 um M9
  ``VDD_AON`` strap in the middle of each channel, and sign-off takes M9 at
  0.4 ohm a square, so each such strap is about 20 ohm across a 100 um
  partition row. The drop grew along the north strip away from the channels.
* Overflow: with this commit's constraints the top's clock trees and repairs
  differ from r36's (its placement is the same), and the last global route
  ended one track over on M2 (20% of its tracks held back for pin access) at
  x = 109 um, y = 109 um, in a kept column of the spine's M5 straps, whose via
  stacks take M2 to M4 tracks at every rail. r36's single track had sat in a
  channel's column at x = 120 um, whose straps run on to the strips and keep
  every stack in the spine.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - final WNS / hold (ps)
     - overflow
     - finding
   * - s20
     - M9 in threes of ``VDD_SW``, ``VSS`` and ``VDD_AON`` over the whole die,
       the partitions' grid without M9
     - +3.4 / +7.9
     - 1 (x = 109 um)
     - placement as r36's; sign-off ``grid`` passed and ``ir`` read
       ``VDD_AON`` 0.881% (that run lacked the partitions' power, so its
       ``VDD_SW`` and ``VSS`` figures do not count)
   * - s21
     - s20 with the channels' stacks in the spine taken out in the floorplan
     - -3.3 / +10.7
     - 79
     - placement changed; 72 of the 73 gcells over lie in the north strip
   * - s22
     - s20 with the channels' stacks taken out before the second global route
     - +1.3 / +8.9
     - 1 (x = 109 um)
     - ``VDD_AON`` 0.955% (again without the partitions' power)
   * - probes on s22
     - its second global route alone: 100 and 200 congestion iterations; M2
       held back 15% in the spine; the kept columns' stacks at every second
       rail
     - none
     - 1, 1, 8, 0
     - the extra iterations do not clear it, and the thinner kept columns do
   * - s23
     - s22 with the kept columns thinned too, before the second global route
     - -2.3 / +9.3
     - 0
     - the first route's repairs saw other tracks than the final route
   * - s25
     - the thinning of s23 before the first global route
     - +4.7 / +7.6
     - 0
     - sign-off (partial): slack 63/63, power, routing, grid, corners and
       electrical pass; ``ir`` fails ``VDD_AON`` 2.029% at the clock trunk's
       buffer at the spine's north-east corner (484.8, 144.5 um), where the
       trunk comes down the east end column from the port; ``VDD_SW`` 1.57%,
       ``VSS`` 1.67%; flat timing func SS +4.20, hold FF +5.92; clock skew
       82.5 ps at SS
   * - s26
     - s25 with the die's end columns keeping every stack
     - -4.9 / +8.3
     - 0
     - the paths from ``u_bank4``'s results across the spine to result buffer
       3's write pointer (a long wire through seven buffers, then some twenty
       cells of logic) end 4.9 ps short after the routed repair
   * - s26b
     - s26 with the repair allowed twenty times more area per unit of slack
     - -4.9 / +8.3
     - 0
     - the repair found no step on those paths; not kept
   * - s26f
     - s26 with the ECO giving registers still short of setup a later clock
     - +8.2 / +8.3
     - 0
     - 57 registers delayed by one BUFx2 each; this is the release run's flow

In s25 the thinned stacks put the spine's worst rail drop at 10.25 mV on
``VDD_AON`` and 11.72 mV on ``VSS`` (both 1.5 to 1.7%), against 6.67 mV on
``VDD_AON`` in s22; the north strip fell to 3.98 mV. The east end column's
14.2 mV went when it kept its stacks (s26).

Changes kept
------------

* ``flow/top/pdn.tcl``: M9 in threes over the whole die (commit 9c0c48a), and
  ``signoff/lyndhurst_atc.sources.toml`` written again by ``make top-sources``.
  The own check ``feed-points`` (commit 52c835c) now fails when the committed
  feed points differ from those that the placed top gives.
* ``flow/top/spine_stacks.tcl``: in the spine between the end columns, the
  channels' straps lose their stacks off the kept columns and the kept columns
  keep a stack at every second rail, alternating, before route.tcl's first
  global route (commit 62245d2).
* ``flow/top/eco.tcl``: a register still short of 10 ps of setup at SS after
  the routed repair, with no hold buffer to take out of its path, gets one or
  two BUFx2 ahead of its clock pin, within bounds on its own paths' setup, its
  inputs' hold and the top's latest clock arrival (commit 9c42e29).

Not kept: the channels' stacks taken out in the floorplan (s21), a lower M2
hold-back in the spine (8 tracks over), more area per unit of slack in the
repair (no gain), and the thinning of the end columns (s25's ``VDD_AON``).

The release run of these changes is r39 (:doc:`r39_release_1_6`).
