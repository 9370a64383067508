Lyndhurst-ATC interface specification
=====================================

Lyndhurst-ATC translates the context ID and 57-bit virtual address of an RDMA
request into a physical address and a 4-bit permission field. It caches three
page classes: 64 KB pages grouped in 1 MB regions, 2 MB pages, and 1 GB pages.
Four request ports each accept one lookup a cycle, and four response ports
return the result of each lookup by tag. A lookup that finds no translation is
answered as a miss on its response port and is also sent out on the miss port
to the translation agent, which later returns a completion on the fill port.
Invalidations remove translations and are acknowledged on ``inv_done``.

This page defines everything seen at the ports and registers. It is the
reference for the testbench and for the reference model in
``tb/atc_ref_model.sv``.

Conventions
-----------

Every port is synchronous to ``clk`` except the APB port (``pclk``), the resets
and ``pwr_good``. A transfer on a valid/ready interface happens at a rising edge
of ``clk`` at which both ``valid`` and ``ready`` are high. The sender holds the
payload and ``valid`` until the transfer. Ready outputs are driven from
registers, and no ready depends on a valid in the same cycle.

Cycle counts are counted in rising edges of ``clk``. Latency is the number of
edges from the edge at which a request is transferred to the first edge at
which the receiver samples its response (a response that is registered one
edge after the request would count 1).

Ports
-----

