Lyndhurst-ATC implementation plan
=================================

Lyndhurst-ATC is built as eight copies of one hardened bank partition,
``atc_bank``, on the switched supply ``VDD_SW``, and an always-on top,
``lyndhurst_atc``, on ``VDD_AON``. The top holds the ports, the lookup slots,
the 1 GB entries, dispatch, the result buffers and response arbitration, the
miss port, the fill and invalidation sequencer, the APB registers and the power
controller. What is seen at the ports is in :doc:`interface`.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - supply
     - signal layers
   * - partition
     - ``atc_bank``
     - ``u_bank0`` to ``u_bank7``
     - ``VDD_SW``, ``VSS``
     - M2 to M6
   * - top
     - ``lyndhurst_atc``
     - one
     - ``VDD_AON``, ``VSS``
     - M2 to M7

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - used by
   * - ``clk``
     - 0.941 ns
     - top and partitions
   * - ``pclk``
     - 10 ns, asynchronous
     - APB registers

The modes are ``func``, ``banks_off`` and ``scan_shift``. A partition has only
``func`` and ``scan_shift``.

Lookup pipeline
---------------

E1 is the edge at which a lookup is transferred. The response register loads at
E8, and the requester samples it at E9, so a lookup without bank conflict takes
8 cycles by the count of :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - work
   * - to E1
     - north strip
     - port register; bank and set hash
   * - E1 to E2
     - top
     - slot allocation (context, VA and tag written); 1 GB search; dispatch register
   * - E2 to E3
     - spine to partition
     - the four dispatch registers reach every partition; the addressed bank
       writes its per-port queue
   * - E3 to E4
     - partition
     - arbitration between four queue heads and the maintenance engine; macro
       address and enable
   * - E4 to E5
     - partition
     - macro read; context, tag and mask compare in four ways
   * - E5 to E6
     - partition
     - hit select, region before 2 MB, PA; result register at the partition edge
   * - E6 to E7
     - top
     - clamp; per-port arbitration, where answers that have waited go first
       and otherwise the results arriving from eight banks take turns; select;
       every other arriving result is written into the port's result buffer
   * - E7 to E8
     - top
     - slot read, bank hit before 1 GB hit, PA assembly; response register

A slot holds the tag, context, VA[56:0] and the number of the 1 GB entry that
the lookup hit, which the response reads again at E7 to E8. The hit holds while
that entry holds the slot's context and page. The 1 GB array reports every
entry that a fill gives to a new page or a clear empties, in the first cycle in
which the entry holds its new state, and a response formed in that cycle takes
the outcome at once. A clear ends the hits on the entry. For a fill, each port
compares the fill's page with one slot a cycle and with each slot as it is
written, so a slot knows whether it holds that page before the fill places it,
since a fill that takes a new entry has first visited all 16 entries, one a
cycle. A later fill of the same page into the entry therefore restores the
hit, also after the entry has held another page. Per-slot comparators against
the changed page would cost about 3,700 cells at the north edge, where the
slots sit, and left the top's routing congested (run r35). The bank returns only the slot number, hit,
PA[51:16] and permissions. A miss keeps its slot until the miss port has taken
``{ctx, VA[56:16]}`` from it.

Each port has a result buffer with one entry for each of its 16 slots. Every
bank result for the port that its arbiter does not answer at once is written
into its slot's entry at the edge after it arrives. A slot holds one lookup at
a time, so an entry is written at most once before it is answered, and at most
one bank writes it in a cycle. Each entry therefore selects from the eight
banks' result buses, and the buffer never refuses a result, so a bank's
results never wait for a port and its reads never stop for one. The arbiter
takes waited answers first, the buffer's entries round robin and the top's own
answers in turn with them, and gives the response register to an arriving
result, round robin over the banks, only in a cycle with neither. A port with
results waiting therefore answers one in every cycle. A slot counts as held by
the banks until its answer, so the drain before power-down also waits for the
buffers. A rail loss empties the buffers, a result that arrives in the cycle of
the loss is dropped with them, and the slots become misses.

The four buffers hold 2,624 bits, each behind an eight-way select from the
banks' result buses.

Credits
^^^^^^^

Flow control across the partition boundary is by credits, so no combinational
path crosses it.

* Queue credits: the top counts free entries of each (port, bank) queue,
  ``BANK_QUEUE_DEPTH`` = 8 each. A credit is taken at E1 and returned by the
  bank's ``lk_pop`` when the entry leaves the queue at E4, through a register
  at each side. The loop is six cycles, and ``reqP_ready`` keeps two credits
  in hand after a transfer, so depth 8 is the least that lets one port stream
  into one bank.
* Result credits: each bank holds ``RESULT_BUF_DEPTH`` = 8 credits for
  results in flight to the top and issues a lookup only with one in hand. The
  top takes every result as it arrives and returns ``res_credit`` at the next
  edge. The loop is six cycles, so the credits never run out.
