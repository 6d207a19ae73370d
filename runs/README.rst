====
Runs
====

``runs.csv`` has one row for every synthesis and layout run that we kept, and
each run that decided something has a short record beside it. The figures of
a layout row come from ``flow/common/run_figures.py``, which reads the
reports that ``make place-tile`` and ``make place-slice`` write into
``build/bfc_tile/`` and ``build/bfc_slice/``.

=========== ==================================================================
Column      Meaning
=========== ==================================================================
run         name of the run, also the name of its record; ``-s2`` and
            ``-s3`` mark placements with seed 2 or 3 of global placement
date        day of the run
commit      the repository's last commit at the time; a ``+`` marks runs on
            files that were not committed yet (the flow's own files, and the
            RTL before it landed)
level       ``bfc_tile`` or ``bfc_slice``
stage       last stage reached: ``synth``, ``place``, ``cts``, ``route`` or
            ``eco`` (the scripted repair on the routed database)
wns_ps      worst setup slack at the slow corner, in ps; for ``synth``, the
            synthesis report with ideal clocks and fan-out wires
tns_ps      total negative setup slack, in ps
hold_ps     worst hold slack at the slow corner, ideal clocks before the tree,
            extracted wires after routing
overflow    global-route edges over their adjusted capacity, from a trial
            global route of the placed database
drc         router DRC markers (empty until a level is routed)
area_um2    cell area with the SRAMs; synthesis counts the SRAMs by their
            Liberty area (7,568 um2), layout by their LEF size (7,725 um2)
cells       instances with the SRAMs, without taps and endcaps
=========== ==================================================================

From ``slice-place-9`` and ``tile-route-9`` on, placed timing is read in
the sign-off's ``func`` mode, which cuts the scan ports. Before, it was read
with the flow constraints alone, which time the scan ports at the core clock
so that the flow repairs their hold.

Placement timing uses placement parasitics, the flow constraints with their
5% derates and 10% on the SRAMs, and the clock uncertainty (20 ps setup,
8 ps hold). No timing repair runs before the clock tree at the tile, so its
placed slack is what global placement and the design repairs leave. The slice
runs a setup repair before legalization from ``slice-place-2`` on, and is
timed with the tile's slow view.

Records
=======

=================================== ===========================================
Record                              What it decided
=================================== ===========================================
:doc:`tile-synth-1`                 the tile's size from its first synthesis
:doc:`tile-place-1`                 floorplan bring-up: grid, SRAM halo, scan
:doc:`tile-synth-3`                 zero clock latency in synthesis
:doc:`tile-place-3`                 table-port pins between the front end and
                                    the bank
:doc:`tile-place-6`                 bucket SRAM order by the compare
:doc:`slice-synth-2`                the slice against the tile's views, and
                                    the cell count of both levels
:doc:`slice-place-1`                slice bring-up, and setup repair at
                                    placement
:doc:`slice-place-3`                no regions for the bank multiplexers, a
                                    denser grid in the spine, and pins clear
                                    of the straps (``slice-place-4``)
:doc:`slice-route-10`               placement study of the slice: edge
                                    registers, issue records, layer ranges
                                    for long hops, reset copies; not taken
                                    (``slice-route-11``, ``slice-route-12``)
:doc:`slice-route-13`               SLVT cells in the slice's repairs, the
                                    router's crosstalk cures off, edge
                                    registers, stage sources traced through
                                    repeaters, the allocator's late choice:
                                    placed -31.9 ps, routed -77.5 ps
:doc:`slice-route-14`               the slice's M8 and M9 mesh, and VSS
                                    bridges over the sensor
                                    (``slice-route-15``): the sign-off's drop
                                    from 5.7% to 0.6%
:doc:`slice-route-17`               settings kept from the floorplan on,
                                    repair closing the ends within reach,
                                    threshold recovery after the route: placed
                                    +9.3 ps, routed -31.0 ps, SLVT 22.0%
:doc:`slice-route-18`               the 2:1 outline, the scripted ECO on
                                    the routed slice with the tiles' clock
                                    pins balanced, threshold recovery that
                                    spares the clock tree
:doc:`slice-route-19`               the layout before the register block's
                                    mend, and its whole sign-off
                                    ``signoff-slice-10``
:doc:`slice-ir-20`                  where the sign-off's drop at the slice
                                    comes from; the drop row a tool item, and
                                    ``make check-ir-slice`` in its stead
:doc:`fresh-clone-1`                ``make all``, ``make handoff`` and ``make
                                    signoff`` from a fresh clone
:doc:`fresh-clone-2`                the same from a commit with the current
                                    record: the same verdicts as the main
                                    checkout's whole runs
:doc:`slice-cts-21`                 the builder's clock tree against the
                                    plan; scripted trunks tried and not kept
                                    (``slice-cts-22``)
:doc:`slice-route-26`               the layout that the slice's figures come
                                    from: the mended netlist at placement
                                    density 0.32, crowded bins spread after
                                    the global route, and its whole sign-off
                                    ``signoff-slice-11``
:doc:`fresh-clone-3`                ``make all`` and ``make handoff`` from a
                                    fresh clone of that layout: the same
                                    netlists, DEF, SPEF, views and geometry
=================================== ===========================================

``slice-synth-1`` is the first synthesis of the slice with the tiles and the
sensor as black boxes. It gave 31,816 cells, 9,821 of them registers, and
5,131 um2 without the tiles. With eight tiles of 22,769 cells the two levels
hold about 214,000 cells against the planned 280,000, and each level stays
well below its limit (90,000 for the tile, 114,000 for the slice).

``slice-synth-2`` times the slice against the placed tile's slow view and
gives 31,814 cells, so the two levels now hold 213,966.
