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
     - clamp; result buffer (a bypass FIFO, so an empty buffer passes the
       result through); per-port round-robin over eight banks and the top's own
       answers; 8:1 select
   * - E7 to E8
     - top
     - slot read, bank hit before 1 GB hit, PA assembly; response register

A slot holds the tag, context, VA[56:0] and the number of the 1 GB entry that
the lookup hit, which the response reads again at E7 to E8. The bank returns
only the slot number, hit, PA[51:16] and permissions. A miss keeps its slot until
the miss port has taken ``{ctx, VA[56:16]}`` from it.

Credits
^^^^^^^

Flow control across the partition boundary is by credits, so no combinational
path crosses it.

* Queue credits: the top counts free entries of each (port, bank) queue,
  ``BANK_QUEUE_DEPTH`` = 8 each. A credit is taken at E1 and returned by the
  bank's ``lk_pop`` when the entry leaves the queue at E4, through a register
  at each side. The loop is six cycles, so depth 6 is the least that lets one
  port stream into one bank.
* Result credits: each bank counts free entries of its result buffer in the
  top, ``RESULT_BUF_DEPTH`` = 8, and issues a lookup only with one in hand. The
  top returns ``res_credit`` when an entry leaves its buffer.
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
     - one result buffer entry has been freed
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
bank holds up to five operations. The read and the write of a
read-modify-write each wait for a free macro cycle under the 16-cycle rule.
A read-modify-write takes four cycles from read to write when no lookups
compete, and a walk spends one more cycle copying the bitmap.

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
     - one bank's result buffer and its credit return
   * - ``atc_rsp_arb``
     - one port's arbitration over eight banks and the top's own answers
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
