=============
slice-route-9
=============

The slice rebuilt from a new synthesis (47,966 cells) against the views of
the tile of ``tile-route-15``, with the placement of ``slice-route-8``
(multiplexers towards their tiles, far broadcast copies beside the keep-out
on their tile's side), through the final database and the GDS by ``make
layout-slice``: eleven minutes on eight threads, synthesis included.

=================================== ==========================================
Step                                Result
=================================== ==========================================
placement (func, slow corner,       worst slack -94.3 ps, total -12,500 ps
placement parasitics)               (key inputs of lanes 6 and 1, result
                                    outputs, the far copy of lane 0)
clock tree and its repair (flow     -226 ps
constraints)
global route                        656 tracks of overflow on 650 gcell
                                    edges, none short of tracks
detailed route                      0 violations after the route (4 min 42 s),
                                    0 open nets, 0 antenna violations
scan chains                         18 of 18 traced, 19,302 flops
routed, flow's extraction, slow     setup -207.5 ps, total -95,800 ps,
                                    hold +6.7 ps
routed, flow's extraction, fast     setup +72.6 ps, hold -3.9 ps (total
                                    -11.5 ps)
flat timing, slow and fast          setup -207.5 ps; hold -8.4 ps (slow),
(each tile copy's own netlist and   -11.2 ps (fast, ``key_valid[4]`` to its
parasitics)                         input register)
=================================== ==========================================

The route closes, so the slice has parasitics, and every timing check can
now run at the slice.

Setup is far from met. The worst paths are the bank multiplexers' inputs at
the end tiles (banks 7, 4, 0 and 3), the table bus copies and the far key
transport. On the worst, from lane 1's far copy to bank 7's transport
register, the clock reaches the launching copy 78 ps after the capturing
register, and the 370 um of wire between them run through twenty
repeaters of the design repair (BUFx3 and BUFx6f, 25 to 55 ps each) for
680 ps. The repairs after the tree and after global routing start from
the scan paths into the tiles (``u_tile[3]/scan_in[1]`` at -833 ps under the
flow's constraints, which leave ``scan_en`` free so that the shift paths get
hold repair), resize 64,000 to 113,000 cells and remove up to 43,000
buffers, and end with over 2,000 endpoints failing. A run with the router's
option for long late nets gained 12 ps at global route (-175.7 against
-187.8 ps) and was not taken further.

Next: shorter and faster broadcast hops (copies nearer the middle of the
multiplexers that they feed, with upper layers for the long nets), a clock
tree whose skew between the copies and the multiplexers stays within its
bound, and a repair that does not spend itself on the shift paths.

The sign-off's lvs found the tile's cell drawn unlike its own GDS: both
levels' DEFs have a generated via named VIA45_1_2_58_58, of different sizes,
and the merge kept one. The slice now merges a copy of the tile's GDS with
its via cells renamed (``flow/common/prefix_cells.py``), and the sign-off's
lvs passes on it (``signoff-slice-3``).
