=========
Floorplan
=========

The slice is laid out at two levels. ``bfc_tile`` is hardened once, and
``bfc_slice`` places it eight times around the spine that carries the
slice's own logic. Each level has its flow settings in ``flow/<level>/`` and
its sizes derived below.

Tile
====

``bfc_tile`` holds one lane front end and one bank with its six SRAMs, and the
slice places it eight times. Its spine edge is the north edge as drawn, and
every tile pin lies there on M5. The SRAMs stand on the south edge in
back-to-back pairs, the lane front end fills the west end, and the bank logic
lies in the columns between the pairs and in the strip along the spine edge.
The slice places the north row mirrored about X, so the pin order along the
edge is the same in both rows.

::

   north, spine edge, M5 pins:  key_ | req_ | cfg_ | bank_ | res_ | rst_, scan_
   +--------------------------------------------------------------------------+
   |  strip along the spine edge (14.8 um of rows above the SRAMs)            |
   |                         +----+      +----+----+      +----+----+         |
   |   lane front end        | B2 |  b   | B0 | B3 |  c   | B1 | B4 |  d      |
   |   (49.5 um wide)        |    |      |    |    |      |    |    |         |
   |                    +----+    |      |    |    |      |    |    |         |
   |                    | F  |    |      |    |    |      |    |    |         |
   +--------------------+----+----+------+----+----+------+----+----+---------+
   south, outer edge          F: filter SRAM, Bn: bucket SRAM n, b c d: logic columns

All sizes below are in um. The numbers that the flow uses stand in
``flow/bfc_tile/config.mk``.

Size
----

The tile's size follows from its measured cell area at 63% utilization, with
utilization counted as cells plus macros over the core. We count the cells
after the scan swap, because the swap happens right after the floorplan and
every flop then grows from DFFHQNx1 (0.2916 um2) to SDFHx1 (0.3645 um2).

=================================================== =========
Item                                                um2
=================================================== =========
standard cells from synthesis (22,763 cells)         4,337
scan swap, 9,574 flops at 0.0729 each                  698
six SRAMs by their LEF outlines                      7,725
cells and macros                                     12,760
core at 63%                                          20,254
core as drawn (201.636 x 99.90)                      20,143
=================================================== =========

The core was drawn from the first synthesis (``runs/tile-synth-1``), whose
cells and SRAMs came to 12,688 um2 and asked for 20,140 um2. With the current
netlist the tile starts placement at 63.3% counting cells and SRAMs, and at
63.8% with the 3,097 taps and endcaps. We redraw the core when the
synthesized area moves by more than 2%.

The height is set by the SRAMs. An upright 256x128 is 84 high, and the rows
above it form the strip along the spine edge where the port registers sit.
A core of 370 rows (99.90) leaves 54 rows (14.8) above the SRAMs and their
row halo. The width then follows from the area, 3,734 sites (201.636). The
die adds 1.08 at the west and east and 2.16 at the south and north. The north
margin keeps the M5 straps, which end at the core, clear of the pins. The
core's south edge at 2.16 is a multiple of both the row height (0.27) and the
M4 track pitch (0.048), so the SRAMs' M4 pins fall on tracks.

=================== ============================== =====================
Outline             Lower left                     Upper right
=================== ============================== =====================
die                 (0, 0)                         (203.796, 104.22)
core                (1.08, 2.16)                   (202.716, 102.06)
=================== ============================== =====================

SRAM placement
--------------

Every SRAM has all its pins on its west edge on M4, spread over its whole
height. Two SRAMs stand back to back, the west one in R0 with its pins to the
west and the east one mirrored (MY) with its pins to the east, so that each
pin edge faces a logic column. The bottom edges lie on the core's south edge.
``flow/bfc_tile/macros.tcl`` finds the SRAMs by their masters, sorts the
bucket SRAMs by index and places the pairs from the east edge in the order
below.

The filter SRAM is half as tall as the others and stands at the west end, so
that the 42 of rows above it widen the lane front end's region. The bucket
SRAMs are ordered by the compare. Each key bit is compared
with one bit of each entry, and the two bits lie in different SRAMs (see the
entry layout in :doc:`specification`). Entry 0 holds key bits 0 to 127 in
bucket 0, 128 to 255 in bucket 1 and 256 to 295 in bucket 2, and entry 1
holds 0 to 63 in bucket 2, 64 to 191 in bucket 3 and 192 to 295 in bucket 4.
In the order filter, 2, 0, 3, 1, 4 the two SRAMs that face one column hold the
same key bits of both entries, so 128 of the 296 bits are compared within one
column, 128 across neighbouring columns, and only bits 256 to 295 across two
columns.

