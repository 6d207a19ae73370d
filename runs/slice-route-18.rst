==============
slice-route-18
==============

The slice at the specification's outline of at most 366,000 um2, twice as
wide as tall, with a scripted ECO stage on the routed database and a
threshold recovery that spares the clock tree and slow-edged nets.

Changes
=======

* ``flow/bfc_slice/config.mk``: die 853.524 x 428.76 um (365,957 um2, 1.99
  to 1), core 2.16 to 851.364 by 2.16 to 426.6. The spine between the two
  rows of tiles is 216.0 um (800 rows) instead of 261.36. The sensor stays
  16.0 um south of the die centre, now at (426.752, 198.368), and the
  supply sources of ``signoff/bfc_slice.toml`` follow the new bump map (180
  VDD and 177 VSS points, the VDDS bump over the sensor).
* ``flow/bfc_slice/vt_recover.tcl``: no clock-tree cell, and no cell whose
  loads see 240 ps of slew or more, becomes LVT, and a swap that takes a load
  over 300 ps is undone. ``slice-route-17`` had given LVT to the BUFx12f
  that drove an OA332 over a long net, whose inputs then missed the Liberty
  limit (336 ps against 320 ps at the slow corner, ``slice-se-17``).
* ``flow/bfc_slice/eco.tcl`` and ``make eco-slice``: the router's routed
  repair on the extracted routed slice, as a flow variant of its own (the
  final database, GDS, netlist and reports now come from it).

Trials at global route
======================

Two trials ran in their own checkouts on four threads, from the slice's own
synthesis to global route, each judged by the overflow, the use of the
spine's horizontal tracks at each cut (``flow/bfc_slice/congestion.tcl`` on
the placed database) and the failing ends at global route (propagated
clocks, global-route parasitics, ``func`` mode). ``slice-route-17`` is the
reference.

========================== ================== ================== ==================
Figure                     ``slice-route-17`` 2:1 outline        split broadcast
                           (261.36 um spine)  (216.0 um spine)   gates, 261.36 um
========================== ================== ================== ==================
spine use at tile column 1 89% (14,530 of      89% (12,002 of     89%
(placed estimate)          16,321 tracks)     13,476)
at the channel between     89%                94%                87%
columns 2 and 3
at the cut beside the      69%                78%                69%
sensor
global-route overflow      72 tracks          13 tracks          73 tracks
slack after the clock      -129.6 ps, total   -83.9 ps, total    -120.9 ps, total
tree's repair              -234.8 ps          -149.1 ps          -970.1 ps
failing ends at global     2,653, total       2,254, total       2,425, total
route                      -57.1 ns           -21.2 ns           -29.4 ns
broadcast copies into the  -47.2 ps, 98 ends  -19.1 ps, 44 ends  -59.9 ps, 356 ends
bank multiplexers
========================== ================== ================== ==================

At global route the estimates of the slice's long nets are pessimistic: the
routed slice of ``slice-route-17`` had its setup at -31.0 ps where global
route read -75 ps. The figures compare layouts; they do not predict the
routed slack.

The narrower spine shortens every north-south wire from the tiles' pins to
the spine's registers. The wires across the busiest cuts fell by about a
sixth (14,530 to 12,002 at tile column 1), so their use stayed at about the
same share of fewer tracks. The 2:1 outline was taken. The main run on
eight threads gave the same figures as the four-thread trial, to the track
and the picosecond.

