Integration notes
=================

Lyndhurst-ATC is delivered as one hard block, ``lyndhurst_atc``, which holds
eight copies of the hardened bank partition ``atc_bank``. This page lists what
the chip needs to provide around it and what it gets from us. The behaviour at
the ports is in :doc:`interface`, and the floorplan and clocking in
:doc:`plan`.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - file
   * - GDS (top merged with the eight partitions)
     - ``make handoff``
     - ``build/handoff/lyndhurst_atc.gds``
   * - abstract LEF
     - ``make handoff``
     - ``build/handoff/lyndhurst_atc.lef``
   * - Liberty at SS, TT and FF
     - ``make handoff``
     - ``build/handoff/lyndhurst_atc_{slow,typical,fast}.lib``
   * - netlists of the top and the partition
     - ``make handoff``
     - ``build/handoff/lyndhurst_atc.v``, ``atc_bank.v``
   * - parasitics
     - ``make handoff``
     - ``build/handoff/*.spef``
   * - constraints by mode
     - in the repository
     - ``flow/sdc/lyndhurst_atc.sdc`` (``SIGNOFF_MODE`` is ``func``,
       ``banks_off`` or ``scan_shift``)
   * - power intent
     - in the repository
     - ``upf/lyndhurst_atc.upf``

Nothing under ``build/`` is committed. Every view is rebuilt from the checkout
by make.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - net
     - domain
     - notes
   * - ``VDD_AON``
     - ``PD_TOP``
     - always on; the top, the clamps and the bank clock gates
   * - ``VDD_SW``
     - ``PD_BANKS``
     - switched by the board regulator; the eight partitions
   * - ``VSS``
     - both
     - one net in metal

Both supplies are 0.7 V nominal. The block takes its supplies from bumps on a
50 um grid over the M8 and M9 straps. The block has no power switch: the chip's
regulator switches ``VDD_SW`` and follows the four-phase handshake of
:doc:`interface` (Power). The regulator must lower ``pwr_good`` at least 20 ns
before ``VDD_SW`` leaves tolerance and hold it low for at least 10 ns.

Clocks and resets
-----------------

``clk`` (1.0625 GHz) enters at the north-east corner, where the clock
generator should sit. ``pclk`` (100 MHz) is asynchronous to it. Both resets are
asserted asynchronously and released inside the block, so the chip may release
them at any time. Their minimum lengths are 16 ``clk`` cycles for ``rst_n`` and
4 ``pclk`` cycles for ``presetn``.

Agent rules
-----------

The translation agent must not raise ``inv_valid`` while a fill that it offered
earlier has not been transferred, and must not return a completion from a walk
that began before an invalidation that it has already sent. Without the first
rule, a fill held at the port could be ordered after a later invalidation and
bring back the translation that it removed.

Test
----

``test_mode`` holds the clamps open, lets the bank clock gates pass the clock
and holds ``pwr_off_req`` low, so the rail stays on during test. The 36 chains
shift at 10 ns in the ``scan_shift`` mode. The scan flops (``SDFHx1``) have only
an inverted output, so the data inverts at each link of a chain, and the
pattern generator must use the chain order written by the flow.
