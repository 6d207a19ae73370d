=============
slice-route-6
=============

The first detailed route of the slice. The global route ended with 936
tracks of overflow on 902 gcell edges (26 short of tracks), tightest at the
north-west corner of the sensor's keep-out (136%), and the flow went on with
it (``-allow_congestion``). Detailed routing on eight threads took 60
minutes and stopped on its own after six rounds:

============ ============ ======= ======= =======
Round        Violations   Shorts  Spacing Cut
============ ============ ======= ======= =======
first route  421,229
1            195,941
3            84,945
5            37,663       21,271  11,982  4,358
6            27,735       14,366  9,807   3,506
final check  36,458
============ ============ ======= ======= =======

.. code-block:: text

   [INFO DRT-9997] Long searches have found no way past fixed metal in 270 million
   steps. Most often pins lie behind obstructions, supply wires or fixed wires.
   [WARNING DRT-9910] 36458 violations are left after 6 rounds; this call does
   not close the route.
   Error: detail_route.tcl, 79 Design has unrouted nets.

The flow's own check for open nets then stopped it before the database was
written. The violations spread over M2 to M7, shorts first, which is what a
route that has too few tracks in the spine leaves: the global route's
overflow was small, but its use of the spine's horizontal layers stayed near
the reserve that we had lowered to 0.05 to 0.15.

For ``slice-route-7`` the detailed route keeps the database before that
check and is cut off after 35 minutes by the router's deadline
(``tools/hooks/route_deadline.tcl``), so that the final stage, the GDS and
the whole sign-off can run on the slice and show every class of violation.
Closing the route needs more spine, or fewer wires in it: the next pass
should size the spine from the global route's use at each cut with the
platform's own reserves, and weigh a second register stage for the keys to
the far tiles, which take 1,188 tracks of the cut beside the sensor.
