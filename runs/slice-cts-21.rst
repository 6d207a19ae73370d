============
slice-cts-21
============

Whether the slice's ``clk_core`` tree should be built by a script of our own
(the plan's trunk down the central channel to a branch point just north of
the sensor's keep-out, then balanced branches), or stay the tree builder's,
and how the builder's tree compares with the plan.

The builder's tree against the plan
===================================

``make check-clock-tree`` (``flow/bfc_slice/clock_tree.tcl`` and
``scripts/check_clock_tree.py``) walks the tree of the routed slice from the
clock port by connection, and checks it against ``doc/floorplan.rst``. On
``slice-route-19`` with its ECO (the layout of ``signoff-slice-10``, commit
``be98a78``), at the slow corner with the extracted wires, it passes
(``signoff/reports/bfc_slice_clock_tree.txt``):

* sinks: all 19,051 registers of the clock report and the 8 tile clock
  pins, under 1,237 buffers and clock gates;
* trunk: the port at (426.9, 428.7) drives three buffers in the central
  channel (x 421.09 to 432.43), from north to south, the last at
  (421.8, 222.6);
* branch point: that last buffer, 0.2 um north of the keep-out's edge
  (y 222.4) and over it in x; the clock reaches it at 110.5 ps (early) to
  124.7 ps (late);
* branches: the west one holds 10,260 registers and tiles 0, 1, 4 and 5, the
  east one 8,791 registers and tiles 2, 3, 6 and 7; their mean arrivals,
  with each tile's registers at its pin's arrival plus the tile's own
  insertion delay (249.0 ps mean), are 571.9 and 570.4 ps, 1.6 ps apart;
* insertion delay at the slice's registers: mean 571.2 ps, 547.8 to
  596.1 ps; tile pins 313.3 to 322.4 ps;
* of the 200 worst setup paths between two clocked ends of ``clk_core``,
  130 share only the trunk, down to the branch point (about 22% of their
  launch's insertion delay; 14.2 ps of pessimism removed), among them the
  worst (+6.9 ps, lane 5's east broadcast copy into bank 2's carried
  request, which lie on either side of the branch point). The others share
  more: 38 down to the east branch's second level, 21 down to a level-6
  buffer (34.4 ps removed), and a few deeper.

So the builder chose the plan's topology: the trunk down the central
channel, the branch point just north of the keep-out, and two branches
along the spine that are balanced to 1.6 ps. The tiles' pins are brought to
the same mean by the ECO's tile-pin buffers (``flow/bfc_slice/eco.tcl``).
The drawing, ``doc/images/slice_clock_tree.svg``, is the check's own.

Trials of a scripted trunk
==========================

Both trials start from the placed database of ``slice-route-19``
(``3_place.odb``) and run the flow's tree step with the same settings
(SLVT buffers, a skew bound of 20 ps), eight threads. A trial script ahead
of the builder (not committed) finds the clock port, the tiles and the
sensor by query, places two BUFx24 (SLVT) on the die's centre line, one
4 um south of the north tiles (y 318.3) and one 2 um north of the keep-out
(y 224.4), and moves every sink of ``clk_core`` onto the second one's
output.

Columns: the builder alone (the tree step of ``slice-route-19``); the
trunk, then the builder (``slice-cts-21``); the trunk, with the builder
given only the branch point's net and the clock gates' nets
(``slice-cts-22``).

=============================== ================= ================= =================
Figure (tree step)              builder alone     ``slice-cts-21``  ``slice-cts-22``
=============================== ================= ================= =================
clock buffers                   1,179             1,385             350 below the
                                                                    branch point, and
                                                                    a tree per gate
levels                          19                21                15, and 3 to 6
                                                                    below each gate
insertion, builder's figure     314.3 to 620.3 ps 350.6 to 658.1 ps 167.6 to 456.0
                                                                    ps, the gates'
                                                                    trees apart
register spread by the timer    120.3 ps          125.6 ps          not reached
after the tree's repair         setup -75.4 ps,   setup -94.5 ps,   not run
(placement estimate)            TNS -127.6 ps,    TNS -332.4 ps,
                                hold +5.2 ps      hold +6.0 ps
=============================== ================= ================= =================

* With the trunk ahead of it (``slice-cts-21``), the builder traces the
  clock through the two buffers and builds its own tree below the branch
  point, with its own trunk levels again: two more levels, 206 more buffers,
  about 36 ps more insertion delay everywhere, and a repair after the tree
  that ends 19 ps worse in setup and 2.6 times the total negative slack.
* Given the branch point's net and each clock gate's output as its nets
  (``-clk_nets``, ``slice-cts-22``), the builder builds each of the 57 nets
  alone and balances none against another: the gates' own trees range from
  about 55 to 281 ps below their gates, about 225 ps apart before the
  gates' own arrivals count, where the builder alone keeps all registers
  within 120.3 ps by the timer. The trial was not carried further.

Decision
========

The tree stays the builder's. It already has the plan's trunk and branch
point, its branches are balanced to 1.6 ps, and both scripted forms were
worse at the tree step. ``make check-clock-tree`` keeps it to the plan: it
fails if the trunk leaves the central channel, if the branch point is not
over the keep-out and within 20 um north of it, or if the branches' mean
arrivals drift more than 20 ps apart (the tree's skew bound). It runs in CI.
