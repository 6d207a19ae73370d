============
tile-route-5
============

The tile's constraints are being moved to budgets of 85% at most inputs
(80% at the keys), 75% at the outputs and an output load of 15 fF. This run
took a copy of that draft through the whole flow and the ECO, to see what it
leaves the tile.

=================================== =================== ===================
Figure, after the ECO               committed budgets   draft budgets
                                    (tile-route-4-eco)  (tile-route-5)
=================================== =================== ===================
worst setup slack, slow             +0.7 ps             -34.9 ps
total negative setup slack, slow    0                   -26,668 ps
worst hold slack, slow              -35.5 ps            -33.6 ps
worst hold slack, fast              -31.9 ps            -29.1 ps
setup misses, slow                  0                   775
hold misses, slow                   332                 478
cells                               33,895              33,117
=================================== =================== ===================

Every setup miss is an input register: the 296 key bits, the bank port, the
command registers and the reset and pop registers. At 85% an input keeps
101 ps at the slow corner. After 20 ps of uncertainty, 20 to 37 ps of setup
and about 34 ps between the reference register's late and the input
register's early clock, 10 to 27 ps are left for the pin, the input buffer
and the wire to the register, while hold needs some 50 ps on the same path.
The outputs meet their 75%.

The draft budgets therefore cannot be met by the tile as it is. The budgets
in ``doc/constraints.rst`` count 81 ps for the way from an input pin to its
register, but not the spread of the clock arrival that the derates give, nor
the hold check against a minimum input delay of 0.