* Operation credits: the sequencer counts free entries of each bank's
  operation FIFO, ``OP_FIFO_DEPTH`` = 4.

``reqP_ready`` is registered. When no transfer happens at an edge it is set
for the next cycle if the port has a free slot and every one of its eight queue
credits is non-zero. When a transfer happens, it needs three free slots and two
credits in every queue, because the transfer's own bank is not known in time.
``fill_ready`` comes from a two-entry queue, and ``inv_ready`` is low while an
invalidation waits in the sequencer's input register.

Partition interface
-------------------

Every partition input is registered inside the partition and every output
leaves from a register, except the clock and scan. Each output passes a clamp
in the top (``atc_iso_clamp``), which holds it low while the banks are not on.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - gated core clock from the top's clock gate for this bank
   * - ``rst_n``
     - in
     - 1
     - synchronous bank reset from the power controller
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four scan chains
   * - ``lk_valid``
     - in
     - 4
     - a lookup of port p for this bank (bit p)
   * - ``lk_slot``
     - in
     - 16
     - slot number of port p in bits 4p+3:4p
   * - ``lk_ctx``
     - in
     - 64
     - context of port p in bits 16p+15:16p
   * - ``lk_va``
     - in
     - 164
     - VA[56:16] of port p in bits 41p+40:41p
   * - ``lk_set64``, ``lk_set2m``
     - in
     - 32, 24
     - set indices of port p, from the hash in the north strip
   * - ``lk_pop``
     - out
     - 4
     - one pulse each time an entry leaves the queue of port p
   * - ``res_valid``
     - out
     - 1
     - lookup result
   * - ``res_port``, ``res_slot``
     - out
     - 2, 4
     - port and slot of the lookup
   * - ``res_hit``, ``res_pa``, ``res_perm``
     - out
     - 1, 36, 4
     - hit, PA[51:16] (for a 2 MB hit ``{PA[51:21], VA[20:16]}``), permissions
   * - ``res_credit``
     - in
     - 1
     - one result has been taken by the top
   * - ``op_valid``
     - in
     - 1
     - a fill or invalidation for this bank
   * - ``op_kind``
     - in
     - 3
     - 0 fill 64 KB, 1 fill 2 MB, 2 invalidation inside one 2 MB page, 3 range
       walk, 4 context walk, 5 walk of everything
   * - ``op_ctx``, ``op_va``, ``op_pa``, ``op_perm``, ``op_pages``
     - in
     - 16, 41, 36, 4, 21
     - the fill or invalidation fields (VA[56:16], PA[51:16])
   * - ``op_pop``
     - out
     - 1
     - one operation FIFO entry has been freed
   * - ``inv_fin``
     - out
     - 1
     - one pulse for each finished invalidation, in order
   * - ``init_done``
     - out
     - 1
     - the clear after reset has finished

The bank applies operations in FIFO order, with one read-modify-write in flight.
A read-modify-write reads both region macros and the 2 MB macro at the sets of
the operation, merges, and writes back only the words that change, in at most
four cycles. Lookups have priority over the engine, except that an engine that
has waited 16 cycles takes the next macro cycle. A walk visits occupied sets
only: it copies the occupancy bitmap (256 region sets and 64 2 MB sets, kept as
20 groups of 16 with a group word) when it starts, picks the first set with a
find-first-set on the group word and then on the group, and clears the set's
bit in the copy when it visits it. After ``rst_n`` the engine writes zero to every
word, the 256 region sets and then the 64 2 MB sets, in 320 cycles, and then
raises ``init_done``. Operation codes 6 and 7 act as 5.

``op_pop`` pulses when an operation moves from the FIFO into the engine, so a
bank holds up to five operations. The read and the write of a read-modify-write
each wait for a free macro cycle under the 16-cycle rule. A read-modify-write
takes four cycles from read to write when no lookups compete, and a walk spends
one more cycle copying the bitmap. With lookups competing it takes at most 36
cycles: 17 for the read, two, and 17 for the write. Once every invalidation
ahead of a fill has pulsed ``inv_done``, only fills are ahead of it: at most
five held in its bank and one in the sequencer's queue, and a head fill for
another bank waits for at most one of that bank's read-modify-writes (a 1 GB
fill for at most 17 cycles). So the fill is applied within seven
read-modify-writes, under 300 cycles, well inside the 1,024 cycles that
:doc:`interface` (Latency) counts it outstanding from the later of its transfer
and that ``inv_done``. A fill behind a walk can be applied long after its
transfer.