=========== ============ ============================= ===========================
Column      Faces        Key bits, entry 0             Key bits, entry 1
=========== ============ ============================= ===========================
b           B2, B0       0 to 127, 256 to 295          0 to 63
c           B3, B1       128 to 255                    64 to 191
d           B4                                         192 to 295
=========== ============ ============================= ===========================

With buckets in index order (0 and 1 facing column b, 2 and 3 facing c), no
key bit had both compares in one column, and 64 bits were compared across two
columns. Over three placements of the same netlist, the worst compare path
gained 40 ps on average with the new order (``runs/tile-place-6``).

============================= ========== ============= ===================
SRAM                          Master     Orientation   Lower left
============================= ========== ============= ===================
``u_bank.u_filter.u_mem``     256x64     R0            (50.556, 2.16)
``u_bank.g_bucket[2]``        256x128    MY            (67.276, 2.16)
``u_bank.g_bucket[0]``        256x128    R0            (101.276, 2.16)
``u_bank.g_bucket[3]``        256x128    MY            (117.996, 2.16)
``u_bank.g_bucket[1]``        256x128    R0            (151.996, 2.16)
``u_bank.g_bucket[4]``        256x128    MY            (168.716, 2.16)
============================= ========== ============= ===================

Each logic column is 17.28 wide (320 sites). Rows stop 1.08 short of a macro
on both sides, and a row shorter than 14 beside a macro gets no tap cell, so
a column between two pairs needs at least 14 + 2 x 1.08 = 16.16. The extra
width gives the 534 SRAM pins that face an inner column room to fan out on
M4. The placer keeps the same 1.08 halo around the SRAMs.

Pins
----

The 1,170 signal pins sit on the north edge on M5, grouped by prefix in the
order of the data flow from west to east. ``flow/bfc_tile/pins.tcl`` finds
the ports by query, spreads them evenly over the M5 tracks that the supply
straps leave free (one pin every 3.4 free tracks) and puts ``clk_core`` in
the middle of the edge, where the slice's clock tree has its tap.

=============== ===== ================= =============================================
Group           Pins  Span (x)          Connects to
=============== ===== ================= =============================================
``key_``        297   0.44 to 51.90     key input register, lane front end
``req_``        336   52.09 to 110.17   push record, pop, launch register
``clk_core``    1     101.72            clock tap at the middle of the edge
``cfg_``        176   110.32 to 140.80  command registers and read data
``bank_``       332   140.94 to 198.20  bank input register
``res_``        22    198.35 to 202.33  result register
rest            6     202.52 to 203.34  ``rst_core_n``, ``scan_en``, ``scan_in``, ``scan_out``
=============== ===== ================= =============================================

The table port stands between the front end and the bank because it writes
and reads both: the first tier in the front end and all six SRAMs. At the
east end of the edge, the read of the first tier crossed the tile twice, from
the command registers to the first-tier flops in the west and back to the
read data register, and missed by 70 ps at placement. Between the two halves
it has 45 ps to spare in the current layout (``runs/tile-place-3``).

Power grid
----------

``flow/bfc_tile/pdn.tcl`` builds the grid that the specification asks for:
M1 and M2 rails on every row, M5 and M6 straps, and supply pins on M6.

======= ========== ======= ========= ======== =================================
Layer   Direction  Width   VDD-VSS   Pitch    Use
                           spacing
======= ========== ======= ========= ======== =================================
M1, M2  rails      0.018             0.54     one rail a row, VDD and VSS
                                              alternating
M5      vertical   0.12    0.072     10.8     first pair 5.4 from the core edge
M6      horizontal 0.288   0.096     5.4      first pair 2.7 from the core edge;
                                              every M6 strap is a supply pin
======= ========== ======= ========= ======== =================================

Vias join M1 to M2, M2 to M5 and M5 to M6, and a macro grid joins each SRAM's
M4 supply pins to the M5 straps that cross it. The pitches come from the
SRAMs, which draw 4 mW (256x128) and 2 mW (256x64) and far more per area than
the logic. A 256x128 takes 5.7 mA at 0.7 V, spread along its 84 height. The
M5 pitch of 10.8 is below the SRAM width of 16.72, so at least one M5 pair
crosses every SRAM. With M6 straps every 5.4, an M5 segment between two M6
straps carries at most 5.7 mA x 5.4 / 84 = 0.37 mA, and its drop is
0.37 mA x 3.9 ohm/um x 5.4 / 8 = 1.0 mV, with the whole SRAM on one pair.

