=============
fresh-clone-2
=============

``make all``, ``make handoff check-handoff`` and ``make signoff`` in a fresh
clone of commit ``02106c3``, whose ``runs/signoff.csv`` holds the figures of
``signoff-slice-10`` and ``signoff-tile-6``. It repeats ``fresh-clone-1``
(whose slice record was stale) and tries the two tool items of
``signoff/pending`` again.

Set-up
======

A clone into a new folder outside the main checkout, with an empty
``build/`` folder and no specification lock folder beside it, on this machine
(15 cores, 47 GB). ``make all`` ran with the Makefile's thread counts (4 for
the tile's flow, 8 for the slice's). Beside ``make all`` ran the clock tree
trials of ``slice-cts-21``; nothing heavy ran beside ``make signoff``.

Results
=======

=============================== ============ =====================================================
Step                            Wall time    Result
=============================== ============ =====================================================
``make all``                    15 min 7 s   exit 0
``make handoff check-handoff``  1 min 21 s   exit 0
``make signoff``                2 h 12 min   tile SIGNOFF PASS; slice SIGNOFF OPEN, open only
                                             on the two tool items; exit 0
=============================== ============ =====================================================

Each result compared byte for byte with the one in the main checkout's
``build/``, from which ``signoff-slice-10`` and ``signoff-tile-6`` were run:
the tile's and the slice's synthesis netlists, final DEF and netlists, the
slice's SPEF at both corners, and the tile's LEF and its slow and fast
Liberty views are identical.

The sign-off from the clone
===========================

``make signoff`` ran alone on the machine, the tile's whole run and then the
slice's, 2 h 11 min 38 s in all.

* Tile: SIGNOFF PASS, 28 checks passed; ``lock`` is not applicable without
  the specification's lock folder beside the clone. Setup +1.794 ps, hold
  +8.259 ps, 51.913 mW, the figures of ``signoff-tile-6``.
* Slice: SIGNOFF OPEN (not signed off), 27 checks passed, ``record`` among
  them (19 of 19 figures within their bounds of ``signoff-slice-10``'s
  record), and only the two rows of ``signoff/pending`` open:

  - ``drc``: 1,380 markers of M4.W.3 ("M4 vertical width may not be an even
    integer multiple of its minimum width"), on the same 740 of 3,698
    windows, first at (503.82, 65.04), inside an SRAM of tile 2;
  - ``ir``: VDD 2.7549% (19.3 mV) at tile 4's node, VSS 2.5679% (18 mV) at
    tile 3's node, against 2%; VDDS passes.

  Setup +4.358 ps, hold +8.976 ps, 434.8 mW, lane rates 1.000 and 0.597,
  latency 23 with no spread: the figures of ``signoff-slice-10``.

Both tool items were tried again here with the same command (version 1.6d)
and read as before, to the marker and to the tenth of a millivolt; they stay
open with their own checks standing in (``make check-drc-sram``, ``make
check-ir-slice``).

So from a clean checkout ``make all``, ``make handoff`` and ``make signoff``
rebuild the layouts that the README's figures come from and give the same
verdicts as the main checkout's whole runs, the record included.
