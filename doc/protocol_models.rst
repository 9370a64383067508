Protocol models
===============

The ordering rules between lookups, fills and invalidations are the protocol of
Lyndhurst-ATC. We check them with two small Murphi models, which were written
alongside the fill and invalidation controller rather than before it. ``model/atc_messages.m`` models the messages
between the requesters, the top, the banks and the translation agent, with every
power state. ``model/atc_bank_pipe.m`` models one bank's pipeline and its
read-modify-write engine cycle by cycle, together with the top's slots, 1 GB
search and ``inv_done`` snapshot. Both run at the smallest size at which the
requests meet.

``make model`` generates each verifier with rumur (4 threads), compiles it with
``cc -O2 -mcx16`` in ``build/model`` and runs it with a time limit of five
minutes. It fails on any error, violated property, deadlock or time-out. It is
not part of CI. ``make model-mutants`` checks that each property can fail (see
`Mutants`_).

How the data is checked
-----------------------

Both models track one translation, chosen when it is created (a walk in the
message model, a fill in the pipeline model). Every copy of it carries a flag:
the bank entry, the 1 GB entry, an operation in a FIFO, a lookup result in
flight, a slot's 1 GB result. The copies share their page and page class, so
an invalidation covers all of them or none. When an invalidation that covers
the translation takes its place in the fill and invalidation stream, the
translation is marked as removed by it. When that invalidation pulses
``inv_done``, the translation is dead, and a response that returns a dead copy
is an error. A fill accepted later writes a new translation, so the rule "unless
a fill accepted after I wrote it again" needs no special case. Other
translations are not told apart, and lookups that do not find the watched one
are answered as misses. Since the choice of the watched translation is free,
every translation is checked on some path.

In the message model the agent's copy is also checked against the page table. A
walk whose mapping changes before the agent raises the covering invalidation
counts as removed by that invalidation, even if the agent fills it later. This
is what shows the need for the two agent rules.

Message model
-------------

.. list-table::
   :header-rows: 1

   * - part
     - contents
   * - requesters
     - two ports, one place each, each lookup to page 0 or 1
   * - top
     - slots with the 1 GB result, the join (bank before 1 GB), miss hold,
       sequencer, two held invalidations with their snapshots, power state
   * - banks
     - two banks, page b in bank b, one queue entry per port, an operation FIFO
       of one entry, the entry of its page
   * - 1 GB entry
     - one entry that holds both pages
   * - agent
     - walks one miss at a time and offers its fill, which may be 2 MB or 1 GB,
       changes mappings, raises invalidations of one page or of everything
   * - miss port
     - working, or stalled for good (chosen at reset)
   * - power
     - ON, DRAIN, and OFF for every state in which the banks hold nothing
       (POWER_DOWN, OFF, POWER_UP, CLEAR), rail loss from ON and DRAIN

A message that the receiver does not expect is an error: a bank result or queue
entry for a slot that waits for none, a second response to a lookup, an
``inv_fin`` from a bank that owes none or for an invalidation that is not held.
The model also checks that ``inv_done`` follows acceptance order, and with a
liveness property that from every state the block can reach one in which every
lookup has its response, every invalidation its ``inv_done`` and, with a working
miss port, every slot is free. With the miss port stalled the same property
shows that neither responses nor ``inv_done`` wait for ``miss_ready``.

The fill and invalidation ports are taken in any order, since the block may hold
either off. Only the agent's rules order a fill before a later invalidation.

Result: 3,373,981 states, no error, about 120 s.

Left out: queue and result credits (in the pipeline model), the result buffers,
the miss port arbitration, the response arbitration, region and 2 MB classes
apart (one bank class), promotion, power-up clear and its failure
(``STATUS.INIT_ERR``), the power handshake itself, ``rst_n`` and ``presetn``,
tags (a place stands for its tag), and more than one agent walk at a time.

Pipeline model
--------------

The model advances on one rule, the rising edge of ``clk``. Its parameters are
the inputs of that edge: a lookup on each port, one fill or invalidation, a port
whose response arbiter another bank wins, and a lookup of the ports that are not
modelled that wants the macro. Each stage reads the registers behind it before
they are written.

