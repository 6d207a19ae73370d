==============
slice-route-10
==============

A study of the slice's placement, path group by path group, at the slow
corner with placement parasitics, on the netlist of ``slice-route-9`` and on
netlists from changed RTL. Each variant ran from the netlist through
placement (about five minutes on four threads), most of them on through the
clock tree, the router's routability check and the global route. Three went
through the whole layout. None was taken: the one that routes clean is
worse than ``slice-route-9`` after global routing and after detailed
routing, so the flow and the RTL stay as they were.

Where the time went
===================

In ``slice-route-9`` the 464 failing ends (worst -94.3 ps) fell into a few
groups, each with one cause:

* Key inputs and result outputs. Global placement put each lane's key input
  registers 170 to 230 um in from the west edge, pulled by the transport
  register, and the result registers 300 um in from the east edge. The port
  budgets leave less than half a cycle on those paths. On
  ``key_data[2028]`` the 300 ps outside took up to 384 ps inside.
* The far broadcast copy. Lane 0's launch register stood 430 um from its far
  copy, through a chain of small slew repeaters at 0.8 ps a micron.
* Buffers left behind. Buffers placed before the register moves stay between
  the old places: a bank transport register's output ran 300 um north and
  back through four of them.
* Wires. The estimate prices every wire at the platform's 32 ohm a micron
  (M2 and M3 carry 46 and 36, M6 and M7 12). One 400 um hop into a far copy
  gained 46 ps when kept to M4 to M7 by the router's layer range for single
  nets, and 74 ps on M6 and M7.
* The allocator's backlog count, chosen after the late issue (-85 ps), which
  is logic depth, not wire.

Changes tried
=============

In ``flow/bfc_slice/place_registers.tcl``:

* key input registers to the west edge beside their pins, with the lane's
  valid, ready and credit registers and the input clock gate, and result
  registers to the east edge, each with the cells of its fan-in that serve
  it alone (a first version moved every fan-in cell, and took the reset
  gates and the core reset's buffers to the west edge: -326 ps);
* each lane's thirteen issue records spread evenly from the allocator to its
  result pins;
* the far copy at the x where the longer of its two hops is shortest;
* stage register inputs traced back through repeaters, which are spread along
  the way;
* the buffers left behind removed after the moves;
* the long hops kept to M4 to M7 by the router's layer range.

In the RTL: reset copies of their own for the allocator, each lane and bank
of the request crossbar, the result crossbar and the table engine (the one
spine copy missed by up to 106 ps once the result registers stood at the
east edge); the allocator's next count, read index and head flag prepared
for both outcomes of the issue and chosen by it last (the old allocator,
synthesized, was proven equal to the new RTL by the equivalence checker, 809
registers and 81 outputs, and a copy with a wrong count was reported
unequal); a copy of the bank clear flag for the key transport. The slice
bench passed on each with the same figures.

A variant that left the shift paths out of the repairs, which go by
``u_tile[3]/scan_in[1]`` at -98.7 ps under the flow's constraints, was
dropped at once: the sign-off's mission mode times the registers' scan
inputs too, and 9 of them then missed by up to 392 ps.

Placement
=========

Slack in ps at the slow corner, mission mode, after placement and its
repair. "Check" is the router's routability check on the clock-tree
database.

===================================================== ======== ========= ===== ===========
Variant                                               Worst    Total     Ends  Check
===================================================== ======== ========= ===== ===========
``slice-route-9``                                     -94.3    -12,500   464   routes
edge registers, whole fan-in moved                    -326.4   -118,677  1,585
edge registers, shared cells kept                     -106.3   -18,469   829
and issue records spread, far copy balanced           -78.3    -12,833   624
new RTL (reset copies, allocator)                     -99.7    -17,104   680
and every net over 150 um on M4 to M7                 -90.3    -19,371   836   passes
synthesis buffers removed at the floorplan            -79.0    -10,942   547
buffers removed after the moves                       -100.8   -13,100   597   passes
and every net over 150 um on M4 to M7 (12,499)        -64.9    -2,094    133   fails
and the long hops over 150 um on M4 to M7 (7,843)     -54.2    -3,084    167   passes
the same over 100 um                                  -55.1    -5,880    265   passes
bank clear copy, scan walk, copy inputs only (6,794)  -88.2    -8,630    391   passes
the same without layer ranges                         -77.3    -13,042   575   passes
===================================================== ======== ========= ===== ===========

Small changes of the netlist move the whole placement: eleven more registers
(the reset copies) and the allocator's new form took the worst slack from
-78.3 to -99.7 ps with the same placement script, so a single run says
little about a change of 20 or 30 ps.

The whole layout
================

``make final-slice`` on eight threads, from three of the variants:
``slice-route-10`` with the long hops on M4 to M7, ``slice-route-11`` with
only the copy inputs there, and ``slice-route-12`` without layer ranges.

======================= ==================== ==================== ====================
Step                    ``slice-route-10``   ``slice-route-11``   ``slice-route-12``
======================= ==================== ==================== ====================
placed worst            -54.2 ps             -88.2 ps             -77.3 ps
global route overflow   3,416 edges          342 edges            214 edges
after global route      not read             not read             -416.7 ps
repair (flow)
detailed route          721,855 violations,  1,303 violations     0 violations, 0 open
                        stopped by the       after 31 min, not    nets, 0 antenna
                        router               converging, stopped
routed setup, slow      no parasitics        none                 -366.1 ps, total
                        (extraction refused)                      -164,183 ps
routed hold, slow/fast                                            -10.3 / -14.6 ps
flat hold, slow/fast                                              -21.0 / -19.2 ps
======================= ==================== ==================== ====================

``slice-route-9`` ended the repair after global routing at -187.8 ps and its
routed setup at -207.5 ps, hold +6.7 and -3.9 ps. With the long hops on M4 to
M7, M2 is closed to them and the spine's horizontal tracks on M4 and M6
alone cannot carry them with everything else: the router found "more nets
than tracks" at 35,563 places, in a column at x = 330 to 340 um where the
west copies of the east lanes stand, and the routability check had passed.

The variant without layer ranges routes clean, and its scan shift, reset
run, floorplan check and equivalence with the RTL pass. Its worst routed path
runs from lane 7's launch register to its far copy: the clock reaches the
capturing copy 102 ps before the launching register, and the 330 um between
them run through 32 repeaters of 21 to 54 ps. The far copies stand where
they stood in ``slice-route-9``, within 10 um. The gain at placement is lost
in the repair after global routing, which ended 229 ps worse than in
``slice-route-9``; why was not found.

Two more variants on the netlist of ``slice-route-9`` kept the far copies
where that run put them and moved only the edge registers and the issue
records. They placed at -103.8 ps (buffers kept) and -153.7 ps (buffers
removed), and the repair after global routing ended at -229.6 and
-221.2 ps, against -187.8 ps in ``slice-route-9``.

Next
====

Judged at global route, none of these is better than ``slice-route-9``. The
placement gains come from the key, result and issue-record paths and the
long hops; the routed misses come from the broadcast hops' repeater chains
and clock skew between the launch registers and the copies. The next try
should keep the tree's skew between each launch register and its copies
bounded, and give the broadcast hops upper layers in a share that the
spine can carry, judging each at global route.