The estimate for the whole grid, at the typical corner, with the M6 pins fed
along their length as the sign-off check feeds them, and 15 mW assumed for
the logic until the power check measures it:

=================================== ===========
Part                                Drop (mV)
=================================== ===========
M5 segment over a 256x128           1.0
M4 to M5 vias of an SRAM            0.6
M1 and M2 rails between M5 straps   0.4
M2 to M5 via stacks                 0.5
all four added, as a bound          2.5 (0.4%)
=================================== ===========

The limit for the tile is 1% (7 mV). The straps take 3% of the M5 tracks and
12% of the M6 tracks. The sign-off IR check replaces this estimate once the
tile is routed.

Scan
----

The flow inserts the scan chains by database edits, in
``flow/common/scan.tcl``. Right after the floorplan each DFFHQNx\ *n* is
replaced by the SDFHx\ *n* of the same drive and threshold under the same
instance name, with its SE pin on ``scan_en``. The same step checks that all
57 clock gates take ``scan_en`` on their SE pin, and stops the flow if one
does not.

After a quick global placement, the 9,574 scan flops are cut by x into two
stripes of equal count, chain 0 in the west and chain 1 in the east. Each
stripe is walked in bands of 5.4 from the north edge down, turning at the end
of each band, from ``scan_in[n]`` to a buffer that drives ``scan_out[n]`` and
replaces the RTL's tie cell. Each chain holds 4,787 flops and inverts at every
flop, because the scan flop has only QN. The tile has no synchronizer, so no
chain can end on one. The timing-driven placement that follows sees the
chains, and the design repairs give ``scan_en`` its buffer tree (577 buffers
for 9,631 pins). ``flow/common/check_scan.tcl`` traces both chains in the
placed database.

Placement
---------

Placement uses the flow's timing-driven and routability-driven global
placement at a target density of 0.60, port buffers, and the design repairs.
The tile routes on M2 to M6 only. The figures of the current layout are below,
and every run is listed in ``runs/``.

=============================== ======================================
Figure                          Placed tile (``runs/tile-place-6``)
=============================== ======================================
worst setup slack, slow corner  +12.7 ps
total negative slack            0
worst hold slack (ideal clock)  -6.1 ps at the slow corner
utilization                     65.1% (cells, taps and SRAMs)
trial global route              27.2% of the tracks used, 9 edges
                                over the adjusted capacity
=============================== ======================================

Placed slack moves by some 30 ps from one placement to the next, with another
seed or a small change of the constraints. Over three seeds the worst slack
ranged from -11.4 to +14.9 ps, inside the target of -34 ps each time, and the
worst paths were bits of the queue's launch register and CRC sums, which the
repair after the clock tree has to close.

Clock tree and routing
----------------------

The clock tree is built from low-threshold buffers with a skew bound of
20 ps, and clock wires are estimated on M5, where the tree is routed. The six
SRAMs are sinks of the same tree as the registers, and their clock pins lie
within 12 ps of the registers' mean arrival. After the tree the flow reads
the constraints again, so that the port budgets count from the tree's mean
arrival, and repairs setup and hold at both corners with 5 ps of hold margin.
The tile then routes on M2 to M6 with antenna repair and fill, and an ECO
step repairs what the extracted wires still miss (``make eco-tile``).

We keep the insertion delay low on purpose. The constraints derate clock
paths by 5%, and an input delay counts from one reference register with no
credit for the shared part of the tree, so an input register sees about 17%
of the insertion delay between the early and the late arrival, once at setup
and once at hold (``runs/tile-route-1``).

=============================== ======================================
Figure                          Routed tile (``runs/tile-route-4``)
=============================== ======================================
insertion delay, mean           253 ps slow, 153 ps fast
registers' spread               24 ps slow, 20 ps fast
port registers from the mean    -6.5 to +9.5 ps
largest clock slew at a pin     35 ps slow
``scan_en`` buffer tree         527 buffers
DRC markers, antennas           0, 0
utilization                     69% (cells, taps and SRAMs)
=============================== ======================================

Hold at the bank port's 332 input registers is still open. With the port's
budget of 80% no length of the path from the pin to the register meets both
setup and hold (``runs/tile-route-2``).

Slice
=====

