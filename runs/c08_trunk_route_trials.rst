Clock tree and trunk route trials (c08)
======================================

Record c07 found the cause of run r07's clock insertion (4.546 ns against
3.5) and skew (1.150 ns against 0.6) misses: the detailed router put the
two slowest tap nets, about 3.3 mm each, on met2 and met3 although their
global-route guides were met4 and met5. Trial c08 tried two changes to the
tree stage and six ways of routing the trunk nets. All were run on run
r07's placed database (``3_5_detail_place.odb``, commit 9246114, whose
inputs are unchanged) in a folder of their own, with commit b6861e4's
tree stage (``flow/cts.tcl``) and its global route. The scripts of trials
A1 to A6 were one-off OpenROAD scripts and are not committed (A2 stopped
on a fault of its own script and is left out). Figures before routing are
the tree stage's estimates (clock wires as met4).

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Change
     - Balancing target (ns)
     - Result
   * - r07's tree (commit 9246114), for reference
     - 3.824
     -
   * - a buffer level below each tap: each tap drives ``clkbuf_16``
       branch buffers, each of at most 8 cluster drivers within 300 um
     - 4.131
     - dropped before routing: the branches came out with a median of 2
       loads (334 below 47 taps), since the cluster drivers of a tap lie
       far apart, and the tap net of the latest sink still spanned
       2,194 um (21 loads); the level added a buffer's delay without
       shortening the tap net
   * - each SRAM clock buffer beside its SRAM's clock pin, 10 um outside
       the macro, instead of beside its tap
     - 3.979
     - routed in trial t08 (below), then withdrawn with it: the buffer's net into the SRAM pin is a signal net (it
       drives a macro) and ran up to about 1 mm on met2 and met3 in r07;
       the tap net, which is routed first (below), now carries that
       distance

Trunk routes
------------

Each trial routed only the trunk nets (the nets that the global route
stage marks ``CLOCK``: 4,620 in this tree) with every other net set
aside, at 12 threads. "Passes" are the router's optimization iterations.

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed, layer range
     - Violations by pass
     - Result
   * - A1: other nets marked special
     - 4,620, met1 to met5
     - 2,248; 5; 0
     - wire 109,658 um met1, 115,951 met2, 30,322 met3, 62,988 met4,
       49,602 met5: alone, with nothing to crowd them, the trunk nets
       still leave their guides for met1 and met2. The router then
       stopped with signal 11 in ``dbITerm::setAccessPoint`` while
       writing the access points of the special nets back
   * - A3: other nets' pins disconnected and guides taken off
     - 4,620, met4 and met5
     - 118,935; 40,182; 38,798; 31,517
     - stopped: no wire below met4 (via stacks onto the pins only), but
       met4 shorts and spacing at the pins' stacks do not clear
   * - A4: as A3, trunk nets of 50 um or more only
     - 1,061, met4 and met5
     - 86,018; 16,650
     - stopped: 13,014 met4 shorts and 3,391 met4 spacing left
   * - A5: as A4
     - 1,061, met3 to met5
     - 32,568; 77; 18; 0
     - 145 s; wire 164,395 um met3, 151,898 met4, 51,179 met5, none on
       met1 or met2
   * - A6: as A5, met3 blocked outside the trunk nets' cells
     - 1,061, met3 to met5
     - 106,854; 37,377; 36,428; 33,763; 32,909; 32,430; 32,115
     - stopped: met3 spacing to the blockage

Disconnecting the ports of the set-aside nets stopped the router while it
read them (signal 11 in ``processBTermsAboveTopLayer``), so ports stay
connected; a net with only a port has nothing to route.

Trial t08: the block routed so
------------------------------

Trial A5 was then made the detailed route stage (commit b6861e4,
``flow/trunk_route.tcl``): the trunk nets of 50 um or more routed first
and alone on met3 to met5, then every other net routed around them in a
second call of the router, and the repair stage keeping the trunks'
wires. Trial t08 ran it at 12 threads on the tree above (SRAM buffers
beside their pins; balancing target 3.979 ns). The first call took
about 3 minutes and ended with 0 violations (wire as in A5). The second
call's pin access and track assignment matched run r07's (11,815 access
points, 1,104,400 guides against 1,099,191), but its first pass reached
10% of its work after 18 minutes and 20% after 38 minutes, against 36
seconds for 10% in r07 at 8 threads, with no violation reported yet. At
that rate the pass alone would have taken about three hours, so t08 was
stopped there. Its cause was not found: the likeliest reading is that the
164 mm of trunk wire on met3, which the global route had planned on met4
and met5, takes met3 capacity that the signal nets' guides count on. The
repair stage's full reroute would meet the same case.

What follows
------------

- Commit b6861e4's route stage is withdrawn (the flow is that of commit
  71cbd36 again), and so is the SRAM buffer change, which no route has
  judged. Both stay here as tried.
- Still untried, in the order that the figures above suggest: a global
  route that routes the long trunk nets on met3 to met5 itself, so that
  the signals' guides allow for them, before the trunk-first detailed
  route; and a tree whose balancing chains and leaf drivers are not
  abutting ``clkbuf_2`` cells, so that every trunk pin can reach met4.
- The trunk rule (met4 and met5 only) is not met by any trial here: met3
  carries about 164 mm of the long trunks in A5, and the 3,559 shorter
  trunk nets (most of them the balancing chains' links between abutting
  ``clkbuf_2`` cells) were left to route on met1 and met2. Trials A3, A4
  and A6 show that the router cannot reach met4 from every trunk pin by
  via stacks alone on this placement.