Top units
---------

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``lyndhurst_atc``
     - the top, with ``u_bank0`` to ``u_bank7`` written out
   * - ``atc_req_port``
     - request port register, hash and ``reqP_ready``
   * - ``atc_slot_table``
     - 16 slots of one port, 1 GB result, miss hold, response join
   * - ``atc_giga_array``
     - 16 entries of 1 GB, four search ports, fill and clear
   * - ``atc_dispatch``
     - dispatch registers and queue credits
   * - ``atc_result_buf``
     - one port's result buffer, an entry for each slot
   * - ``atc_rsp_arb``
     - one port's arbitration over its result buffer, the top's own answers and
       the eight banks
   * - ``atc_miss_arb``
     - miss port register and round-robin over 64 slots
   * - ``atc_maint_seq``
     - fill and invalidation sequencer, operation credits, ``inv_done``
   * - ``atc_apb_regs``
     - APB registers and their synchronisers
   * - ``atc_pwr_ctrl``
     - power sequence, four-phase handshake, clamps, clock gates, bank reset
   * - ``atc_iso_clamp``
     - AND clamp, one always-on cell per bit
   * - ``atc_clock_gate``
     - clock gate wrapper (integrated clock gate cell)
   * - ``atc_sync``
     - two-stage synchroniser
   * - ``atc_reset_sync``
     - reset synchroniser, asserted asynchronously

Bank units: ``atc_bank``, ``atc_bank_queue`` (lookup queues and the
operation FIFO), ``atc_bank_lookup``, ``atc_bank_maint``, ``atc_bank_merge``
(the fill and invalidation merge of one set), ``atc_bank_range`` (the pages of
an entry inside a range), ``atc_walk_bitmap``, ``atc_sram_256x128`` and
``atc_sram_64x256``. The top also uses ``atc_inv_tracker`` (invalidations
waiting for ``inv_done``, with the slot snapshot) and ``atc_rr_arbiter``.

Sizes
-----

.. list-table:: Cells of the release build (run r41)
   :header-rows: 1

   * - level
     - planned
     - synthesized
     - as placed
     - as routed
   * - partition
     - 20,000, 3 macros
     - 14,905
     - 16,647
     - 19,744
   * - top
     - 34,000 (first estimate 17,000)
     - 48,527
     - 69,401
     - 69,280
   * - block
     - about 177,000, 24 macros
     - 167,767
     - 202,577
     - 227,232

The top was first estimated at 17,000 cells. Its first synthesis gave 34,400,
of which the 64 slots of tag, context and address are 5,500 flops, the 1 GB
entries with their four search ports about 7,300 cells and the eight result
buffers about 5,600. The plan's count of the tables had suggested 23,000 to
32,000, so the planned size was corrected to 34,000 cells, and the size check
allows 1.5 times that at synthesis. The queue depth of 8 brings the partition
nearest its estimate of 20,000 cells (runs r01 and r02). Release 1.6's park
queues and per-port 1 GB compare took the top to 40,556 cells at synthesis,
and release 1.7's result buffers, whose 2,624 bits each select from the eight
banks, to 48,527, within the size check's 51,000. The block as placed is
14.4% over the requirement's 177,000 (7.2% in release 1.6, 2.7% in release
1.3).

Placement adds the port buffers and the repeaters on the long nets across the
spine (about 10,000 in the top), and the clock tree and hold repair add the
rest. Until release 1.0 most of the top's routed cells beyond placement were
hold buffers on scan links (11,697 in run r13); with the chains stitched by
clock gate there are 112 of them and 181 lock-up latches (run r41), and the
top's other 2,385 hold buffers pad functional paths, the partitions' boundary
and the strips. 2,684 of the partition's cells are hold buffers, mostly on its
input paths, memory pins and scan links. ``make cell-usage-top`` and ``make cell-usage-bank``
count each stage's cells by purpose.

Floorplan
---------

The partition is 110.59 x 99.36 um. Its two 256x128 macros (16.72 x 84 um)
stand at the west and east edges and the 64x256 (33.25 x 46.8 um) against the
outer edge in the middle. Every macro pin lies on its LEF's west edge, so the
west 256x128 is mirrored (MY) to face inward and the east one stays R0. The
64x256 stays R0 as well, because turning it would set its M4 pins and rails at
right angles to M4. The partition's pins sit on M5 along its spine edge, the
four lookup ports west of the clock pin at the centre, then the results,
operations, control and test. With 2,827 um2 of standard cells after the scan
swap and the core less macros and their 2.16 um halos, the starting
utilization is 51.8% against the target of 52%.

