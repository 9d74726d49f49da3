Integration notes
=================

``bootstrap_detector`` is a hard block for the receiver's chip top. This
page lists what you need to place and connect it. ``make signoff`` writes
the GDS, DEF, database, netlists (with and without supplies), SPEF and SDC
of the routed block in ``build/flow`` (``6_final.*``); ``make views`` then
writes ``build/views/bootstrap_detector.lef`` (abstract) and
``bootstrap_detector_CORNER.lib`` for ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, each corner in a session of its own with the sign-off run's
parasitics of that corner and without the SDC's port driver. Run r03 made
them. The block is not signed off (see the README), so take the figures
below as those of a block still in closure; its timing rests on the SRAMs'
typical-only views, so the models are estimates.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 3400.32 x 2273.92 um (run r03; the abstract's SIZE)
   * - signal layers
     - met1 to met4; the block's pins are on the edges given in
       ``interface.rst``
   * - supply pins
     - ``VPWR`` and ``VGND`` on the ends of the met5 straps at the west and
       east edges only
   * - reserved met4 tracks
     - every fourth met4 track from the core's first met4 track (x = 10.58 um
       in block coordinates, pitch 3.68 um) is left empty for the chip's
       tuner wiring, except within 2 um of an SRAM's top or bottom edge

Clocks and resets
-----------------

``core_clk`` (12.52 ns) enters at the south-west corner and ``fabric_clk``
(20 ns) on the south edge. They are asynchronous to each other. Drive
``fabric_rst_n`` as the AHB-Lite HRESETn, released synchronously to
``fabric_clk``. ``core_rst_n`` may be released at any time; the block
synchronizes it. Hold each reset low for at least 4 cycles of each running
clock.

Timing budgets
--------------

Inputs are taken as driven by ``sky130_fd_sc_hd__buf_4`` and outputs as
loaded with 20 fF. The budgets count from the mean clock arrival at the
block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget each way
   * - ``s_axis_*``
     - 4.6 ns of ``core_clk``
   * - ``dec_*``, ``wake*``
     - 5.8 ns of ``core_clk`` (outputs)
   * - ``ahb_*``, ``fabric_rst_n``
     - 9.0 ns of ``fabric_clk``
   * - ``scan_in``, ``scan_out``
     - 40% of the chain's clock period

Power
-----

Static IR drop inside the block is held to 3% of the supply with its edge
pins as the only sources and 4 mW for each SRAM. Feed both edges.

Test
----

Scan chains 0 to 7 run on ``core_clk`` and chain 8 on ``fabric_clk``. Hold
``scan_enable`` and ``test_mode`` low in functional operation.
