===========
Integration
===========

What chip integration needs to place four slices and connect them. The ports
and their behaviour are in :doc:`interface`, the reasons behind the floorplan
in :doc:`floorplan` and the constraints in :doc:`constraints`. ``make
handoff`` builds the hand-off views into ``build/handoff/`` (see "Hand-off
views" below) from the layout ``slice-route-26`` (``runs/slice-route-26.rst``),
whose whole sign-off is ``signoff-slice-11``, with the tile
``tile-route-15``, and ``make check-handoff`` reads them back against each
other. Each figure names its run.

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

At the slow corner, on the flow's extraction of ``slice-route-26``:

============== ======================================== =====================
Clock          Arrival at the slice's own registers     Spread at registers
               (from the clock pin)                     on ports and tiles
============== ======================================== =====================
``clk_core``   570.6 ps mean                            21.6 ps from the mean
                                                        of 572.0 ps
``clk_fabric`` 197.4 ps mean at the boundary registers  2.4 ps from the mean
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
``rst_fabric_n`` for at least 6 ``clk_fabric`` cycles plus 3 ``clk_core``
cycles (14.02 ns at the rated clocks), with the clocks running. The clocks may
run in any ratio in which the ``clk_fabric`` period is at most 130 ``clk_core``
periods (87.36 ns at the rated ``clk_core``), because a slower ``clk_fabric``
can miss a core reset and lose a table command. The two resets may come in any
order. After a core reset ``key_ready``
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
hold the fabric's registers. The chains run 127 to 1,191 flops long
(``make check-floorplan`` on ``slice-route-26``). The kit's scan flop has
only an inverted output, so the data changes polarity at every flop along a
chain; ``make scan-shift`` shifts a pattern through each chain in simulation
of the routed netlist and gives the expected output.

Supplies
========

================ ================================================================
Net              Where it enters
================ ================================================================
VDD, VSS         bumps on M9 on a 50 um grid, VDD and VSS alternating (68 VDD
                 and 67 VSS bumps), each with a 16 um pad over the M9 straps of
                 its net (the points of ``signoff/bfc_slice.toml`` cover them)
VDDS             one bump over the sensor, 3 mA at 0.7 V, on its own stack of
                 vias to the sensor's M5 straps
================ ================================================================

The 3% of static drop that the cells may see on VDD and VSS is split between
the levels: at most 1% inside a tile, from its supply pins, and at most 2% in
the slice's grid, from the bumps. Both are measured from the bumps, so the
chip's package and bumps must hold the supply at each bump at its nominal
0.7 V. VDDS may drop 2% from its bump to the sensor. On ``slice-route-26``
the slice's drop check that stands in for the sign-off's reads 1.33% on VDD
and 1.40% on VSS (``make check-ir-slice``), and the sign-off 0.82% on VDDS
(``signoff-slice-11``). The sign-off's own figure for VDD and VSS, 2.75% and
2.56%, comes from the way it takes a tile's current and stays open as a tool
item (``signoff/pending``, :doc:`floorplan`). By the budgets the chip takes
none of the 3%: it must hold each bump at 0.7 V. As measured, the worst of
the slice (1.37%) and of the tile (0.84%) add to 2.21%, so about 0.8% is left
in practice, which the slice does not claim.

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
the slice draws 433.4 mW (``signoff-slice-11``): 416.5 mW in the eight tiles
(each at its own run's 51.8 mW, most of it in its SRAMs) and the sensor, and
16.9 mW in the slice's own cells. VDDS carries the sensor's 3 mA.

Tile budgets
============

Anyone who rebuilds the tile keeps its port budgets of
``constraints/bfc_tile_flow.sdc``, which :doc:`constraints` derives from the
slice's placement, and its clock insertion: the tile's registers at its ports
sit 256.0 ps behind its clock pin (237.1 to 275.5 ps, ``tile-route-15``),
and the slice's ECO brings each tile pin to the slice's mean arrival less
that figure (``flow/bfc_slice/eco.tcl``). A tile whose insertion changes
needs the slice's ECO run again.

Hand-off views
==============

``make handoff`` writes these into ``build/handoff/`` from the final layout;
``make check-handoff`` then holds the LEF's pins, each Liberty file's pins
and the netlist's ports to each other, each SPEF's nets to the netlist, and
the supply pins to M9. On ``slice-route-26`` every item passes (2,716
signal pins; VDD 151, VSS 150 and VDDS 2 rectangles on M9).

=============================== =====================================================================
File                            What it is
=============================== =====================================================================
``bfc_slice.gds``               the slice's GDS, with the tile's GDS merged in (its SRAM cells are
                                empty: the kit has no SRAM layout)
``bfc_slice.lef``               abstract: every signal pin on its edge and layer as placed, an
                                obstruction over the whole outline on each layer M1 to M9, and the
                                supply pins VDD, VSS and VDDS as their M9 straps (VDDS: the two
                                straps over the sensor that its bump lands on)
``bfc_slice_ss.lib``,           timing views at the slow, typical and fast corners, each written in
``bfc_slice_tt.lib``,           a session with that one corner loaded, from the function mode's
``bfc_slice_ff.lib``            constraints without their driving cells; the typical view takes the
                                slow corner's parasitics, since the kit has one set of extraction
                                rules
``bfc_slice.v``                 the final netlist
``bfc_slice_slow.spef``,        parasitics of the final layout at the slow and fast corners
``bfc_slice_fast.spef``
``sdc/``                        the SDC of each mode: function is ``bfc_slice_func.sdc`` followed
                                by ``bfc_slice_flow.sdc`` (the flow's constraints), scan shift is
                                ``bfc_slice_shift.sdc`` alone
``thermal_sensor/``             the sensor's LEF, Liberty at three corners and behavioural model
``bfc_tile/``                   the tile's LEF, Liberty at three corners and its port budgets
                                (``bfc_tile_flow.sdc``), for anyone who rebuilds the tile
=============================== =====================================================================

The views carry no keep-out of their own beyond the obstructions: the chip
may use nothing of M1 to M7 over the slice, and over the sensor's keep-out
(see above) nothing but supply straps on M8 and M9.
