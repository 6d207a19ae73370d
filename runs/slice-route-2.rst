=============
slice-route-2
=============

With the broadcast register held twice and the spine 54 um taller, global
routing still stopped (GRT-0116), now at the cut along the sensor's west
side:

.. code-block:: text

   [INFO GRT-9038] Overflow: 210217 tracks on 116509 gcell edges, 42219 edges
   short of tracks.
   [INFO GRT-9011] Tightest area (402.4, 242.8) (404.7, 245.1) um: 3042% of what
   detailed routing can fill; 7.8% of the die is above 100%.
   [WARNING GRT-1285] 10004 nets must cross the edge of the area from (0.0, 0.0)
   to (407.0, 474.1) um, but at these settings the router counts 9524 tracks
   across it, so the route can't finish.

The same trace of the nets across x = 407 um found 4,364 from the west copies
of the broadcast registers to their multiplexers, 1,067 and 408 from the
launch transport registers to the two copies, 1,119 keys and 614 bank
requests. The placement script had put each copy at the middle of the box
around its transport register and its loads, which left the west copies east
of the sensor's column, so their repeater trees crossed the cut on the way to
the multiplexers, 1.65 times for each bit on average.

For ``slice-route-3`` each copy goes to the centre of the four multiplexers
that it feeds, which puts the west copies west of the sensor and the east
ones east of it, and the global router keeps a smaller reserve on each layer
(0.15 on M2, 0.10 on M3 to M5, 0.05 on M6 and M7, from 0.30 to 0.10).
