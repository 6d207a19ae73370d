============
tile-route-1
============

The first clock tree of the tile was built with the buffers that the tree
builder picks for itself, at a skew bound of 20 ps, and the repair after it
read the constraints again so that the port budgets count from the built
tree. The tree reached the registers 272 to 286 ps after the clock pin at the
slow corner, through up to eight buffers. After the repair the tile missed
setup by 4.6 ps and hold by 44.7 ps, and the hold repair had added 5,754
buffers. Every hold miss that was left was an input register, for example:

::

  bank_req[121]: input external delay at 255.3 (reference register, early)
  u_bank.slot_request[121]$_DFF_P_/CLK at 302.8 (late)
  u_bank.slot_request[121]$_DFF_P_/D   322.1  277.4  -44.7 (VIOLATED)

An input delay counts from the clock arrival at one reference register near
the mean, and the timer gives that arrival no credit for the part of the tree
that the two registers share. The 5% derates of the constraints apply to the
clock paths too, and with the slews they move, the early and late arrival of
one register lie about 17% of the insertion delay apart. At the slow corner
that is 37 ps of a 220 ps tree. The hold check sees the reference register
early and the input register late, and the setup check the other way round,
so each input path has to fit between the two. A smaller insertion delay
narrows the spread.

The tree is now built from low-threshold buffers (``BUFx4`` to ``BUFx24``,
``CTS_ARGS`` in ``flow/bfc_tile/route.mk``), on the same placement and with
the same repair.

=================================== ================ ================
Figure, after the repair            own choice       LVT buffers
=================================== ================ ================
tree buffers                        847              532
insertion delay, slow (mean)        277.9 ps         232.6 ps
insertion delay, fast (mean)        157.4 ps         145.9 ps
registers' spread, slow             14.0 ps          18.2 ps
hold buffers                        5,754            4,975
worst setup slack, slow             -4.6 ps          -8.4 ps
worst hold slack, slow              -44.7 ps         -33.7 ps
worst hold slack, fast              -31.1 ps         -32.7 ps
=================================== ================ ================

Both trees put the six SRAMs among the registers' sinks, their clock pins
within 12 ps of the registers' mean, so they needed no tree of their own. The input registers of the bank
port still missed hold, which ``tile-route-2`` follows up.
