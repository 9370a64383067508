r25: building the release 1.4 ECO stage
========================================

These runs built the ECO of :doc:`../doc/plan` (Release 1.4 ECO) on release
1.3's routed top from run r24, in a working build, and decided the stage's
method. Each trial ran the whole stage (difference, cells, placement, scan,
routing, fill) in under two minutes at 8 threads.

Netlist difference
------------------

The first difference compared every register's and output's cone inputs
between the two netlists. Keeping every net's set of inputs in memory ran the
machine's 47 GB out after 26 minutes, and the script was killed. Walking each
endpoint's cone afresh takes 14 s for both netlists.

It then found 7 new registers and 5 changed register inputs. Two were
``apb_prdata[10]`` and ``[11]``. The other three read a different set of
registers only because synthesis restructured them:

.. code-block:: text

   g_port[3].u_slot_table.state[12][2]/D   321 inputs before, 105 after
   u_maint_seq.clear_valid/D               gains u_giga_array.compared_selected
   u_pwr_ctrl.status_init_err/D            loses u_pwr_ctrl.clocks_on

The patch changes none of that logic, so an existing endpoint is now rebuilt
only when its new cone reads a new register. The three are listed by the
script and left as they were. Sign-off's ``equiv`` check then proved the whole
ECO netlist against the patched RTL, these three included.

The cones also ran through the reset synchronisers' bypass mux into
``rst_n``, ``presetn`` and ``test_mode``, and would have copied the kept AO22
and inverter under their own names. Kit cells that the RTL instantiates keep
their names through layout, as registers do, so the difference now stops at
them too: 43 gates became 37.

Placement and timing
--------------------

The first trial placed each new cell in the nearest stretch of fill that was
wide enough, and did no repair. ``u_maint_seq.fill_err`` found room only
48 um from its wanted place, and its cone's INVx1 drivers pushed 417 and
448 ps slews through the long wires:

.. code-block:: text

   Startpoint: u_maint_seq.fill_write$_SDFFE_PP0P_
   Endpoint: u_maint_seq.fill_err$_SDFF_PP0_
        35.12  416.90  191.59  828.90 v eco__37218_/Y (INVx1_ASAP7_75t_R)
        28.12  448.45  176.08 1165.66 ^ eco__54877_/Y (INVx1_ASAP7_75t_R)
                                 -1.60   slack (VIOLATED)

The frozen check counted 44 cells added, 2 removed (the freed AND gates),
0 moved and 169 nets rerouted, and does not count fill. So the stage now takes
the fill out, places the new cells at their wanted places and legalizes them
with every start cell locked, marks every start cell and net don't-touch, and
lets repair size the new cells and buffer the new nets. Repair added 16
buffers (14 for slew, 2 for length). ``fill_err`` then had +193.0 ps of setup
and +68.7 ps of hold, and the stage's worst setup at SS was +25.9 ps, as at
the start.

Global routing and overflow
---------------------------

An incremental global route and a full one with the route stage's layer
reserves both reported 2 tracks of overflow in two gcells of the spine at
(162.5, 144.2) um, on start nets that no edit reached. The router's warning
gave the cause:

.. code-block:: text

   [WARNING GRT-1279] This global route stored no congestion markers. The 2 markers in
   category "Global route" are from an earlier global route

The start database kept the markers of the repair stage's incremental global
route. The stage now removes them before its own global route, which then
reports no overflow, and the layout is the same byte for byte. The full global
route is kept, as it reads the whole design as the route stage's last global
route did.

Result
------

.. list-table::
   :header-rows: 1

   * - trial
     - new cells
     - worst new endpoint (SS setup)
     - stage setup / hold
     - overflow
     - nets rerouted
   * - fill stretches, no repair, incremental global route
     - 44
     - -1.6 ps (``fill_err``)
     - -1.6 / +8.7 ps
     - 2
     - 169
   * - legalized, repair on the new nets
     - 60
     - +193.0 ps (``fill_err``)
     - +25.8 / +8.7 ps
     - 2
     - not measured
   * - full global route
     - 60
     - +191.4 ps (``fill_err``)
     - +25.9 / +8.7 ps
     - 2
     - 150
   * - old markers cleared
     - 60
     - +191.4 ps (``fill_err``)
     - +25.9 / +8.7 ps
     - 0
     - 150

Stage setup is the stage report's worst path at SS with both test controls
free, and hold its worst over both corners; the start read +25.9 and +8.7 ps the same way.

The new chain links added three core-clock flops to chain 34 (4,106 to 4,109)
and four APB flops to chain 35 (56 to 60). The scan shift simulation, the
four-state reset check and the four-state power cycle passed on the ECO's
netlist. The whole sign-off of the ECO's top is in :doc:`r26_release_1_4`.