``P`` stands for 0 to 3 in the request and response ports.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0625 GHz (0.941 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously
   * - ``reqP_valid``
     - in
     - 1
     - lookup request valid
   * - ``reqP_tag``
     - in
     - 8
     - requester's tag, returned with the response
   * - ``reqP_ctx``
     - in
     - 16
     - context ID
   * - ``reqP_va``
     - in
     - 57
     - virtual address
   * - ``reqP_ready``
     - out
     - 1
     - the port can take a lookup
   * - ``rspP_valid``
     - out
     - 1
     - response valid for one cycle (no back-pressure)
   * - ``rspP_tag``
     - out
     - 8
     - tag of the lookup
   * - ``rspP_hit``
     - out
     - 1
     - 1 for a translation, 0 for a miss
   * - ``rspP_pa``
     - out
     - 52
     - physical address (0 on a miss)
   * - ``rspP_perm``
     - out
     - 4
     - permissions of the translation (0 on a miss)
   * - ``miss_valid``
     - out
     - 1
     - miss address valid
   * - ``miss_ctx``
     - out
     - 16
     - context of the missed lookup
   * - ``miss_va``
     - out
     - 41
     - VA[56:16] of the missed lookup
   * - ``miss_ready``
     - in
     - 1
     - the agent takes the miss
   * - ``fill_valid``
     - in
     - 1
     - completion valid
   * - ``fill_ctx``
     - in
     - 16
     - context
   * - ``fill_va``
     - in
     - 41
     - VA[56:16]
   * - ``fill_pa``
     - in
     - 36
     - PA[51:16]
   * - ``fill_perm``
     - in
     - 4
     - permissions
   * - ``fill_size``
     - in
     - 2
     - page-size hint: 0 is 64 KB, 1 is 2 MB, 2 is 1 GB, 3 is reserved
   * - ``fill_ready``
     - out
     - 1
     - the block takes the completion
   * - ``inv_valid``
     - in
     - 1
     - invalidation valid
   * - ``inv_ctx``
     - in
     - 16
     - context
   * - ``inv_va``
     - in
     - 41
     - VA[56:16] of the first 64 KB page of a range
   * - ``inv_pages``
     - in
     - 21
     - number of 64 KB pages in a range
   * - ``inv_scope``
     - in
     - 2
     - 0 range, 1 whole context, 2 everything, 3 reserved (taken as 2)
   * - ``inv_ready``
     - out
     - 1
     - the block takes the invalidation
   * - ``inv_done``
     - out
     - 1
     - one-cycle pulse for each invalidation, in acceptance order
   * - ``apb_*``
     - 
     - 
     - APB slave on ``pclk`` (``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,
       ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``)
   * - ``pwr_off_req``
     - out
     - 1
     - request to the regulator to switch ``VDD_SW`` off
   * - ``pwr_good``
     - in
     - 1
     - ``VDD_SW`` is in tolerance; asynchronous
   * - ``test_mode``
     - in
     - 1
     - test mode; 0 in operation
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in operation
   * - ``scan_in``
     - in
     - 36
     - scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - scan chain outputs

Translations
------------

A translation maps a context and a page of virtual addresses to a physical
page and a permission field. The block holds three classes.

.. list-table::
   :header-rows: 1

   * - class
     - where
     - held as
     - physical address of a hit
   * - 64 KB
     - eight banks, 2 ways by 256 sets each
     - a 1 MB region: VA[56:20], the PA[51:16] of its page 0, a 16-bit page
       mask and the permissions
     - ``{(pa_base + VA[19:16]) mod 2^36, VA[15:0]}``
   * - 2 MB
     - eight banks, 2 ways by 64 sets each
     - VA[56:21], PA[51:21], a 32-bit mask of 64 KB chunks and the permissions
     - ``{PA[51:21], VA[20:0]}``
   * - 1 GB
     - 16 entries in the top, fully associative
     - VA[56:30], PA[51:30] and the permissions
     - ``{PA[51:30], VA[29:0]}``

A region entry translates page ``k`` (VA[19:16]) when mask bit ``k`` is set. A
2 MB entry translates chunk ``c`` (VA[20:16]) when mask bit ``c`` is set. Every
entry also matches on the full context. When a lookup finds translations in more
than one class, the smallest page wins: 64 KB, then 2 MB, then 1 GB.

Hash
----

Lookups, fills and bank invalidations are sent to one of eight banks by a hash
of the context and VA[56:21], so both halves of a 2 MB page share a bank.
Within the bank the hash also selects the sets. ``^`` is exclusive OR.

.. list-table::
   :header-rows: 1

   * - field
     - bit
     - value
   * - bank[2:0]
     - i = 0 to 2
     - ``va[21+i] ^ va[24+i] ^ va[27+i] ^ ctx[i]``
   * - set2m[5:0]
     - j = 0 to 5
     - ``va[30+j] ^ va[36+j] ^ va[42+j] ^ ctx[3+j]``
   * - set64[7:0]
     - 
     - ``{va[20], va[29] ^ ctx[9], set2m[5:0]}``

Entry formats
-------------

These are the macro words. They are not visible at the ports, but the scan
chains and the test of the power-up clear read them.

.. list-table:: Region way (one 128-bit word of a 256x128 macro, way 0 in the
   west macro and way 1 in the east macro)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - context
   * - 52:16
     - VA[56:20]
   * - 88:53
     - PA[51:16] of page 0 (``pa_base``)
   * - 104:89
     - page mask; an entry is valid when any bit is set
   * - 108:105
     - permissions
   * - 127:109
     - zero

.. list-table:: 2 MB way (way 0 in bits 127:0 and way 1 in bits 255:128 of a
   64x256 word)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - context
   * - 51:16
     - VA[56:21]
   * - 82:52
     - PA[51:21]
   * - 114:83
     - chunk mask; an entry is valid when any bit is set
   * - 118:115
     - permissions
   * - 127:119
     - zero

Lookups
-------

A lookup is transferred on ``reqP``. Exactly one response follows on ``rspP``
of the same port with the lookup's tag. With ``rspP_hit`` high it carries the
physical address and permissions of the winning translation, and with
``rspP_hit`` low, ``rspP_pa`` and ``rspP_perm`` are zero. A miss also sends
``{ctx, VA[56:16]}`` once on the miss port. Responses of one port can return in
another order than their lookups. Tags are not interpreted, and a requester that
reuses a tag before its response has returned cannot tell the responses apart.

Each port holds up to 16 lookups between transfer and response. A miss keeps
its place until the miss port has taken its address, and the response does not
wait for the miss port.

``reqP_ready`` is high when the port has a free place and room in every bank's
queue for that port. It may fall for a cycle after a transfer while the block
counts free places.

Latency
^^^^^^^

With the banks powered and not clearing, a lookup that meets no bank conflict
returns within 8 cycles (the response register loads 7 edges after the
transfer). A port answers one lookup a cycle, and lookups whose answers have
waited go first, so the bound also needs the port to answer no other lookup at
the edge at which this one is due.

A lookup meets no bank conflict when there is an earlier edge at which no
lookup of its bank was unanswered and no fill or invalidation that reaches the
bank was outstanding, and from that edge until the lookup's answer the bank
was sent at most one lookup at each edge and no fill or invalidation that
reaches it. A fill reaches the bank that its address hashes to, and it is
outstanding until 1,024 cycles after the later of its transfer and the
``inv_done`` of the last invalidation ahead of it in the stream (see Fills).
An invalidation inside one 2 MB page reaches that page's bank and any other
invalidation reaches every bank, and it is outstanding until ``inv_done``
acknowledges it.

While the banks are off, the top answers the lookups of each port at one a cycle
and takes the lookups that a port holds in turn. In the states OFF, POWER_UP,
CLEAR and POWER_DOWN the top answers every lookup and the banks hold none, so a
lookup transferred while STATUS.STATE is one of these returns within 20 cycles:
5 cycles through the top, and at most 15 other lookups of its port ahead of it.

Throughput
^^^^^^^^^^

Lookups have priority over fills and invalidations for a bank's macros, except
that an operation step that has waited 16 cycles takes the next macro cycle.
A lookup waits for its bank from the second edge after its transfer, when it
enters the bank's queue, until the bank reads it. While lookups wait for a bank
in every cycle, the bank therefore reads at least 16 of them in every 17
cycles, whatever the ports send to the other banks. Ports whose lookups wait for
the same bank take turns, so while all four wait, the bank reads at least three
lookups of each in every 16 cycles. Lookups of a port wait for a bank in every
cycle, for example, from the third edge of an interval in which that port
offers a lookup of the bank at every edge and sends none to other banks, when
every earlier lookup of the port has been answered before it starts. A
range invalidation inside one 2 MB page is applied in its hashed bank alone,
so it is no bank conflict for lookups to the other banks.

A lookup that its bank has read is answered when its port's response register
takes the result, one answer a cycle on each port. A result that its port does
not answer at once waits in the top, which has room for the result of each of
the port's 16 lookups, so a bank never waits for a port. While the ports whose
lookups wait for a bank answer no lookups of other banks, the answers keep the
figures above. A port that also answers other banks' lookups answers them in
turn, so answers can lag the reads. Over an interval in which lookups wait for
the bank in every cycle, the block answers 16 of them in every 17 cycles (and,
while all four ports wait, 3 of each port's in every 16), less the lookups that
the bank has read and that are still unanswered at the interval's end, at most
16 for each port.

The block sustains four lookups a cycle when the four lookups of each cycle go
to four distinct banks and no invalidation is outstanding, including while one
fill a cycle arrives for banks that take no lookups at that time. A single port
can stream one lookup a cycle into one bank.

Miss port
---------

The miss port carries one transfer for each response with ``rspP_hit`` low,
including misses answered while the banks are off or after a rail loss.
Misses leave in any order. ``miss_ready`` can stay low for any time. While a
port's places are all held by misses that wait for the miss port,
``reqP_ready`` of that port stays low, and responses are not delayed.

Fills
-----

A fill writes a translation of the size in ``fill_size``. Fills and
invalidations form one ordered stream in acceptance order. A fill and an
invalidation transferred at the same edge are ordered fill first.

64 KB fill (``fill_size`` = 0), into region set ``set64`` of the hashed bank:

1. If a way holds a region of the same context and VA[56:20], and its
   permissions equal ``fill_perm`` and ``pa_base + VA[19:16]`` equals
   ``fill_pa`` (mod 2^36), mask bit VA[19:16] is set. This extends the region.
2. If such a region exists but the permissions or the physical run differ, the
   region is replaced by a new one with ``pa_base = fill_pa - VA[19:16]``
   (mod 2^36), only mask bit VA[19:16] set, and ``fill_perm``.
3. Otherwise a new region is written as in 2, into the lower empty way, or into
   the way that the set's replacement bit names when both are occupied. After
   every new entry, in either case, the replacement bit names the other way.
   Only a new entry changes the bit. Extensions and invalidations leave it
   alone.
   Replacing a region in step 2 keeps its way and leaves the bit alone. The
   replacement bits are cleared (way 0) by the clear after reset.
4. If the region's mask is now all ones, it is promoted when all of these hold:
   ``pa_base[4:0]`` equals ``{VA[20], 4'b0000}``; and set ``set2m`` of the bank
   holds no 2 MB entry of this context and VA[56:21], or holds one with PA[51:21]
   equal to ``pa_base[35:5]`` and the same permissions. Promotion sets chunk bits
   ``16*VA[20]`` to ``16*VA[20]+15`` in that 2 MB entry, writing a new entry
   (PA[51:21] = ``pa_base[35:5]``, the region's permissions, only these chunk
   bits) when there is none, and frees the region. A new 2 MB entry takes a way
   as in step 3. A full region that fails a condition stays a region.

2 MB fill (``fill_size`` = 1), into set ``set2m`` of the hashed bank: if a way
holds an entry of the same context and VA[56:21] with PA[51:21] equal to
``fill_pa[35:5]`` and the same permissions, all 32 chunk bits are set. If the
entry exists with another PA or permissions it is replaced with all chunk bits
set, and like a region replaced in step 2 it keeps its way and leaves the
replacement bit alone. Otherwise a new entry with all chunk bits set takes a
way as in step 3. ``fill_pa[4:0]`` and ``fill_va[20:16]`` are ignored. A 2 MB
fill leaves regions alone.

1 GB fill (``fill_size`` = 2), into the top's 16 entries: an entry of the same
context and VA[56:30] is overwritten with PA[51:30] (``fill_pa[35:14]``) and the
permissions. Otherwise the lowest free entry is written, or, with none free, the
entry named by a 4-bit replacement pointer (0 after ``rst_n``), which then
advances by one. The top visits one entry a cycle after reading the first, so a
1 GB fill or invalidation takes up to 17 cycles and holds later fills and
invalidations behind it.

A lookup records which 1 GB entry it hit and reads that entry again when its
response is formed. If a fill or invalidation changes the entry in between, the
response shows the entry's new state: the new address for the same page, or a
miss (or the bank's hit) when the entry now holds another page or none.

A fill with ``fill_size`` = 3 is accepted and has no effect other than setting
``STATUS.FILL_ERR`` (see Registers). Fills are accepted in every power state. A
fill for the banks reaches them once every fill and invalidation ahead of it has
left the stream, and is dropped if the banks are not on at that time. One taken
in the last cycles of CLEAR can therefore still be applied, and one taken just
before a power-down can be dropped. 1 GB fills are always applied.

Invalidations
-------------

.. list-table::
   :header-rows: 1

   * - scope
     - removes
   * - 0, range
     - every translation of ``inv_ctx`` in the ``inv_pages`` 64 KB pages from
       ``inv_va``. ``inv_pages`` = 0 removes nothing. The range wraps at the
       top of the 57-bit space.
   * - 1, context
     - every translation of ``inv_ctx``
   * - 2 or 3, everything
     - every translation. Scope 3 also sets ``STATUS.INV_ERR`` (see Registers).

A region or 2 MB entry loses the mask bits of the 64 KB pages in the range, and
is freed when its mask becomes empty, so a range can split a region or a 2 MB
page. The pages that remain keep the entry's physical address and
permissions. A 1 GB entry is removed as soon as any page of it lies in the range.

``inv_done`` pulses once for each accepted invalidation, in acceptance order.
The pulse for invalidation I comes when every bank that I targets has applied
I, every earlier invalidation has pulsed, and every lookup that could still
return a translation that I removed has returned its response. The block finds
those lookups from a snapshot of its busy slots, taken once the banks have
finished and at least one cycle after I cleared the 1 GB entries, and including
the slots allocated at the same edge. Lookups transferred after the snapshot
already see the state after I, so the pulse does not wait for them. No response
sampled at the edge that samples the pulse, or at a later edge, returns a
translation that I removed, unless a fill accepted after I wrote it again. The
last response that can return one is sampled at least one edge before the
pulse. The same rule holds while the banks are off, when the top alone
applies I.

A range invalidation with ``inv_pages`` = 0 removes nothing but still goes to
every bank, so its pulse can serve as a fence for earlier fills.

Because each bank applies its fills and invalidations in acceptance order,
``inv_done`` for an invalidation that goes to every bank (any scope other than a
range inside one 2 MB page) also shows that every earlier fill has been applied.

The block can hold four invalidations that have not pulsed ``inv_done``.
``inv_ready`` is low while four are held.

Ordering rules
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests that meet
     - outcome
   * - lookup and fill on one set
     - A lookup returns the state before or after the fill until the fill is
       applied. A fill is applied at the latest when a later invalidation of its
       bank pulses ``inv_done``, and within 256 cycles of its transfer when no
       invalidation is ahead of it in its bank. A 1 GB fill has no bank. It
       waits behind every earlier invalidation in the one ordered stream, and
       is applied within 256 cycles of its transfer when no invalidation is
       held.
   * - lookup and invalidation
     - The rule of ``inv_done`` above. Before the pulse either state can be seen.
       A bank clears region sets before 2 MB sets, so while it applies an
       invalidation, a lookup of a page that both a region and a 2 MB entry
       translate can also return the 2 MB translation.
   * - fill and invalidation
     - Applied in acceptance order, fill first at the same edge. The agent must
       not raise ``inv_valid`` while a fill that it offered earlier, or offers
       in the same cycle, has not been transferred, and must not return a
       completion from a walk that began before an invalidation that it has
       already sent. Offered in one cycle while ``fill_ready`` is low, the
       invalidation would be taken first and an old walk's fill would survive
       it. The block cannot order the pair itself, because no ready depends on
       a valid. The testbench asserts the first rule for a fill offered in an
       earlier cycle.
   * - two fills of one page
     - Applied in order, so the later one wins.
   * - hits in two classes
     - The smaller page wins.
   * - two responses for one port in one cycle
     - One waits. Responses of a port leave in any order.
   * - several misses of one page
     - Each miss is sent on the miss port. The block does not merge them.
   * - power-down or rail loss against lookups
     - Each lookup still gets one response. Lookups that the banks hold when
       the rail is lost are answered as misses.
   * - power state against fills and invalidations
     - A fill for the banks is applied or dropped by the power state when it
       reaches them, not when it is taken (see Fills).
       Invalidations are acknowledged by the same rule in every power state.

Power
-----

The eight banks sit on ``VDD_SW``, which a board regulator switches. The rest of
the block is on ``VDD_AON``. While the banks are not on, the block answers every
lookup itself from the 1 GB entries or as a miss.

The power handshake has four phases. The block raises ``pwr_off_req`` to ask for
the rail to be switched off and waits until it sees ``pwr_good`` low. It lowers
``pwr_off_req`` to ask for the rail again and waits until it sees ``pwr_good``
high.

The regulator must lower ``pwr_good`` at least 20 ns before ``VDD_SW`` leaves
tolerance, for any reason, and must hold it low for at least 10 ns. After
lowering ``pwr_off_req`` the regulator raises ``pwr_good`` only when the rail is
in tolerance. ``pwr_off_req`` is low during ``rst_n``, so it can fall before
``pwr_good`` has fallen. The regulator may then keep the rail on, or finish
switching it off and then switch it on again. A fall of ``pwr_good`` after
power-up step 1 is then handled as a rail loss.

Power-down, requested by clearing ``CTRL.BANKS_ON``:

1. Lookups transferred from the sixth ``clk`` edge after the ``pclk`` edge
   that completes the write to CTRL are answered by the top, and earlier
   ones can still go to the banks. Fills that reach the banks after the state
   has left ON are dropped.
2. The block waits until the banks have answered every lookup that they hold
   and have applied every operation that they hold.
3. The outputs of the banks are clamped low, the bank clocks stop and the bank
   reset is asserted.
4. ``pwr_off_req`` rises, and the block waits for ``pwr_good`` low. The state
   is then OFF.

Power-up, requested by setting ``CTRL.BANKS_ON``, starts once the state is OFF:

1. ``pwr_off_req`` falls, and the block waits for ``pwr_good`` high.
2. The bank clocks restart and the bank reset is held for 16 cycles, then
   released.
3. The banks clear every set, which takes 320 cycles, while the block waits
   1024 cycles.
4. The clamps open. If a bank does not report its clear as finished, the
   block sets ``STATUS.INIT_ERR`` and stays in this state with the clamps
   closed.
5. The state is ON, and lookups go to the banks.

A rail loss is ``pwr_good`` seen low from step 2 of power-up until power-down
step 4. The clamps close, every lookup that the banks hold is answered as a
miss, the bank part of every held invalidation is dropped, and the block sets
``STATUS.RAIL_ERR``. It then continues as from power-up step 1.

After ``rst_n`` the block starts power-up at step 1 if ``CTRL.BANKS_ON`` is set,
which is its reset value, and otherwise runs power-down steps 3 and 4.

A request that arrives during the opposite sequence is handled as follows.

.. list-table::
   :header-rows: 1

   * - state when BANKS_ON changes
     - outcome
   * - DRAIN or POWER_DOWN, set
     - power-down finishes, then power-up starts
   * - POWER_UP, cleared
     - the block waits for ``pwr_good`` high, then powers down
   * - CLEAR, or stopped with INIT_ERR, cleared
     - power-down starts at once

On a rail loss, results that the top has already taken into its result
buffers are dropped and their lookups answered as misses, except a result
already selected for its response at the edge of the loss.

Registers
---------

The APB port has no wait states: ``apb_pready`` is high in every access phase.
Every address not in the table, unaligned ones included, is unmapped. Reads and
writes of unmapped addresses set ``apb_pslverr``, and such reads return 0. Bits
that the table does not name read as 0, and writes to them are ignored. Writes
to read-only registers are ignored without an error.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4154_4331
   * - 0x004
     - CTRL
     - RW
     - bit 0 BANKS_ON (reset 1): the banks should be on. Bit 1 ERR_CLR (reset 0):
       while set, the four error bits of STATUS are held clear.
   * - 0x008
     - STATUS
     - RO
     - bits 2:0 STATE (0 OFF, 1 POWER_UP, 2 CLEAR, 3 ON, 4 DRAIN, 5 POWER_DOWN),
       bit 4 PWR_GOOD (synchronised), bit 8 RAIL_ERR, bit 9 INIT_ERR, bit 10
       FILL_ERR, bit 11 INV_ERR

STATUS is synchronised into ``pclk`` and can lag the core by five ``pclk``
cycles. A STATE value caught while it changes is ignored, so a read shows
either the old or the new state. A change of CTRL reaches the core within four core cycles.

The error bits are sticky. RAIL_ERR and INIT_ERR are set by the power
sequence described above. FILL_ERR is set by a fill transferred with
``fill_size`` = 3, and INV_ERR by an invalidation transferred with
``inv_scope`` = 3. Neither code changes anything else: the fill has no effect,
and the invalidation is applied as scope 2 and acknowledged on ``inv_done`` in
acceptance order. A fill and an invalidation with reserved codes transferred at
the same edge set both bits.

In the core, FILL_ERR and INV_ERR are set at the first ``clk`` edge after the
transfer. At every edge at which the core's copy of ERR_CLR was set in the cycle
before, the four error bits are cleared, and a set that meets such an edge is
lost. Seen from the APB port:

.. list-table::
   :header-rows: 1

   * - reserved code transferred
     - STATUS read
   * - at least four ``clk`` cycles after the write that sets ERR_CLR has
       completed, and no later than the write that clears it
     - the bit stays clear
   * - at least four ``clk`` cycles after the write that clears ERR_CLR has
       completed (or with ERR_CLR clear throughout)
     - the bit is set in every read that begins five ``pclk`` cycles after the
       transfer or later, until ERR_CLR is set again or ``rst_n`` is asserted
   * - within four ``clk`` cycles after either write
     - either outcome

Reserved codes of a fill and an invalidation at the same edge set both bits at
the same core edge. Each bit crosses into ``pclk`` on its own, so one read can
show one of them a ``pclk`` cycle before the other.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - Drops every lookup, miss, fill and invalidation in flight with no
       response, miss or ``inv_done``. Removes every translation: the 1 GB
       entries at once and the banks by their power-up clear. The power
       controller restarts and follows CTRL. The four error bits of STATUS
       clear. CTRL keeps its value.
   * - ``presetn`` alone
     - 4 ``pclk`` cycles
     - CTRL takes its reset value (BANKS_ON set, ERR_CLR clear) at the first
       ``pclk`` edge after the assertion, so ``pclk`` must run during
       ``presetn``. If the banks were off, they power up. Lookups, fills and
       invalidations carry on. STATUS.STATE keeps following the core's state,
       so a read after the release shows it. The error bits of STATUS keep
       their values, and
       if ERR_CLR was set they can be set again once its clear reaches the
       core.
   * - both
     - both lengths
     - as both

Both resets are asserted asynchronously and released through synchronisers.
``reqP_ready``, ``fill_ready`` and ``inv_ready`` fall with ``rst_n`` and
``apb_pready`` with ``presetn`` without waiting for a clock, so no transfer
is taken at any edge during a reset. They rise no earlier than the third edge
after the release. The other outputs of the domain in reset (those of the APB
port for ``presetn``, and the rest for ``rst_n``) are cleared at the first edge
after the assertion and stay low until the release. That edge still samples
their last values, so a response, miss transfer or ``inv_done`` sampled there
is valid, and from the next edge they are low.

A reset that meets a change of CTRL within the four core cycles of its
crossing may or may not let the core act on the change first (a power-down and
power-up, or none). The block then follows the value that CTRL ends with.

Test
----

``test_mode`` and ``scan_en`` are 0 in operation. In test mode the clamps are
held open, the bank clock gates pass the clock, and ``pwr_off_req`` is held
low, so a test never switches the rail off. The 36 scan chains (32 in the
banks, four chains per bank, and four in the top) shift at 10 ns from
``scan_in`` to ``scan_out``.
