Integration notes
=================

``bootstrap_detector`` is a hard block for the receiver's chip top. It is
placed once, with its supply pins on met5 at the west and east edges and its
signal pins on met2, met3 and met4. You route the chip's tuner control wiring
across it on the reserved met4 tracks. This page gives what you need to place,
connect and time the block.

The block is not signed off (see the README). The figures below are those
of run r16, whose views are delivered: its final database was built by the
flow of commit de25a73 (from a clone of commit e44ef2d), and ``make views
VIEW_RUN=r16`` wrote the views from it and its sign-off parasitics. The
block's timing rests on the SRAMs' typical-only views, so the timing
figures are estimates.

Views
-----

``make views`` writes the views into ``build/views`` from the final database
in ``build/flow`` and the parasitics of the sign-off run in
``build/signoff/full/parasitics``, after ``make signoff``. ``make
views-check`` then checks the abstract and the timing models against the
database. ``build/views/MANIFEST.txt`` names the run and the commit of every
file, with its size and checksum.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bootstrap_detector.gds``
     - layout, with the SRAM layouts merged in
   * - ``bootstrap_detector.lef``
     - abstract (pins, antenna areas, obstructions)
   * - ``bootstrap_detector_CORNER.lib``
     - timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``bootstrap_detector.v``, ``bootstrap_detector_power.v``
     - netlist without and with supply pins
   * - ``bootstrap_detector_CORNER.spef``
     - parasitics of the sign-off extraction at each corner
   * - ``bootstrap_detector_func.sdc``, ``bootstrap_detector_shift.sdc``
     - boundary constraints of the functional and the scan shift mode

Each timing model is written in an OpenROAD session that loads only its own
corner and that corner's parasitics. The port drivers of the block's
constraints are left out, because a driver on the clock port would be
counted into every arc. The models carry no derate and no clock
uncertainty, so you set your own on the model's arcs. Time them with
propagated clocks. With ideal clocks, OpenSTA moves the model's hold and
clock-to-output figures by the block's insertion delay, which the model
gives as its clock pin's ``max_clock_tree_path``. A model gives one
clock-to-output delay for each output, the latest, so a hold check at the
chip top on a block output is optimistic by the spread of the block's own
paths to that output. The supply pins are plain inputs in the models.

The boundary constraints give the clocks, the case analysis of each mode,
the port budgets with their drivers and loads, and the exceptions at the
ports, all on the block's ports only. Their port delays count from the
ideal clock edge, which stands for the mean clock arrival at the block's
registers.

The checks
~~~~~~~~~~

``scripts/check_abstract.py`` reads the abstract back and checks it against
the database: every reserved met4 track in a tuner crossing column is open
from the south to the north edge, every metal shape of the block lies inside
the obstructions and pins of its layer, and every pin is on its own layer,
rectangle and edge. On r16's final database the abstract passes all
three, with 164 of 164 tracks open, 0 of 4,662,169 shapes uncovered and 0
faults in 176 pins. The check fails on bad abstracts: the abstract that
OpenROAD writes with ``-bloat_occupied_layers`` obstructs all of met4 and
fails with 0 of the 164 tracks open, and an abstract with one met4 strip
taken out fails with 25 shapes uncovered.

``scripts/check_timing_model.py`` times the routed block on a corner's
parasitics and that corner's model in a wrapper, each in a session of its
own, with port delays of zero, no derate and no uncertainty. It compares
setup and hold of every input and clock-to-output of every output, port by
port, within 10 ps. On r16's views and sign-off parasitics 0 of the 237
figures is off by more than 10 ps at any corner; the largest difference is
0.5 ps (the clock-to-output of ``dec_reliability[2]`` at ss).
``flow/views.tcl`` takes the constraints' 20 fF output loads off before it
reads the parasitics, since a load folded into the parasitics counts twice
in each clock-to-output. The check fails on bad models: models written
with the loads folded in failed by up to 75 ps at ss (``ahb_hrdata[16]``),
and a model of another corner (ff against ss) fails on 211 of 237
figures.

Outline
-------

The outline is fixed at RTL freeze by commit c367bef, and r16 was built
in it. The block is a rectangle with its origin at the lower-left corner
of the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
   * - die
     - 3400.32 x 2273.92
   * - core
     - (10.12, 10.88) to (3390.20, 2263.04)
   * - met4 tracks
     - x = 0.46 + 0.92 k, as the kit's track grid

