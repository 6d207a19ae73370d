=============
tile-route-15
=============

The whole sign-off of the tile (``signoff-tile-3``) failed two checks:
setup by 5.0 ps at the table port (``cfg_load`` to ``command_load``, three
endpoints) and the static drop, 1.26% on VDD and 1.38% on VSS against 1%,
both at the clock tree's root buffer.

The drop. The average drop was 0.16 mV and the worst 8.8 mV, all of it in
one row: the tree builder had put its root buffer (BUFx24) at the centre of
its loads, at (99.25, 70.47), at the east end of a row beside an SRAM,
where the rail reaches the M5 straps from one side only. The tree's post
step (``flow/bfc_tile/cts_post.tcl``) now moves it to the rows along the
spine edge, four rows below the core's top, under the M5 supply strap
nearest to the clock pin, where the rails run the width of the tile. The
detailed placement that follows legalizes it there.

The setup miss. On both failing endpoints the data path was two cells
(44 ps) behind an 80% input budget, and the capturing register's clock came
42 ps before the mean arrival that the budget counts from: no resizing can
mend that. The ECO (``flow/common/eco.tcl``) now gives each register behind
an input port that misses, or comes within the setup margin of missing, and
whose own outputs have 30 ps or more to spare, a clock buffer of its own
(BUFx2, about 15 ps later).

================ ============================================= ============= ============
Run              Change                                         Sign-off      Drop VDD /
                                                                setup         VSS
================ ============================================= ============= ============
tile-route-11    (signoff-tile-3)                               -5.0 ps       1.26% /
                                                                              1.38%
tile-route-14    root buffer under the strap; later clocks in   -2.8 ps at    0.62% /
                 the ECO, selected in ns by mistake (51)        ``bank_req``  0.51%
tile-route-15    selection in ps, as the libraries count (412   +1.8 ps,      pass
                 registers)                                     hold +8.3 ps
================ ============================================= ============= ============

Sign-off figures are from ``signoff run --only slack,ir`` on each layout.
tile-route-13 was the first try of run 14, whose scan report stopped: the
repair had put a clock inverter (CKINVDCx20) on a scan path, which the scan
trace did not take for a repeater. The trace now follows any cell with one
input and one output and no state, and both chains close (4,787 flops
each). On the flow's own extraction the worst setup of tile-route-15 is
-4.4 ps at the ``req_data`` outputs and hold +17.9 ps; the sign-off reads
those outputs as met, as it did before.
