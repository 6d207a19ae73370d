=============
slice-route-8
=============

The route of ``slice-route-7`` left 69,369 markers, and a routability check
of the router (a first detailed route of a copy, run on the placed and
clock-tree database in 80 s) found the same picture: about 38,000
violations, the tightest area at the north-west corner of the sensor's
keep-out asking for 133% of what detailed routing fills with ease, 6% of
the die over 100%. A wire-density estimate of the placed nets (each net's
length spread over its box) put the demand beside the keep-out on two
groups: the broadcast copies' wires to the bank multiplexers and the launch
transport registers' wires to the copies. The bank multiplexers of each half
stood halfway from the keep-out's edge to their tiles, within about 110 um
of each other and of the keep-out, so the 2,640 wires from each side's
copies to its four multiplexers and the requests crossing the middle all
ran through the same part of the spine. Cell density there was only 10 to
30%; the wires, not the cells, were short of room.

Variants of ``flow/bfc_slice/place_registers.tcl`` were judged on the same
netlist and tile views by that check and by placed timing at the slow
corner (func mode, placement parasitics), each a run of floorplan,
placement and clock tree in a folder of its own:

============================ ============================== ===========
Multiplexers (share of the   Copies                         Check;
way from the half's centre                                  placed WNS
to the tile)
============================ ============================== ===========
halfway from the keep-out    both at the centre of their    ~38,000;
(``slice-route-7``)          multiplexers                   -88 ps
50%                          both at their multiplexers     8,687;
                                                            -133 ps
80%                          both at their multiplexers     routes;
                                                            -119 ps
80%                          both halfway to the keep-out   31,742;
                                                            -85 ps
70%                          both halfway to the keep-out   24,845;
                                                            -70 ps
80%                          near copy at its multiplexers, routes;
                             far copy halfway to the        -69 ps
                             keep-out
============================ ============================== ===========

Copies at their multiplexers left the hop from the launch register, near
its tile, to the far copy at up to 485 um, which missed by 119 ps; moving
both copies towards the middle brought the congestion back. The last
variant keeps the near copy with its multiplexers and moves only the far
copy, whose wires have to cross the middle anyway.

slice-route-8 ran that variant through the whole route on eight threads:
the global route ended with 146 tracks of overflow on 146 edges, and the
detailed route fell from 68,044 violations after its first pass to 235
after six rounds, then stayed between 229 and 573 and ended with 327 after
23 rounds (34 minutes), with open nets. 261 of the 327 stood in a box of
about 10 x 12 um at the keep-out's north-west corner. The nets with wire
there were 969 request wires from launch registers to copies, 237 copy
wires and a few others: the far copies stood at the keep-out's own
latitude, so the requests from the far half turned round its corners to
reach them. A second detailed-route call on the routed database ended at
142 (9 minutes).

So each far copy now also stands beside the keep-out on its tile's side,
north of it for a north tile and south for a south tile, midway between the
keep-out and the tile row, and the requests pass the keep-out straight. On
the same netlist (run in a folder of its own) the check then found the
design routable with its tightest area at (336, 307), away from the
keep-out; the global route ended with 496 tracks of overflow on 495 edges,
none short; and detailed routing closed with no violation in 6 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 55620.
   ...
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

Its placed worst slack was -81.6 ps (key inputs of lane 6, the far copy of
lane 4, result outputs), and -158.6 ps on the flow's own constraints after
global routing. The layout was then rebuilt from a new synthesis against
the tile of ``tile-route-15`` (``slice-route-9``).