With the chip's met4 tracks on the kit's grid, place the block so that its
origin falls on a multiple of 0.92 um in x. Its met4 tracks then lie on the
chip's met4 tracks, which is where your tuner wires run.

The abstract obstructs li1, met1, met2, met3 and met5 over the whole block,
and met4 over the whole block except the open reserved tracks. Your power
grid therefore meets the block only at its supply pins on the west and east
edges, and your signals reach it only at its pins.

Pins
----

The table below is generated from the final database by
``scripts/pin_table.py`` (``openroad -python -no_splash -exit
scripts/pin_table.py build/flow/6_final.odb doc/integration.rst``); do not
edit it by hand. Positions are the centres of the pins along their edges,
in block coordinates. The pins are those of run r16's final database
(commit de25a73).

.. pin table begin

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Edge
     - Layer
     - Centre (um)
     - Width (um)
   * - ``s_axis_tvalid``
     - input
     - west
     - met3
     - y = 1086.980
     - 0.30
   * - ``s_axis_tready``
     - output
     - west
     - met3
     - y = 1089.020
     - 0.30
   * - ``s_axis_tdata[31]``
     - input
     - west
     - met3
     - y = 1091.060
     - 0.30
   * - ``s_axis_tdata[30]``
     - input
     - west
     - met3
     - y = 1093.100
     - 0.30
   * - ``s_axis_tdata[29]``
     - input
     - west
     - met3
     - y = 1095.140
     - 0.30
   * - ``s_axis_tdata[28]``
     - input
     - west
     - met3
     - y = 1097.180
     - 0.30
   * - ``s_axis_tdata[27]``
     - input
     - west
     - met3
     - y = 1099.220
     - 0.30
   * - ``s_axis_tdata[26]``
     - input
     - west
     - met3
     - y = 1101.260
     - 0.30
   * - ``s_axis_tdata[25]``
     - input
     - west
     - met3
     - y = 1103.300
     - 0.30
   * - ``s_axis_tdata[24]``
     - input
     - west
     - met3
     - y = 1105.340
     - 0.30
   * - ``s_axis_tdata[23]``
     - input
     - west
     - met3
     - y = 1107.380
     - 0.30
   * - ``s_axis_tdata[22]``
     - input
     - west
     - met3
     - y = 1109.420
     - 0.30
   * - ``s_axis_tdata[21]``
     - input
     - west
     - met3
     - y = 1111.460
     - 0.30
   * - ``s_axis_tdata[20]``
     - input
     - west
     - met3
     - y = 1113.500
     - 0.30
   * - ``s_axis_tdata[19]``
     - input
     - west
     - met3
     - y = 1115.540
     - 0.30
   * - ``s_axis_tdata[18]``
     - input
     - west
     - met3
     - y = 1117.580
     - 0.30
   * - ``s_axis_tdata[17]``
     - input
     - west
     - met3
     - y = 1119.620
     - 0.30
   * - ``s_axis_tdata[16]``
     - input
     - west
     - met3
     - y = 1121.660
     - 0.30
   * - ``s_axis_tdata[15]``
     - input
     - west
     - met3
     - y = 1123.700
     - 0.30
   * - ``s_axis_tdata[14]``
     - input
     - west
     - met3
     - y = 1125.740
     - 0.30
   * - ``s_axis_tdata[13]``
     - input
     - west
     - met3
     - y = 1127.780
     - 0.30
   * - ``s_axis_tdata[12]``
     - input
     - west
     - met3
     - y = 1129.820
     - 0.30
   * - ``s_axis_tdata[11]``
     - input
     - west
     - met3
     - y = 1131.860
     - 0.30
   * - ``s_axis_tdata[10]``
     - input
     - west
     - met3
     - y = 1133.900
     - 0.30
   * - ``s_axis_tdata[9]``
     - input
     - west
     - met3
     - y = 1135.940
     - 0.30
   * - ``s_axis_tdata[8]``
     - input
     - west
     - met3
     - y = 1137.980
     - 0.30
   * - ``s_axis_tdata[7]``
     - input
     - west
     - met3
     - y = 1140.020
     - 0.30
   * - ``s_axis_tdata[6]``
     - input
     - west
     - met3
     - y = 1142.060
     - 0.30
   * - ``s_axis_tdata[5]``
     - input
     - west
     - met3
     - y = 1144.100
     - 0.30
   * - ``s_axis_tdata[4]``
     - input
     - west
     - met3
     - y = 1146.140
     - 0.30
   * - ``s_axis_tdata[3]``
     - input
     - west
     - met3
     - y = 1148.180
     - 0.30
   * - ``s_axis_tdata[2]``
     - input
     - west
     - met3
     - y = 1150.220
     - 0.30
   * - ``s_axis_tdata[1]``
     - input
     - west
     - met3
     - y = 1152.260
     - 0.30
   * - ``s_axis_tdata[0]``
     - input
     - west
     - met3
     - y = 1154.300
     - 0.30
   * - ``core_clk``
     - input
     - south
     - met4
     - x = 52.900
     - 0.30
   * - ``core_rst_n``
     - input
     - south
     - met2
     - x = 60.030
     - 0.28
   * - ``scan_in[0]``
     - input
     - south
     - met2
     - x = 151.110
     - 0.14
   * - ``scan_in[1]``
     - input
     - south
     - met2
     - x = 153.410
     - 0.14
   * - ``scan_in[2]``
     - input
     - south
     - met2
     - x = 155.710
     - 0.14
   * - ``scan_in[3]``
     - input
     - south
     - met2
     - x = 158.010
     - 0.14
   * - ``scan_in[4]``
     - input
     - south
     - met2
     - x = 160.310
     - 0.14
   * - ``scan_in[5]``
     - input
     - south
     - met2
     - x = 162.610
     - 0.14
   * - ``scan_in[6]``
     - input
     - south
     - met2
     - x = 164.910
     - 0.14
   * - ``scan_in[7]``
     - input
     - south
     - met2
     - x = 167.210
     - 0.14
   * - ``scan_in[8]``
     - input
     - south
     - met2
     - x = 169.510
     - 0.14
   * - ``scan_enable``
     - input
     - south
     - met2
     - x = 1126.310
     - 0.14
   * - ``test_mode``
     - input
     - south
     - met2
     - x = 1128.610
     - 0.14
   * - ``scan_out[8]``
     - output
     - south
     - met2
     - x = 1130.910
     - 0.14
   * - ``scan_out[7]``
     - output
     - south
     - met2
     - x = 1133.210
     - 0.14
   * - ``scan_out[6]``
     - output
     - south
     - met2
     - x = 1135.510
     - 0.14
   * - ``scan_out[5]``
     - output
     - south
     - met2
     - x = 1137.810
     - 0.14
   * - ``scan_out[4]``
     - output
     - south
     - met2
     - x = 1140.110
     - 0.14
   * - ``scan_out[3]``
     - output
     - south
     - met2
     - x = 1142.410
     - 0.14
   * - ``scan_out[2]``
     - output
     - south
     - met2
     - x = 1144.710
     - 0.14
   * - ``scan_out[1]``
     - output
     - south
     - met2
     - x = 1147.010
     - 0.14
   * - ``scan_out[0]``
     - output
     - south
     - met2
     - x = 1149.310
     - 0.14
   * - ``fabric_clk``
     - input
     - south
     - met4
     - x = 1182.660
     - 0.30
   * - ``ahb_hrdata[29]``
     - output
     - south
     - met2
     - x = 1662.210
     - 0.14
   * - ``ahb_hwdata[0]``
     - input
     - south
     - met2
     - x = 1664.510
     - 0.14
   * - ``ahb_hwdata[31]``
     - input
     - south
     - met2
     - x = 1666.810
     - 0.14
   * - ``ahb_hwdata[16]``
     - input
     - south
     - met2
     - x = 1669.110
     - 0.14
   * - ``ahb_hrdata[8]``
     - output
     - south
     - met2
     - x = 1671.410
     - 0.14
   * - ``ahb_hrdata[26]``
     - output
     - south
     - met2
     - x = 1673.710
     - 0.14
   * - ``ahb_hrdata[23]``
     - output
     - south
     - met2
     - x = 1676.010
     - 0.14
   * - ``ahb_hwdata[2]``
     - input
     - south
     - met2
     - x = 1678.310
     - 0.14
   * - ``ahb_hrdata[20]``
     - output
     - south
     - met2
     - x = 1680.610
     - 0.14
   * - ``ahb_hwdata[28]``
     - input
     - south
     - met2
     - x = 1682.910
     - 0.14
   * - ``ahb_hwdata[20]``
     - input
     - south
     - met2
     - x = 1685.210
     - 0.14
   * - ``ahb_hrdata[5]``
     - output
     - south
     - met2
     - x = 1687.510
     - 0.14
   * - ``ahb_hrdata[15]``
     - output
     - south
     - met2
     - x = 1689.810
     - 0.14
   * - ``ahb_hwdata[22]``
     - input
     - south
     - met2
     - x = 1692.110
     - 0.14
   * - ``ahb_hrdata[13]``
     - output
     - south
     - met2
     - x = 1694.410
     - 0.14
   * - ``ahb_hwdata[4]``
     - input
     - south
     - met2
     - x = 1696.710
     - 0.14
   * - ``ahb_hrdata[6]``
     - output
     - south
     - met2
     - x = 1699.010
     - 0.14
   * - ``ahb_hrdata[12]``
     - output
     - south
     - met2
     - x = 1701.310
     - 0.14
   * - ``ahb_hrdata[16]``
     - output
     - south
     - met2
     - x = 1703.610
     - 0.14
   * - ``ahb_hrdata[10]``
     - output
     - south
     - met2
     - x = 1705.910
     - 0.14
   * - ``ahb_hrdata[19]``
     - output
     - south
     - met2
     - x = 1708.210
     - 0.14
   * - ``fabric_rst_n``
     - input
     - south
     - met2
     - x = 1710.510
     - 0.14
   * - ``ahb_hsel``
     - input
     - south
     - met2
     - x = 1712.810
     - 0.14
   * - ``ahb_htrans[1]``
     - input
     - south
     - met2
     - x = 1715.110
     - 0.14
   * - ``ahb_htrans[0]``
     - input
     - south
     - met2
     - x = 1717.410
     - 0.14
   * - ``ahb_hwrite``
     - input
     - south
     - met2
     - x = 1719.710
     - 0.14
   * - ``ahb_hsize[2]``
     - input
     - south
     - met2
     - x = 1722.010
     - 0.14
   * - ``ahb_hsize[1]``
     - input
     - south
     - met2
     - x = 1724.310
     - 0.14
   * - ``ahb_hsize[0]``
     - input
     - south
     - met2
     - x = 1726.610
     - 0.14
   * - ``ahb_hready``
     - input
     - south
     - met2
     - x = 1728.910
     - 0.14
   * - ``ahb_haddr[11]``
     - input
     - south
     - met2
     - x = 1731.210
     - 0.14
   * - ``ahb_haddr[10]``
     - input
     - south
     - met2
     - x = 1733.510
     - 0.14
   * - ``ahb_haddr[9]``
     - input
     - south
     - met2
     - x = 1735.810
     - 0.14
   * - ``ahb_haddr[8]``
     - input
     - south
     - met2
     - x = 1738.110
     - 0.14
   * - ``ahb_haddr[7]``
     - input
     - south
     - met2
     - x = 1740.410
     - 0.14
   * - ``ahb_haddr[6]``
     - input
     - south
     - met2
     - x = 1742.710
     - 0.14
   * - ``ahb_haddr[5]``
     - input
     - south
     - met2
     - x = 1745.010
     - 0.14
   * - ``ahb_haddr[4]``
     - input
     - south
     - met2
     - x = 1747.310
     - 0.14
   * - ``ahb_haddr[3]``
     - input
     - south
     - met2
     - x = 1749.610
     - 0.14
   * - ``ahb_haddr[2]``
     - input
     - south
     - met2
     - x = 1751.910
     - 0.14
   * - ``ahb_haddr[1]``
     - input
     - south
     - met2
     - x = 1754.210
     - 0.14
   * - ``ahb_haddr[0]``
     - input
     - south
     - met2
     - x = 1756.510
     - 0.14
   * - ``ahb_hrdata[2]``
     - output
     - south
     - met2
     - x = 1758.810
     - 0.14
   * - ``ahb_hrdata[18]``
     - output
     - south
     - met2
     - x = 1761.110
     - 0.14
   * - ``ahb_hwdata[21]``
     - input
     - south
     - met2
     - x = 1763.410
     - 0.14
   * - ``ahb_hwdata[26]``
     - input
     - south
     - met2
     - x = 1765.710
     - 0.14
   * - ``ahb_hwdata[11]``
     - input
     - south
     - met2
     - x = 1768.010
     - 0.14
   * - ``ahb_hwdata[27]``
     - input
     - south
     - met2
     - x = 1770.310
     - 0.14
   * - ``ahb_hrdata[24]``
     - output
     - south
     - met2
     - x = 1772.610
     - 0.14
   * - ``ahb_hwdata[14]``
     - input
     - south
     - met2
     - x = 1774.910
     - 0.14
   * - ``ahb_hrdata[9]``
     - output
     - south
     - met2
     - x = 1777.210
     - 0.14
   * - ``ahb_hwdata[23]``
     - input
     - south
     - met2
     - x = 1779.510
     - 0.14
   * - ``ahb_hwdata[7]``
     - input
     - south
     - met2
     - x = 1781.810
     - 0.14
   * - ``ahb_hrdata[3]``
     - output
     - south
     - met2
     - x = 1784.110
     - 0.14
   * - ``ahb_hwdata[18]``
     - input
     - south
     - met2
     - x = 1786.410
     - 0.14
   * - ``ahb_hrdata[14]``
     - output
     - south
     - met2
     - x = 1788.710
     - 0.14
   * - ``ahb_hwdata[25]``
     - input
     - south
     - met2
     - x = 1791.010
     - 0.14
   * - ``ahb_hrdata[1]``
     - output
     - south
     - met2
     - x = 1793.310
     - 0.14
   * - ``ahb_hrdata[22]``
     - output
     - south
     - met2
     - x = 1795.610
     - 0.14
   * - ``ahb_hwdata[30]``
     - input
     - south
     - met2
     - x = 1797.910
     - 0.14
   * - ``ahb_hrdata[28]``
     - output
     - south
     - met2
     - x = 1800.210
     - 0.14
   * - ``ahb_hrdata[30]``
     - output
     - south
     - met2
     - x = 1802.510
     - 0.14
   * - ``ahb_hwdata[5]``
     - input
     - south
     - met2
     - x = 1804.810
     - 0.14
   * - ``ahb_hrdata[7]``
     - output
     - south
     - met2
     - x = 1807.110
     - 0.14
   * - ``ahb_hreadyout``
     - output
     - south
     - met2
     - x = 1809.410
     - 0.14
   * - ``ahb_hwdata[10]``
     - input
     - south
     - met2
     - x = 1811.710
     - 0.14
   * - ``ahb_hwdata[13]``
     - input
     - south
     - met2
     - x = 1814.010
     - 0.14
   * - ``ahb_hwdata[17]``
     - input
     - south
     - met2
     - x = 1816.310
     - 0.14
   * - ``ahb_hresp``
     - output
     - south
     - met2
     - x = 1818.610
     - 0.14
   * - ``ahb_hwdata[24]``
     - input
     - south
     - met2
     - x = 1820.910
     - 0.14
   * - ``ahb_hwdata[19]``
     - input
     - south
     - met2
     - x = 1823.210
     - 0.14
   * - ``ahb_hwdata[3]``
     - input
     - south
     - met2
     - x = 1825.510
     - 0.14
   * - ``ahb_hwdata[8]``
     - input
     - south
     - met2
     - x = 1827.810
     - 0.14
   * - ``ahb_hrdata[11]``
     - output
     - south
     - met2
     - x = 1830.110
     - 0.14
   * - ``ahb_hrdata[17]``
     - output
     - south
     - met2
     - x = 1832.410
     - 0.14
   * - ``ahb_hrdata[21]``
     - output
     - south
     - met2
     - x = 1834.710
     - 0.14
   * - ``ahb_hrdata[25]``
     - output
     - south
     - met2
     - x = 1837.010
     - 0.14
   * - ``ahb_hrdata[31]``
     - output
     - south
     - met2
     - x = 1839.310
     - 0.14
   * - ``ahb_hwdata[12]``
     - input
     - south
     - met2
     - x = 1841.610
     - 0.14
   * - ``ahb_hwdata[1]``
     - input
     - south
     - met2
     - x = 1843.910
     - 0.14
   * - ``ahb_hwdata[29]``
     - input
     - south
     - met2
     - x = 1846.210
     - 0.14
   * - ``ahb_hwdata[6]``
     - input
     - south
     - met2
     - x = 1848.510
     - 0.14
   * - ``ahb_hrdata[27]``
     - output
     - south
     - met2
     - x = 1850.810
     - 0.14
   * - ``ahb_hwdata[15]``
     - input
     - south
     - met2
     - x = 1853.110
     - 0.14
   * - ``ahb_hwdata[9]``
     - input
     - south
     - met2
     - x = 1855.410
     - 0.14
   * - ``ahb_hrdata[4]``
     - output
     - south
     - met2
     - x = 1857.710
     - 0.14
   * - ``ahb_hrdata[0]``
     - output
     - south
     - met2
     - x = 1860.010
     - 0.14
   * - ``dec_valid``
     - output
     - east
     - met3
     - y = 1135.940
     - 0.30
   * - ``dec_symbol[1]``
     - output
     - east
     - met3
     - y = 1137.980
     - 0.30
   * - ``dec_symbol[0]``
     - output
     - east
     - met3
     - y = 1140.020
     - 0.30
   * - ``dec_value[7]``
     - output
     - east
     - met3
     - y = 1142.060
     - 0.30
   * - ``dec_value[6]``
     - output
     - east
     - met3
     - y = 1144.100
     - 0.30
   * - ``dec_value[5]``
     - output
     - east
     - met3
     - y = 1146.140
     - 0.30
   * - ``dec_value[4]``
     - output
     - east
     - met3
     - y = 1148.180
     - 0.30
   * - ``dec_value[3]``
     - output
     - east
     - met3
     - y = 1150.220
     - 0.30
   * - ``dec_value[2]``
     - output
     - east
     - met3
     - y = 1152.260
     - 0.30
   * - ``dec_value[1]``
     - output
     - east
     - met3
     - y = 1154.300
     - 0.30
   * - ``dec_value[0]``
     - output
     - east
     - met3
     - y = 1156.340
     - 0.30
   * - ``dec_reliability[15]``
     - output
     - east
     - met3
     - y = 1158.380
     - 0.30
   * - ``dec_reliability[14]``
     - output
     - east
     - met3
     - y = 1160.420
     - 0.30
   * - ``dec_reliability[13]``
     - output
     - east
     - met3
     - y = 1162.460
     - 0.30
   * - ``dec_reliability[12]``
     - output
     - east
     - met3
     - y = 1164.500
     - 0.30
   * - ``dec_reliability[11]``
     - output
     - east
     - met3
     - y = 1166.540
     - 0.30
   * - ``dec_reliability[10]``
     - output
     - east
     - met3
     - y = 1168.580
     - 0.30
   * - ``dec_reliability[9]``
     - output
     - east
     - met3
     - y = 1170.620
     - 0.30
   * - ``dec_reliability[8]``
     - output
     - east
     - met3
     - y = 1172.660
     - 0.30
   * - ``dec_reliability[7]``
     - output
     - east
     - met3
     - y = 1174.700
     - 0.30
   * - ``dec_reliability[6]``
     - output
     - east
     - met3
     - y = 1176.740
     - 0.30
   * - ``dec_reliability[5]``
     - output
     - east
     - met3
     - y = 1178.780
     - 0.30
   * - ``dec_reliability[4]``
     - output
     - east
     - met3
     - y = 1180.820
     - 0.30
   * - ``dec_reliability[3]``
     - output
     - east
     - met3
     - y = 1182.860
     - 0.30
   * - ``dec_reliability[2]``
     - output
     - east
     - met3
     - y = 1184.900
     - 0.30
   * - ``dec_reliability[1]``
     - output
     - east
     - met3
     - y = 1186.940
     - 0.30
   * - ``dec_reliability[0]``
     - output
     - east
     - met3
     - y = 1188.980
     - 0.30
   * - ``wake``
     - output
     - east
     - met3
     - y = 1191.020
     - 0.30
   * - ``wake_bits[1]``
     - output
     - east
     - met3
     - y = 1193.060
     - 0.30
   * - ``wake_bits[0]``
     - output
     - east
     - met3
     - y = 1195.100
     - 0.30

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Layer
     - Pins
     - Centres (um)
     - Width (um)
   * - ``VGND``
     - west
     - met5
     - 22
     - y = 81.88 to 2223.88, every 102.00
     - 3.20
   * - ``VGND``
     - east
     - met5
     - 22
     - y = 81.88 to 2223.88, every 102.00
     - 3.20
   * - ``VPWR``
     - west
     - met5
     - 22
     - y = 30.88 to 2172.88, every 102.00
     - 3.20
   * - ``VPWR``
     - east
     - met5
     - 22
     - y = 30.88 to 2172.88, every 102.00
     - 3.20

