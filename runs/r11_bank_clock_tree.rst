r11: the partition's clock tree from its clock pin
=================================================

The partition's tree was the builder's stock tree with a skew bound. It now
starts at a BUFx12f root fixed in the first row above the ``clk`` pin, at the
centre of the spine edge, with the port net held so that the builder adds no
root of its own (that root cost about 18 ps). Leaves take at most 32 registers
within 40 um, and the three memories stay sinks of the builder, which gives each
one a BUFx12f leaf balanced with the registers. Hanging the memories on the
register tree after it was built, as tried first, clocked them 10 to 20 ps late,
because no ungated branch reaches the north edge beside the west memories.

.. list-table:: Sign-off timing of the partition (``--only timing,clocks``)
   :header-rows: 1

   * - figure
     - stock tree (r07)
     - rooted tree
   * - mean register arrival SS / TT / FF (ps)
     - 159.5 / 118.3 / 96.3
     - 158.2 / 118.2 / 96.6
   * - clock skew (ps)
     - 16.2
     - 15.0
   * - port skew, limit 47.05 ps
     - 9.7
     - 7.5
   * - setup at SS (ps)
     - +54.3
     - +38.5
   * - hold at FF, worst / input ports (ps)
     - +13.4 / +13.4
     - +12.8 / +15.6
   * - SLVT share of the partition
     - 4.1%
     - 9.0%

The clock tree stage now repairs setup to 10 ps, because the hold padding after
routing works at the fast corner alone and takes some of it back. That margin
is what raised the SLVT share; without it the share was 5.4% and the final setup
11 to 18 ps over three root positions. Tighter leaves (24 within 30 um) gave a
12.9 ps skew but +0.9 ps of setup in sign-off, because the hold stage put a
39 ps buffer on ``lk_valid[0]``. The settings were chosen from 16 end-to-end
trials of the leaf size and span, not derived. Power was not rerun on these
trials; the release run (r13) has it.

The clock pin load in the partition's timing model fell from 5.43 to 2.57 fF,
and its clock-tree latency in the model rose by about 4 ps, so the top was
rebuilt on the new views in r13.
