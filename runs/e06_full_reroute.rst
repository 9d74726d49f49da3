Repair stage with every net routed again from its guides (trial e06)
====================================================================

Trial e06 ran the repair stage of commit b023675 (``flow/eco.tcl``) on run
r06's extracted route (no antenna round before the repair), at 7 threads in
a folder of its own, from 05:55 to 07:12 UTC. After the repair and the
legalization of the changed cells, the stage drops every wire and routes
the whole block again from its guides, then runs the antenna rounds in
the same process.

.. code-block:: text

   [INFO RSZ-0039] Resized 569 instances.
   [INFO RSZ-0038] Inserted 200 buffers in 422 nets.
   [INFO RSZ-0040] Inserted 9 buffers.
   [INFO RSZ-0032] Inserted 111 hold buffers.
   eco: 320 new cells, 1615 resized or moved, 2210 nets changed
   eco: wires of 139609 nets dropped for rerouting

Results:

* The route from the guides passed the first iteration, where every
  earlier route of r06's repair had stopped with DRT-1231, and reached 0
  violations after 23 iterations in about 40 minutes (66,286 violations
  after the first iteration, against 49,949 in r06's own detailed route
  from its global route, which needed 9).
* The first antenna round in the same process found 265 nets over the
  rule, inserted 1,069 diodes and routed clean after 10 iterations: 60
  nets were left.
* The second round inserted 266 diodes, and its route stopped in its
  fourth iteration with a broken net and DRT-0206 (``checkConnectivity
  break, net u_capture/net13358``, a flop's ``D`` net with two diodes),
  which ended the process without a database.

So commit b023675's three rounds would end the release run's repair
stage the same way. Commit c8ec2e0 ran one round in the routing process,
and in run r07 that first round broke the same way (DRT-0206 on
``u_capture/net9981``, a flop's ``D`` net whose two diodes,
``ANTENNA_3327`` and ``ANTENNA_3329``, came from the detailed-route
stage). The likely cause, common to both and not proven otherwise than by
r07's next attempt below: the round's diode legalization
locked every cell but the diodes, so diodes that were already routed
were free to move (5,394 cells were legalized in r07's round: its 1,104
new diodes and the 4,290 earlier ones), and a moved diode leaves its wire
behind. Commit
9246114 locks every cell that was there before the round, earlier diodes
included, writes the route before the rounds and after each complete
one, and keeps the last complete route if a round's route stops. Run r07's
repair stage with it completed its round (314 nets to 71 on the
platform's check). Hold margin 0.1 ns gave 111 hold buffers here, against 12 at
0.05 ns in r06's repair. No extraction or sign-off check was run on the
trial, since it wrote no database.
