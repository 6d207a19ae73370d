============
tile-route-4
============

With a hold margin of 5 ps in place of 10, the tile was routed twice from the
same netlist and constraints. ``tile-route-3`` used the placement of
``tile-place-6``, and ``tile-route-4`` the placement with the setup repair
before legalization that the tile's flow has taken over from the slice.
``tile-route-4-eco`` is the ECO stage (``make eco-tile``,
``flow/common/eco.tcl``) on the routed database of ``tile-route-4``: it
extracts the routed wires, repairs setup and hold on them at both corners,
and routes again only the 2,781 nets whose pins changed or moved.

=================================== ============== ============== ================
Figure                              tile-route-3   tile-route-4   tile-route-4-eco
=================================== ============== ============== ================
tree buffers                        505            842            842
insertion delay, slow (mean)        220.1 ps       253.4 ps       253.4 ps
registers' spread, slow             22.6 ps        24.3 ps        24.3 ps
hold buffers (tree and route)       4,558          6,205          7,151
worst setup slack, slow             +1.2 ps        -1.0 ps        +0.7 ps
total negative setup slack, slow    0              -1.7 ps        0
worst hold slack, slow              -37.1 ps       -37.2 ps       -35.5 ps
worst hold slack, fast              -33.9 ps       -31.5 ps       -31.9 ps
cells (with SRAMs, without taps)    30,980         32,949         33,895
cell area with SRAMs (um2)          13,622         13,815         13,896
gcell edges over adjusted capacity  14             19             19
DRC markers, antenna violations     0, 0           0, 0           0, 0
=================================== ============== ============== ================

The margin cured the ``command_wdata`` misses. Setup is met everywhere after
the ECO, and hold fails only at the 332 bank input registers, as in
``tile-route-2``. The ECO added 946 hold buffers and gained 1.7 ps there:
their window is shut by the budget, not by the layout (see
``tile-route-2``). The delivered tile is ``tile-route-4-eco``.

The repaired placement gave a deeper tree, 33 ps later at the slow corner,
which widens the arrival spread that the input paths have to absorb. Of the
7,151 hold buffers of ``tile-route-4-eco``, 5,181 lead to a scan input: where
two neighbours on a chain hang on different branches of the tree, the
derates leave the short shift path short of hold.

Still open:

* hold at the bank port's 332 input registers, -35.5 ps at the slow corner
  and -31.9 ps at the fast one, which needs a different budget (an input
  budget of at most about 75%, or a minimum input delay above 0);
* the SRAMs have no layout in the kit, so their cells are empty in the GDS;
* the flow's slack has not been compared with the sign-off command's.
