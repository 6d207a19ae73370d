==============
slice-route-14
==============

Two layouts of the slice that change only its supply grid, each from the
flow of ``slice-route-13`` in a build of its own, and judged by the
sign-off's drop analysis alone (``signoff run --only ir``, 46 to 49 minutes
on three cores).

Why
===

The sign-off reads the drop with the kit's sheet resistances, 0.401 ohm a
square on M7 to M9. The slice's M8 and M9 mesh had straps of 1.6 um at a
pitch of 10.8 um for each pair of VDD and VSS, so a strap carried 0.25 ohm a
micron, and the sign-off read 5.70% on VDD and 5.77% on VSS at the nodes where
it puts each tile's 52 mW (``signoff-slice-6``). The flow's own estimate, with
the platform's lower values for M8 and M9, had read about 2%.

slice-route-14: a denser mesh
=============================

M8 and M9 straps of 2.0 um, the widest that the kit's deck allows (M8.W.5,
M9.W.5), at a pitch of 6.0 um for each pair, so that each strap keeps 1.0 um
from the next, as M8.S.8 and M9.S.8 ask of wide straps
(``PDN_TOP_WIDTH``, ``PDN_TOP_PITCH`` in ``flow/bfc_slice/config.mk``). The
bump map gives 201 source points on each of VDD and VSS, against 112 and
116, because more straps lie under each 16 um pad.

======== ================================ ================================
Net      ``signoff-slice-6``              ``slice-ir-14``
         (``slice-route-9``)
======== ================================ ================================
VDD      5.70%, 39.9 mV at ``u_tile[0]``  0.52%, 3.64 mV at a clock buffer
VSS      5.77%, 40.4 mV at ``u_tile[0]``  4.68%, 32.8 mV at ``u_sensor``
VDDS     1.14%                            0.90%
======== ================================ ================================

The tiles' nodes read under 0.1 mV. What is left is the sensor's VSS: the
sensor's grid cuts the core grid out of the keep-out on M7 to M9, and its two
VSS straps on M7 reached the core grid only where the grid tool had lengthened one
of them to the next M8 strap, about 28 um of a 0.544 um M7 strap.

slice-route-15: VSS bridges over the sensor
===========================================

``flow/bfc_slice/keepout.tcl`` joins again, on M8 across the keep-out, each
core VSS strap that the cut interrupts over the sensor's VSS straps, with a
via onto each of them, where the bridge keeps a micron from every other M8
shape: four bridges and seven vias. No net but the sensor's own enters the
keep-out below M7, as before.

======== ================================
Net      ``slice-ir-15``
======== ================================
VDD      0.55%, 3.83 mV at a clock buffer
VSS      0.60%, 4.22 mV at a clock buffer
VDDS     0.90%, 6.28 mV at ``u_sensor``
======== ================================

All three nets meet the specification's 2% for the slice. The same run's
placement, macro and grid checks pass (``slice-ci-15``).

The rest of the layout
======================

The supply change moved the placement through the vias it adds on M7:
placed worst slack -39.8 ps in ``slice-route-15`` against -31.9 ps in
``slice-route-13``, routed setup on the flow's extraction -78.1 ps (total
-3.0 ns) against -77.5 ps, 0 router markers, 0 open nets, 0 antenna
violations. ``slice-route-14`` routed at -61.2 ps. These two layouts were not
taken by themselves; their supply grid is part of ``slice-route-16``.
