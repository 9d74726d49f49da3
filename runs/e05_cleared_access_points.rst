Repair-stage routes with the stored access points cleared (trial e05)
=====================================================================

Every route of run r06's repair stage stopped with DRT-1231, a flop's
``RESET_B`` without an access point. Trial e05 asked whether the
preferred access points that the database keeps from the first detailed
route cause it: a resized or moved cell keeps those of its old master or
place. Both of r06's failing stages were run again from r06's databases,
in a folder of their own, with every pin's stored points cleared
(``dbITerm::clearPrefAccessPoints``) before the route:

* the repair (``flow/eco.tcl`` of 8196665 with the clearing before the
  incremental global route's end) on r06's extracted route, at 4 threads;
* one antenna round (``flow/eco_antennas.tcl``, ``ECO_ROUNDS=1``) on r06's
  route database, at 3 threads.

The antenna round stopped as in r06, on the same pin:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [ERROR DRT-1231] Pin u_sync/best_cost\[13\]$_DFFE_PN0P_/RESET_B does not have access point

So the stored points are not the cause, and the repair's route was
stopped before its detailed route to free its cores.

What the failing pins share. Both named flops are ``sdfrbp_1`` cells.
Their ``RESET_B`` pin has a met1 shape that reaches 10.175 um into the
cell, and both cells stand where that shape ends 55 nm past a multiple of
48.3 um, seven gcells of 6.9 um (the router's windows in its first
iteration are whole gcells; that they are seven wide here is an
assumption, not read from the router):
``write_count[5]`` at x = 1680.380 um ends at 1690.555 um (window edge
1690.500), ``best_cost[13]`` at x = 1245.680 um ends at 1255.855 um
(window edge 1255.800). All the pin's access points lie on the near side
of the edge. Dropping the wires of those two reset nets alone on r06's
route database and routing them again, in a process of its own, passed
(0 violations), so the fault needs the wider reroute of a repair or an
antenna round as well; its exact cause in the router was not found.

The next step, trial e06, routes every net again from its guides after
the repair, and runs the antenna rounds in the same process as that
route, as the detailed-route stage does.