.. pin table end

``VPWR`` and ``VGND`` are the ends of the block's met5 straps. Connect
every one of them on both edges. The block's static IR drop is computed with
these pins as its only sources, so a strap left open raises the drop inside
the block beyond the figure below.

Reserved met4 tracks
--------------------

Every fourth met4 track from the core's first one, x = 10.58 + 3.68 k um
for k from 0 to 918, is left empty by the block for the chip's tuner
wiring. The only shapes on these tracks lie inside the SRAM footprints and
in 2 um strips beyond each SRAM's top and bottom edges, where the SRAMs'
met4 pins need access. The abstract leaves each reserved track open, one
minimum wire wide with its spacing on each side (0.9 um), wherever the block
keeps it empty. Its met4 obstruction is marked with a design-rule width of
0.3 um, so that a minimum-width tuner wire on the track keeps the minimum
spacing to it.

A tuner wire crosses the block from the south to the north edge only where
no SRAM is in its way. These tuner crossing columns follow from the macro
footprints:

.. list-table::
   :header-rows: 1

   * - Column (x, um)
     - Between
     - Reserved tracks
     - First and last track (x, um)
   * - 0 to 110.12
     - west edge and C0, C2
     - 27
     - 10.58, 106.26
   * - 793.22 to 928.92
     - C0, C2 and C1, C3
     - 37
     - 794.42, 926.90
   * - 1612.02 to 1747.72
     - C1, C3 and W0, W2
     - 36
     - 1615.06, 1743.86
   * - 2430.82 to 2566.52
     - W0, W2 and W1, W3
     - 37
     - 2432.02, 2564.50
   * - 3289.92 to 3400.32
     - P0, P1 and the east edge
     - 27
     - 3293.14, 3388.82

