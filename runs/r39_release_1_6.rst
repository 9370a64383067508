r39: release 1.6, make signoff at 97c1a02
=========================================

One ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean clone of
commit 97c1a02 with an empty build folder and an empty HOME. It took 6,858 s
(114 minutes) and ended with "make signoff: every step passed". Its partition
has the same final DEF digest as r36's, and its top the same as trial s26 of
run r38 with the ECO of commit 9c42e29.

Verdicts (``r39_signoff_atc_bank.txt``, ``r39_signoff_lyndhurst_atc.txt``)::

  SIGNOFF PASS atc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lyndhurst_atc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed: flat timing in all three modes at SS and FF, clock
insertion and skew, SLVT share, starting utilization, the UPF check,
global-route overflow at both levels, the feed points, the IR drop of each
rail through both levels and the port budgets. Flat timing and the worst
paths refused their bad cases in this run, and the other checks theirs in CI
(``.ci/run`` on a clean clone of 97c1a02 with an empty HOME: 10 passed, 0
failed).
Scan shift through the chains (4 in the partition, 36 in the top), the
four-state reset check and the four-state power cycle passed, and ``make
handoff`` built 49 files. ``runs/layout.png`` and ``runs/ir_*.png`` are drawn
from this run, and ``runs/signoff.csv`` holds its figures.

What r36 failed, in r39
-----------------------

``ir`` (``r39_ir.txt``)::

  lyndhurst_atc drop/VDD_AON: pass 1.4397 % (at most 2), 10.1 mV at clkbuf_0__13965_ (301.374, 145.53)
  lyndhurst_atc drop/VDD_SW: pass 1.5737 % (at most 2), 11 mV at u_bank6 (301.104, 55.803)
  lyndhurst_atc drop/VSS: pass 1.6457 % (at most 2), 11.5 mV at clkbuf_7_5__f_clock_trunk24079 (424.116, 104.76)

The north strip, 17.9 mV in r36, now drops no more than 4 mV; the worst
``VDD_AON`` point is a clock buffer at the spine's north edge, and the worst
``VSS`` point a clock buffer at its south edge, where the thinned stacks of
the spine's kept columns leave a rail a stack every 21.6 um. Through both
levels the rails drop 2.29%, 1.80% and 2.38% at 1.25 times peak, against 3%.

``constrained`` passed 26 of 26 items with the SDC of ec0d34e, as in r37.
The top's last global route left no overflow, and detailed routing no
violation.

Against the first candidate
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first candidate (r36)
     - release 1.6 (r39)
   * - setup at SS: partition / top / flat ``func`` (``banks_off``)
     - +5.5 / +14.6 / +13.60 ps (+14.61)
     - +5.5 / +6.4 / +10.03 ps (+17.39)
   * - hold at FF: partition / top / flat
     - +3.1 / +8.6 / +5.74 ps
     - +3.1 / +7.5 / +5.74 ps
   * - ``scan_en`` setup in ``scan_shift``, flat at SS
     - +3.60 ns
     - +3.84 ns
   * - earliest partition input against its minimum
     - +21.51 ps (``u_bank7/rst_n``)
     - +18.43 ps (``u_bank7/scan_in[3]``)
   * - clock insertion / skew, SS (FF skew)
     - 579.9 / 80.7 ps (72.8)
     - 566.9 / 83.4 ps (68.8)
   * - SLVT share: block (partition / top)
     - 12.9% (8.8% / 23.8%)
     - 12.5% (8.8% / 22.5%)
   * - top drop: ``VDD_SW`` / ``VDD_AON`` / ``VSS`` (share 2.0%)
     - 1.419 / 2.550 / 1.600%
     - 1.574 / 1.440 / 1.646%
   * - power at the peak workload / partitions / leakage
     - 223.08 / 206.5 / 3.65 mW
     - 223.10 / 206.5 / 3.65 mW
   * - cells as routed: block (partition / top)
     - 217,880 (19,744 / 59,928)
     - 217,466 (19,744 / 59,514)
   * - hold buffers per partition copy / in the top
     - 2,684 / 2,953
     - 2,684 / 3,056
   * - global-route overflow, partition / top
     - 0 / 1
     - 0 / 0

The top's setup of +6.4 ps in sign-off is the path from ``u_bank4``'s result
outputs to a park entry of port 2 in ``func``; flat timing reads +10.03 ps.
The ECO gave 57 registers a later clock (one BUFx2 each) and three early
port registers theirs, and took 36 hold buffers off paths short of setup.
Its cell usage report (``build/top/cell_usage.rpt``) counts the 57 buffers
among 78 unclassified cells, since its classifier did not know their names;
the commit after the run counts them as clock tree buffers.

The bench and the mutants
-------------------------

``bench`` passed 16 of 16 items and ``coverage`` 3 of 3 at both levels. In
``test=stream`` the busy bank answered 1,196 of its lookups in 1,200 cycles
(port 0 848, the others 112, 131 and 105), and the figures
``bench_busy_bank_responses_per_17_cycles=16`` and
``bench_busy_bank_port_responses_per_16_cycles=3`` hold. The mutant draws
caught 30 of 30 and 20 of 20 at both levels, with no survivor; the directed
case of commit 85b3e23 is in this bench.

What was not run
----------------

The hold classes of ``make worst-hold-classes`` were not run. The partition is
r36's, so its hold cells stay as listed in ``signoff/pending``. Timing figures
of the trials in r38 are the flow's own; only s20, s22 and s25 had partial
sign-off runs.
