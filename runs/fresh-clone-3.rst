=============
fresh-clone-3
=============

``make all`` and ``make handoff check-handoff`` in a fresh clone of commit
``2e788cd``, whose layout files are those of ``slice-route-26`` (the slice
after the register block's mend) and ``tile-route-15``. It repeats the
rebuild of ``fresh-clone-2`` for the current layout. ``make signoff`` was not
run from the clone (see below).

Set-up
======

A clone into a new folder outside the main checkout, with an empty
``build/`` folder, on this machine (15 cores, 47 GB), nothing else running.
``make all`` ran with the Makefile's thread counts (4 for the tile's flow, 8
for the slice's).

Results
=======

================================ ============ ==============================
Step                             Wall time    Result
================================ ============ ==============================
``make all``                     28 min 44 s  exit 0, peak 6.2 GB
``make handoff check-handoff``   2 min 21 s   exit 0
================================ ============ ==============================

Each result was compared with the one in the main checkout's ``build/``, from
which ``signoff-slice-11`` and ``signoff-tile-7`` were run:

* byte for byte the same: both levels' synthesis netlists, floorplan, placed
  and final DEF, final netlists, the tile's SPEF at both corners, the
  slice's ECO SPEF, the tile's LEF, Liberty views and view SDC, and every
  hand-off view but the GDS (the slice's LEF and abstract LEF, netlist, SPEF
  at both corners, Liberty at three corners, SDC files, and the tile's and
  the sensor's views);
* the same geometry in every cell, by KLayout's layout comparison, in both
  levels' GDS, the tile's merged GDS and the hand-off GDS, whose bytes differ
  in their time stamps;
* the same reports once the build folder's path and the run times are taken
  out (the final route, scan, timing, clock, congestion and drop reports of
  both levels).

So the committed files rebuild the layouts and views that the README's
figures and the last whole sign-offs come from. ``make signoff`` from the
clone was not run: its inputs are the files above, identical to those of
``signoff-slice-11`` and ``signoff-tile-7``, but the sign-off's verdicts were
not recomputed from this clone.

``make all`` took nearly twice the 15 minutes of ``fresh-clone-2``. The tile
took 2 minutes and the slice's synthesis to placement 3, and the slice's
placed database reached its final GDS in 22 minutes: clock tree 6 min 30 s,
global route with the spreading after it 3 min 15 s, detailed route 5 min
28 s, and the ECO, the reports and the GDS merge the rest. Earlier stage
times of the same steps were not kept, so where the extra time went is not
known.
