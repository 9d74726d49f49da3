Padding in the global placer
============================

``global_placement -pad_left 2 -pad_right 2`` widens every cell by two
sites each side while the placer spreads them, which
``set_placement_padding`` (read only by the legalizer) did not do in p07.
The target density then counts the padded area.

Run p08 (density 0.40) spread the logic over the whole core, out of the
cluster that the timing of p05 to p07 rested on. Its clock tree balanced
to 3.598 ns, but setup was -3.6 ns (ss, ``func``, placement parasitics,
estimate) before repair, and the run was stopped there.

Run p09 kept the padding at density 0.60, so that the padded logic covers
about the area of p07's cluster while the small cells get the most room.
It reached placement and was lost with the machine before its clock tree.
Its settings are the committed ones (``flow/global_place.tcl``), and the
next runs repeat them from synthesis.
