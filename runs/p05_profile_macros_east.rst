Profile macros at the east end
==============================

Runs p05 to p07 kept the floorplan of p04 and changed one cause of
overflow each, as read from the global-route maps g07 and g08. Each was
placed with 8 threads in about 8 minutes and given the clock tree of
``flow/cts.tcl`` (runs c05 to c07), whose balancing target and repaired
slack are listed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS / TNS (ns)
     - Placed hold (ns)
     - Tree target (ns)
     - After tree, setup / hold (ns)
   * - p05
     - P0 and P1 stacked at the east end, density 0.40
     - -0.536 / -9.3
     - +0.101
     - 3.754
     - 0.000 / +0.100
   * - p06
     - east pins in the channel between P0 and P1, routability mode
     - -0.496 / -11.2
     - +0.134
     - 3.830
     - +0.025 / +0.100
   * - p07
     - 100 um east strip, u_reference padded two sites each side
     - -0.904 / -22.3
     - +0.097
     - 3.706
     - +0.050 / +0.100

The placed figures are ss, ``func``, ideal clocks and placement
parasitics; the tree figures use the met4 wire model. Both rest on the
SRAMs' typical-only Liberty, so they are estimates. Cell area with macros
is about 3,825,000 um2 (50% of the core) in each run.

The padding of p07 did not spread the reference generator: the global
placer does not read ``set_placement_padding``, so the region at x = 200
to 600 um, y = 1,150 to 1,400 um still held 40,805 um2 of its cells with
32,045 pins, and only the legalizer moved cells apart. Run p08 gives the
global placer two sites of padding each side of every cell.