``bfc_slice`` places the eight tiles in two rows of four, with the spine
between them. Tile ``l`` stands in column ``l mod 4``. The bottom row (tiles 0
to 3) is placed as built, with its spine edge up, and the top row (tiles 4 to
7) is mirrored about X, so every tile turns its pins to the spine and the pin
order along the spine is the same in both rows. Keys enter on the west edge,
results leave on the east edge, and the rest of the ports enter from the north
through the central channel. The sensor sits in the spine just south of the
die centre.

::

   north: ahb_*, temp_alarm, clk_*, rst_*, scan_* in the central channel
   +----------+--+----------+--+----------+--+----------+
   |  tile 4  |  |  tile 5  |  |  tile 6  |  |  tile 7  |   MX, pins down
   +----------+--+----------+--+----------+--+----------+
   | key_*      spine, 216.0 um                   res_* |
   | west       allocator, crossbars,              east |
   |            register block   [sensor + halo]        |
   +----------+--+----------+--+----------+--+----------+
   |  tile 0  |  |  tile 1  |  |  tile 2  |  |  tile 3  |   R0, pins up
   +----------+--+----------+--+----------+--+----------+

All sizes are in um, and ``flow/bfc_slice/config.mk`` holds the numbers that
the flow uses. ``flow/bfc_slice/macros.tcl`` finds the tiles and the sensor by
their masters and places them from these numbers.

Tile views
----------

The slice sees the tile through views written from the placed tile
(``make views-tile``, into ``build/bfc_tile/views/``), and will see the
routed tile's once it exists. The abstract ``bfc_tile.lef`` has the signal
pins on M5 on the north edge, the supply pins on the tile's M6 straps, and
M1 to M6 blocked over the whole outline. The timing views ``bfc_tile_ss``,
``_tt`` and ``_ff`` are written one corner a session, from
``constraints/bfc_tile_flow.sdc`` without its driving cells, which a make
rule strips into ``bfc_tile_views.sdc``. The placed tile has no clock tree
yet, so its views carry no insertion delay, and its clock pin shows the whole
clock net (583 fF). Synthesis of the slice and the slice's layout read the
slow view, and the layout also the fast one.

Size
----

The width follows from the tiles. Four tiles of 203.796 and three channels of
11.34 span 847.2, and a margin of 2.16 on each side gives 853.524. The channel
width makes the step from one tile to the next (215.136) a multiple of both
the site width (0.054) and the M5 pitch (0.048), so the M5 pins of every tile
land on the slice's M5 tracks. Of the two such widths under the 12 um limit
(11.34 and 11.772) we took the narrower, because a channel holds only supply
straps and, in the centre, the wires from the north pins.

The height follows from the spine, which must carry every west-to-east wire
below M7, since over a tile only M7 is free and M7 is vertical. The busiest
cut in the plan is the one beside the sensor.

======================================================= ===========
Wires across the cut beside the sensor                  Count
======================================================= ===========
the eight broadcast buses, 330 bits each                2,640
requests of the four tiles on one side, to the middle   1,320
keys of the four tiles on the other side                1,188
table port, read data and results                       about 350
total                                                   about 5,500
======================================================= ===========

In the spine M2 has six free tracks a row (22.2 a micron), M4 20.8 and M6
15.6, together 58.6 tracks a micron, of which global routing counts 75% after
the platform's adjustment, 44 a micron. Beside the sensor 48 of the spine's
height are closed below M7. For that cut to stay at 80% the spine needs
48 + 5,500 / (44 x 0.8) = 204 um, and we first drew 207.36 (768 rows).

The first global route of the slice (``runs/slice-route-1``) found 7,464
nets across that cut, against 6,551 tracks at the flow's adjustments. The
broadcast alone took 3,935, because its repeater trees crossed the middle
more than once. With the broadcast register held twice, once for each half
of the banks, the plan's count holds again, and the spine grew by 54 um (200
rows) to 261.36 um, which gave the router about 2,200 more tracks at every
cut, about 60% use at the cut beside the sensor, on a die of 853.524 x
474.12, 1.80 times as wide as tall.

The specification then bounded the outline at 366,000 um2, twice as wide as
tall. The spine went back to 216.0 um (800 rows), which with the tiles'
104.22 and the two margins of 2.16 gives a height of 428.76 and a die of
853.524 x 428.76 (365,957 um2, 1.99 to 1). By then the copies of the
broadcast register, the bank multiplexers and the stage registers were
placed by ``flow/bfc_slice/place_registers.tcl`` so that no request crosses
the middle twice, and the narrower spine routed: the placed estimate uses
89% of the spine's tracks at tile column 1, 94% at the channel between
columns 2 and 3 and 78% at the cut beside the sensor, and global routing
ended with 13 tracks of overflow on 13 gcell edges, against 72 on the 261.36
um spine (``runs/slice-route-18``).

