=============
slice-route-1
=============

The first slice run past placement took the placement of ``slice-place-9``
(with the views of ``tile-route-10``) through the clock tree into global
routing, which stopped with GRT-0116 after its congestion iterations:

.. code-block:: text

   [WARNING GRT-1285] 7464 nets must cross the edge of the area from (0.0, 0.0)
   to (436.6, 420.1) um, but at these settings the router counts 6551 tracks
   across it, so the route can't finish.
   [INFO GRT-9011] Tightest area (404.7, 215.5) (407.0, 217.7) um: 207% of what
   detailed routing can fill; 7.3% of the die is above 100%.

The edge is the cut through the middle of the slice, beside the sensor. We
traced each net across it back and forth through repeaters to the registers
or pins at its ends (``4_1_cts.odb``):

======= ==================================================================
Nets    From, to
======= ==================================================================
3,935   broadcast registers to the bank multiplexers
789     key input registers to the key transport registers
696     launch transport registers to the broadcast registers
411     key transport registers to the tiles
320     bank transport registers to the tiles
193     the table engine's write data to the table bus copies
1,120   everything else, none more than 145
======= ==================================================================

The plan counts about 4,100 wires at this cut, with 2,640 of them for the
broadcast. Here the broadcast alone took 3,935 nets: each lane's broadcast
register stood on one side of the middle and fed multiplexers on both, and
its repeater trees crossed the middle more than once. The spine of 207 um,
less the sensor's 48 um keep-out, gave the router 6,551 tracks.

Two changes follow, for ``slice-route-2``:

* The broadcast register is held twice (RTL), once for the banks of the west
  tile columns and once for the east ones, so that each request crosses the
  middle once, between its launch transport register and the far copy
  (2,640 nets at most). The placement script balances each copy between its
  transport register and its four multiplexers.
* The die grows from 420.12 um to 474.12 um in height, which widens the spine
  from 207.36 um to 261.36 um and gives the router about 2,200 more tracks
  across every cut. The outline goes from 2.03 to 1.80 to 1.
