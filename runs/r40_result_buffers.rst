r40: a result entry for every slot, and the top's layout around it
===================================================================

Release 1.6's result path still let a bank stop reading. Port 0 offers a
lookup of bank B at every edge while ports 1 to 3 send a fifth of theirs to B
and the rest to the other seven banks. B's result buffer was one FIFO for the
four ports, so a head for a port that was answering other banks held up the
results behind it, B ran out of its eight result credits and stopped reading
port 0's queue. The new case of ``test=stream`` (``long_mix_bank``, 6,000
counted cycles) fails on release 1.6's sources with 4,976 answers against the
interval figure's 5,583:

.. code-block:: text

   ERROR long_mix_bank: bank 3 had 4976 lookups answered in 6000 cycles in which lookups waited for it, fewer than 5583

With 30 stimulus seeds release 1.6 gave 4,852 to 5,169 answers, and the new
sources 5,997 to 6,002.

The mend
--------

Each response port has a result buffer with an entry for each of its 16
slots. A result that its port does not answer at once is written into its
slot's entry in the cycle it arrives, so the top takes every bank result at
once and returns the credit at the next edge, and no result waits for a port
in front of another. The arbiter answers waited results first and otherwise
one arriving result, round robin over the banks. The partition is unchanged.
At synthesis the top has 48,535 cells (40,556 in release 1.6), within the size
check's 51,000.

The RTL change was checked before any layout: the twelve bench runs passed,
and sign-off's ``design``, ``bench``, ``coverage`` and ``mutants`` passed on
the new sources. That mutant draw left one survivor, ``scan_out_stage[11]``
inverted in ``rtl/lyndhurst_atc.sv``: the partitions' scan outputs are tied
low in the RTL, so no bench run can see that stage, and only the scan shift
simulation of the netlist covers it.

Bank reads
----------

The bench cannot count a bank's reads, since sign-off refuses a bench that
reaches inside the design. A copy of ``tb/atc_tb.sv`` that also counts, at each
edge of the recorded intervals of ``test=stream``, the bits of the bank's
``lk_pop`` and whether any of its queue heads is valid gave:

.. list-table::
   :header-rows: 1

   * - load
     - release 1.6
     - this release
   * - port 0 all on B, the others a tenth (1,200 cycles)
     - 1,197 reads, 16 in the worst 17
     - 1,200 reads, 17 in every 17
   * - all four ports half on B (1,200 cycles)
     - 1,200, 17
     - 1,200, 17
   * - port 0 all on B, the others a fifth (6,000 cycles)
     - 4,979 reads, 8 in the worst 17
     - 6,000 reads, 17 in every 17

In every load a queue head of B waited in every recorded cycle. Ten more
stimulus seeds (``+seed=2`` to ``+seed=11``) gave 17 in every 17 in all
three loads on this release. The copy is not in the repository.

Layout trials
-------------

Each trial is the top's flow at the RTL of this release, on release 1.6's
partition (run r39), built into a folder of its own (``t20`` to ``t41``) at 4
to 8 threads from one synthesis. Timing is the flow's own final report at SS,
overflow that of the last global route. Insertion and skew come from flat
timing of the trial with the flow's parasitics, which reads the partition's
paths about 6 ps worse than sign-off.

.. list-table::
   :header-rows: 1

   * - trial
     - placement and route
     - final WNS (ps)
     - overflow
     - flat insertion / skew (ps)
   * - t20
     - release 1.6's settings (density 0.6)
     - -132.0
     - 2
     - 630.0 / 77.3
   * - t23, t24
     - a region for each port's buffer along the spine
     - stopped at placement
     - 105,154 and 122,020 at placement
     - 
   * - t25, t26
     - one region for the four buffers east of x = 300 or 250 um
     - stopped at placement (-939 and -2,011 ps)
     - 417,574 and 437,770 at placement
     - 
   * - t27
     - density 0.68
     - +12.8
     - 11
     - 591.1 / 69.3
   * - t28
     - density 0.75
     - +24.4
     - 59
     - 552.4 / 69.3
   * - t30
     - density 0.85
     - +23.3
     - 104
     - 
   * - t31
     - density 0.68 without cell padding
     - +7.0 at repair
     - 14
     - 
   * - t34
     - density 0.6, cells in the strips moved back to the spine
     - +8.5
     - 1
     - 589.4 / 82.8
   * - t35
     - t34 at density 0.68
     - +8.8
     - 137
     - 
   * - t36
     - t34 at density 0.64
     - +13.7
     - 6
     - 570.6 / 71.5
   * - t37, t38
     - t34 with 15% or 18% of M2 held back
     - -21.4, -13.9
     - 0, 0
     - 
   * - t39
     - t36 with 18% of M2 held back
     - +12.1
     - 13
     - 
   * - t40
     - t36 with 15% of M2 held back
     - +12.0 (hold +10.5)
     - 0
     - 573.8 / 75.1
   * - t41
     - t40 at 8 threads
     - +12.0
     - 0
     - 

In t20 about a thousand cells of the result buffers sat in the strips, some
100 um from the rest of their buffer, since the spine was full at the target
density. The clock tree builder then hung the two bank branches under two of
its own levels (trunk end to branch through ``clkbuf_1_0__f`` and a leaf), so
every register of both levels came about 65 ps later than in release 1.6, and
the fill inputs, whose registers keep their early clocks, missed by 131 ps in
flat timing. Higher densities kept the buffers in the spine, but its east end,
where their eight-way selects sit, overflowed. Placement regions take their
rows from every other cell in the placer and broke placement.

Moving the result buffers' cells that land in a strip back to the spine's
nearest edge before legalization (``flow/top/result_buffers.tcl``) brought the
clock back at densities of 0.6 and 0.64. The remaining 1 to 6 tracks of
overflow lay among the buffers, every gcell with free tracks, and with 15% of
M2 held back instead of a fifth the same placements routed with none and no
violation in detailed routing. 18% was not enough on t36's placement. The
route still moves setup by tens of picoseconds: t37 and t38 share t34's
placement and ended at -21.4 and -13.9 ps, from ``u_pwr_ctrl.clamp_reg[4]``
through bank 4's clamps into the result buffer and arbiter, where the ECO could
not delay the register's clock within its hold bound.

t40 is the flow of this release. On it flat timing met setup and hold in every
mode, the clock met insertion and skew, and every partition input group met its
minimum. The top's SLVT share is 16.0% (block 11.8%), and the feed points match
its straps. t41 repeats t40 at 8 threads with the same figures at every stage.

Not run on the trials: sign-off's ``ir`` except where the release record says
so, and the scan shift and four-state simulations.
