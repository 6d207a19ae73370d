=============
slice-place-9
=============

With the request path staged at G + 2 and G + 4 (latency 23), the first
placement of the new RTL, ``slice-place-5``, still missed by 93 ps on mission
paths. Every tile-crossing group failed, by 60 ps to 93 ps, and all for the
same reason: global placement left each stage register beside the end of its
path with more pins, so one cycle got nearly the whole way across the spine.
The bank transport registers of bank 3 sat at x = 455 um, with their tile's
pins 300 um further east, and the configuration bus register fed all eight
tiles from y = 293 um, north of the spine's middle. Repeated wire across the
spine costs about 1.2 ps/um at the slow corner here.

The runs that followed each changed the things that the paths of the one
before pointed to:

* ``slice-place-6``: ``flow/bfc_slice/place_registers.tcl`` (run after global
  placement) moves each stage register, with the inverter on its output, to
  the middle of the box around its data source and its loads. Key transport
  went from -50 to -8 ps and results from -61 to -23 ps. Moving the
  allocator to the middle of the spine broke its own 17-level paths (-120 ps),
  and was taken back.
* ``tile-place-7`` and ``tile-place-8``: the tile's outputs were given the
  15 fF that they drive in the slice, and its budgets were raised so that it
  keeps its input and output registers at the pins (see
  ``doc/constraints.rst``). The tile needed a setup repair at placement to
  stay at -2.7 ps.
* ``slice-place-7``: a trial global route showed that the congestion was not
  at the spine's cuts but in one block north of the sensor, up to 3,246% of
  what detailed routing can fill, where all eight banks' multiplexers sat
  together. The script now moves each bank's multiplexer, with its select and
  bank transport registers, to the middle of the way from the broadcast
  registers to its tile, as the plan has it.
* ``slice-place-8``: the core reset's distribution register is copied for the
  spine, the key transport and each tile (RTL), and the placement density went
  from 0.60 to 0.40, since the spine is mostly empty and the crossbar needs
  room for its wires.
* ``slice-place-9``: each tile gets its own copy of the configuration bus
  register (RTL), the registers are moved before the scan chains are stitched
  as well as after global placement, so that no chain link runs back across
  the spine, and the placed report times the sign-off's ``func`` mode, in
  which the scan ports are cut.

===================================== ============== ============== ==============
Group (worst slack, slow corner)      slice-place-5  slice-place-8  slice-place-9
===================================== ============== ============== ==============
keys, transport to tile               -50.4          -62.2          +158.3
push records, tile to allocator       -92.8          -28.1          -12.4
pops, allocator to tile               -68.7          -28.5          +0.9
requests, launch to transport         -81.8          +11.7          +79.9
bank transport to tile                -92.2          -24.5          +42.2
results, tile to transport            -60.9          -11.2          +105.3
table port to tile                    -91.5          -94.7          +159.8
core reset to tile                    -64.3          +181.0         +188.3
worst slack, all paths                -154.9         -117.0         -88.4
total negative slack (ps)             -25,353        -7,561         -4,297
trial global route, tightest area     n/a            1,918%         248%
===================================== ============== ============== ==============

The worst paths left in ``slice-place-9`` are at the west edge: the credit
counters and ready registers, whose inputs come from the ``key_valid`` pins
with 300 ps of outside delay (-88 ps), and the input registers of the far
lanes (-71 ps). Runs ``slice-place-10`` to ``slice-place-13`` moved these
registers to their pins, with and without the logic in front of them. Each
was worse (-116 ps to -280 ps): pinned input registers leave the key's first
hop toward the far tiles too long, and the credit logic pulled buffers of the
reset and of the clear status away from their other loads. Those moves were
dropped, and the flow is back at the script of ``slice-place-9``.

Not reached: the target of -34 ps. The trial global route still has 7% of
the die above 100% around the channel mouths north of the sensor.
