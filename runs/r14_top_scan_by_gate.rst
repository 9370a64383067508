r14: the top's scan chains by clock gate, with lock-up latches
===============================================================

Run r09 found that the top's hold buffers were nearly all on scan links. The
chains were stitched in plain location order, and the flops of one table entry
sit behind one clock gate among the flops of other entries. Traced on the r13
netlist, 9,573 of the 12,330 links of chains 32 to 35 joined flops of two
different gates (or a gate and the ungated tree), and hold repair padded them
with 11,697 buffers.

The stitch (``flow/top/scan_stitch.tcl``) now groups the flops by the clock
net that clocks them: one group for each of the 160 gates that clock flops (6
to 121 flops each), and tiles of 40 um in five bands for the 1,614 ungated
flops of ``clk``. The groups go whole to the three core chains from south to
north, and each chain runs east through its lower half and back west through
its upper half. Inside a group the order is nearest neighbour, shortened by
reversing stretches (2-opt). Every link that leaves one clock net for another
passes a ``DLLx1_ASAP7_75t_R`` lock-up latch (``scan_lockup_N``), clocked from
the launching flop's clock net before the tree is built and placed beside that
flop. The latch is open while that clock is low, so the next flop sees the bit
half a period after its launch, whatever the skew between the two subtrees.
There are 181 to 182 latches, none at a scan port. The ``pclk`` chain has no
gate, so it has none.

Results
-------

r14 is the top built from the release's synthesis and floorplan with the new
stitch and the release tree script. Sign-off is ``signoff run --only slack``
with the release constraints.

.. list-table:: Cells by stage (``make cell-usage-top``)
   :header-rows: 1

   * - run
     - place
     - clock tree
     - global route
     - repair
     - final
   * - r13
     - 48,348
     - 47,452
     - 58,158
     - 61,777
     - 61,798
   * - r14
     - 47,856
     - 47,210
     - 49,394
     - 49,746
     - 49,746

.. list-table:: Hold buffers at the final stage, by endpoint, and the latches
   :header-rows: 1

   * - run
     - scan
     - functional
     - strips
     - boundary
     - lock-up latches
   * - r13
     - 11,697
     - 1,579
     - 836
     - 237
     - 0
   * - r14
     - 105
     - 1,083
     - 1,343
     - 13
     - 182

.. list-table:: Overflow and sign-off slack
   :header-rows: 1

   * - run
     - global-route overflow
     - setup at SS, worst mode
     - hold at FF, worst mode
   * - r13
     - 77
     - +13.5 ps
     - +8.4 ps
   * - r14
     - 23
     - +5.1 ps (banks_off)
     - +8.0 ps

At global route the shift pass added 19 hold buffers (8,654 in r13)::

  [INFO RSZ-0032] Inserted 19 hold buffers.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  [INFO RSZ-0032] Inserted 2029 hold buffers.

The worst setup path of r14 is ``fill_va[23]`` to
``u_maint_seq.g_fill[1].stored[2]/D``, and the worst hold path a scan link
inside one gate's subtree (``g_port[1].u_slot_table.g_slot[0].stored[38]`` to
``stored[43]``).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - overflow
     - setup at SS
     - hold at FF
   * - nearest neighbour
     - 38
     - -28.2 ps, ``miss_ready`` to ``u_miss_arb.u_out_gate.u_icg/ENA``
     - +5.1 ps
   * - and 2-opt (r14)
     - 23
     - +5.1 ps
     - +8.0 ps
   * - links cut through the timing-driven placement and stitched again
     - 57
     - +6.6 ps
     - +10.1 ps

Grouping roughly doubles the scan wiring (67.5 mm of link length against 37.8 mm
in r13), because a slot table entry's flops spread along the spine. Cutting the
links during the timing-driven placement gave no better result and was dropped.
The r13 release had its worst setup on the same ``miss_ready`` path (+13.6 ps),
so that path moves by some 40 ps from one placement to the next; run r15 deals
with it.

Checks
------

* Scan shift (``make scan-top``): 36 chains, SCAN PASS. With ``--lockups`` the
  tracer finds every link between two gates on a latch clocked from the
  launching gate.
* ``make scan-lockup``: a copy with one latch clocked from the next flop's gate
  and a copy with one latch bypassed both fail the trace. ``make scan-cut``
  still fails as it must.
* Sign-off ``structure`` passes with the latches listed under ``[[allow]]``.

Equivalence, the RTL check, gate simulation and flat timing with the latches
were left to the release run (r17).
