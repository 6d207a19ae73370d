==============
slice-route-17
==============

The slice's layout as the flow now builds it: the flow of
``slice-route-13`` with the supply grid of ``slice-route-15``, the router's
settings kept from the floorplan on, setup repair that also closes the ends
within reach, and a threshold recovery after the route. ``slice-route-16``
is the same without the recovery.

Changes
=======

* ``flow/bfc_slice/config.mk`` and ``flow/bfc_slice/keepout.tcl``: the M8
  and M9 mesh of ``slice-route-14`` and the VSS bridges over the sensor of
  ``slice-route-15``; the sign-off's supply sources in
  ``signoff/bfc_slice.toml`` follow the new bump map (201 points on each of
  VDD and VSS, checked by ``make check-bumps``).
* ``flow/bfc_slice/router_settings.tcl`` sources the common and the slice's
  router settings, and ``flow/bfc_slice/scan_swap.tcl`` (after the floorplan)
  sources it too. In ``slice-route-13`` the settings that are kept in the
  database came only after global placement, whose repairs had by then left
  ``key_valid[4]`` driving an AND gate with no buffer, which the sign-off's
  electrical check failed (``signoff/reports/bfc_slice.txt``). In this run
  ``key_valid[4]`` drives a buffer.
* The slice's setup repair also closes the ends within reach
  (``tools/pnr_slice_settings.tcl``): tried after ``slice-route-13`` began,
  it met the placement with no failing end.
* ``flow/bfc_slice/vt_recover.tcl``, from ``flow/bfc_slice/drt_post.tcl``:
  after the detailed route, with the wires extracted, the SLVT cells with the
  most setup slack, at least 30 ps on every output, become their LVT twins,
  which have the same footprint and pins, until SLVT holds 22% of the
  standard cells. ``slice-route-16``, without it, routed with 28.0% of its
  cells on SLVT, over the specification's 25%.

Results
=======

``make place-slice final-slice`` on eight threads.

=================================== ================== ==================
Step                                ``slice-route-16`` ``slice-route-17``
=================================== ================== ==================
placement (func, slow corner)       +9.3 ps, no end    +9.3 ps, no end
                                    fails              fails
detailed route                      0 markers, 0 open  0 markers, 0 open
                                    nets, 0 antenna    nets, 0 antenna
threshold recovery                                     9,145 of 42,533
                                                       SLVT cells to LVT
SLVT share, routed                  28.0%              22.0%
routed setup, slow (flow's          -34.7 ps, total    -31.0 ps, total
extraction, flow constraints)       -1.39 ns           -0.76 ns
routed hold, slow / fast            +35.6 / -0.8 ps    +30.5 / +2.2 ps
=================================== ================== ==================

The recovery ran in 6 s on a trial of the same database read with its SPEF
and gave the same count; in the flow it reads its own extraction.

The sign-off's checks alone on this layout (``signoff/reports/bfc_slice.txt``):

* slack (``slice-se-17``): setup -18.8 ps at the slow corner on 19 of 44,851
  endpoints (total -0.12 ns), the broadcast copies into the bank
  multiplexers; hold -5.0 ps at the fast corner on 3 endpoints from the
  ``key_valid`` inputs, and -8.9 ps in shift; output hold in shift -230 ps on
  36 outputs (``ahb_hrdata`` and ``scan_out[17]``), as in earlier runs.
* electrical (``slice-se-17``): the port buffers pass, ``key_valid[4]``
  included; slew misses at the two inputs of one OA332x1 fed over a long net
  (up to 0.336 ns against 0.32 ns at the slow corner).
* ir (``slice-ir-17``): 0.57% on VDD, 0.51% on VSS and 0.90% on VDDS,
  against 2%.

No whole sign-off has run on it.
