==============
slice-route-26
==============

The slice with the register block's mend for a core reset during a table
command (commit ``45a7894``), laid out afresh, and the runs that led to it
(``slice-route-23`` to ``slice-route-25``). The tile is unchanged: its
synthesis gave a netlist identical to the one before the mend, so its layout
and views were kept. This is the layout that ``make all`` builds from commit
``22de15f`` on.

Cause
=====

With the new netlist (48,024 cells against 48,002) the flow as it stood no
longer closed the detailed route (``slice-route-23``). The global route
warned that the spine under tile 5's pin field asked for up to 145% of what
the detailed router can fill, near (359, 310) um, where the layout before the
mend had no such warning. The repairs after the global route had found 591
slew violations there (82 before) and put their buffers beside the bank 5
crossbar and the lane 4 and 5 stage registers, up to 1,850 cells in one
20 um bin, 60% of its area. The detailed route stayed at about 1,250 markers,
on M2 to M6 of two bins, until its 35-minute deadline, and the ECO's
extraction then refused the layout (RCX-0577, 636 shorts).

Fix
===

* ``flow/bfc_slice/grt_post.tcl``, after the global route's repairs, pads by
  4 sites each cell of a 20 um bin whose cells fill more than 35% of it, places
  the cells again and reroutes the moved nets. Alone it took the route's
  plateau to about 700 markers (``slice-route-24``, stopped after 9 passes).
* The placement density goes from 0.40 to 0.32, as the global router's
  warning advises. The stage registers that ``place_registers.tcl`` puts in
  the spine keep their places, and the rest of the logic spreads around them.
  At 0.36 (``slice-route-25``) and at 0.32 (this run) the route closes. The two
  ran side by side on seven cores each, both at eight threads.

========================= ================= ================= =================
Figure                    slice-route-23    slice-route-25    slice-route-26
========================= ================= ================= =================
placement density         0.40              0.36              0.32
setup after the tree      -91.6 ps          -108.3 ps         -93.3 ps
detailed route            1,248 markers at  0 markers, 13     0 markers, 12
                          the deadline      passes            passes, 305 s
setup after the ECO       (no ECO)          -11.0 ps, TNS     +2.8 ps
(flow's extraction)                         -904.2 ps
hold after the ECO        (no ECO)          +6.1 ps           +9.6 ps
cells after the ECO                         141,565           137,209
========================= ================= ================= =================

``slice-route-26`` keeps a milder warning of the global router (up to 131%
near (349, 309) um), which the detailed route clears. The worst setup paths
before the ECO were the scan inputs into the tiles' chains, which the flow
times at the core clock and the sign-off's shift mode at 10 ns.

Own checks on this layout
=========================

* Route report: 0 router markers, 0 unrouted nets, 0 antenna violations, at
  both levels (``make final-tile layout-slice``).
* ``make flat-timing``: slow corner setup +3.2 ps, hold +31.5 ps; fast corner
  setup +160.8 ps, hold +2.4 ps. ``make flat-timing-shift``: setup +2,878.0 ps
  (slow), hold +2.4 ps (fast). All four pass, with the sensor's checks timed.

The whole sign-off and the rest of the project's checks are in
``signoff-slice-11`` below.

signoff-slice-11
================

``make signoff SIGNOFF_ARGS=--record`` at commit ``8d7f101``, alone on the
machine: ``signoff-tile-7`` SIGNOFF PASS (28 checks), then ``signoff-slice-11``
(3 h 6 min, ``signoff/reports/bfc_slice.txt``) SIGNOFF OPEN, 27 checks
passing and only the two tool items of ``signoff/pending`` open: drc (the
same 1,380 markers of M4.W.3 inside the tiles' SRAMs) and ir (VDD 2.748%,
VSS 2.563% at the tiles' nodes). Setup +1.1 ps (slow), hold +7.9 ps (fast),
port skew 13.7 ps, clock slew 50.7 ps, 433.4 mW at the workload.

Of the project's checks that ``make signoff`` then ran, all pass but ``make
check-clock-tree``: the tree builder's branch point lies 2.1 um east of the
central channel and the trunk's second buffer 0.3 um north of its first
(``signoff/reports/bfc_slice_clock_tree.txt``). ``make check-ir-slice`` reads
VDD 1.33% and VSS 1.40%, and every target check passes
(``signoff/reports/bfc_slice_targets.txt``). ``make signoff`` therefore
exits 2.
