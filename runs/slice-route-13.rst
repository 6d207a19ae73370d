==============
slice-route-13
==============

The slice through the whole layout with three changes to the flow and one
to the RTL, each found from the paths of ``slice-route-9`` and tried from
the netlist through the global route before the whole run. Placed worst
slack at the slow corner is -31.9 ps, within the 34 ps that the plan
allows; routed setup on the flow's extraction is -77.5 ps, against
-207.5 ps in ``slice-route-9``.

What the paths showed
=====================

* Repeaters. At placement, lane 0's hop from its launch register to its far
  broadcast copy ran through BUFx2 cells about 90 um apart, 0.85 ps a
  micron (``slice-route-9``: -87.3 ps). After the global route the design
  repair buffered every net over the tiles against crosstalk, which no limit
  of the sign-off asks for: 116,618 buffers, and the same hops then held a
  repeater every 10 to 20 um. A copy-to-multiplexer hop of 160 um took
  580 ps through twelve of them.
* Cell speed. The slice used RVT and LVT cells only, while the
  specification allows SLVT on up to a quarter of the cells.
* Edge registers and the transport register. Global placement drew each
  lane's key input registers 170 to 400 um in from the west edge, towards
  the transport register, and the result registers in from the east edge.
  With the input registers moved to the edge, the transport register was
  still placed halfway from the inverter that global placement had left
  beside it, not from the input register: lane 7's transport register
  stood 560 um from its input register and 100 um from tile 7's pins.
* The allocator's backlog count was chosen after the issue, which comes late
  from the bank grants (-85.4 ps).

Changes
=======

* ``flow/bfc_slice/config.mk``: the repairs may take SLVT cells
  (``ASAP7_USE_VT = RVT LVT SLVT``); synthesis and the tile keep RVT and LVT.
* ``flow/bfc_slice/route.mk``: the clock tree is built of SLVT buffers.
* The router's settings for the slice, kept with the tools
  (``tools/pnr_slice_settings.tcl``): the crosstalk cures off and high
  effort, sourced by each step that repairs
  (``flow/bfc_slice/router_settings.tcl``).
* ``flow/bfc_slice/place_registers.tcl``: the key input registers, with each
  lane's valid, ready and credit registers and its input clock gate, at the
  west edge beside their pins, and the result registers at the east edge, as
  the plan places them; each lane's issue records spread from the allocator
  to its result pins; and a stage register's source traced back through up
  to eight repeaters, which are spread along the way.
* ``rtl/bfc_allocator.sv``: the next head flag, read index and backlog count
  prepared for both outcomes of the issue and chosen by it last, proven equal
  to the old allocator by the equivalence checker (809 registers, 81
  outputs); the slice bench passes with the same figures.

Trial runs
==========

Each trial ran from a netlist through placement, most of them through the
clock tree and the global route, on four threads (three for the last four;
the last two started from the placement of the one before them).
"Placed" is the worst slack and total at the slow corner in the func mode
with placement parasitics, as ``make place-slice`` reports it. "Global
route" is the same mode with global-route parasitics and the built clock
tree, read by a short script outside the flow (``estimate_parasitics
-global_routing``, propagated clocks); the flow's own figure after its
repair counts the scan ports, which its constraints time at the core clock.

=========================================== ========== ========== ========== ========== ======
Trial                                       Placed     total      Global     total      SLVT
                                            (ps)       (ps)       route (ps) (ns)
=========================================== ========== ========== ========== ========== ======
``slice-route-9`` (reference)               -94.3      -12,500    -223.5     -218.8     0%
router effort and sign-off aim by the       -94.3      -12,500
environment (no effect in the flow)
SLVT allowed                                -58.6      -2,698     (a)                   17.1%
SLVT, high effort at the placement repair   -57.0      -1,234
SLVT, edge registers and issue records      -50.9      -575       (b)
and the new allocator                       -48.4      -673
and the crosstalk cures off                 -31.9      -174       -164.7     -84.8      22.5%
and high effort                             -30.7      -677       -107.5     -73.4      23.7%
high effort in every step                                         -106.9     -67.4
and SLVT clock buffers                                            -112.7     -40.1
and long late nets widened                                        -112.7     -40.1
and stage sources traced through            -31.9      -150       -89.3      -52.4      21.4%
repeaters (this run)
and ``-area_per_period 20``,                -4.0       -4         -54.6      -20.8      37.6%
``-close_reachable 1`` (too much SLVT)
and ``-area_per_period 5``,                 -2.4       -8         -53.9      -23.1      31.0%
``-close_reachable 1`` (too much SLVT)
and ``-close_reachable 1`` alone            0          0          -87.9      -3.9       24.0%
and the clock gates cloned by the tree                            -87.9      -3.9       24.0%
builder (no change)
and ``repair_clock_tree`` before the                              -52.4      -2.0       25.9%
repair after the tree (too much SLVT)
=========================================== ========== ========== ========== ========== ======

(a) The flow's repair after global routing ended at -272.5 ps, on a
broadcast copy to a bank transport register. (b) -277.4 ps, on the key
transport into tile 7.

The trials with a higher price of area meet the placement by a wide margin
but put 31.0% and 37.6% of the cells on SLVT, over the quarter that the
specification allows, and were not taken. The repair's option to close the
ends within reach as well (``-close_reachable 1``), at the default price,
met the placement with no failing end and cut the total after global routing
from -52.4 to -3.9 ns with the same worst path, at 24.0% SLVT, so close to
the bound that the later repairs could pass it. It came after this run had
started and is left for the next layout, with a check of the SLVT share
after routing. Evening out the clock tree before the repair after it
(``repair_clock_tree``, on top of that) took the worst slack after global
routing from -87.9 to -52.4 ps, but the repairs then put 25.9% of the cells
on SLVT; it needs a bound on the SLVT share before it can be taken.

The whole layout
================

``make place-slice final-slice`` on eight threads: 11 min 47 s with
synthesis. The placed figures are those of the trial.

=================================== ==========================================
Step                                Result
=================================== ==========================================
synthesis                           48,002 cells, 19,302 registers
placement (func, slow corner,       worst slack -31.9 ps, total -150.1 ps,
placement parasitics)               16 ends, all in the allocator
global route                        129 gcell edges over the adjusted
                                    capacity, all with free tracks
detailed route                      0 violations, 0 open nets, 0 antenna
                                    violations
routed, flow's extraction, slow     setup -77.5 ps, total -9,112 ps; hold
                                    +20.6 ps
routed, flow's extraction, fast     setup +158.0 ps, hold -0.8 ps
cells                               153,940 instances without taps, fill and
                                    decap (the tiles and the sensor among
                                    them), 191,180 um2
=================================== ==========================================

The routed misses are the bank multiplexers' inputs from the broadcast
copies (``carried_request``, up to -77.5 ps) and the key transport into the
end tiles, where the copies' and transport registers' clock comes through
their clock gates 80 to 150 ps after that of the capturing registers, with
the derates of a tree 600 to 800 ps deep.