=================== ============================== =====================
Outline             Lower left                     Upper right
=================== ============================== =====================
die                 (0, 0)                         (853.524, 428.76)
core                (2.16, 2.16)                   (851.364, 426.6)
spine               (2.16, 106.38)                 (851.364, 322.38)
central channel     (421.092, 322.38)              (432.432, 428.76)
=================== ============================== =====================

Tiles and sensor
----------------

=============== ============= ======================== =====================
Instance        Orientation   Lower left               Upper right
=============== ============= ======================== =====================
``u_tile[0]``   R0            (2.16, 2.16)             (205.956, 106.38)
``u_tile[1]``   R0            (217.296, 2.16)          (421.092, 106.38)
``u_tile[2]``   R0            (432.432, 2.16)          (636.228, 106.38)
``u_tile[3]``   R0            (647.568, 2.16)          (851.364, 106.38)
``u_tile[4]``   MX            (2.16, 322.38)           (205.956, 426.6)
``u_tile[5]``   MX            (217.296, 322.38)        (421.092, 426.6)
``u_tile[6]``   MX            (432.432, 322.38)        (636.228, 426.6)
``u_tile[7]``   MX            (647.568, 322.38)        (851.364, 426.6)
``u_sensor``    R0            (406.752, 178.368)       (446.752, 218.368)
=============== ============= ======================== =====================

The sensor's centre (426.752, 198.368) lies 16.0 south of the die centre
(426.762, 214.38). Its lower left corner is snapped to 0.048, so its M4 pins
lie on tracks. Its pins face west, where the placer puts the sensor interface
(beside the register block).

The keep-out is the 48 um box from (402.752, 174.368) to (450.752, 222.368).
No cell may stand in it, which a placement blockage over the box ensures, and
the rows stop 6 (in x) and 4 (in y) short of every macro, so the box also holds
no rail. No net but the sensor's own may enter it below M7. Routing
obstructions on M1 to M6 cover the whole box, except on M4 a strip of the
west halo in front of the pins, from y 194.476 to 201.740 (half a micron
beyond the first and last pin). The strip ends at the sensor, whose own
obstruction closes M4 over its body, and M3 and M5 are closed above and below
it, so a wire that enters the strip cannot leave it elsewhere. Only the
sensor's nets, which end on its pins, have a reason to go in. The
obstructions are made after the power grid, in ``flow/bfc_slice/keepout.tcl``,
because the sensor's own straps must reach its M5 pins through them.

The channels between the tiles hold no cell. A channel row would be 11.34
wide less the row halo, shorter than the 14 a tap cell needs, so the channels
have no rows, and a placement blockage covers each of them as well.

Pins
----

``flow/bfc_slice/pins.tcl`` places every port by query and spreads each group
evenly over the free tracks of its layers, two tracks clear of the supply
straps.

=============== ===== ============================== ==========================
Group           Pins  Where                          Layers
=============== ===== ============================== ==========================
``key_*``       2,384 west edge, y 106.38 to 322.38, M4 and M6, alternating
                      eight bands of 27.0 in lane
                      order from the south
``res_*``       176   east edge, the same bands      M4 and M6, alternating
north ports     156   north edge, central channel    M3, M5 and M7, in turn
                      (x 421.092 to 432.432)
=============== ===== ============================== ==========================

Each lane's band holds its ``key_valid``, ``key_ready`` and 296 data bits, or
its 22 result bits. On the north edge the ports stand in the order scan inputs,
``rst_core_n``, ``scan_en``, ``scan_mode``, ``clk_fabric``,
``rst_fabric_n``, AHB-Lite, ``temp_alarm`` and scan outputs, with
``clk_core`` in the middle of the channel, where the clock tree enters.

Power grid
----------

``flow/bfc_slice/pdn.tcl`` builds the grid.

======= ========== ======= ========= ======== ====================================
Layer   Direction  Width   VDD-VSS   Pitch    Use
                           spacing
