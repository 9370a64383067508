Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. A second review of the plan added the cases
R2-1 to R2-5. The cases E-1 to E-5 are the faults that the release 1.4 ECO
(:doc:`plan`, Release 1.4 ECO) had to avoid. The ECO stage is retired since its
change is in the RTL, so their coverage is that of release 1.4's run r26, at
commit 9ba32fc, and E-6 covers the roll-in. The cases H-1 to H-6 are the faults
that release 1.5's hold recovery must avoid. Release 1.6 changes the result
path and the 1 GB hit, and two more reviews of the changed plan, each by a
reviewer with only the requirements, the plan and :doc:`interface`, gave R3-1
to R3-5 (on a first design with a buffer entry for every slot) and R4-1 to
R4-5 (on the park queue). Release 1.6 also changes the top's grid, and a
review of the changed Power section, by a reviewer with only the requirements
and the plan, gave R5-1 to R5-4. Release 1.7 changes the result path once
more, to a result buffer with an entry for every slot of each port, and a
review of the changed plan, by a reviewer with only the requirements, the plan
and :doc:`interface`, gave R6-1 to R6-6. Each row gives the failing case,
its severity, the fix now in :doc:`plan` and :doc:`interface`, and the test or
run that covers it.
Testbench runs are named by their plusargs (``test=NAME``) in ``tb/atc_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A full region whose page 0 PA is 2 MB aligned but whose VA is in the
       upper half was promoted, and lookups then returned a PA 1 MB off.
       Promotion into a 2 MB entry with another PA, or extension with other
       permissions, also gave wrong hits.
     - serious
     - Promote only when ``pa_base[4:0]`` equals ``{VA[20], 4'b0000}`` and the
       2 MB entry is absent or has the same PA and permissions. Extend only with
       equal permissions.
     - ``test=fills``, each condition with both outcomes, checked against the
       reference model
   * - DR-2
     - A slot held only VA[15:0], so a hit found only in the 1 GB entries had
       no VA[29:16], and a miss had no address for the miss port.
     - serious
     - The slot holds the context and the whole VA. The bank returns only the
       slot number, hit, PA and permissions.
     - ``test=fills`` (1 GB hits at varied VA[29:16]); every run checks each
       miss on the miss port
   * - DR-3
     - Four lookups a cycle and a fill every cycle could not run together,
       because one ordered stream let a busy bank stall fills for every bank.
     - moderate
     - An operation FIFO in each bank, a read-modify-write of at most four
       cycles, fills aimed at banks without lookups in that window.
     - ``test=workload`` (``FIGURE lookups_per_cycle`` and the fill rate)
   * - DR-4
     - ``inv_done`` could pulse before an earlier lookup returned a stale 1 GB
       hit while the banks were off, and a narrow invalidation could be
       acknowledged ahead of a wide earlier one.
     - serious
     - One rule in every power state: every targeted bank done, every earlier
       invalidation acknowledged, every lookup that could still return a
       removed translation answered.
     - Murphi models (``make model``); ``test=invalidations`` and ``test=power``
   * - DR-5
     - A six-cycle (port, bank) credit loop let a queue of depth 4 carry only
       0.67 lookups a cycle, and a two-entry result buffer capped a bank at 0.4.
     - moderate
     - Queue depth 8 and result buffers of 8, with both loops in :doc:`plan`.
     - ``test=workload``; ``test=stream`` (one port into one bank)
   * - DR-6
     - A power-up written soon after a power-down saw the old ``pwr_good`` high
       and opened the clamps onto a rail that was still switching off.
     - serious
     - Four-phase handshake: power-down ends only when ``pwr_good`` is seen
       low, and power-up waits for it to rise again.
     - ``test=power`` with a slow regulator model; the four-state power
       simulation of the final netlist
   * - DR-7
     - A loss of ``pwr_good`` while on let unknowns through the clamps, left
       credits and slots held for good, and blocked ``inv_done``.
     - serious
     - The clamps close on a rail loss, bank-held slots are answered as misses,
       credits are restored with the bank reset, and pending bank invalidation
       work is dropped. See also R2-3.
     - ``test=rail_loss``; the four-state power simulation with unknowns on
       the bank outputs
   * - DR-8
     - A ready output with a synchronous reset stayed high at the first edge of
       a reset, so a request was counted as accepted and then dropped.
     - serious
     - Ready outputs are cleared asynchronously by their reset synchroniser.
     - ``test=resets`` on ``rst_n``, ``presetn`` and both, in mid-traffic
   * - DR-9
     - An invalidation walk kept finding a set that held entries outside its
       range, because find-first-set on the occupancy bitmap does not advance.
     - serious
     - The walk runs on a copy of the bitmap taken at its start and clears
       each bit as it visits the set.
     - ``test=invalidations`` (range and context over sets with other contexts); the
       bank pipeline model
   * - DR-10
     - The E6 to E7 cycle held the clamp, an eight-way arbitration, the 8:1
       select and the slot join, about 1,055 ps against 941 ps.
     - serious
     - The slot join, class priority and PA assembly move to E7 to E8.
     - Flat timing of both levels in every mode and the worst paths of the
       clamp and crossbar family at SS (``make flat-timing``, ``make worst-paths``,
       runs r13, r20, r21, r22 and r24)
   * - DR-11
     - The strap mesh would drop 2.4% to 3.0% in the top alone against a top
       share of 1.6%.
     - serious
     - The split is 2.0% top and 0.4% partition, feed points lie over each
       bump's pad, and the M8 and M9 mesh is sized from the bump current.
     - Sign-off ``ir`` at both levels, fed at the bump pads, and each rail
       through both levels (``make ir-rails``, runs r13, r19, r20, r21, r22 and r24)
   * - DR-12
     - A count of the top's tables gives 23,000 to 32,000 cells against an
       estimate of 17,000.
     - moderate
     - Clock-gated table writes; the planned size is corrected after the
       first synthesis if the count confirms it.
     - Cell counts at the first synthesis (runs r01 to r03) and the sizes in
       :doc:`plan`
   * - R2-1
     - A fill waiting at its port while a bank FIFO is full can be overtaken by
       a later invalidation and write back the old translation.
     - serious
     - Interface rule: the agent raises ``inv_valid`` only when every fill that
       it has offered, in an earlier cycle or the same one, has been
       transferred.
     - Testbench assertion on the agent in every run; Murphi message model
   * - R2-2
     - Nothing said what happens when the miss port is busy, and a stall there
       could deadlock with ``inv_done``.
     - serious
     - The slot keeps the context and VA, the miss response returns at once,
       and the slot is freed when the miss port takes the address.
       ``inv_done`` waits only for responses.
     - ``test=miss_backpressure``; Murphi message model
   * - R2-3
     - The raw ``pwr_good`` in the clamp enable reaches the clamp gates at
       different times and can pass a hit with a partly clamped PA.
     - serious
     - The clamps close only from a core-clock register behind the
       ``pwr_good`` synchroniser. The regulator lowers ``pwr_good`` at least
       20 ns before the rail leaves tolerance and holds it low for 10 ns.
     - ``test=rail_loss``; timing sign-off of the clamp enable paths
   * - R2-4
     - The ``inv_done`` snapshot missed a lookup in its first cycle, so a stale
       1 GB hit could follow ``inv_done`` with the banks off.
     - serious
     - The snapshot includes the slots allocated on the same edge and is taken
       no earlier than the cycle after the 1 GB clear.
     - ``test=invalidations`` with the banks off; bank pipeline model
   * - R2-5
     - Scan shift toggles ``pwr_off_req`` and can switch the partitions off
       during test.
     - serious
     - The ``pwr_off_req`` register is held at 0 through its data input while
       ``test_mode`` is high and is left out of the scan chains.
     - ``test=apb_test`` (test mode with ``scan_en`` toggling); the scan shift
       simulation
   * - E-1
     - The ECO edits the released RTL, bench or layout scripts, so ``make`` no
       longer rebuilds release 1.3's database and the frozen start is not the
       released layout.
     - serious
     - The RTL and bench changes are patches in ``eco/``, applied to a copy in
       ``build/eco/src``. The ECO stage reads release 1.3's final database and
       writes its own folder.
     - In run r26: the release 1.4 run record compares the rebuilt top with run r24
       (cells, setup, hold and the final DEF's digest); sign-off's frozen check
       against release 1.3's routed top
   * - E-2
     - A new register linked after a synchroniser's first stage, or across two
       clock gates' subtrees without a lock-up latch, breaks the synchroniser
       or the shift.
     - serious
     - A new register follows a register of its clock's ungated tree, never a
       first stage, on that register's leaf and scan enable net. A new second
       stage follows its own first stage.
     - In run r26: sign-off's crossings check of ``lyndhurst_atc_eco``; the scan shift
       simulation through all 36 chains of the ECO's netlist, whose trace
       refuses a lock-up latch on the wrong clock or bypassed
   * - E-3
     - A netlist difference matched by net names wires new gates to the wrong
       nets, because port buffers, scan, the clock tree and repair renamed the
       routed netlist's nets.
     - serious
     - The difference matches only register, port and kept-cell names, and the
       stage finds each start net by the pin that drives it.
     - In run r26: sign-off's ``equiv`` (against the resynthesized patched RTL) and ``rtl``
       checks and gate simulation of ``lyndhurst_atc_eco``
   * - E-4
     - The new checks come as a thirteenth bench run, past the twelve that
       sign-off allows, or push the runs past 40 s.
     - minor
     - The checks are folded into the existing runs.
     - In run r26: sign-off's ``design`` and ``bench`` checks of ``lyndhurst_atc_eco``, in
       CI and in ``make signoff``
   * - E-5
     - Set conditions taken from the ``fill_*`` and ``inv_*`` ports load the
       top's tightest inputs (``fill_va[24]`` at +8.58 ps of flat setup in
       run r24).
     - serious
     - The sets come from the sequencer's registers, and the netlist difference
       stops on a cone that reads a ``fill_*`` or ``inv_*`` port.
     - In run r26: ``make eco-diff-refuse`` (the difference refuses the ECO when the APB
       inputs are kept free of loads); flat timing of the ECO's top
   * - E-6
     - The roll-in of release 1.4's change into the sources differs from the
       change that release 1.4 signed off.
     - serious
     - ``eco/rtl.patch`` and ``eco/tb.patch`` were applied unchanged, and the
       patches were retired in the same commit.
     - ``rtl/`` equals, file for file, the copy that ``make eco-src`` builds at
       9ba32fc, whose ``eco/rtl.patch`` is the one applied (run r29); ``tb/``
       is held to the locked bench by sign-off's ``lock`` check, in CI
   * - H-1
     - A partition input budget later than the top's real arrival: the
       partition saves hold buffers that the top then pays on its side, since
       the top's views carry the partition's own requirement, and flat hold
       still passes.
     - serious
     - Every input of every copy is held to its group's minimum in flat timing.
     - ``make port-budgets`` in ``make signoff``, and
       ``make port-budgets-refuse`` (a table with one port 4 ps ahead of its
       minimum), in CI
   * - H-2
     - A budget measured from the clock pin, at one corner or on one copy, which
       misses the copy that the top reaches first or the corner at which it
       does.
     - serious
     - Each arrival counts from its own copy's mean register arrival, over the
       eight copies, both modes and both corners.
     - Run r28's table in :doc:`plan` (Boundary timing); ``port_budgets.py``
       fails a session that lacks a copy or whose copies list different inputs
   * - H-3
     - A ``scan_shift`` minimum left at 0, or hold repaired in ``func`` alone,
       so that shift paths keep padding or miss hold.
     - serious
     - One table gives both modes' minimum, and the partition repairs hold in
       ``scan_shift`` and then ``func`` at both routed stages.
     - Sign-off's ``sdc`` and ``slack`` checks of ``atc_bank`` in both modes;
       ``make port-budgets`` in ``scan_shift``; the route and hold stage logs
   * - H-4
     - The partition's port bars refuse the new budgets, so the sign-off's
       ``sdc`` check fails in CI's early run.
     - minor
     - The ``[[timing.port]]`` rows follow the budget table, group by group and
       in both modes, in the same commit as the SDC. A port takes the first
       group that names it in both.
     - Sign-off's ``sdc`` check of ``atc_bank``, which refused a first draft
       whose ``op_va*`` row took ``op_valid`` (run r29)
   * - H-5
     - Padding moved from the partition to the top.
     - serious
     - Budgets come from the top's measured arrivals, less a margin.
     - The boundary counts of ``make hold-classes-top``: the top's hold cells
       into the partitions and overall, against release 1.4's, in the release
       record
   * - H-6
     - A memory clock moved outside the insertion or skew limit.
     - serious
     - A memory takes an earlier branch only if it stays within 40 ps ahead
       of the registers' mean at SS and the partition's latest register moves
       by at most 1 ps; without these bounds run r29 left 8 ps of the skew
       limit.
     - The own ``clock-tree`` check, which counts every memory clock pin of
       both levels in flat timing
   * - H-7
     - Budgets taken from one layout of the top, which the next layout of the
       top undercuts: a register that drives a group through one gate can be
       placed beside any copy.
     - serious
     - Each minimum is the earliest arrival over every top layout measured so
       far, less 10 ps, and the port check holds each release to it.
     - ``make port-budgets`` in run r33; run r31's refused layout and the
       table of run r32
   * - H-8
     - An input that enables a clock gate enters far from the gate: its path
       has the input budget less the gate's early clock, and the top's
       placement, with ideal clocks, does not see it.
     - serious
     - The south edge's handshake pins stand at the end of their stretch
       nearer the die's middle, beside the fill and miss gates.
     - Top sign-off ``slack`` and flat timing at SS in run r33; trials t23 to
       t31 of run r32
   * - H-9
     - A global route's report holds an earlier route's markers, or a second
       full route in the session of the first leaves overflow that a route of
       its own would not.
     - minor
     - Each route stage clears the old markers before its route, and the top's
       second full route runs in a session of its own.
     - ``make route-overflow`` on both levels in run r33, and
       ``make route-overflow-refuse`` in CI
   * - R3-1
     - A 1 GB entry's change reported a cycle after the entry holds its new
       state lets a response formed in between read another context's PA with
       the old hit, or miss a page that was just filled again.
     - serious
     - The change is reported in the first cycle in which the entry holds its
       new state, and the response formed in that cycle takes the outcome.
     - ``test=fills`` and ``test=invalidations`` (1 GB re-read cases, which
       check that lookups met the window); every random run
   * - R3-2
     - Counted at the response ports, "16 of a bank's lookups in every 17
       cycles" fails even when the bank reads one a cycle, because each port
       answers one result a cycle and results for busy ports answer late.
     - moderate
     - :doc:`interface` (Throughput) gives the figures for the bank's reads,
       with the condition that they need, and says when answers keep them.
     - ``test=stream`` (reads at the partition's ``lk_pop``, mixed loads)
   * - R3-3
     - A lookup without bank conflict takes 15 cycles when its result meets
       another result of its port and then waits behind a stream of them.
     - moderate
     - The 8-cycle bound in :doc:`interface` (Latency) also needs the result
       to be the only one for its port in its cycle.
     - ``test=latency``
   * - R3-4
     - A buffer entry for every slot, written by any of eight banks in a
       cycle, costs about 11,000 cells more than the plan's count.
     - moderate
     - Dropped for the park queue in release 1.6. Release 1.7 takes the
       entry for every slot after all (R6-4), and the sizes in :doc:`plan`
       are counted from its release run.
     - Trial t01 of run r35; run r40 and the release run r41
   * - R3-5
     - The specification gave no STATE for a read just after ``presetn``
       alone, so a testbench could not check it.
     - minor
     - The ``presetn`` row of :doc:`interface` (Resets) says that STATE keeps
       following the core.
     - ``test=resets`` (STATUS reads set up during and just after ``presetn``)
   * - R4-1
     - Port 0 streams into bank B while ports 1 to 3, busy with other banks,
       send a tenth of their lookups to B: their results at B's head wait, B
       runs out of credits and reads 11 to 15 of its lookups in 17 cycles.
     - serious
     - Every result that its port does not answer at once waits in its
       slot's entry of the port's result buffer, so a bank never waits for a
       port (release 1.7). The figures are stated for reads, and for answers
       over an interval.
     - ``test=stream`` (``one_port_mix_bank`` and ``long_mix_bank``, whose
       answers are judged over the interval)
   * - R4-2
     - A result of another port waiting ahead in the bank's buffer delays a
       lookup without bank conflict past 8 cycles.
     - moderate
     - No result waits ahead of another in a bank's path since release 1.7.
       The Latency condition keeps the port's own share: the port must
       answer no other lookup at the edge at which this one is due.
     - ``test=latency``
   * - R4-3
     - If a change of context alone did not count as a new page, a lookup of
       context A would keep its hit on an entry refilled for context B.
     - moderate
     - A page is the context with VA[56:30], and slots compare both.
     - ``test=fills`` (1 GB re-read cases) and the random runs; a return of
       the entry to the lookup's page is judged up to the refill, which no
       lookup waits long enough to reach (run r35)
   * - R4-4
     - The plan's 8:1 select has no input for a parked result.
     - minor
     - The select takes the result buffer, the top's own answers and the
       eight banks in :doc:`plan`.
     - Equivalence of the top in sign-off
   * - R4-5
     - A STATE path cleared by ``presetn`` at any stage would read OFF after
       the release while the core is on.
     - minor
     - Neither the synchroniser nor the code register of STATE has a reset.
     - ``test=resets``
   * - R5-1
     - With the spine's stacks at every second rail, a cell midway between two
       stacks sees about 174 ohm of rail and stack against 98, so a clock
       buffer that draws 52 uA drops 9 mV on its own, 64% of the top's 14 mV.
     - moderate
     - The thinning stays, and the plan gives the figure. The measured drop
       of the whole grid must meet the top's share.
     - Sign-off ``ir`` of run r39 (``VDD_AON`` and ``VSS`` at the workload)
   * - R5-2
     - The plan did not say that the die's end columns keep every stack. A
       rail there would overhang its last stack by up to 21.6 um, and the
       clock trunk's buffer at the north-east corner would drop 12 mV.
     - minor
     - The end columns keep every stack, and :doc:`plan` (Power) says why.
       Thinned there in trial s25 the buffer dropped 14.2 mV.
     - Run r38 (trials s25 and s26), sign-off ``ir`` of run r39
   * - R5-3
     - Every 16 um pad now covers a ``VDD_AON`` strap, so "each rail at points
       over each bump's pad" could feed ``VDD_AON`` at all 50 pads and hide
       the north strip's drop.
     - moderate
     - :doc:`plan` says each rail is fed only at its own bumps' pads, and
       ``flow/scripts/top_bumps.py`` takes only straps of the bump's net.
     - ``make feed-points`` (and its refusal case) in run r39
   * - R5-4
     - The plan's 5 mV for the spread from a ``VDD_SW`` pad is the formula
       for a disc; a mesh of the plan's straps gives 7 to 8 mV inside the
       rows and up to 10 mV at their edges.
     - minor
     - :doc:`plan` gives both figures and leaves the whole to sign-off.
     - Sign-off ``ir`` of run r39 (``VDD_SW`` at the workload)
   * - R6-1
     - After a fill the bank's queues stay backed up while one lookup a cycle
       keeps arriving, so a later lookup takes 10 cycles with no fill being
       applied in its life, and its port idle at the edges before its answer.
       "No fill or invalidation is being applied" cannot be seen at the
       ports.
     - moderate
     - :doc:`interface` (Latency) defines a bank conflict by what the ports
       see: from an edge with no lookup of the bank unanswered and no fill or
       invalidation for it outstanding, at most one lookup at each edge and
       no fill or invalidation for the bank. The sentence on late answers is
       dropped.
     - ``test=latency`` (each phase starts from an idle block)
   * - R6-2
     - A walk of every bank, or a fill for a bank that takes lookups in 32 of
       33 cycles, lowers four lookups a cycle, and "lookups wait" and
       "reads" are not seen at the ports.
     - moderate
     - The four lookups a cycle need no invalidation outstanding. The read
       figure keeps its premise, with an example that the ports show: a port
       that offers a lookup of the bank at every edge and sends none to
       other banks.
     - ``test=workload``; ``test=stream`` (``long_mix_bank``)
   * - R6-3
     - With results buffered at the start of POWER_DOWN, the two round robins
       of waited answers could put 21 answers ahead of a new lookup, past
       the 20-cycle bound.
     - moderate
     - No fault: a slot counts as held by the banks until its answer, so the
       drain ends only with the buffers empty, and :doc:`plan` says so.
     - ``test=power``
   * - R6-4
     - 2,624 stored bits, each behind an eight-way select, take the top to
       about 47,000 cells at synthesis, and the plan gave them no place.
     - moderate
     - :doc:`plan` gives their size and place: they lie at the spine's east
       end at a placement density of 0.64, and any cell that placement puts
       in a strip goes back to the spine (Floorplan). The sizes are counted
       again from the release run.
     - Run r40 (trial layouts of the top), the size check of run r41
   * - R6-5
     - A result that arrives in the cycle of a rail loss could be written at
       the edge that empties the buffers and answer a reused slot.
     - minor
     - The clear wins: such a result is dropped and its slot becomes a miss.
     - ``test=rail_loss``
   * - R6-6
     - With the six-cycle credit loop and two credits kept after a transfer,
       a queue of depth 6 or 7 stalls a stream, so "depth 6 is the least" is
       wrong.
     - minor
     - :doc:`plan` (Credits) gives depth 8 as the least.
     - ``test=stream`` (one lookup a cycle into one bank)
