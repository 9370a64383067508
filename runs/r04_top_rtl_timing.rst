r04: top timing closed in the RTL
=================================

r03 showed that the top's misses were in the RTL. Each path family was changed
at its cause, with the behaviour at the ports kept, and the twelve bench runs
passed after each change.

.. list-table::
   :header-rows: 1

   * - path
     - change
   * - slot states to the miss port (64:1)
     - the miss port picks a slot into a two-entry queue and reads its address
       from the slot a cycle later
   * - request valid to request ready
     - the request port works out the ready for a transfer and for none, and
       the transfer selects beside the pin; free slots are counted only to three
   * - test ports to the far partitions
     - a stage register for each partition chain at the west edge, in and out,
       and one clamp-enable register per partition
   * - 1 GB walk to the fill read
     - each entry is read into a register ahead of its turn, so a 1 GB fill
       takes up to 17 cycles

Placed at the slow corner the top went from -122.5 ps (109 endpoints) to
+9.6 ps with no failing endpoint, at 34,293 synthesized cells. Timing moved by
about 30 ps between placements of changed netlists (-4.1, +11.5 and +9.6 ps in
the last three).