======= ========== ======= ========= ======== ====================================
M1, M2  rails      0.018             0.54     spine rows
M5      vertical   0.12    0.072     5.4      spine and channels
M6      horizontal 0.288   0.096     10.8     spine and channels
M7      vertical   0.544   0.544     10.8     everywhere, over the tiles' M6 pins
M8      horizontal 2.0     1.0       6.0      mesh to the bumps
M9      vertical   2.0     1.0       6.0      mesh, bumps
======= ========== ======= ========= ======== ====================================

Vias join every pair of neighbouring grid layers, the M7 straps to the M6
supply pins of each tile, and the sensor's straps to its pins. The M6 to M7
cuts stand at a pitch of 0.078 and the M8 to M9 cuts at 0.114, because the
kit's default via arrays on these layers break the cut spacing rules.

The sensor has a grid of its own. VSS and VDDS straps on M7 stand straight
over its four M5 pins (VSS at 7.98 and 24.012 from its west edge, VDDS at
15.996 and 31.98), and vias between them stand only over the sensor. VDDS goes
on up through two M8 straps and two M9 straps over the sensor to its own
bump. This grid has a 4 um halo, so the core grid is cut out over the whole
keep-out on M5 to M9, and the rails stop with the rows. The grid generator
lengthens one of the sensor's VSS straps on M7 to the core grid north of the
keep-out; that alone left 32.8 mV of drop on VSS at the sensor. So
``flow/bfc_slice/keepout.tcl`` joins again, on M8 across the keep-out, each
core VSS strap that the cut interrupts over the sensor's VSS straps, with a
via onto each of them, where the bridge keeps a micron from every other M8
shape (four bridges and seven vias in ``slice-route-15``).

M8 and M9 carry only the supply, and the sign-off reads them at 0.401 ohm a
square. Straps of 1.6 um every 10.8 um for each pair read 5.7% of drop at the
tiles; straps of 2.0 um, the widest that the kit's deck allows, with the
micron that it asks between wide straps, read 0.55% on VDD and 0.60% on VSS
with the bridges (``runs/slice-route-14``). Those figures came from the
sign-off's drop check run alone, which gave the tiles no power, so they
measure the slice's own cells.

With each tile at its own run's power, the sign-off's drop check reads 3.07%
on VDD and 2.94% on VSS (``signoff-slice-9``), and with the bump pads covered
(below) 2.75% and 2.56% on ``slice-route-26`` (``signoff-slice-11``), each at
a tile's own node. It gives a hardened block's current to one node of its own, joined to the
middle of each of the block's supply pin shapes; the tile's pins are 18
stripes a net across its whole width, so the tile's 74 mA leaves the slice's
grid in one column at the tile's centre, where the tile draws it along its
stripes at every M5 strap. In trials on the layout of ``signoff-slice-9``
(``runs/slice-ir-20.rst``) none of the bump maps and grid changes tried took
the figure under 2%: a 30 um bump grid read 2.00%, a bump over a tile's centre 2.27% there, and M8 and
M9 without any resistance 1.59%. With the tile's stripes in pieces of the M7
strap pitch, the same layout read 0.51%. This is a ``tool:`` item of
``signoff/pending``; ``make check-ir-slice`` (``flow/bfc_slice/ir_tiles.tcl``)
stands in for it with the stripes in pieces and the slice's cells at their
default activity, and on ``slice-route-26`` reads 1.33% on VDD and 1.40% on
VSS, each at a slice cell in the spine; with the stripes whole
(``SLICE_IR_PIECE=0``) it reads 2.76% and 2.58% at the tiles and fails.

Bumps stand on a square grid of 50, half a pitch in from the die edges, with
VDD and VSS alternating like a chess board (68 VDD and 67 VSS on the 2:1
outline). The VDDS bump
takes the place of the grid's bump over the sensor. ``flow/bfc_slice/bumps.tcl``
writes each bump as 2 um points every 2 um along each M9 strap of its net
under its 16 um pad, so that they cover the straps under the pad (1,440 VDD
and 1,416 VSS points), and these points are the ``[power]`` sources in
``signoff/bfc_slice.toml``. One point a strap, as before, fed each strap over
2 um where the pad feeds it over 16, and read a tenth more drop.

The pitch was chosen with a static drop estimate of the placed slice, at the
typical corner, with each tile at 37 mW (its six SRAMs and the 15 mW of logic
that its own estimate takes) and the slice's cells at their default activity
(96 mW). The slice's share of the drop is 2%, 14 mV at 0.7 V. With the spine's
first grid (M5 every 10.8, M6 every 21.6) the worst drop barely changed with
the bump pitch, so most of it lay in the rails and straps under the densest
cells, in the crossbar cluster north-east of the sensor. Doubling the M5 and
M6 straps in the spine halved it.

