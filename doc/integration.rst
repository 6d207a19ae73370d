===========
Integration
===========

What chip integration needs to place four slices and connect them. The ports
and their behaviour are in :doc:`interface`, the reasons behind the floorplan
in :doc:`floorplan` and the constraints in :doc:`constraints`. Figures come
from the layout ``slice-route-18`` (``runs/slice-route-18.rst``) and the tile
``tile-route-15``; each names its run. The hand-off views (GDS, LEF abstract,
Liberty at three corners, netlist, SPEF and SDC) are not yet built by the
Makefile, and this page says where they will come from once they are.

Outline and pins
================

The slice is 853.524 x 428.76 um (365,957 um2), with its origin at the lower
left corner. It routes signals on M2 to M7; M8 and M9 carry only the supply
mesh, so over the slice nothing of the chip may use M1 to M7, and the chip's
own M8 and M9 must leave the slice's straps and bumps alone.

===================== ========================== ===================================
Pins                  Edge and span              Layers
===================== ========================== ===================================
``key_valid``,        west edge, y 106.38 to     M4 and M6 in turn, each lane in a
``key_data``,         322.38 um                  band of 27.0 um, lane 0 at the
``key_ready``                                    south
``res_valid``,        east edge, the same bands  M4 and M6 in turn
``res_hit``,
``res_flow_id``
every other port      north edge, x 421.092 to   M3, M5 and M7 in turn, in the order
                      432.432 um (the central    scan inputs, ``rst_core_n``,
                      channel)                   ``scan_en``, ``scan_mode``,
                                                 ``clk_fabric``, ``rst_fabric_n``,
                                                 AHB-Lite, ``temp_alarm``, scan
                                                 outputs, with ``clk_core`` in the
                                                 middle
===================== ========================== ===================================

``flow/bfc_slice/pins.tcl`` places every pin by query; the placed DEF
(``build/bfc_slice/final.def``) gives each pin's exact place.

Clocks
======

At the slow corner, on the flow's extraction of ``slice-route-18``:

============== ======================================== =====================
Clock          Arrival at the slice's own registers     Spread at registers
               (from the clock pin)                     on ports and tiles
============== ======================================== =====================
``clk_core``   568.8 ps mean                            26.6 ps from the mean
                                                        of 570.8 ps
``clk_fabric`` 198.9 ps mean                            1.9 ps from the mean
============== ======================================== =====================

Every port budget counts from that mean arrival. The chip's tree must bring
``clk_core`` to each slice's pin early by the slice's insertion delay, so
that the chip's registers that talk to a slice's ports are clocked at the
slice's mean arrival; any skew between them comes out of the budget on the
chip's side of the port (for a key input, the 372 ps that the slice's 300 ps
budget leaves of the 672 ps cycle). The same holds for ``clk_fabric`` and
the AHB-Lite ports. The two clocks are asynchronous to each other.

In the ``shift`` mode the tester drives both clock pins from one 10 ns
source, and the chip's tree gives each pin the same early arrival as in
function, so that each clock's registers see the tester's edge; each port's
budget in shift counts from its own clock's mean (:doc:`constraints`).

Resets
======

``rst_core_n`` and ``rst_fabric_n`` are asynchronous, active low, and each
feeds its own two-flop synchronizer in the slice. The chip must hold
``rst_core_n`` low for at least 8 ``clk_core`` cycles (5.4 ns) and
``rst_fabric_n`` for at least 4 ``clk_fabric`` cycles (8 ns), with the clocks
running; the two may come in any order. After a core reset ``key_ready``
stays low for about 260 ``clk_core`` cycles while the banks clear their
SRAMs. The specification says what each reset does alone.

Test
====

============= =============== ===============================================
Mode          ``scan_en``,    What the slice expects
              ``scan_mode``
============= =============== ===============================================
function      0, 0            both held low
shift         1, 1            both held high for the whole shift; every
                              register takes its scan input, clock gates pass
                              the clock, the reset synchronizers' outputs
                              are held inactive and ``temp_alarm`` at 1
============= =============== ===============================================

The slice has 18 scan chains, ``scan_in[17:0]`` to ``scan_out[17:0]``. Chain
``2t + c`` (``t`` = 0 to 7, ``c`` = 0 or 1) runs through chain ``c`` of tile
``t`` and on through a share of the slice's core registers; chains 16 and 17
hold the fabric's registers. The chains run 125 to 1,191 flops long
(``make check-floorplan`` on ``slice-route-18``). The kit's scan flop has
only an inverted output, so the data changes polarity at every flop along a
chain; ``make scan-shift`` shifts a pattern through each chain in simulation
of the routed netlist and gives the expected output.

Supplies
========

================ ================================================================
Net              Where it enters
================ ================================================================
VDD, VSS         bumps on M9 on a 50 um grid, VDD and VSS alternating (68 VDD
                 and 67 VSS bumps), each taken as the points on the M9 straps of
                 its net under a 16 um pad (``signoff/bfc_slice.toml``)
VDDS             one bump over the sensor, 3 mA at 0.7 V, on its own stack of
                 vias to the sensor's M5 straps
================ ================================================================

The 3% of static drop that the cells may see on VDD and VSS is split between
the levels: at most 1% inside a tile, from its supply pins, and at most 2% in
the slice's grid, from the bumps. Both are measured from the bumps, so the
chip's package and bumps must hold the supply at each bump at its nominal
0.7 V. VDDS may drop 2% from its bump to the sensor. The whole sign-off of
``slice-route-18`` (``signoff-slice-9``) reads 3.07% on VDD and 2.94% on VSS
at the tiles, over the slice's 2% (open), and 0.90% on VDDS.

Keep-out over the sensor
========================

The sensor's 48 um keep-out spans (402.752, 174.368) to (450.752, 222.368).
No cell lies in its 4 um halo and no net but the sensor's own enters it below
M7. The chip may cross it on M8 and M9 with supply straps only.

The alarm
=========

``temp_alarm`` is the alarm register ORed with ``scan_mode`` and is driven
straight from that logic on ``clk_fabric``. It is high during a fabric reset
and after it until the first valid reading below ``ALARM_THRESHOLD``, and high
in test. The power manager must synchronize it and treat high as
over-temperature, so that a slice that is in reset, in test or without a
reading counts as hot.

Power
=====

At the sign-off's workload (the bench's ``workload`` run, typical corner)
the slice draws 434.9 mW (``signoff-slice-9``): 417.4 mW in the eight tiles
(each at its own run's 51.9 mW, most of it in its SRAMs) and the sensor, and
17.5 mW in the slice's own cells. VDDS carries the sensor's 3 mA.

Tile budgets
============

Anyone who rebuilds the tile keeps its port budgets of
``constraints/bfc_tile_flow.sdc``, which :doc:`constraints` derives from the
slice's placement, and its clock insertion: the tile's registers at its ports
sit 256.0 ps behind its clock pin (237.1 to 275.5 ps, ``tile-route-15``),
and the slice's ECO brings each tile pin to the slice's mean arrival less
that figure (``flow/bfc_slice/eco.tcl``). A tile whose insertion changes
needs the slice's ECO run again.
