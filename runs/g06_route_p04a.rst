Global route of p04a
====================

The first clock-tree database of p04a (before the c04 changes) was routed
globally with ``flow/global_route.tcl``, which now keeps only the trunk
nets (1,306) of type CLOCK on met4 and met5 and routes the leaves with the
signals.

.. code-block:: text

   Layer    Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   met1       797019   305509      38.33%        3 /  1 / 5194
   met2       907312   329509      36.32%        1 /  1 /  220
   met3       927842   289360      31.19%        3 /  1 / 1651
   met4       442824    93730      21.17%        1 /  2 /   63
   met5       327320     5471       1.67%        4 /  0 /  163
   Total     3402317  1023579      30.08%       12 /  5 / 7291

The total is close to g04, but it now lies elsewhere. Read from the g-cell
grid after a rerun with ``-allow_congestion``, 3,813 of the 5,014 met1
overflows and a third of the met3 ones lie over the profile macros P0 and
P1, which sat in the middle of the logic. Nets between the logic west and
east of them were run across their blocked met1 to met3. The rest
gathers at the west end of the middle band (x = 200 to 800 um,
y = 1,000 to 1,400 um), where the sync correlator is densest.

Fix for run p05: P0 and P1 move to the east end of the middle band,
stacked with a 150 um channel between them and a 60 um strip east of
them, so that the logic lies on one side. The target density goes from
0.45 to 0.40 to lower the peak at the west end.
