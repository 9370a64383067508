r01: first pass of the bank partition
=====================================

The first synthesis of ``atc_bank`` at ``BANK_QUEUE_DEPTH`` = 8 gave 15,146
cells, 4,857 of them registers, and the flow took it through detailed routing
and fill without a router violation. Starting utilization was 51.8% on a die of
111.02 x 99.36 um, so the plan's 112 x 100 um holds.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - cells
   * - placement
     - +3.4
     - -4.1 (ideal clock)
     - 16,837
   * - clock tree
     - +8.2
     - +9.7
     - 19,357
   * - detailed route
     - +20.2
     - +3.0
     - 20,053

The clock tree reached 165 to 180 ps of insertion at the slow corner, inside the
190 ps that the plan gives the partition, with 14 ps of skew. It added about
1,780 hold buffers, most of them on shift paths.

Both 256x128 macros have every pin on their LEF's west edge, so the west macro
is mirrored (MY) and the east one stays R0, which is the reverse of a first
guess. The 64x256 stays R0 against the outer edge.

Open after this run: hold on the input-port paths into the queues is only
+3.0 ps, less than the 4 to 6 ps that flat timing at the top can take away, and
the grid had not yet been sized for the 0.4% IR share.
