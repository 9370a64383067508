r19: make signoff at baa8ebd, stopped on the top's VDD_AON drop
================================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean clone of
commit baa8ebd, the flow of run r18's trial l, whose final DEF it reproduced
byte for byte. It was stopped during the scan shift simulation, once the
sign-off verdicts and the project's timing, clock, UPF and IR checks were in,
because the top had failed on IR and the fix needed a new layout.

Verdicts::

  SIGNOFF PASS atc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL lyndhurst_atc (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's only failure::

  fail drop/VDD_AON: 2.4573 % (at most 2), 17.2 mV at clkbuf_leaf_142_clock_trunk19400 (306.396, 247.59)

Slack, clocks, electrical and crossings passed at the top, with no pending row
left for them. The project's own checks that ran:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, setup at SS (func / banks_off / scan_shift)
     - +18.8 / +15.2 / +596.5 ps
   * - flat timing, hold at FF (func)
     - +7.8 ps
   * - clock insertion and skew over both levels
     - 485.4 to 551.1 ps at SS, skew 65.7 ps; 310.5 to 372.0 ps at FF, skew
       61.5 ps: passes
   * - UPF against the final netlist
     - passes; 45 cells in the clamp controls with the ``test_mode`` line
   * - SLVT share
     - 11.2% of the block (top 18.4%)
   * - global-route overflow
     - partition 0, top 2 tracks: fails
   * - IR drop of each rail through both levels
     - fails on ``VDD_AON`` (2.457% at the workload, 3.07% at 1.25 times)

Cause
-----

The drop lies in the north strip, the farthest part of the ``VDD_AON`` grid
from its bumps, which stand in the spine's row. The top's placement ran at a
target density of 0.5 (r18, trial i), and the placer then moved registers, hold
buffers and clock buffers into the strips: the north strip held 3,466 cells
against 2,412 in r17 (hold buffers 1,099 against 527, 12 clock buffers of the
trunk's tree and 11 leaves against 4 and 5), and the strip's worst drop rose
from 11.4 to 17.2 mV along its whole length.

A trial build at density 0.6 with the rest of the flow unchanged (trial m)
held 2,766 cells in the north strip, and ``signoff run --only power,ir`` on it
gave 1.80% (12.6 mV) on ``VDD_AON``; ``--only slack,electrical,clocks`` passed
with setup +11.9 ps and hold +8.2 ps. Commit 05a7d7c sets the density back to
0.6, and run r20 releases it.
