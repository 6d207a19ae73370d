========
Releases
========

After release 1.0
=================

These changes are on the main line and not yet in a release.

* The register block ends a table command four ``clk_fabric`` edges after
  it sees ``ack`` low, and raises ``req`` again when it sees the core in
  reset or clearing from the fall of ``req`` to that end, so that a core
  reset during a command no longer loses it (commit ``45a7894``). The
  completion bound is now 60 ``clk_core`` cycles plus ten ``clk_fabric``
  cycles.
* The fabric reset's minimum is 6 ``clk_fabric`` cycles plus 3 ``clk_core``
  cycles (14.02 ns at the rated clocks), and the clocks may run in any ratio
  in which the ``clk_fabric`` period is at most 130 ``clk_core`` periods
  (87.36 ns at the rated ``clk_core``), so that the fabric side sees every
  core reset.
* The interface and the specification give the order of AHB-Lite transfers,
  when ``TABLE_RDATA`` loads, and the edges at which ``temp_alarm``, the first
  reading, core_up, clear_done and ``key_ready`` follow their resets.
* The bench has the test ``command_core_reset``, and ``make check-settle``
  checks the same rule inside the slice.
* ``make flat-timing``, ``make flat-timing-shift`` and the final route
  reports give a verdict and fail on a miss, and ``make signoff`` builds what
  it signs off, runs the project's own checks and fails unless both levels
  give SIGNOFF PASS.
* The slice is laid out afresh (``runs/slice-route-26.rst``) at a placement
  density of 0.32, with crowded bins spread after the global route. The tile
  is unchanged.

Release 1.0
===========

The first release of the slice and its tile: RTL, testbench, constraints,
flow, the hand-off views that ``make handoff`` builds, and the documents, as
one commit (tag ``v1.0``). ``make all`` rebuilds both levels from it, and
``make handoff`` the views for chip integration (:doc:`integration`).

Sign-off
--------

===================== ================================= ===========================
Level                 Verdict of the sign-off command   Run
===================== ================================= ===========================
tile (``bfc_tile``)   SIGNOFF PASS, 28 checks           ``signoff-tile-6``, and
                                                        again from a fresh clone
                                                        (``fresh-clone-2``)
slice (``bfc_slice``) SIGNOFF OPEN, 27 checks pass;     ``signoff-slice-10``
                      open: ``drc`` and ``ir``, both    (``--record``), and again
                      tool items of ``signoff/pending`` from a fresh clone
                                                        (``fresh-clone-2``)
===================== ================================= ===========================

The slice is therefore **not signed off** by the command's verdict, which
only SIGNOFF PASS gives. Both open checks are items where the command cannot
serve this design, each with an own check standing in that passes:

* ``drc``: 1,380 markers of M4.W.3, every one inside an SRAM of a tile,
  where the kit has no SRAM layout (``make check-drc-sram``);
* ``ir``: 2.75% on VDD and 2.57% on VSS against the slice's 2%, at the node
  where the command sinks each tile's whole current, tied to the middle of
  the tile's supply pin stripes; with each tile drawing its current along
  its stripes the same layout reads 1.32% and 1.37% (``make
  check-ir-slice``, ``runs/slice-ir-20.rst``).

The command's release bars (``signoff run --release``) allow no open row, so
the slice does not meet them; that run was not made. The fresh clone ran
from commit ``02106c3``; the commits from there to the tag add the clock
tree check and its tests, change CI's steps and its installation of pytest,
and add records and documents; in the one file of the layout that they
touch, the slice's keep-out script, they change one comment. Nothing that
the layout, the views or the sign-off compute from has changed.

CI
--

``make ci`` through ``.ci/run`` in a fresh clone of commit ``db6255d``, with
an empty build folder, a new home folder and only ``PATH`` in its
environment, on this machine: 25 steps passed, none failed and no listed
miss, in 68.5 minutes. The commits after it change only this file and the
two comments above.

Exit criteria
-------------

================================= ==========================================
Criterion                         Result (run)
================================= ==========================================
flat timing, both levels, tile    function mode: slow setup +0.1 ps, hold
copies with their own parasitics  +31.5 ps; fast setup +167.7 ps, hold
                                  +1.8 ps; shift mode: setup +2,871.6 ps,
                                  hold +1.8 ps (``make flat-timing``,
                                  ``make flat-timing-shift``,
                                  ``slice-route-19``)
the sensor's pins against its     least margin ``enable`` hold +125.5 ps
model                             (slow), +25.3 ps (fast)
                                  (``slice-route-19``)
halo and keep-out after routing   no cell in the halo, no other net below
                                  M7 over the keep-out; nine signal nets
                                  cross it on M7 (``make check-targets``,
                                  ``slice-route-19``)
sustained workload                1.000 and 0.597 keys a cycle on the
                                  slowest lane, latency 23 cycles with no
                                  spread (``signoff-slice-10``)
hand-off views read back          every item passes (``make
                                  check-handoff``, ``slice-route-19``)
================================= ==========================================

Known weaknesses
----------------

The README's open items list each with its figure. In short: the two tool
items above; flat-timing margins of +0.1 ps (setup, slow) and +1.8 ps (hold,
fast); a ``clk_core`` insertion delay of 571.2 ps at the slice's registers,
close to the 672 ps period; three surviving control mutants at the slice
that no port shows (``tb/surviving_mutants.rst``); SRAM timing and power
from the kit's typical-only SRAM model; and no layout for the SRAMs or the
sensor in the GDS.