The die is 487.3 x 250 um, so that five rows of bumps on the 50 um grid fall at
y = 25, 75, 125, 175 and 225 um. Four partitions sit above the spine and four
below it, the south row mirrored (MX) so that every partition faces the spine,
with 8 um channels. The north and south strips are 4.32 um high, since they
hold only the port registers, their hash and their buffers. The rest of the
height goes to the spine (42.7 um), whose east-west wiring binds first: with
8.1 um strips and a 35 um spine, global routing overflowed by 1,059 tracks.
Over the partitions the top has only M7, which runs north to south, so every
east-west wire of the top lies in the spine or a strip. The clamps and bank
clock gates are placed beside each partition's pins, and each port's buffer is
fixed in the row next to its pin, since buffers left to the placer drifted up
to 26 um along the north strip and their wires overflowed its top row (run
r10). The top's M7 straps repeat the partitions' M7 pattern, so that a net
crossing a partition on a free M7 track finds that track free in the strip.
The spine holds most of the top's cells, and the placer aims at a density of
0.64. At 0.5 it spread the spine's mux logic and setup improved, but registers,
hold and clock buffers moved into the north strip, the farthest part from the
``VDD_AON`` bumps, whose drop then failed the top's 2% (run r19). The result
buffers (about 2,800 um2 of registers and selects) lie at the spine's east end,
near the arbiters. At 0.6 the placer put about a thousand of their cells into
the strips, 100 um from the rest of their buffer, and the clock's insertion
rose to 630 ps, while at 0.68 and above the spine's east end overflowed. The
placement script therefore moves any that land in a strip back to the spine's
edge before legalization (run r40). Global routing holds back 15% of M2 for the
cells' pin access and 15% of M3 and M5 for the vias to M2 and M4. A fifth on
M2 left 1 to 6 tracks over among the result buffers, each gcell with free
tracks (run r40). M4, M6 and M7 hold no pins and keep nothing back: the 5% held back
on them from run r18 left one track over in a few gcells of the M5 strap
columns, where the via stacks already take M4 tracks (run r32). After hold
repair the top is routed globally in full a second time, in a session of its
own: an incremental update of the changed nets left one track of overflow in
run r20, and a full route started in the session of the first route and the
repairs left 1 to 5 tracks where a session of its own left none on the same
placements (run r32). Each route stage clears the database's old global-route
markers first, which the router would otherwise write into the new route's
report (run r31).

On the south edge an interface's single-bit pins (valid, ready and the like)
stand together at the end of its stretch nearer the die's middle, and on the
north edge at the west end. ``fill_valid`` and ``miss_ready`` enable the clock
gates of the fill entries and of the miss queues, whose clocks arrive 50 to
200 ps ahead of the registers that the input budgets count from, and those
gates lay at the east end of their interfaces' stretches in every trial
layout. From the west end, ``fill_valid``'s path missed setup by up to 28 ps
(run r32).

Power
-----

The IR limit is 3% per rail at 1.25 times the peak power, so 2.4% at the peak
workload, which sign-off measures. The top takes 2.0% (14 mV at 0.7 V) from the
bumps to the partition pins and the partition 0.4% (2.8 mV) from its pins to
its cells.

A partition draws about 23 mW at peak (13 mW of macros and about 10 mW of
logic) on 11,000 um2, about 2 W/mm2, so each ``VDD_SW`` bump of the
checkerboard, which serves about 5,000 um2, carries about 15 mA. M8 and M9
carry no signals. M8 is laid in bands, a pair of 2 um straps every 9 um, the
widest M8 strap: ``VDD_SW`` with ``VSS`` over the partition rows and
``VDD_AON`` with ``VSS`` over the spine and strips, where a strip's pair
narrows to 0.8 um to fit. M9 runs north to south over the whole die in threes,
``VDD_SW``, ``VSS`` and ``VDD_AON``, 2 um each with 1 um between them, every 9
um; 1 um is the kit's spacing for wide M9. Over the partitions ``VDD_SW`` and
``VSS`` thus keep 22% of each layer each, about 1.8 ohm a square each way at
0.4 ohm a square, and the spread from a 16 um pad over the 40 um radius that a
bump serves drops about 5 mV by the formula for a disc. A mesh of these straps
gives 7 to 8 mV inside the rows and up to 10 mV at their edges, which leaves 4
to 7 mV of the top's 14 mV for M7 and the pins; sign-off measures the whole.
The ``VDD_AON`` straps cross the partition rows and carry the strips' supply
from the spine's bands to the strips' band. The strips hold the port registers
and their buffers, about 1.6 mW in the north strip; a 2 um strap across a 100
um row is 20 ohm, so the strips need a strap every few micrometres. With one
``VDD_AON`` strap in the middle of each channel instead, the north strip
dropped 17.9 mV, 2.55% against the top's 2.0% (run r36). An M7 strap in each
channel also joins the two rows of ``VDD_SW`` across the spine. The partition
rows' M7 straps stand on the partitions' M6 supply pins and join the M8 bands.
Sign-off feeds each rail only at its own bumps' pads (5 ``VDD_AON``, 20
``VDD_SW`` and 25 ``VSS``), at points on the M9 straps of that net under each
pad, although every pad now covers a strap of each net.

Each partition's outputs pass its own clamps in the top, AND cells on
``VDD_AON`` that hold the outputs low while that partition's bit of the
controller's clamp register (``u_pwr_ctrl.clamp_reg[b]``) is low. The UPF gives
each partition its own isolation strategy (``iso_bank0`` to ``iso_bank7``) on
that bit and marks the partition inputs as needing no isolation, because they
are driven from the always-on top. In test mode the controller opens every
clamp and never asks for the rail to go off. ``make upf-check`` holds the UPF to
the top's final netlist and DEF: each partition output reaches only buffers
before its clamp, each clamp's control comes from its strategy's register, and
no clamp or top cell lies in ``PD_BANKS`` or on ``VDD_SW``.

