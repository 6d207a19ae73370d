=============
slice-route-7
=============

The same placement and global route as ``slice-route-6``, with the detailed
route cut off after 35 minutes on fourteen threads by the router's deadline:

.. code-block:: text

   [WARNING DRT-9910] 69369 violations are left after 4 rounds; the router was
   stopped.
   [INFO DRT-9984] Why: it was stopped (41417 to 40914 in 16 passes). Cure: more
   time, while the count falls; else more room at the places above: a lower
   density or more padding, a larger die, or more layers.

The database was kept before the flow's check for open nets, and the final
stage wrote ``6_final.odb``, the DEF, the netlist and the merged GDS. The
final report's extraction then refused the layout, and so did the flow's own
extraction of the SPEF files:

.. code-block:: text

   [ERROR RCX-0577] 14590 faults of the layout; no parasitics are kept.

So this run gives a routed database and a GDS at full size with 69,369
router DRC markers and open nets, and no slice parasitics: the flat timing
across both levels, which needs them, could not run. The whole sign-off ran
on it (``signoff/reports/bfc_slice.txt``), to show every class of violation
at the slice.

Four rounds left more markers than the six rounds of ``slice-route-6``
(36,458), whose count was still falling. The route needs room before time:
see ``slice-route-6`` for what the next pass should change.