Outside these columns a reserved track is open only in pieces, between the
SRAMs and between the SRAMs and the die edges. Route the tuner wiring in the
columns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Insertion delay at ss
     - Skew at ss
   * - ``core_clk``
     - south edge near the south-west corner, met4
     - 12.52 ns
     - 3.249 to 3.672 ns
     - 0.423 ns
   * - ``fabric_clk``
     - south edge, met4
     - 20 ns
     - 1.489 to 2.022 ns
     - 0.533 ns

The two clocks are asynchronous to each other. The figures are r16's,
from ``scripts/clock_report.tcl`` on the sign-off extraction at ss, over
register and SRAM clock pins (``runs/r16_clock_report.txt``): the earliest
core_clk sink is a register (3.249 ns), the earliest SRAM clock pin 3.268
ns, the latest sink ``u_profile/row_bits[3]`` (3.672 ns). The
specification limits the core clock's insertion delay to 3.5 ns and its
skew to 0.6 ns, so the insertion is a miss and the skew is within the
limit. The registers that take the block's ports are closer: at ss they lie
within 0.213 ns of a mean of 3.217 ns for core_clk and within 0.042 ns of
a mean of 1.894 ns for fabric_clk (sign-off port skew). Balance your clock
tree to the block's ``core_clk`` and ``fabric_clk`` pins against the
insertion delay that the timing models carry on their clock pins, which
is that of r16.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Release
     - Minimum length
   * - ``core_rst_n``
     - ``core_clk``
     - any time, synchronized inside the block
     - 4 cycles of ``core_clk`` and 4 of ``fabric_clk``
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - synchronous to ``fabric_clk`` (AHB-Lite HRESETn)
     - 4 cycles of ``core_clk`` and 4 of ``fabric_clk``