.. list-table::
   :header-rows: 1

   * - stage
     - contents
   * - E1
     - port register of each port
   * - E2
     - slot allocation, 1 GB search against the entry as it was before the edge,
       dispatch register, queue credit (one per port)
   * - E3
     - per-port bank queue, one entry
   * - E4
     - arbitration: lookups first, round robin between the ports, the engine
       after two lost macro cycles (16 in the design); result credit (one)
   * - E5
     - macro cycle: lookup read and compare, or engine read or write
   * - E6 to E8
     - top's result buffer (one entry), response; the top's own answers wait
       two cycles
   * - engine
     - operation FIFO (one entry, operation credit), one read-modify-write in
       flight (read, merge, write), walk over a copy of the occupancy bitmap
       with find-first-set on the group word and then the group, ``inv_fin``
       with the last write
   * - sets
     - two sets in two groups of one, each with a two-page mask; set 0 can keep
       page 1 while page 0 is invalidated
   * - top
     - sequencer register, 1 GB clear at the edge the invalidation leaves it,
       one held invalidation, snapshot of the slots at the edge ``inv_fin``
       arrives, counting the slots allocated at that edge

Port 0 has two slots and port 1 one, so port 0 can run out of queue credits
while port 1 contends. The model runs once with the banks on (the watched
translation in page 0 of set 1) and once with the banks off (the watched
translation in the 1 GB entry, the case of the same-edge allocation).

Checks: slot freed once, no write between the read and the write of a
read-modify-write, no queue, result buffer or operation FIFO overflow,
conservation of the queue, result and operation credits, ``inv_fin`` only for a
held invalidation, the data rule above, the engine waits at most its limit, and
a walk visits no more sets than the bank holds. Deadlock detection is on. A
liveness property over the whole pipeline took longer than five minutes, so
progress rests on these bounds: the engine gets a macro cycle within its limit,
every walk ends, credits are never lost, and a stuck pipeline shows as a
deadlock.

Result: 2,411,373 states, no error, about 70 s.

Left out: ports 2 and 3 (except as macro load), other banks (except as response
arbitration load), the region and 2 MB macros apart (one word per set), the
hash, promotion, replacement, power states other than on and off, a second held
invalidation, and the receiver's register on each registered pulse across the
partition edge (``lk_pop``, ``res_credit``, ``op_pop``, ``inv_fin``), so credits
and ``inv_fin`` arrive one cycle early. The result register is folded into the
compare stage. Queue, result buffer and operation FIFO are one entry deep,
against 8, 8 and 4 in the design.

What was decided
----------------

These are properties the RTL has to have. The ones that are seen at the ports
belong in the specification.

* The ``inv_done`` snapshot counts the lookups that still await a response, not
  the occupied slots. A slot held only for the miss port does not hold back
  ``inv_done``, so a stalled miss port cannot block invalidations.
* The snapshot is taken once every targeted bank has reported ``inv_fin`` and
  counts the slots that are allocated at that same edge. A lookup transferred
  at the edge that transfers the invalidation searches the 1 GB entries before
  they are cleared.
* The 1 GB entries are cleared at the edge at which the invalidation leaves the
  sequencer, ahead of its snapshot.
* Lookups that return later than the snapshot see the state after the
  invalidation, so ``inv_done`` waits only for lookups transferred no later
  than the invalidation. The interface page's wording, "every lookup
  transferred before the pulse has returned its response", cannot hold with an
  8-cycle pipeline.
* The bank part of a fill or an invalidation is dropped when it leaves the
  sequencer while the banks are not on, DRAIN included. The invalidation then
  completes on its snapshot. Operations already in a bank's FIFO are applied in
  DRAIN.
* On a rail loss the bank queues are emptied together with answering every
  lookup the banks hold as a miss, and the bank part of every held invalidation
  is dropped.
* ``fill_ready`` and ``inv_ready`` are independent. The agent's rule (no
  ``inv_valid`` while a fill offered earlier or in the same cycle has not been
  transferred) is what orders a fill before a later invalidation, and its
  second rule (no completion from a walk begun before an invalidation it has
  sent) keeps an old walk out. Both are needed.
* A set's occupancy bit is written with the macro write command, not when the
  macro word is written a cycle later, because a walk that starts in the next
  cycle copies the bitmap.
* A walk clears each visited set in its copy, so it visits at most as many sets
  as the bank holds.
* The engine's claim on the macro after 16 lost cycles is needed once all four
  ports stream into one bank. With two modelled ports the credit loop alone
  spaces their lookups, and the model adds the load of the other two ports.
* ``inv_fin`` leaves with the last write command of the walk. An ``inv_fin``
  raised one cycle earlier, at the last merge, passed at the model's engine
  limit of two cycles, so the model does not show how early it may go.

Mutants
-------

