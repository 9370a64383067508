r41: release 1.7, make signoff at 974d158
=========================================

One ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean clone of
commit 974d158 with an empty build folder and an empty HOME. It took 7,395 s (123 minutes)
and ended with "make signoff: every step passed". Its partition has the same
final DEF digest as r39's, and its top the same as trials t40 and t41 of run
r40.

Verdicts (``r41_signoff_atc_bank.txt``, ``r41_signoff_lyndhurst_atc.txt``)::

  SIGNOFF PASS atc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lyndhurst_atc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed: flat timing in all three modes at SS and FF, clock
insertion and skew, SLVT share, starting utilization, the UPF check,
global-route overflow at both levels, the feed points, the IR drop of each
rail through both levels and the port budgets. Flat timing and the worst
paths refused their bad cases in this run, and the other checks theirs in CI
(``.ci/run`` on a clean clone of 974d158 with an empty HOME: 10 passed, 0
failed). Scan shift through the chains (4 in the partition, 36 in the top),
the four-state reset check and the four-state power cycle passed, and ``make
handoff`` built 49 files. ``runs/layout.png`` and ``runs/ir_*.png`` are
drawn from this run, and ``runs/signoff.csv`` holds its figures.

The result path
---------------

In ``test=stream`` the new load (port 0 all on bank B, the others a fifth)
answered 6,001 of B's lookups in 6,000 cycles (port 0 2,373, the others
1,225, 1,194 and 1,209), against the interval figure's 5,583; release 1.6's
load answered 1,198 in 1,200 (1,196 in r39). The sign-off's bench check ran
all twelve runs on the RTL and the netlists, and ``gatesim`` passed 24 of 24.

The top's sign-off setup of +14.5 ps is the path from ``fill_va[25]`` to a
fill entry of the sequencer in ``func``; the paths from the partitions'
result outputs into the result buffers and arbiters keep more. Flat timing
reads +13.60 ps in ``func``, inside each partition (``u_maint.page_fields[19]``
to ``page_mask[17]``), and +15.68 ps in ``banks_off``. The ECO gave 18 early
port registers a later clock and no register short of setup, where r39's
needed 57; the top's hold buffers fell from 3,056 to 2,497.

``ir`` (``r41_ir.txt``)::

  lyndhurst_atc drop/VDD_AON: pass 1.8569 % (at most 2), 13 mV at rebuffer17873 (281.718, 145.53)
  lyndhurst_atc drop/VDD_SW: pass 1.5737 % (at most 2), 11 mV at u_bank6 (301.104, 55.803)
  lyndhurst_atc drop/VSS: pass 1.4904 % (at most 2), 10.4 mV at load_slew23062 (154.629, 145.26)

``VDD_AON``'s worst point is a repeater on the spine's north edge, among the
result path's wires. Through both levels the rails drop 2.29%, 2.32% and
2.19% at 1.25 times peak, against 3%.

Against release 1.6
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (r39)
     - release 1.7 (r41)
   * - setup at SS: partition / top / flat ``func`` (``banks_off``)
     - +5.5 / +6.4 / +10.03 ps (+17.39)
     - +5.5 / +14.5 / +13.60 ps (+15.68)
   * - hold at FF: partition / top / flat
     - +3.1 / +7.5 / +5.74 ps
     - +3.1 / +9.7 / +5.74 ps
   * - ``scan_en`` setup in ``scan_shift``, flat at SS
     - +3.84 ns
     - +3.67 ns
   * - earliest partition input against its minimum
     - +18.43 ps (``u_bank7/scan_in[3]``)
     - +26.42 ps (``u_bank0/lk_ctx[60]``)
   * - clock insertion / skew, SS (FF skew)
     - 566.9 / 83.4 ps (68.8)
     - 579.1 / 77.4 ps (60.7)
   * - top port skew at SS (sign-off allows 47.05 ps)
     - 
     - 45.1 ps at ``g_port[2].u_slot_table.rsp_pa[21]``
   * - SLVT share: block (partition / top)
     - 12.5% (8.8% / 22.5%)
     - 11.8% (8.8% / 18.6%)
   * - top drop: ``VDD_SW`` / ``VDD_AON`` / ``VSS`` (share 2.0%)
     - 1.574 / 1.440 / 1.646%
     - 1.574 / 1.857 / 1.490%
   * - power at the peak workload / partitions / leakage
     - 223.10 / 206.5 / 3.65 mW
     - 223.99 / 206.5 / 3.65 mW
   * - cells at synthesis, top (size check at most 51,000)
     - 40,556
     - 48,527
   * - cells as routed: block (partition / top)
     - 217,466 (19,744 / 59,514)
     - 227,232 (19,744 / 69,280)
   * - hold buffers per partition copy / in the top
     - 2,684 / 3,056
     - 2,684 / 2,497
   * - global-route overflow, partition / top
     - 0 / 0
     - 0 / 0

The mutants
-----------

``mutants`` passed at both levels. The top's draw left one survivor,
``rtl/lyndhurst_atc.sv`` line 635, ``scan_out_stage[11]`` inverted. The
partitions' scan outputs are tied low in the RTL, so that stage carries a
constant there and no bench run can see it; the scan shift simulation of the
netlist, which passed, covers the stage. The bench has no test for it.

What was not run
----------------

``make worst-hold-classes`` was not run. The partition is r39's, so its hold
cells stay as listed in ``signoff/pending``. The trials of r40 had a partial
sign-off run of ``ir`` and ``power`` only on t40, without the partition's own
power.