======================= ========== ================== ==================
Spine grid (M5, M6)     Bumps      Worst VDD / VSS    Mean VDD / VSS
                                   (mV)               (mV)
======================= ========== ================== ==================
10.8, 21.6              25         30.9 / 28.6        3.4 / 3.3
10.8, 21.6              50         35.1 / 37.6        6.3 / 6.7
10.8, 21.6              100        63.0 / 64.9        30.4 / 28.7
5.4, 10.8 (as built)    50         16.8 / 20.1        3.8 / 4.5
5.4, 5.4                50         14.9 / 18.8        3.4 / 4.2
======================= ========== ================== ==================

Going from a 25 to a 50 um bump grid added 4 to 9 mV to the worst drop, and
going to 100 added some 35 mV. The worst drop of the built grid is still over
14 mV, at VSS in the crossbar cluster (20.1 mV, 2.9%), with power that the
default activity probably overstates. VDDS drops 0.77% at the sensor's 3 mA.

Scan
----

The slice swaps its 9,821 flops for scan flops after the floorplan, as the
tile does (``flow/common/scan.tcl``), and stitches 18 chains after a quick
global placement, in ``flow/bfc_slice/scan_stitch.tcl``. Chain ``2t + c``
starts at scan output ``c`` of tile ``t``. The slice's core flops are cut by
x into four columns, each column by y into the half toward the bottom tile
and the half toward the top tile, and each half by x into two parts, so each
chain takes the core flops nearest its tile and walks them in bands of 5.4
from the tile's edge. The fabric flops form chains 16 and 17 from their own
scan inputs. Each chain ends in a buffer of its own that drives its scan
output, and no chain ends on the first stage of a synchronizer.

The swap makes new instances, which takes the timing exceptions on the
crossing registers away from the constraints in memory, so the swap step
reads the constraints again. ``flow/common/check_scan.tcl`` follows each core
chain from its scan input through the tile to its scan output.

================ ======= =========================== ===========================
Chains           Clock   Flops of the slice each     Path
================ ======= =========================== ===========================
0 to 15          core    598 or 599                  ``scan_in``, tile, slice
                                                     flops, ``scan_out``
16, 17           fabric  125, 126                    ``scan_in``, slice flops,
                                                     ``scan_out``
================ ======= =========================== ===========================

Placement
---------

Global placement runs timing-driven and routability-driven at a density of
0.32, and a setup repair follows before legalization. After the global
route's repairs, each cell of a 20 um bin whose cells fill more than 35% of
it gets 4 sites of padding on each side and is placed again
(``flow/bfc_slice/grt_post.tcl``). At 0.40 the repairs had packed up to 60%
of a bin under tile 5's pin field and the detailed route no longer closed
(``runs/slice-route-26.rst``). The slice's repairs
may take SLVT cells, which the specification allows on up to a quarter of
the cells (21.4% of the routed cells in ``slice-route-13``); synthesis and
the tile keep to RVT and LVT. The router's settings for the slice turn off
its buffering against crosstalk over the tiles, which no limit of the
sign-off asks for and which strung the broadcast hops with a repeater every
10 to 20 um (``tools/README.rst``). The spine is mostly
empty, so the low density costs nothing and gives the crossbar room for its
wires. Left alone, the placer puts every stage register beside the end of its
path that has more pins, and packs the eight banks' multiplexers into one
block north of the sensor, which no router can finish
(``runs/slice-place-9``, ``runs/slice-route-1``).
``flow/bfc_slice/place_registers.tcl`` therefore moves, after the quick
placement that scan stitching needs and again after global placement:

