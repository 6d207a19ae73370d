============
tile-route-2
============

The first routed tile took the tree of ``tile-route-1`` (low-threshold
buffers) through global route, antenna repair, detailed route, fill and the
GDS merge, with a hold margin of 10 ps. Routing was clean: no DRC marker, no
antenna violation, and the global route ended with 31 gcell edges over the
adjusted capacity, each with free tracks left. Timing was not.

=================================== ============== ==============
Figure                              slow           fast
=================================== ============== ==============
worst setup slack                   -10.9 ps       +55.4 ps
total negative setup slack          -70.8 ps       0
worst hold slack                    -35.0 ps       -34.2 ps
total negative hold slack           -5,820 ps      -8,215 ps
=================================== ============== ==============

Hold failed at the 332 bank input registers (``slot_request``,
``slot_table``, ``slot_valid``) and nowhere else. Setup failed at 11 of them
and at 28 bits of ``command_wdata``. The two failures on the bank port are one
problem. For ``bank_req[316]`` at the slow corner the setup check leaves
50.2 ps for the way from the pin to the register (672 ps less the 537.6 ps
budget, 20 ps of uncertainty, 30.6 ps of setup and 33.6 ps between the
reference register's late and the input register's early arrival), while the
hold check asks for 52.8 ps (8 ps of uncertainty, 4.1 ps of hold and 40.7 ps
of arrival spread). At the fast corner the hold check asks for about 36 ps,
which is over 60 ps at the slow corner. No path length meets both, so the
repair keeps setup and leaves hold open.

The ``command_wdata`` misses come from the margin instead:

::

  cfg_wdata[89]: port 2.2, input buffer 42.1, three hold buffers 88.1
  command_wdata[89]$_DFF_P_/D   840.7  842.8   -2.1 (VIOLATED)

The table port has 70% of the period outside, enough for both checks, but the
10 ps of hold margin took the last of its setup slack. ``tile-route-3`` and
``tile-route-4`` run with a margin of 5 ps.