The other trial held each lane's broadcast register behind two clock gates,
one for each copy, each with its own enable register, and moved every clock
gate to the centre of the registers that it gates (in
``flow/bfc_slice/place_registers.tcl``). In ``slice-route-17`` lane 6's
single gate drives 660 registers spread over 400 um of both halves, and its
branch of the tree was 228 ps deep against 95 ps for a bank's gate. With the
split gates the gated branches were shallower (the tree builder reports the
clock reaching a gate 153 ps before its last register, against 242 ps), but
the paths from the copies into the bank multiplexers got worse: the copies
were still clocked about 135 ps after the multiplexers' registers at global
route (757 ps against 622 ps on lane 2's copy into bank 4), so the tree
builder's balance of gated branches, not the gates' places, decides these
paths. It was not taken; the RTL keeps one gate a lane.

Results
=======

``make all`` (to the routed, filled database) and ``make eco-slice
layout-slice final-slice`` on eight threads, at commit ``539e638``.

=================================== ====================================
Step                                ``slice-route-18``
=================================== ====================================
placement (func, slow corner)       -0.9 ps, total -1.7 ps
global route                        13 tracks of overflow on 13 edges
detailed route                      0 markers, 0 open nets, 0 antenna
threshold recovery                  5,702 of 38,262 SLVT cells to LVT;
                                    1,027 clock-tree cells and 9 cells
                                    with slow loads left alone; 22.0%
routed, before the ECO (flow's      setup -36.2 ps (total -126.7 ps),
extraction, flow constraints)       hold -4.3 ps (total -6.3 ps)
ECO, one round kept                 2 slew repairs, 20 cells resized,
                                    4 hold buffers; 0 markers
after the ECO                       setup -2.5 ps (total -2.7 ps),
                                    hold +10.2 ps; 0 pins at or over
                                    their slew and capacitance limits
final reports (``final_slow.rpt``,  setup -3.3 ps (total -4.4 ps),
``final_fast.rpt``)                 hold +10.2 ps at the fast corner
SLVT share, final                   22.5% (``make check-targets``)
cell area with the tiles            190,795 um2, 148,034 cells
=================================== ====================================

The first ECO ran the common script of the tile (``flow/common/eco.tcl``),
which repairs after an incremental global route. Its repair read the long
nets by their global-route estimates: it found 1,077 hold misses down to
-105 ps where the extraction had found 3 at -4.3 ps, added 11,265 hold
buffers, and left setup at -37.5 ps (total -567 ps). The slice's own ECO
script replaced it before anything was kept.

Clock tree (``make check-targets``, slow corner, extracted): ``clk_core``
reaches the slice's registers at a mean of 546.2 ps (518.2 to 587.1), down
from 615.7 in ``slice-route-17``, and the tiles' clock pins at 281.1 to
300.8 ps. The boundary registers of the slice and the tiles spread 40.8 ps
from their mean of 560.7 ps (target 30; 45.3 in ``slice-route-17``); the
farthest is inside tile 2, whose pin is the earliest.

The sign-off's slack, electrical and clocks checks ran alone on this layout
(``slice-sec-18``). Slack passed in
both modes at all three corners (worst setup +3.2 ps at the slow corner and
worst hold +9.7 ps at the fast corner, as read from the reported paths), and
electrical passed (the worst slew is 295 ps against 320 ps). Both checks
failed only on their pending rows, which no longer had anything to cover.
The run was stopped during the clocks check, once the layout below had
replaced this one.

Tile clock pins
===============

The boundary spread comes from the tiles' pins: a tile's boundary registers
sit 256.0 ps behind its pin (237.1 to 275.5 ps, the tile's own clock
report), and with the pins at 281 to 301 ps the registers inside tile 2
stood 40.8 ps before the mean. Computed from the two clock reports, every
pin at 310 to 315 ps would leave about 20 ps. The ECO
(``flow/bfc_slice/eco.tcl``) now brings each pin to the mean arrival at the
slice's own registers less the tile's boundary insertion (568.8 - 256.0 =
312.8 ps), with the one buffer whose delay as placed beside the pin is
nearest what the pin lacks, before the routed repair. A first try with
chains of BUFx2 (RVT) overshot: one gave 32 to 34 ps and two 56 ps, and the
pins came to 322 to 345 ps, which would have spread the registers by 42.4
ps. With a choice of BUFx2 in SLVT, LVT and RVT (21, 27 and 33 ps asked; 20
to 22, 25 and 33 came) the pins came to 310.2 to 321.8 ps.

=================================== ====================================
Step                                ``slice-route-18``, final
=================================== ====================================
tile clock pins                     310.2 to 321.8 ps (7 buffers)
after the ECO (flow's extraction)   setup +1.2 ps, hold +10.2 ps, 0 pins
                                    at or over their limits
final reports                       setup +1.2 ps at the slow corner,
                                    hold +10.2 ps at the fast corner
boundary registers                  26.6 ps from their mean of 570.8 ps
                                    (target 30)
clock-pin slew, typical corner      39.6 ps at most (60 allowed)
SLVT share                          22.0%
cell area with the tiles            190,696 um2, 148,043 cells
=================================== ====================================

The main build reproduced the trial's ECO database byte for byte.

Setup margin of the ECO
=======================

The whole sign-off with ``--record`` on this layout (``signoff-slice-8``)
passed lock, size, structure, bench, design, coverage, equiv, rtl,
placement, crossings, gatesim, mutants, parasitics and corners, and then
failed slack at the slow corner: -8.3 ps on 3 of 44,851 endpoints, from
lane 4's launch transport register into its far broadcast copy
(``transport_request[101]`` to ``held_east[101]``), where the flow's
extraction read +1.2 ps; the other two missed by 0.6 and 0.2 ps. The copy's
gated clock arrives 90 ps before the transport register's, and eight
repeaters carry the hop across the middle. Before the clock balance the
sign-off had read the slack 5.7 ps better than the flow (+3.2 against -2.5
ps), here 9.5 ps worse, so the two extractions part by up to about 10 ps on
these long hops. The run was stopped there, and the ECO now aims 10 ps beyond
zero (``SLICE_SETUP_MARGIN``): its round was kept at +8.1 ps setup and +10.2
ps hold (flow extraction), and a second round was undone for too little
gain. The final report reads setup +7.9 ps at the slow corner.

Whole sign-off
==============

``signoff-slice-9`` ran whole with ``--record`` on the layout above (commit
``cef7667``), alone on the machine. Slack passed in both modes at every corner
(setup +6.8 ps, hold +9.7 ps), and so did electrical, clocks (port registers
and clock-pin slew), lvs, grid, power, macros, placement, the constraint
checks and the function checks. Two checks failed:

* ir: VDD 3.07% and VSS 2.94% against 2%, worst at the centres of tiles 4
  and 7. The sign-off gives each tile the power of its own whole run
  (51.9 mW, of which 46.8 mW in its SRAMs) and sinks it at one node at the
  tile's centre; the slice's own cells see at most 0.82%. The drop analysis
  of ``slice-ir-17`` (0.57%), which the earlier records and the README
  quoted, ran without the tile's run and gave the tiles no power, so it
  measured the slice's cells alone. The drop at the tiles is open.
* drc: besides the 1,380 markers of M4.W.3 inside the tiles' SRAMs (the
  tool item; ``make check-drc-sram`` passes on them), one marker of M6.W.2
  (an M6 shape 40 um tall, 0.64 um allowed) and 255 of V6.S.1-2-3 (V6 cuts
  34 nm apart, 45 nm wanted) lay in the sensor's grid, where each of its M5
  straps met the M7 strap over it in one stack along the whole 40 um. The
  pending row then covered the whole drc check, so these markers counted as
  open under a reason that did not describe them; the row is now narrowed to
  M4.W.3. ``flow/bfc_slice/pdn.tcl`` now joins each strap with one stack of at
  most six rows of cuts 78 nm apart (commit ``5f1c077``): on the floorplan,
  the sensor's M6 pads are at most 0.444 um tall and its V6 cuts at least
  46 nm apart.

The grid change is small, but the flow's placement is not: the layout that
``make`` now builds from commit ``5f1c077`` (a trial in its own checkout, on
eight threads) has other cell places throughout, its ECO keeps setup at only
+2.7 ps on the flow's extraction (+3.2 ps in the final report, hold +10.0
ps). The main build then made the same layout from commit ``cb02547``, byte
for byte (``slice-route-19`` in ``runs.csv``): placed -0.7 ps, 27 tracks of
overflow at global route, routed with no marker, open net or antenna
violation, -8.9 ps of setup before the ECO, SLVT 21.4%, boundary registers
24.0 ps from their mean of 573.8 ps, 158,141 cells. The sign-off's slack,
electrical and drc checks alone on it (``slice-sed-19``): slack passed in
both modes at every corner; drc found only the 1,380 markers of M4.W.3
inside the SRAMs (``make check-drc-sram``'s script passes on them), on the
same 740 windows, so the sensor stack's M6.W.2 and V6.S.1-2-3 markers are
gone; electrical failed one port buffer, because the
repair after the clock tree had hung an AND3 straight on ``key_valid[7]``.
The ECO now gives such an input a buffer of its own beside its pin before
its routed repair (one input here; setup +2.7 ps and hold +10.1 ps after the
repair), and the electrical check alone passes on that layout
(``slice-e-19b``). Slack was not checked again after this one buffer; the
flow's extraction reads the same setup and hold as before it.