In the top, the spine keeps only every fourth M5 strap and every second M6
pair, 10.8 um apart, while the strips keep the full pattern. Each M5 strap
stands on a V2 to V4 stack at every rail of its net, whose pads take east-west
tracks on M2 to M4, and the spine carries nearly all of the top's east-west
wires. Routed again without the stacks, r13's spine left 3 tracks of overflow
in place of 37. The spine lies under the ``VDD_AON`` bumps, and its worst drop
rose from 3.5 to 7.0 mV, under the north strip's 12.7 mV (run r16). The columns
of the remaining stacks, 10.8 um apart, and those of the channels' straps,
which run on to the strips, were where the top's last global route ended a
track short on M2, the layer that keeps a fifth of its tracks back for pin
access (runs r18 to r20, the trials of r32, and r36 at x = 120 um in a
channel). Before the first global route of the route stage, the channels'
straps therefore lose their stacks in the spine, and a kept column keeps a
stack at every second rail of its net, the columns alternating, so that each
rail reaches a stack every 21.6 um (``flow/top/spine_stacks.tcl``). A cell
midway between two stacks then sees about 174 ohm of rail and stack against 98
before, so a clock buffer that draws 50 uA drops some 9 mV on its own. The
die's end columns, west of the first partition and east of the last, keep every
stack, since few east-west wires cross them and the clock's trunk comes down
the east one from the port in the north-east corner: thinned there too, the
trunk's buffer at the spine's north-east corner dropped 14.2 mV on ``VDD_AON``
(run r38). Placement still sees every stack: with the channels' stacks taken
out with the grid in the floorplan, placement's spreading changed, and that
trial's last global route overflowed by 79 tracks in the north strip. On the
placement of run r38, whose last global route ended a track short at a kept
column at x = 109 um, taking out the channels' stacks alone left that track
over, and with the kept columns thinned too no track was over.

``test_mode`` reaches some 30 pins over the whole die: the partitions' test
inputs, the clamp controls, the bank clock gates' test enables and the reset
synchronisers' bypass. It runs from its port buffer on the west edge along a
line of repeaters in the spine's middle, one every 60 um, each driving the
sinks of its stretch and the next repeater, so that no sink lies more than nine
cells from the port. Left to placement's repair, it became one chain of 33
buffers through the sinks, beyond the UPF check's bound of 32 cells on a clamp
control (run r17).

Inside the partition, M5 straps of 0.12 um every 2.7 um and M6 straps of
0.288 um every 5.4 um end in the M6 supply pins. The worst point is under the
64x256 macro, which takes about 11 mA through its M4 rails and the M5 to M6 vias,
and sign-off measured 0.257% there.

Clock
-----

``clk`` enters at the north-east corner. A trunk runs down the east margin on M7
to the spine and then west along the spine on M6, since M7 runs north to south
only, with double width and spacing, to the eight partition clock gates and the
top's registers. The insertion limit is 595 ps
and the skew limit 100 ps over every register of both levels. At the slow corner
the plan gives 380 ps from the port to each partition clock pin and 190 ps
inside the partition, and keeps 25 ps in reserve.

The partition's tree starts at a BUFx12f root in the first row above its clock
pin, so that the top's clock wire ends on one 2.3 fF input and the tree starts
at the spine edge. Its buffers are SLVT, because the same tree in LVT reached
208 ps at the slow corner. Leaves take at most 32 registers within 40 um: behind
one queue entry's gate the registers lie 0.03 to 0.06 per um2, so 32 of them fill
a patch of 23 to 33 um. The memories stay sinks of the tree builder, which gives
each 25 fF clock pin a leaf of its own balanced with the registers; hung on the
register tree afterwards they came 10 to 20 ps late. The partition's registers
measured a mean arrival of 158 ps at SS with 15 ps of skew in sign-off.

The top's tree is built on wire estimates that follow the extraction rules.
With the tool's default estimate, the long clock nets below the slot tables'
gates, whose 85 registers each lie over 230 to 400 um of the spine, were priced
at about half their extracted delay, and those registers came up to 100 ps
after the rest once routed (run r15).