Each mutant is a scratch copy in ``build/model/mutants`` with one fault put in
by ``sed`` (the edits are in ``model/model.mk``). ``make model-mutants`` passes
when rumur reports each one.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - mutant
     - fault
     - reported
   * - ``agent_fill_before_inv``
     - agent raises ``inv_valid`` while a fill is offered
     - translation removed by an acknowledged invalidation returned
   * - ``agent_old_walk``
     - agent completes a walk begun before its invalidation
     - the same
   * - ``inv_done_order``
     - ``inv_done`` does not wait for older invalidations
     - ``inv_done`` out of acceptance order
   * - ``inv_done_no_drain``
     - ``inv_done`` before the snapshotted responses
     - translation removed by an acknowledged invalidation returned
   * - ``snapshot_counts_misses``
     - snapshot counts slots held for the miss port
     - liveness property "quiescent" violated
   * - ``snapshot_before_banks``
     - snapshot before the banks' ``inv_fin``
     - ``inv_fin`` for an invalidation that is not held
   * - ``giga_kept_on_inv``
     - invalidation leaves the 1 GB entry
     - translation removed by an acknowledged invalidation returned
   * - ``rail_loss_keeps_queues``
     - rail loss leaves the bank queues
     - bank result for a slot that waits for none
   * - ``same_edge_slot``
     - snapshot without the slots allocated at its edge
     - translation removed by an acknowledged invalidation returned
   * - ``pipe_no_drain``
     - empty snapshot in the pipeline model
     - the same
   * - ``walk_live_bitmap``
     - walk on the live occupancy bitmap
     - walk visits more sets than the bank holds
   * - ``occupancy_after_write``
     - occupancy bit written when the macro word is written
     - translation removed by an acknowledged invalidation returned
   * - ``engine_no_limit``
     - no engine claim after lost macro cycles
     - invariant "engine waits at most its limit" failed
   * - ``result_credit_leak``
     - no ``res_credit`` for port 1's results
     - invariant "result credits conserved" failed
   * - ``queue_credit_extra``
     - one queue credit too many at reset
     - invariant "queue credits conserved" failed

Testbench cases
---------------

Each counterexample is a case for the top-level testbench.

#. Fill before invalidation. Banks off. A lookup of page X misses, and the agent
   walks it and offers a 1 GB fill F. The mapping of X changes, and the agent
   raises ``inv_valid`` for X while F is still offered. The testbench's check of
   the agent rule must fire. With the rule kept, F is transferred first and no
   lookup after ``inv_done`` returns F.
#. Old walk. A lookup of X misses and the agent starts a walk. The mapping of X
   changes, the agent invalidates X and ``inv_done`` pulses. The agent model
   must drop the walk, and a lookup of X afterwards misses.
#. Order across banks. Two invalidations of pages in different banks are
   accepted back to back, and the younger one's bank finishes first (with the
   banks off, both at once). ``inv_done`` pulses for the older one first.
#. Response before ``inv_done``. Banks off, a 1 GB fill, then a lookup that hits
   it and a range invalidation of another page of that 1 GB page before the
   lookup's response. ``inv_done`` comes after the response.
#. Stalled miss port. ``miss_ready`` held low, lookups that miss until every
   place of a port is held, then an invalidation. ``inv_done`` pulses with
   ``miss_ready`` still low, and every lookup has had its response.
#. Snapshot after the bank. Banks on, a range invalidation of a page in a busy
   bank. ``inv_done`` comes only after the bank's walk, and a lookup after it
   misses.
#. 1 GB entry in a range. A 1 GB fill, a range invalidation of one 64 KB page
   inside it, then after ``inv_done`` a lookup of another page of the same 1 GB
   page misses.
#. Rail loss with queued lookups. Lookups queued in a bank, ``pwr_good`` falls,
   the banks power up again. Each lookup gets exactly one response, a miss.
#. Same-edge allocation. Banks off, a 1 GB fill, then a lookup that hits it and
   an invalidation that removes it, transferred at the same edge. The response
   comes before ``inv_done``.
#. Set keeping other pages. A set holds a region with pages 0 and 1, a range
   invalidation removes page 0. The walk ends, ``inv_done`` pulses, page 1 still
   hits and page 0 misses.
#. Fill then invalidation. Into an empty set, a 64 KB fill followed at once by a
   range invalidation of that page, in the same bank. A lookup after
   ``inv_done`` misses.
#. Engine under load. All four ports stream lookups into one bank while a fill
   and then an invalidation wait for it. Both are applied, ``inv_done`` pulses,
   and the fill is applied within 256 cycles.
#. Response back-pressure. One port streams into one bank while results of
   other banks compete for its response port. Every lookup gets exactly one
   response, and ``reqP_ready`` falls instead of a queue overflowing.
