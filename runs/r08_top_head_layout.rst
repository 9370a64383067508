r08: the top rebuilt from the committed flow
============================================

After r07, an edit of a comment in the clock tree script changed that stage's
content stamp, and the next call of make rebuilt the top from its clock tree on.
The layout in r06 and r07 had been built while the clock tree script was still
being changed, so this rebuild is the one that the committed flow gives. The
layout picture in the README is of it.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (sign-off r07)
     - r08
   * - flow, final setup / hold (ps)
     - +7.5 / +13.4
     - +9.0 / +9.9
   * - top cells as routed
     - 69,671
     - 60,587
   * - flat func setup at SS (ps)
     - +18.34
     - +14.18
   * - flat hold at FF, worst mode (ps)
     - +10.28
     - +4.77
   * - flat banks_off setup at SS (ps)
     - +11.34
     - +8.91
   * - clock insertion / skew over both levels, SS (ps)
     - 558.3 / 70.9
     - 552.3 / 79.9
   * - SLVT share of the block
     - 6.7%
     - 7.8%

Sign-off's slack (63 of 63 items), electrical (19 of 19) and routing (5 of 5)
checks pass on r08 (``--only slack,clocks,electrical,routing``). Power, IR, DRC,
LVS, gate simulation and mutants were not run again on r08; their figures in
the README are those of r07 on the r06 layout. The hold buffers of the final
repair fell from about 8,000 to 22 between the two builds, which is the main
difference in cells.
