r26: the release run of make signoff for release 1.4
=====================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean clone of
commit 9ba32fc with an empty build folder and an empty home folder. It built
both levels from RTL to GDS as for release 1.3, then release 1.4's ECO on the
top's routed database (:doc:`r25_eco_stage`), ran the sign-off command on the
partition, on release 1.3's top and on the ECO's top, and then the project's
own checks, reports and hand-off views on the ECO's top. It took 123.5
minutes, and ended with ``make signoff: every step passed``.

Verdicts
--------

Verdicts (``runs/r26_signoff_atc_bank.txt``, ``runs/r26_signoff_lyndhurst_atc.txt``,
``runs/r26_signoff_lyndhurst_atc_eco.txt``)::

  SIGNOFF PASS atc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lyndhurst_atc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS lyndhurst_atc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Release 1.3 rebuilt
-------------------

The released sources and scripts are unchanged, so ``make`` built release
1.3's layout again. Against run r24:

.. list-table::
   :header-rows: 1

   * - figure
     - r24
     - r26
   * - top cells as routed
     - 50,105
     - 50,105
   * - top setup at SS, sign-off (``banks_off`` / ``func``)
     - +24.0 / +25.7 ps
     - +24.0 / +25.7 ps
   * - top hold at FF, sign-off
     - +8.6 ps
     - +8.6 ps
   * - SHA-256 of the top's ``final.def``
     - ``bb4bd2eb4d442162...``
     - ``bb4bd2eb4d442162...``
   * - SHA-256 of the top's ``final.v``
     - ``72e6ce45d4c9d3b3...``
     - ``72e6ce45d4c9d3b3...``
   * - SHA-256 of the partition's ``final.def``
     - ``3cfd854997192658...``
     - ``3cfd854997192658...``

The GDS files differ in their headers' dates only, as they are written from
these DEFs. ``runs/signoff.csv`` kept its ``atc_bank`` and ``lyndhurst_atc``
rows unchanged and gained the ``lyndhurst_atc_eco`` rows.

The ECO
-------

The netlist difference found 7 new registers (``u_maint_seq.fill_write_seen``,
``fill_err``, ``inv_err``, and ``stage1`` and ``stage2`` of bits 9 and 10 of
``u_apb_regs.u_status_sync``) and 37 gates in front of them and of
``u_apb_regs.apb_prdata[10]`` and ``[11]``. It left three endpoints that
synthesis had only restructured as they were, and sign-off's ``equiv`` proved
the result against the resynthesized patched RTL. The stage then freed the two
AND gates that had held ``apb_prdata[10]`` and ``[11]``, and repair added 16
buffers on the new nets. The frozen check against release 1.3's routed top:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   figures: cells_added=60 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=150
   goals: cells_moved 0 (at most 0), cells_added 60 (at most 64), cells_removed 2 (at most 2)

``runs/eco_cells.png`` (written by ``make eco-picture`` in this run) shows the
new cells: the APB read path and the synchronisers along the south edge beside
the APB registers, ``fill_write_seen`` and the fill queue's gates beside the
fill entries in the south strip, and ``fill_err`` and ``inv_err`` with their
gates and buffers in the spine's southern rows, between their sources in the
south strip and the core's copy of ERR_CLR and reset in the spine. The ECO's
global route left no overflow, and detailed routing no violation.

The scan chains gained the new registers: chain 34 grew from 4,106 to 4,109
flops, with each of the three core-clock registers after a register of the
clock's ungated tree and on that register's leaf, and chain 35, the APB clock's, from 56 to 60, each new
synchroniser's first stage directly ahead of its second. No lock-up latch was
added.

Timing before and after
-----------------------

Sign-off of the top, release 1.3 against the ECO's top (setup at SS, hold at
FF):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, 1.3
     - setup, ECO
     - hold, 1.3
     - hold, ECO
   * - ``func``
     - +25.7 ps
     - +24.0 ps
     - +8.6 ps
     - +8.6 ps
   * - ``banks_off``
     - +24.0 ps
     - +21.4 ps
     - +8.6 ps
     - +8.6 ps
   * - ``scan_shift``
     - +683.2 ps
     - +478.5 ps
     - +8.6 ps
     - +8.6 ps

Flat timing over both levels (own check), run r24 against this run:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS, r24
     - setup at SS, r26
     - hold at FF, r24
     - hold at FF, r26
   * - ``func``
     - +7.24 ps
     - +8.43 ps
     - +8.59 ps
     - +8.59 ps
   * - ``banks_off``
     - +23.99 ps
     - +21.40 ps
     - +8.59 ps
     - +8.59 ps
   * - ``scan_shift``
     - +683.23 ps
     - +478.47 ps
     - +8.59 ps
     - +8.59 ps

