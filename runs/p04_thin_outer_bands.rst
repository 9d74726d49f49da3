Thin outer bands and a timing-free global placement
===================================================

Run p04 applied the floorplan fix of g05: outer bands of 75 um, a middle
band of 1,267 um and soft blockages over both macro rows. Two placements
were made side by side, at target densities 0.45 (p04a, 8 threads) and 0.3
(p04b, 6 threads).

A timing-driven global placement was tried first and stopped: its virtual
repair of all 116,000 nets ran for over 25 minutes in its first pass,
because the reset and scan enable trees are not yet buffered at that
point. Global placement is now driven by wire length alone, and the
second Nesterov pass is dropped, which brought the whole placement from
floorplan to the legalized database down to about 7 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Area (um2, with macros)
   * - p04a
     - 0.45
     - -1.056
     - -36.8
     - +0.100
     - 3,816,488
   * - p04b
     - 0.30
     - -1.356
     - -62.8
     - +0.119
     - 3,852,068

Figures are ss, ``func``, ideal clocks and placement parasitics, with the
SRAMs' typical-only Liberty, so they are estimates. The worst path of
p04a runs from the transform engine's ``inverse`` flag through the
address decode of the rotation ROM (12.7 ns of arrival), through chains
of ``buf_1`` cells that repair can size.

The logic now lies in the middle band, as the picture of p04a showed, but
the profile macros P0 and P1 sat in the middle of it. The global route of
p04a (run g06) is recorded separately.