With both clocks running, 80 ns covers either reset. The length covers the
two-stage synchronizers of every handshake between the clocks, so hold a
reset for it even when only one clock domain needs resetting.
``fabric_rst_n`` is timed as data against ``fabric_clk`` (recovery and
removal) with the AHB-Lite budget below.

Port budgets
------------

Every input is taken as driven by ``sky130_fd_sc_hd__buf_4`` and every
output as loaded with 20 fF. Budgets count from the mean clock arrival at
the block's registers, and you must meet them at the block's pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block (ns)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``
     - ``core_clk``
     - 4.6
   * - ``dec_*``, ``wake``, ``wake_bits``
     - ``core_clk``
     - 5.8 (outputs)
   * - ``ahb_*``, ``fabric_rst_n``
     - ``fabric_clk``
     - 9.0
   * - ``scan_in[0..7]``, ``scan_out[0..7]``
     - ``core_clk``
     - 5.0 in functional mode, 20.0 in scan shift
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``fabric_clk``
     - 8.0 in functional mode, 20.0 in scan shift

The minimum delay is 0 ns on every port. ``core_rst_n`` has no budget
outside the block. The block bounds its own reset wire to one core clock
period, and the pin has no hold check.

Scan
----

Every flop is a scan flop on one of nine chains, stitched by location.
The lengths are those of r16's final netlist:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 7 (``scan_in[0..7]`` to ``scan_out[0..7]``)
     - ``core_clk``
     - 1,253 (chains 0 to 6) or 1,254 (chain 7), 10,025 in all
   * - 8 (``scan_in[8]`` to ``scan_out[8]``)
     - ``fabric_clk``
     - 305

