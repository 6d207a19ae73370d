=============
tile-route-10
=============

``tile-route-5`` showed that input budgets of 85% leave the tile too little
after the clock tree, and ``tile-route-4-eco`` that the 80% budget with a
least input delay of zero fails hold at the bank port. Runs 6 to 10 moved
the constraints in small steps, each to the paths that the one before left
failing, and took the tile through the whole flow each time (about four
minutes on eight threads).

=============== ============================================= ======= ======= ========
Run             Change                                         Setup   TNS     Hold
=============== ============================================= ======= ======= ========
tile-route-6    inputs 80%, least input delay 10%, outputs     -28.0   -6,540  +10.0
                75%, 15 fF on each output
tile-route-7    ``req_data`` at 70%                            -9.2    -397    +24.4
tile-route-8    ``cfg_rdata``, ``cfg_init_done`` at 70%         -7.9    -46     +23.1
tile-route-9    M5 straps 0.216 um wide, 15 ps setup margin    -10.0   -205    +13.8
                in the repairs and the ECO
tile-route-10   ``res_*`` at 70%                               -2.8    -5.3    +21.8
=============== ============================================= ======= ======= ========

Setup and total negative slack are at the slow corner, hold is the worse of
the two corners' worst hold slack, all in ps on the flow's own extraction.
Each failing group in runs 6 to 9 was a set of output ports whose registers
sit behind the clock tree's insertion delay (213 ps to 236 ps at the slow
corner): an output budget counts from the mean arrival, and the slice had the
slack to give (``runs/slice-place-9``).

The whole sign-off of ``tile-route-8`` (``signoff-tile-1``) passed 23 checks
and failed ``slack`` (setup -10.0 ps at ``bank_req[63]``, and hold in
``shift`` at 775 inputs whose least delay was zero there), ``ir`` (1.03% and
1.02% against 1%), ``electrical`` (two bank inputs without a port buffer),
``gatesim`` (an assertion that fired before the first reset) and ``record``.
The wider M5 straps, the least input delay in ``shift``, the ECO's port
buffers and the bench's assertion control answer these; see
``signoff/reports/``.