* each bank's multiplexer, with its select and bank transport registers, to
  80% of the way from the centre of its half of the slice (the mean of that
  half's four bank pin groups) to its tile's bank pins;
* each lane's copy of the broadcast register on its own side to the centre
  of the four multiplexers that it feeds, and its copy on the far side to
  halfway from there to the keep-out, and north of the keep-out for a north
  tile (south for a south tile), midway between the keep-out and the tile
  row;
* each lane's launch transport register to halfway from its tile to the
  copies on its own side;
* each lane's key input registers to the west edge beside their key pins,
  with the lane's valid, ready and credit registers and its input clock gate
  beside its ``key_valid`` pin, and each result register to the east edge
  beside its pin, each with the cells of its fan-in that serve it alone, as
  the plan has them at the edges;
* each lane's issue records spread evenly from the allocator's issue
  registers to the lane's result pins;
* every other stage register (key transport, result transport, the table bus
  and reset copies) to the middle of the box around its source and its loads,
  the source traced back through up to eight repeaters that drive nothing
  else, which are then spread along the way. Taken from the repeater beside
  it, lane 7's key transport register stood 560 um from its input register
  and 100 um from its tile (``runs/slice-route-13``).

Groups move as a whole and keep the spread that global placement gave them.
A request then crosses the sensor's column once, on its way to the far copy,
and passes the keep-out straight, north or south of it. The keys for the far
tiles (1,188 wires) and the read-back cross it too. Multiplexers drawn
halfway from the keep-out to their tiles, with both copies at their centre,
packed the copies' wires beside the keep-out and left 69,369 router markers;
the placement above routes with none (``runs/slice-route-8``).

Clock tree and routing
----------------------

The tree is built by the flow's tree builder from super-low-threshold
(SLVT) buffers with a skew bound of 20 ps, and the tiles' clock pins take the insertion delay of
their views, so each tile pin is driven early by that much. The plan puts
the trunk down the central channel from the north pin and the branch point
just north of the sensor; the builder places the trunk's buffers itself, and
no script of ours draws them. The repair after the
tree reads the constraints again, so the port budgets count from the built
tree. The slice's ECO then brings each tile's clock pin to the mean arrival
at the slice's registers less the tile's own insertion delay at its
boundary registers, with one buffer a pin (``flow/bfc_slice/eco.tcl``).

``make check-clock-tree`` walks the routed tree from the clock port by
connection and holds it to this plan. On ``slice-route-26``
(``signoff/reports/bfc_slice_clock_tree.txt``, slow corner, extracted
wires) it fails on the trunk:

=================================== ==========================================
Item                                ``slice-route-26``
=================================== ==========================================
trunk                               **fails**: three buffers from the port;
                                    the first two in the central channel
                                    (x 421.09 to 432.43), the second 0.3 um
                                    north of the first; the third, the branch
                                    point, at x 434.5, 2.1 um east of the
                                    channel
branch point                        (434.5, 222.6), 0.2 um north of the
                                    keep-out (checked: over it in x, at most
                                    20 um north); clock at 117.3 to 132.1 ps
branches                            west: 5,730 registers and tiles 0, 1, 4,
                                    5; east: 13,321 registers and tiles 2, 3,
                                    6, 7; mean arrivals 570.8 and 570.4 ps,
                                    0.4 ps apart (checked: at most 20)
insertion delay                     slice registers 549.4 to 591.7 ps, mean
                                    570.6 ps; tile pins 311.5 to 317.1 ps
worst setup paths between two       95 of the worst 200 share only the trunk
clocked ends                        (14.8 ps of pessimism removed), the worst
                                    of them +9.3 ps; the rest share more, and
                                    the worst of all (+2.8 ps) shares the
                                    tree down to ``clkbuf_4_0_0_clk_core``
=================================== ==========================================

.. figure:: images/slice_clock_tree.svg
   :alt: clk_core tree of slice-route-26 over the outline

   The ``clk_core`` tree of ``slice-route-26``, drawn by the check: the
   trunk and branch point in red, the branches in blue (wider the more
   registers lie below), the tiles' clock pins in green.

On the layout before the register block's mend (``slice-route-19``) the same
check passed, with all three trunk buffers in the channel and the branches
1.6 ps apart. Two scripted forms of the trunk were tried on that placement
(``runs/slice-cts-21.rst``): two trunk buffers placed by query ahead of the
builder, which then built its own levels again below them (about 36 ps more
insertion delay, setup 19 ps worse after the tree's repair), and the builder
limited to the branch point's net and the clock gates' nets, which left the
gates' trees unbalanced against each other. Neither was kept. Bringing the
branch point of ``slice-route-26`` into the channel needs an ECO of the tree
and another whole sign-off, which have not been made.

The global router keeps only a small reserve on each layer (0.15 on M2, 0.10
on M3 to M5, 0.05 on M6 and M7). In ``slice-route-9`` it ended with 656
tracks of overflow on 650 gcell edges, none short of tracks, and the flow
lets it finish; the detailed route then closed with no marker, no open net
and no antenna violation in under five minutes on eight threads. A route
that does not close stops the build. The router's deadline (35 minutes)
ends such a route and fails its stage, the flow's own check fails an open
net, and the final route report fails a level on any router marker, open net
or antenna violation. The failed route's database is kept for reading.
