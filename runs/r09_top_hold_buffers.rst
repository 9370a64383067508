r09: where the top's hold buffers come from, and what recovered them
====================================================================

The cell usage report (``make cell-usage-top``, ``flow/scripts/cell_usage.py``)
was first run on the r08 layout. It shows that the 13,000 cells that the top
gains between placement and routing are nearly all hold buffers, and that seven
in eight of them pad scan links, from one register's QN to its neighbour's SI.

.. list-table:: Cells of r08 by purpose (from ``cell_usage.rpt``)
   :header-rows: 1

   * - purpose
     - placement
     - clock tree
     - global route
     - final
   * - logic from synthesis
     - 33,904
     - 33,841
     - 33,841
     - 33,841
   * - clock tree
     - 168
     - 2,204
     - 2,204
     - 2,204
   * - placement and setup repair
     - 10,642
     - 8,147
     - 8,147
     - 8,147
   * - slew, load and fanout repair
     - 1,424
     - 1,216
     - 1,216
     - 1,216
   * - hold, scan links
     - 0
     - 5,460
     - 12,359
     - 12,378
   * - hold, functional, strips and boundary
     - 0
     - 679
     - 1,819
     - 1,822
   * - total
     - 47,118
     - 52,526
     - 60,565
     - 60,587

Of the 6,874 padded scan links, 6,873 join registers on different leaves of the
clock tree, and none of the 2,302 links within one leaf needed a buffer. The
chains are stitched by location after the first placement, and the flops of
one table entry sit behind one clock gate among the flops of other entries, so
four links in five cross between gated subtrees. With global routes at the fast
corner, neighbouring leaves differ by up to 46 ps (p95 16 ps), and the 5% derate
on the clock paths that two such registers do not share adds about 17 ps more,
against a clock-to-QN of 35 to 39 ps.

The swing between r06 and r08 (about 8,000 cells added at the final stage, then
22) comes from the router's repair on extracted wires. In r08 its first round
added 3,943 buffers for the router's own edge limits on nets into the
partitions and 3,983 hold buffers, lost 145 ps of setup, and was undone; the
next round kept 22 hold buffers. The r06 log is not kept, but its final stage
added 8,212 cells, the size of such a round, so that round was kept there.

Trials
------

Each trial started from the same placement (r08's, then the placement with the
port buffers of r10) at 8 threads and is judged at global routing and at the
final stage.

.. list-table::
   :header-rows: 1

   * - trial
     - cells at global route
     - cells final
     - final setup (ps)
     - result
   * - r08 (hold at 10 ps in three stages)
     - 60,565
     - 60,587
     - +9.0
     - reference
   * - no hold repair at the clock tree, shift links at 3 ps and functional paths at
       10 ps at global routing
     - 57,401
     - 
     - 
     - kept
   * - chains ordered by leaf after the tree, whole chain
     - 
     - 
     - 
     - 40,386 tracks of overflow at the clock tree; dropped
   * - chains ordered by leaf within windows of 16
     - 56,030
     - 
     - -56.4 at route
     - 5% fewer scan hold buffers, 40 ps of setup lost; dropped
   * - the kit's HB delay cells free for hold repair
     - 57,016 / 56,818
     - 61,908 / 61,122
     - -3.6 / -5.4
     - the repair chose HB1 and BUFx2 as before; dropped
   * - final stage: one pass, margin 5
     - 
     - 64,358
     - -3.0
     - 3,891 shift buffers; dropped
   * - final stage: shift pass first, with rebuffering
     - 
     - 63,657
     - +1.2
     - dropped
   * - final stage: functional pass (10 ps), then shift pass (1 ps), neither
       rebuffering for the router's own limits
     - 56,935
     - 59,568
     - +2.8
     - kept

The flow now repairs hold from global routing on, one mode at a time
(``flow/top/modes.tcl``): shift links with 3 ps over the uncertainty at global
routing and 1 ps on extracted wires, functional paths with 10 ps. The reasons
stand in ``flow/top/cts.tcl``, ``route.tcl`` and ``final.tcl``. Nothing here
removes the cause, which is the per-entry clock gating against chains stitched
by location. A chain order that follows the clock tree and stays short would,
and it is open.