To shift, hold ``scan_enable`` and ``test_mode`` high and both resets
high, and run both clocks at 50 ns. The clock gates then pass the clock,
every SRAM chip select is off and ``core_rst_n`` bypasses its synchronizer.
A chain's output follows its input after as many cycles as the chain has
flops, and ``scripts/scan_shift_sim.py`` checks this on the final netlist.
Hold ``scan_enable`` and ``test_mode`` low in functional operation.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Power (mW)
   * - ss_100C_1v60
     - not measured
   * - tt_025C_1v80
     - 167.3 (estimate)
   * - ff_n40C_1v95
     - not measured

The tt figure is that of r16's sign-off, on the workload in functional
mode with 4 mW for each SRAM. The sign-off command measures power at the typical
corner only.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop inside the block
     - Left to the chip's grid
   * - ``VPWR``
     - 0.743% (13.4 mV)
     - 2.25%
   * - ``VGND``
     - 0.717% (12.9 mV)
     - 2.28%

The specification allows a static drop of 3% of the supply on each rail
from the chip's supply to the block's cells. The block's share is measured
with its edge pins as ideal sources and 4 mW for each SRAM in r16's
sign-off, and
what is left, 3% minus that drop rounded down, is your grid's budget from
the supply to the block's pins.

SRAM views
----------