A clock gate whose enable starts at an input port is the top's tightest setup
check. The input's budget counts from the registers' mean arrival, and the gate
takes its clock ahead of its registers by the depth of its subtree. The clock
stage therefore rebuilds the subtree of each such gate (the four request data
gates, the two fill gates, the invalidation gate and the miss arbiter's three)
as one strong buffer beside the gate over leaf buffers of at most 16
neighbouring registers within 40 um, and puts the delay that this saves ahead
of the gate as BUFx2 cells of about 28.5 ps each. The registers keep their
arrival and the gate takes its clock that much later. A leaf never takes
registers of both a strip and the spine: grouped by x alone, one leaf below the
invalidation gate crossed the south row of partitions and its clock slew failed
the 60 ps limit at TT (run r17). Where a gate's registers lie in a strip and in
the spine, each of the two bands gets a strong buffer of its own, which takes
the delay that its band still lacks after the common delay ahead of the gate
(run r18).

The miss port's output stage, the output gate, its 64 registers and the
register of ``miss_valid``, is fixed in the south strip's rows above the port
buffers, each output register at its pin's x. Left to the placer, the
registers spread along the spine, so that both the enable from ``miss_ready``
and the outputs crossed the south row of partitions, and the gate's
clock-gating check missed by 20.5 ps (run r17). Only the registers' data
inputs, a full cycle from the slot tables, now cross the row.

Boundary timing
---------------

A partition's inputs and outputs are registered on its side. The partition is
closed with 550 ps of input delay and 650 ps of output delay, and flat timing of
both levels together is the final judge.

Each input group also has a minimum input delay, the earliest that the top can
change it. It counts from the copy's mean register arrival, as the maximum does,
and is the same in ``func`` and ``scan_shift``, since the top's launching
registers and the kit's hold check on D are the same in shift. The figures are
the earliest arrival of the group at the partition's port buffers over the eight
copies, at FF and SS and in both modes, over every layout of the top measured in
flat timing: release 1.4's (run r28), six trial layouts of both levels on the
new partition (run r29) and the candidates r30 and r31, less 10 ps for the
top's next layout, rounded down to a whole picosecond. FF is the earliest corner
for every group. A port takes the first group that names it, in the table and in
the port bars alike. The first budgets came from release 1.4's layouts alone:
one trial then brought ``op_kind`` and ``op_pages`` 13.6 and 14.6 ps earlier,
and r31's top brought ``lk_ctx`` 15.1 ps earlier, past the margin, and the port
check below refused both. A group that a top register drives through one gate
arrives that early wherever the top places the register beside a copy (run
r32), so the check, not the margin, is what holds each release to its budgets.
The last column gives the earliest arrival in the release 1.5 layout (run r33).

.. list-table::
   :header-rows: 1
   :widths: 18 20 10 10 10 10 10 10

   * - group
     - ports
     - release 1.4, FF (ps)
     - release 1.4, SS (ps)
     - trial layouts, FF (ps)
     - r30 and r31, FF (ps)
     - minimum (ps)
     - release 1.5, FF (ps)
   * - lookup valid
     - ``lk_valid``
     - -4.18
     - 35.23
     - 10.10
     - 14.97
     - -15
     - 13.56
   * - lookup slot
     - ``lk_slot``
     - 19.80
     - 63.63
     - 39.27
     - 43.67
     - 9
     - 26.51
   * - lookup context
     - ``lk_ctx``
     - 26.23
     - 83.60
     - 24.00
     - 11.16
     - 1
     - 37.00
   * - lookup address
     - ``lk_va``
     - -6.77
     - 25.02
     - 12.80
     - 11.36
     - -17
     - 22.53
   * - lookup sets
     - ``lk_set64``, ``lk_set2m``
     - -0.25
     - 35.95
     - 16.11
     - 14.50
     - -11
     - 26.48
   * - operation valid
     - ``op_valid``
     - -1.55
     - 46.31
     - 17.81
     - 12.02
     - -12
     - 14.46
   * - operation kind
     - ``op_kind``
     - 53.59
     - 121.93
     - 39.99
     - 54.77
     - 29
     - 44.26
   * - operation context
     - ``op_ctx``
     - 17.07
     - 60.35
     - 18.46
     - 27.19
     - 7
     - 19.33
   * - operation address
     - ``op_va``
     - 9.09
     - 48.16
     - 18.84
     - 27.15
     - -1
     - 27.64
   * - operation physical address
     - ``op_pa``
     - 14.61
     - 59.67
     - 15.85
     - 19.56
     - 4
     - 15.79
   * - operation pages
     - ``op_pages``
     - 30.34
     - 96.93
     - 15.70
     - 53.80
     - 5
     - 49.02
   * - operation permissions
     - ``op_perm``
     - 22.91
     - 73.64
     - 30.15
     - 54.31
     - 12
     - 26.87
   * - credit
     - ``res_credit``
     - 6.21
     - 39.71
     - 19.26
     - 12.91
     - -4
     - 32.11
   * - reset
     - ``rst_n``
     - 46.37
     - 111.14
     - 44.16
     - 41.15
     - 31
     - 76.43
   * - scan input
     - ``scan_in``
     - 3.94
     - 31.52
     - 19.15
     - 17.48
     - -7
     - 64.80
   * - test controls
     - ``test_mode``, ``scan_en``
     - none
     - none
     - none
     - none
     - 0
     - none

The lookup valid, address and set bits and ``op_valid`` arrive ahead of the
mean: the top's dispatch registers and the sequencer's operation register that
launch them are clocked 13 to 22 ps ahead of the partitions' registers at FF,
and each drives all eight copies through one inverter. ``test_mode`` is read by
nothing inside the partition and ``scan_en`` is held by case analysis in both
modes, so neither has an arrival, and they keep 0 ps for the flow's sessions
that leave them free. ``flow/sdc/atc_bank_inputs.txt`` holds the table, and the
sign-off port bars in ``signoff/atc_bank.toml`` give each group its figure.

The top is built on the partition's timing views, which carry the partition's
own hold requirement at each pin whatever the budget says, so a budget set later
than the top's real arrival would not fail flat hold: the top would pad the
difference on its side. Flat timing therefore writes the earliest arrival at
every input of every copy, in ``func`` and ``scan_shift`` at FF and SS, and
``make port-budgets`` holds each to its group's minimum.

The outputs keep a minimum output delay of 0 ps. Every output leaves from a
register, and in release 1.4 the top carried 4 hold buffers on paths from the
partitions' outputs and 1 on a path into them.

Each partition copy repairs hold one mode at a time, ``scan_shift`` and then
``func`` with the scan inputs left out, from global routing on. It aims at the
8 ps uncertainty at the clock tree and at global routing, and 1 ps over it on
extracted wires, which is the gap between the flow's last repair and sign-off
at FF in run r26 (13.4 against 12.8 ps). Release 1.4 aimed 10, 10 and 12 ps over
it, which padded most scan links that join two clock leaves. With any margin of 0 or more
the router's repair also pads endpoints that already meet hold, against
coupling and variation that no limit asks for: about 1,100 of release 1.5's
2,718 cells per copy. A trial that asked for a margin just under 0 and put the
flow's own margin into the session's hold uncertainty had 1,712, but the top
built on its views exceeded its SLVT share, so release 1.5 keeps the padding
(run r34). The chains are
stitched by location before the tree exists. Reordered after the tree to take
their flops one leaf at a time, they needed 35 hold cells per copy instead of
about 700 (run r29), but the longer links that they hung on output registers'
nets made some partition outputs up to 37.7 ps later at SS, and the top's setup
repair then swapped about 5,200 more cells to SLVT, past the SLVT limit and the
top's ``VDD_AON`` share (run r30). The chains therefore stay in placement order.
A reorder that keeps the links of output registers short is an open item.
After hold repair the partition's hold buffers are routed by a second full
global route, as the top's are, since an incremental update left one track of
overflow (run r30).

The memories' inputs have a flat 50 ps hold check at every corner, from their
typical-only views, while the registers that launch the write data switch 40 to
50 ps after their clock at FF, so the write data needs 5 to 25 ps of padding
once the memories' clocks arrive with the registers'. An earlier memory clock
would remove it, at a cost in setup into the memories at SS, which had 120 ps in
release 1.4, and the read data would gain the same. After the tree is built,
each memory's leaf buffer may therefore take its clock from a branch higher up
the tree, aiming 25 ps ahead of the registers' mean at FF, each branch tried and
timed in turn. The other side of the trade bounds it: a branch is passed over
if its other loads would come over 8 ps later at SS, if the partition's latest
register would come over 1 ps later at SS, or if the memory would come over 40
ps ahead of the mean at SS. In run r29, without the last two bounds, the
memories' padding fell from 672 to 335 cells, but the memories came 55 to 62 ps
ahead at SS, where their long wires grow most, which left 8 ps of the 100 ps
flat skew limit, and the partition's latest register came up to 8 ps later. The
top's tree is balanced to that register, and the top's registers and its flat
input budgets moved with it until flat setup at SS missed by 3.8 ps on an input
to a clock gate. With all bounds no branch qualifies on this layout, so the
memories stay where the tree builder put them, and their padding is an open
item (README).

Flat timing (``flow/signoff/flat_timing.tcl``) reads a copy of the kit's
sequential Liberty in which the clock gates' CLK to GCLK arcs lose their
``when`` condition on ENA and SE. With either held at 1 by case analysis (SE is
``test_mode`` in scan shift), the timer passes no rising edge through the gate
and times the registers behind it from the falling one. Only that condition is
removed; no delay, check or other arc changes. The sign-off command's own timing
reads the same kind of copy (its run folder's ``liberty/``), so its scan shift
timing of the registers behind the bank clock gates is from the rising edge as
well.

Test
----

Each partition has four scan chains and the top four of its own, one set per
clock. The 32 partition chains pass a stage register at the top's west edge on
the way in and on the way out, so that the test ports meet their budget of 40%
of the period in functional mode. Chains are stitched after the first global
placement, and none ends on a synchroniser's first stage. The ``pwr_off_req``
register and the asynchronously cleared ready registers stay out of the chains.

Each table entry has its own clock gate and its flops lie among those of other
entries. Stitched by location alone, four links in five joined two gated
subtrees, whose leaves differ by up to 46 ps at FF, and hold repair padded them
with 11,697 buffers (runs r09 and r13). The top's chains now take each gate's
flops as one group, the ungated flops in 40 um tiles, and order each group by
location. Each link that leaves one clock net for another passes a lock-up latch
(``DLLx1``, named ``scan_lockup_N``) on the launching flop's clock, which is
transparent while that clock is low, so the next flop takes the bit half a
period after its launch whatever the skew between the two subtrees. About 180
latches replace the buffers (run r14). A latch passes its bit within the same
cycle, so the chains keep their length in shift cycles.

Both resets enter through a reset synchroniser (``atc_reset_sync``), whose
output is the raw reset while ``test_mode`` is high. The bypass is two kit cells
behind the wrapper ``atc_reset_mux``, an AO22 and the inverter of its select,
kept through synthesis and layout as the clock gates are. With ``test_mode`` low
the raw reset stops at the AO22's first AND pair, so it reaches only the
synchroniser's clear pins and the crossings check sees two clean synchronisers.
When synthesis was left to build the mux, it chose an OA222 with the consensus
term (the raw reset or the second stage), which has the same function but lets
the raw reset reach about 1,400 synchronously reset registers through one pin in
every mode, and the crossings check failed on it (run r12). The AO22 has no
consensus term, so a change of ``test_mode`` can pulse the reset low. That is
harmless, because ``test_mode`` changes only while the tester sets up, with
every register about to be loaded by shift.

RTL freeze
----------

The RTL is frozen at commit 053a48f, after the top's placed timing was closed
in it and both levels passed their testbench, coverage and mutants. A later
RTL change needs a reason from a sign-off report, a review finding or a failing
test. While the layout is frozen it is made as an ECO on the routed layout, and
it is rolled into the RTL at the next full re-layout.

One change was made after the freeze in the RTL itself, ahead of release 1.1,
because it changes the structure that sign-off judges rather than a function:
the reset synchronisers' test bypass became the kept cells described above, so
that the crossings check could pass on ``rst_n`` and ``presetn``. The whole
testbench, coverage and mutants were run again on it, and the synthesized top
was proved equivalent to the changed RTL.

Release 1.4 changed the specification: a fill or invalidation with a reserved
code now sets a sticky STATUS bit (FILL_ERR, INV_ERR). That change was the
reason for release 1.4's functional ECO, described below. Release 1.5 lays both
levels out again, so it rolls the change into ``rtl/`` and ``tb/``: the sources
are, file for file, the patched copy that release 1.4's ECO was built from.

Release 1.6 changes the RTL for three failing tests and lays both levels out
again: the 1 GB hit that follows its entry (Pipeline), the park queues, which
release 1.7 replaces (the reviews R3 and R4 in :doc:`design_review`), and the
STATUS state code in the APB domain, which no longer has a reset, so that STATE
keeps following the core through ``presetn`` as its synchroniser does. The test ports keep their
constraints by mode, except that ``scan_en`` is now timed in ``scan_shift``.

Release 1.7 changes the top's RTL once more and lays the top out again: each
port's result buffer has an entry for every slot, so that a bank never waits
for a port (Pipeline, and the review R6 in :doc:`design_review`). The
partition's RTL and layout are those of release 1.6.


Release 1.4 ECO
---------------

Release 1.3 accepted a fill with ``fill_size`` = 3 and an invalidation with
``inv_scope`` = 3 without any sign to software: the fill had no effect and the
invalidation ran as scope 2. Release 1.4 changed the specification so that each
reserved code sets a sticky STATUS bit, FILL_ERR (bit 10) and INV_ERR (bit 11),
with RAIL_ERR's rules for clear, resets and lag (:doc:`interface`, Registers).
Because the layout was frozen at release 1.3, release 1.4 (commit 9ba32fc, run
r26) made the change as a functional ECO on release 1.3's routed top, with the
RTL and testbench changes kept as patches beside the released sources. Its
stage and the reasons for each of its steps are in that commit's plan and in
run records r25 and r26. The change lives in the sequencer and the APB
registers, and release 1.5 keeps it as it was:

* ``u_maint_seq.fill_write_seen`` follows the fill queue's write pointer, so a
  fill shows in the cycle after its transfer as a turn of the pointer, and the
  entry just written is read for its size. An invalidation shows in its first
  held cycle (``inv_held`` and not ``inv_settled``), which is never the cycle at
  which it leaves.
* ``u_maint_seq.fill_err`` and ``inv_err`` are set from these, cleared by
  ``rst_n`` and held clear by the core's copy of ``CTRL.ERR_CLR``, as
  ``status_rail_err`` is.
* The STATUS synchroniser grows from 9 to 11 bits, and read data bits 10 and 11
  take its new outputs.

The set conditions come from the sequencer's registers, not from the
``fill_*`` and ``inv_*`` ports, which carry the top's tightest input paths.
From release 1.5 these registers are placed, clocked and stitched into scan by
the top's own flow, like every other register.