The binding setup check is the same in every view: the clock gating check from
``miss_ready`` to the miss arbiter's output gate. Its data path and the gate's
clock are unchanged to 0.1 ps. What moved is the clock arrival from which the
470 ps input budget counts, which the constraints take as the mean arrival at
the registers and which the timer then carries on one register's clock path:
in the top's sign-off in ``banks_off`` that is now
``g_port[2].u_slot_table.g_slot[9].stored[39]`` at 493.9 ps, in place of
``u_giga_array.g_entry[2].stored[31]`` at 491.8 ps, and flat in ``func`` the
reference came 1.74 ps earlier (506.84 ps). In ``scan_shift`` the worst path is
now the new crossing from ``u_maint_seq.fill_err`` into its synchroniser's first
stage, which that mode times as it timed the CTRL synchroniser's crossing
before. The new
registers' own paths kept more than 190 ps of setup at SS in the ECO stage.

The reset synchroniser's output gained the ECO's copy of the reset inverters,
and the recovery check from ``u_reset_sync.stage2`` to the request ports'
ready registers fell from +461.1 to +435.5 ps at SS. The highest slew in the
top is now on the ECO's OA21 ``eco__54881_``, 248.3 ps at SS against 320.

Own checks on the ECO's top
---------------------------

* Flat timing: every mode passes at SS and FF, above.
* Clock insertion over both levels: 463.5 to 529.9 ps at SS (limit 595), skew
  66.4 ps at SS and 51.0 ps at FF (limit 100), as in r24, over 12,354 top
  registers (3 more).
* SLVT share: 10.8% of the block (9.0% partition, 16.8% top), 213,819 cells.
* Starting utilization of the partition: 52.12%.
* UPF: every one of the 472 partition output bits is clamped by an always-on
  cell of its own strategy.
* Global-route overflow ahead of detailed routing: none in the partition's
  route stage or in the ECO's global route.
* IR drop through both levels at 1.25 times peak power: ``VDD_SW`` 2.10%,
  ``VDD_AON`` 2.26%, ``VSS`` 2.32% (limit 3%), as in r24 (``runs/r26_ir.txt``).
* Scan shift through all 36 chains of the ECO's netlist; the trace refuses a
  cut chain and a lock-up latch on the wrong clock or bypassed.
* Four-state reset check: passes on the ECO's netlist (1,500 core, 142 APB and
  453 bank cycles) and refuses a netlist whose ``inv_done`` register has no
  reset. Its RTL run reads release 1.3's RTL, not the patched copy.
* Four-state power cycle: 5,800 cycles, the rail off twice for 1,549 cycles,
  and the check refuses a netlist with one clamp held open.
* The netlist difference refuses the ECO when the APB inputs are to gain no
  load.
* Hand-off: 49 files in ``build/handoff``, the top's from the ECO's top.

Tightest paths
--------------

* Setup at SS: the clock gating check from ``miss_ready`` to the miss
  arbiter's output gate, +8.43 ps flat in ``func`` (+7.24 ps in r24), +21.40 ps
  flat in ``banks_off`` and +21.4 ps in the top's sign-off. Next, flat in
  ``func``, ``fill_va[24]`` to the bank hash bit
  ``u_maint_seq.g_fill[0].stored[0]`` at +9.87 ps (+8.58 ps in r24). The
  ``fill_*`` and ``inv_*`` inputs gained no load.
* Hold at FF: the scan link from ``g_result[4].u_result_buf.count[0]`` to
  ``write_ptr[0]``, +8.59 ps in every mode, as in r24.
* The worst path of each family (``make worst-paths``) moved by less than
  2 ps against r24, except the 1 GB walk, whose worst setup path now starts
  at a fill entry's size bit, which the ECO's gates also read (+57.8 ps; the
  family's worst was +61.5 ps in r24).

Weaknesses
----------

* ``fill_err`` and ``inv_err`` sit 30 to 48 um from the places that their
  inputs ask for, because the rows there are full, and their cones needed 16
  buffers. The new paths keep over 190 ps of setup, so this costs area and
  wire only.
* The clock arrival from which the input budgets count moved by 2.1 ps in the
  top's sign-off in ``banks_off``, and by 1.74 ps the other way flat in
  ``func``, while the checked paths stayed within 0.1 ps. The ECO touched the
  clock trees only by seven new sinks on existing leaves, three of them on
  ``clk``, and the reroute of those leaves' nets. Its cause was not traced further, so a small layout
  change can move the tightest input checks by about 2 ps either way.
* The four-state reset check's RTL run read release 1.3's RTL, not the
  patched copy; its netlist run read the ECO's netlist. After this run the
  ECO's checks give the RTL run the patched copy's file list, and run separately
  that way it passes (1,500 core, 142 APB and 453 bank cycles); no whole
  ``make signoff`` has run it yet.

What was not run
----------------

Commit 448f526, after this run, changed only the release 1.4 bench
(``eco/tb.patch``, run r27). Its bench, coverage and gate simulation passed
with the sign-off command, and two mutant draws were run on it, but no whole
``make signoff`` ran at that commit.