The block's timing uses the kit's only Liberty view of each SRAM, which is
typical (TT, 1.8 V, 25 C). The block's constraints derate it by 10% early
and late at every corner, against 5% for the standard cells, so every
timing figure and every timing model is an estimate.

The kit's SRAM abstracts give no antenna area. The block assumes an
``ANTENNAGATEAREA`` of 0.06 um2 on every SRAM input pin, in a run-time copy
of the abstract, and its antenna repair is based on that area. A smaller
true gate area makes the antenna check stricter, so nets into the SRAMs
may then break the rule in the GDS while the block's check passes.

The abstract of this block gives ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA`` on each signal pin, summed over the gates and the
diffusion that the pin's net reaches inside the block, so that your antenna
check sees the block's side of each net.

What is not signed off
----------------------

* The block itself: r16's sign-off gave SIGNOFF FAIL. Setup and hold in
  both modes, DRC, LVS, IR drop, power, the rtl check and the core clock
  skew pass; antenna (25 nets), slew (98 pins at ss, 92 of them column
  buffer inputs of the core clock trunk at up to 1.176 ns, and 17 at tt),
  capacitance (6 SRAM data outputs over 27.56 fF, up to 131 fF),
  clock-pin slew at tt (9 pins), core clock insertion (3.672 ns) and the
  clock-trunk rule are open (see the README and ``signoff/pending``). An antenna miss inside the
  block can matter to your own antenna check only through the block's
  pins, whose areas the abstract gives.
* The timing models rest on the SRAMs' typical-only views, and they leave
  derates and uncertainty to you.
* The SRAMs' antenna gate area is assumed, not taken from the kit.
* Power is measured at tt only.
