==========================
Pepino-BFC specification
==========================

Pepino-BFC is one slice of a line-card flow classifier. Each of its eight lanes
delivers a 296-bit IPv6 5-tuple key per cycle with valid/ready. The slice looks
each key up in a first-tier Bloom filter in flops, a second-tier Bloom filter in
SRAM and a hashed bucket table, and returns hit and a 20-bit flow ID on the same
lane, in acceptance order, a fixed number of cycles after the key was accepted.
Software fills the tables over a 32-bit AHB-Lite slave. A thermal sensor with an
over-temperature alarm sits in the middle of the slice.

The design is built for ASAP7 at 1,488 MHz (672 ps) at the slow corner (SS,
0.63 V, 100 C). Ports and registers are listed in the interface document, and the
review of this plan is in the design review.

Levels and sizing
=================

The slice is built at two levels.

============= ==================================================================
Level         Contents
============= ==================================================================
``bfc_tile``  Hardened partition, placed ``LANES`` times. One lane front end
              (hashes, first-tier filter, request queue) and one bank (filter
              SRAM, five bucket SRAMs, compare).
``bfc_slice`` The top. Key transport, allocator, request and result crossbars,
              register block, table-access engine, sensor interface, reset
              synchronizers and the thermal sensor.
============= ==================================================================

The sizing parameter ``LANES`` lies in ``bfc_pkg`` and is 8. The architects
accept 5 to 8. Lanes, tiles and banks are equal in number. Because the tile is
hardened once and placed ``LANES`` times, the tile reads ``LANES`` from the same
package and is never instantiated with a parameter override.

The plan's size is the design's measured size. Synthesis at ``LANES`` = 8
gives 22,673 cells in a tile, besides its six SRAMs, and 48,002 at the top,
the tiles and the sensor not counted: 8 x 22,673 + 48,002 = 229,386 cells in
all (``build/*/synth/reports/cells.txt``, synthesis of commit 7a20a0d). The
requirements estimated 30,000 cells a tile and 38,000 at the top, about
280,000 in all. The tile came out smaller than estimated and the top larger,
mostly in the request crossbar's eight 330-bit broadcast registers, which are
held twice (``doc/floorplan.rst``). ``LANES`` cannot go higher to make up the
difference: 8 is the top of the range that the architects accept (5 to 8),
and more lanes would be more slices on the chip, not a larger slice. Each
level fits the sign-off's reach on this kit (about 110,000 synthesized cells
a level), and its size check holds each level to 1.5 times the cells that
``signoff/*.limits.toml`` plans.

Clocks, resets and modes
========================

============== ======== ============================================== ==============
Clock          Period   Domain                                          Reset
============== ======== ============================================== ==============
``clk_core``   672 ps   lanes, banks, crossbars, allocator, table       ``rst_core_n``
                        engine, core half of the command handshake
``clk_fabric`` 2.0 ns   AHB-Lite slave, register block, sensor          ``rst_fabric_n``
                        interface, sensor and alarm
============== ======== ============================================== ==============

The two clocks are asynchronous. Each may run at any frequency up to its rated
one, in any ratio in which the ``clk_fabric`` period is at most 130
``clk_core`` periods (87.36 ns at the rated ``clk_core``). Only the command
handshake, its data and two status bits cross between them (see `Register
block and table access`_).

The limit comes from the way the fabric side learns of a core reset, which is
only through core_up and clear_done. clear_done falls three ``clk_core`` edges
after the first edge at which the core's reset synchronizer samples the pin
low, and rises 262 edges after the last, once the banks have cleared their 256
rows. A pulse of the minimum length is sampled low at 7 edges or more (one
edge of uncertainty in 8 cycles), so clear_done stays low for at least 265
``clk_core`` cycles. The fabric's synchronizer is sure to see that low time
only if it holds two ``clk_fabric`` edges, one of them allowed to be
uncertain. That gives 132 ``clk_core`` periods, and 130 leaves margin for the
synchronizer's setup and hold window and for jitter. A slower ``clk_fabric``
can miss a core reset altogether, and a table command that had to run again is
then lost.

Both reset pins are active low and asynchronous to everything. Each passes
through a plain two-flop synchronizer in its own domain, so the internal reset
is both asserted and released on a clock edge of that domain. Every register
behind it is reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. Wide data registers whose contents are qualified by a reset
valid bit are not reset. ``scan_mode`` forces both synchronizer outputs
inactive.

The core reset reaches the slice logic one edge after its synchronizer, and
reaches the tiles one edge later, through one more register inside each tile,
so every tile enters and leaves reset on the same edge. The distribution
register is copied for the spine, the key transport and each tile, and every
copy loads from the synchronizer on the same edge, so the copies always agree.
Each copy sits near its loads.

Minimum reset lengths
---------------------

================ ========================= ============================================
Reset            Minimum low time          What it must cover
================ ========================= ============================================
``rst_core_n``   8 ``clk_core`` cycles     2 synchronizer edges, 1 distribution edge,
                 (5.4 ns)                  1 tile edge, 1 edge of synchronous reset in
                                           every register, and settling of the
                                           fabric-to-core request synchronizer, with
                                           margin
``rst_fabric_n`` 6 ``clk_fabric`` cycles   4 edges to lower ``req`` (2 synchronizer
                 plus 3 ``clk_core``       edges, 1 of uncertainty, 1 edge of reset),
                 cycles (14.02 ns)         3 ``clk_core`` edges for the core's ``req``
                                           synchronizer (1 of uncertainty), and 4
                                           ``clk_fabric`` edges for an ``ack`` raised
                                           at the last of them to reach the fabric
                                           side (1 of uncertainty), less the 2 edges
                                           by which the internal reset outlasts the pin
================ ========================= ============================================

The fabric reset's minimum covers a command in flight. When the reset lowers
``req``, the core may still capture a command or raise ``ack`` until it sees
``req`` low. Both must be over before software can write the command
registers again, and that ``ack`` must already show in ``cmd_busy`` when the
reset ends, so that ``cmd_busy`` never rises again without a command. A
shorter pulse is outside this specification. The two resets may be asserted in
any order and may overlap in any way.

What a reset does
-----------------

A core reset alone discards every key in flight without a result, empties every
request queue and allocator mirror, clears every credit counter, and restarts
the clear of every bank's six SRAMs. The ``key_ready`` register is reset
straight from the synchronizer, one edge before the distribution register
resets the input register, so ``key_ready`` is already low in the first cycle
in which the input register is in reset, and it stays low until every bank has
finished its clear. A key accepted before ``key_ready`` falls either returns its
correct result in order, if that result reaches the output register before the
reset does, or is discarded. After the output register has been reset no
``res_valid`` is driven until the result of the first key accepted after the
reset. The table contents are lost. A table command that the fabric side has
issued and whose end it has not yet reached when it sees core_up or clear_done
low is executed again once the clear has finished, as issued, and then
completes. A command ends four ``clk_fabric`` edges after the fabric sees
``ack`` low (see `Register block and table access`_), so this takes in every
command whose ``ack`` the fabric had not seen low when the reset reached the
core (the third ``clk_core`` edge after ``rst_core_n`` falls), and one that a
reset reaches up to about two ``clk_fabric`` cycles later. In terms of
``STATUS``, a command for which a read shows core_up or clear_done at 0 while
``cmd_busy`` is 1 is executed after the clear, and ``cmd_busy`` clears only
after that. Once ``cmd_busy`` reads 0 the command has ended, and a later core
reset erases its effect with the rest of the table. A fabric reset in between
takes precedence (below). The fabric side, the register values and the alarm
are not changed.

A fabric reset alone returns the register block, the sensor interface and the
sensor to their reset values, except for the command registers (``TABLE_ADDR``,
``TABLE_WDATA0`` to ``TABLE_WDATA3`` and ``TABLE_CMD``), which are never reset.
``temp_alarm`` is set at the third ``clk_fabric`` edge after ``rst_fabric_n``
falls (two synchronizer edges, then the alarm register). A command that the
core has already captured is completed by the core as issued, but without an
acknowledge, because the core saw ``req`` fall before it finished. A command
that software issues after the reset is captured only once the core has
finished the old one, so the two never mix. A command whose request the core
had not yet seen is never executed. Lookups are not affected.

Scan modes
----------

``func`` is the mission mode. In ``shift`` both clock ports carry the tester's
10 ns clock, and ``scan_en`` and ``scan_mode`` are 1. Each tile has two chains,
stitched by location. Each tile chain continues at the slice through a share of
the slice's core registers to a slice scan output, and the fabric registers form
two chains of their own, so the slice has ``2 * LANES + 2`` chains (18). No chain
mixes the two clocks or ends on a synchronizer's first stage. Clock gates take
``scan_en`` on their test enable. In the RTL the scan ports are declared and the
scan outputs are driven low. The chains are inserted after synthesis.

Data flow
=========

A key enters the slice's input register at the west edge and crosses the spine
to its own tile in one transport stage. The tile hashes it, tests it in the
lane's first-tier filter and pushes it into the lane's request queue, whether it
passed or not. The allocator keeps a small mirror of each queue and issues
every lane's oldest request. A first-tier miss is issued at once. A pass
requests the bank that its hash chose, and each bank grants one requester a
cycle in round-robin order. The issued request is launched by its tile,
broadcast from the middle of the spine, and taken by the chosen bank through
the request crossbar. The bank tests three bits of its second-tier filter,
reads its bucket only on a hit, compares both entries with the key and returns
hit and flow ID. The result crossbar returns each result to its lane at the
east edge.

Hashes
------

Three CRC-32 codes are computed over the 296-bit key, fed most significant bit
first (``key[295]`` first), with the register preset to all ones, no reflection
of input or output and no final XOR.

========== ============== =======================================================
Code       Polynomial     Use
========== ============== =======================================================
``hash_a`` ``0x04C11DB7`` bank, first-tier indexes 0 and 1
``hash_b`` ``0x1EDC6F41`` second-tier block and its three bit indexes
``hash_c`` ``0x741B8CD7`` bucket, first-tier index 2
========== ============== =======================================================

``hash_a`` is the catalogued CRC-32/MPEG-2, whose check value over the ASCII
string ``123456789`` is ``0x0376E6E7``.

The fields taken from the codes are:

================= ============================================ ======
Field             Definition                                   Bits
================= ============================================ ======
bank              ``(hash_a[31:16] * LANES) >> 16``            3
                  (``hash_a[31:29]`` for eight lanes)
first-tier 0      ``hash_a[9:0]``                              10
first-tier 1      ``hash_a[19:10]``                            10
first-tier 2      ``hash_c[9:0]``                              10
block             ``hash_b[31:24]``                            8
block bit 0       ``hash_b[23:18]``                            6
block bit 1       ``hash_b[17:12]``                            6
block bit 2       ``hash_b[11:6]``                             6
bucket            ``hash_c[31:24]``                            8
================= ============================================ ======

Request layout
--------------

A request is 330 bits.

=========== ============
Bits        Field
=========== ============
``295:0``   key
``303:296`` bucket
``311:304`` block
``317:312`` block bit 0
``323:318`` block bit 1
``329:324`` block bit 2
=========== ============

The pass flag and the bank index travel beside the request to the allocator,
not in it.

First tier
----------

Each lane holds 1,024 first-tier bits in flops. Bit ``i`` lies in word
``i / 32``, bit ``i % 32``. A key passes when all three indexed bits are 1.
After a core reset the first tier holds all zeros, so every key misses until
software sets bits. The first tier is per lane: software sets in lane ``l`` the
bits of the flows that arrive on port ``l``.

Second tier and buckets
-----------------------

Each bank has one 256x64 filter SRAM and five 256x128 bucket SRAMs. The
filter row is the block, and a key passes the second tier when its three
block bits are all 1 in that row. Only then are the five bucket SRAMs read, at
the bucket row, as one 640-bit row. Bucket SRAM ``k`` holds row bits
``128k + 127`` to ``128k``.

The row holds two entries of 320 bits, entry 0 in row bits ``319:0`` and entry 1
in row bits ``639:320``. An entry is laid out as follows.

=========== ======================= ===================================
Entry bits  Field                   Where in the SRAMs (entry 0; entry 1)
=========== ======================= ===================================
``295:0``   key                     SRAM 0, 1, 2 bits 39:0; SRAM 2 bits 127:64,
                                    SRAM 3, SRAM 4 bits 103:0
``315:296`` flow ID                 SRAM 2 bits 59:40; SRAM 4 bits 123:104
``316``     valid                   SRAM 2 bit 60; SRAM 4 bit 124
``319:317`` unused, written as 0    SRAM 2 bits 63:61; SRAM 4 bits 127:125
=========== ======================= ===================================

An entry matches when it is valid and its key equals the request's key. The
result is a hit with the entry's flow ID. When both entries match, entry 0
wins. A miss at either tier, or a bucket with no matching entry, gives hit 0
and flow ID 0.

Because the SRAMs have no write mask, a table write replaces a whole SRAM word.
Each entry's valid bit lies in the last SRAM that holds part of it (SRAM 2 for
entry 0, SRAM 4 for entry 1). Software keeps a lookup from ever matching a
partly written entry by this order.

* Install. Write the words that hold the entry's other bits first, then the
  word with the valid bit set. Set the three second-tier bits before the entry
  and the three first-tier bits last.
* Remove. Write the word with the valid bit cleared first, then change the
  other words if needed.
* SRAM 2 holds bits of both entries. When it is written for one entry, the
  other entry's bits are written with their current values.

After a core reset each bank writes zeros to every row of its six SRAMs, all
six at once, one row a cycle, rows 0 to 255, so the clear takes 256 cycles.

Pipeline
========

Edges are counted from the rising edge of ``clk_core`` at which the key is
accepted (``key_valid`` and ``key_ready`` both high), which is edge 0. A key
that waits nowhere is granted at edge 8. The table below gives the register
loaded at each edge.

==== =========================================================== =======
Edge Register                                                    Level
==== =========================================================== =======
0    input register at the west edge                             slice
1    key transport                                               slice
2    tile key input                                              tile
3    CRC stage 1 (partial sums)                                  tile
4    CRC stage 2 (the fields of the three codes)                 tile
5    first-tier test, bank index, request assembled              tile
6    request queue write; push record at the tile edge           tile
7    push record in the allocator                                slice
8    issue (grant) registered; pop to the lane                   slice
9    pop at the tile edge; launch register                       tile
10   launch transport register                                   slice
11   broadcast register near the middle of the slice             slice
12   bank transport register, through the request crossbar       slice
13   bank input register                                         tile
14   filter SRAM read                                            tile
15   three-bit test                                              tile
16   bucket SRAM read (only on a second-tier hit)                tile
17   bucket row registered                                       tile
18   two 296-bit compares                                        tile
19   result register at the tile edge                            tile
20   result transport 1                                          slice
21   result transport 2                                          slice
22   result crossbar and output register at the east edge        slice
==== =========================================================== =======

For a key granted at edge ``G`` the bank input register loads at ``G + 5`` and
the output register at ``G + 14``. A first-tier miss visits no bank. Its miss
result is made by the result crossbar from the allocator's record at ``G + 14``.

Latency
-------

Let a key be accepted in cycle ``n`` (the cycle in which ``key_valid`` and
``key_ready`` are both high, which ends with edge ``A``). The earliest edge at
which it can be issued is ``A + 8``, and if it is issued at edge ``G`` its
result is on ``res_*`` (``res_valid`` high) in cycle

    ``n + 23 + w``, with ``w = G - (A + 8)``.

The latency ``L = 23`` is the same for every lane and key. ``w`` is the number
of cycles by which the key's issue came later than the earliest possible, so
the cycles that it waited at the allocator, either at the head of its lane for
its bank or behind an older request of the same lane that was still waiting. A
key that waits nowhere therefore sees exactly 23 cycles, within the required
24. Results leave in acceptance order within each lane, because each lane
issues in order and every issued request takes the same number of cycles to the
east edge.

Allocation
==========

For each lane the allocator keeps a mirror of the lane's request queue that
holds only the pass flag and the bank index. The tile registers a push record
(valid, pass, bank) as it writes the queue at edge 6, and the allocator
registers it at edge 7. In each cycle the head of lane ``l`` is the mirror's
oldest entry, or the push record of that cycle when the mirror is empty.

In each cycle:

1. A head that is a first-tier miss is issued.
2. A head that is a pass requests its bank. The table-access engine may also
   request one bank (see `Register block and table access`_).
3. Each bank grants at most one of its requesters, the first at or after its
   round-robin pointer in the order lane 0, lane 1, ... lane ``LANES - 1``,
   table engine. The pointer then moves to the requester after the one granted.
   A bank with no request keeps its pointer. Pointers reset to lane 0.
4. A granted pass is issued. A head that is not issued stays at the head.

An issue pops the mirror at the same edge, so a lane can be issued on
consecutive cycles. The issue (valid, pass, bank) is registered at edge ``G``
and sent to the lane's tile as a pop, registered at the tile edge at ``G + 1``.

Launch
------

Because the pop reaches the tile one cycle after the grant, the tile's launch
register shows the request as the allocator already knows it. At each edge the
launch register loads the entry after the queue head when the registered pop is
set, and the head otherwise, and the queue head advances by the registered pop.
The launch register therefore holds the request issued at ``G`` during cycle
``G + 1`` to ``G + 2``, whether or not the lane was issued at ``G - 1``. The
slice carries it in the lane's launch transport register at ``G + 2`` and
into the lane's broadcast register near the middle of the slice at ``G + 3``.
Both load only when a pass was issued, through clock gates enabled by the
issue. Bank ``j``'s crossbar multiplexer selects lane ``l``'s broadcast
register during cycle ``G + 3`` to ``G + 4`` by a select that the allocator
sends down a pipeline of its own (edges ``G`` to ``G + 3``, the last stage
beside the multiplexer).

Credits and ``key_ready``
-------------------------

The front of a lane (edges 0 to 6) never stalls. Back pressure comes from a
credit counter for each lane at the west edge, beside the input register.

* ``outstanding`` counts keys accepted and not yet returned. It is a register.
* Each issue of the lane (pass or miss) at allocator edge ``G`` returns one
  credit. The return travels through a transport register (``G + 1``) to a
  register at the west edge (``G + 2``), and is subtracted at edge ``G + 3``.
* At every edge, with ``acc`` the acceptance of that edge and ``ret`` the value
  of the return register before it,
  ``outstanding <= outstanding + acc - ret`` and
  ``key_ready <= active && (outstanding + acc - ret < C)``.
* ``active`` is high when the core is out of reset and every bank has finished
  its clear.

The credit limit ``C`` is 12, which is also the depth of the request queue and
of the allocator's mirror. A key is counted from its acceptance edge ``A`` to
edge ``G + 2``. The credit returns from the issue and not from the result, so
the stages between issue and result do not change the count. With every key
issued at ``G = A + 8``, eleven keys are counted after each edge, so
``key_ready`` stays high at one key a cycle. Because every
queued key is counted, no queue or mirror can overflow. When a lane's head
waits, ``key_ready`` falls once twelve keys are counted, and keys behind the
head keep moving into the queue while it has room. A key therefore waits only
behind requests that are already queued, and the latency rule above is exact.

Throughput
----------

With keys that all miss the first tier nothing waits, and every lane accepts
one key a cycle. With random keys that all pass, heads block each other on
common banks. The round robin and head-of-line blocking give about 0.62 keys
a cycle for each lane at eight lanes (0.62 to 0.64 at five to seven), against
the required 0.4.

Request crossbar and banks
==========================

The request crossbar has a 9:1 multiplexer for each bank, placed in the spine
halfway to the bank's tile, whose inputs are the eight broadcast registers (the
copies on the bank's side of the middle) and the table engine's slot. The select says lane ``l``, a table slot, or
nothing. The multiplexer feeds the bank's transport register (``G + 4``), which
holds valid, table slot and the 330-bit request and drives the bank input
register in the tile (``G + 5``). The request part of the transport register
loads only for a lookup slot.

The bank reads the filter SRAM at edge 14 at row ``block``, and registers the
three-bit test at 15. On a hit it reads the five bucket SRAMs at 16 at row
``bucket`` and registers the 640-bit row at 17. It compares both entries with
the key at 18, and registers valid, hit and flow ID at its tile edge at 19.
The SRAMs' outputs are used only in the cycle after a read.

A table slot uses the filter SRAM in the cycle in which a lookup of the same
slot would, and the bucket SRAMs likewise, so lookups and table accesses never
meet in one SRAM cycle. A lookup granted its bank before a table access sees
the old word, and one granted after it sees the new word.

Result crossbar
===============

Each bank's result register (edge 19) passes two transport registers (20, 21).
The allocator's issue record of each lane (valid, pass, bank) follows a
pipeline of its own to the east edge. At edge 22 the output register of lane
``l`` loads, when the record is valid, ``res_valid = 1`` with the hit and flow
ID of the recorded bank for a pass, or hit 0 and flow ID 0 for a first-tier
miss. ``res_hit`` and ``res_flow_id`` are 0 whenever ``res_valid`` is 0.

Register block and table access
===============================

The AHB-Lite slave (``clk_fabric``, 32-bit, word accesses only) holds the
registers listed in the interface document. A table command is written as an address
(tile, memory, row, part), up to four data words and a command. The command
crosses to ``clk_core`` by a four-phase request and acknowledge handshake.

1. Writing ``TABLE_CMD`` with its start bit raises ``req`` (fabric).
2. The core synchronizes ``req`` in two flops. When it sees ``req`` high, its
   own ``ack`` low, its engine idle and every bank cleared, it captures the
   command registers, which are stable because the register block refuses
   writes to them while busy.
3. The engine executes the command, and for a read captures the 32-bit result.
   It then raises ``ack``.
4. The fabric synchronizes ``ack``. On seeing it high it captures the read data
   into ``TABLE_RDATA`` and lowers ``req``.
5. The core lowers ``ack`` on seeing ``req`` low. The fabric sees ``ack`` low
   and waits three more ``clk_fabric`` cycles, and the command ends at the
   fourth edge.
6. If the fabric sees core_up or clear_done low at any edge from the one at
   which it lowers ``req`` to the end, the core has been reset and its banks
   erased, or the reset itself ended ``ack``. The fabric then raises ``req``
   again as soon as it sees ``ack`` low, and the command runs from step 2 once
   the banks are cleared. A read loads ``TABLE_RDATA`` again when it ends.

The wait in step 5 lets a core reset that reached the core before the fabric
saw ``ack`` low show through the core_up synchronizer, allowing one edge of
uncertainty. ``STATUS.cmd_busy`` is set from the start of a command to its
end, so it is ``req``, the synchronized ``ack`` or the wait of step 5. While
it is set, writes to ``TABLE_ADDR``, ``TABLE_WDATA0`` to ``TABLE_WDATA3`` and
``TABLE_CMD`` get an ERROR response and change nothing. The command registers
are not reset, and the ``ack`` synchronizer is not reset, so after a fabric
reset ``cmd_busy`` stays set while the core still holds ``ack`` high.

If the core sees ``req`` fall before it has finished a command (which only a
fabric reset can cause), it finishes the command as captured and returns to
idle without raising ``ack``. It remembers the fall until it is idle, so a new
request that rises in the meantime is not answered by the old command. The
core's ``req`` synchronizer is not reset either, and after a core reset a
request that is still high is executed afresh once the banks are cleared.

Table engine
------------

The engine sends the command to the chosen tile over the configuration bus,
which has one register stage between the engine and the tiles (``cfg_load``
and every ``cfg_*`` data bit). Each tile has its own copy of the data
registers, loaded only when its ``cfg_load`` is set, which changes nothing
that a tile can see. The read data comes back through a gather with
one register stage of its own before the engine's multiplexer. Each tile's
``cfg_init_done`` is registered on its way into the AND that gives the banks'
clear status. A first-tier access (memory 6) needs no bank. The tile writes the
32-bit word or reads it one cycle later. A first-tier write changes the
first-tier test from the edge after it, so keys accepted after the command has
finished see the new word, and keys accepted before ``TABLE_CMD`` was written
see the old one.

An SRAM access (memories 0 to 5) asks the allocator for the tile's bank as the
bank's last round-robin requester. The request is offered only while every bank
is cleared, and the allocator ignores it in the cycle after it granted it. The
granted slot travels down the bank's select pipeline and uses the SRAM at the
same edge as a lookup granted in that cycle would. The engine raises its
request at the edge at which it loads ``cfg_load``, so the earliest grant is
one edge later. The tile registers the command two edges after that load and
the slot of a grant at ``G`` reaches the tile at ``G + 5``, so the command is
in place at least four edges before the slot. A write replaces the whole
word (128 bits for a bucket SRAM, 64 bits from ``TABLE_WDATA0`` and
``TABLE_WDATA1`` for the filter SRAM). A read returns the 32-bit part that the
address names. The engine waits a fixed number of cycles for the read data,
which the tile holds until its next read. The waits count both bus stages.

A command to memory 7 completes without effect and reads 0. With ``LANES``
below 8, a command to a tile of that number or above does the same.

Write and lookup on one word
----------------------------

============================================ =====================================
Case                                         Outcome
============================================ =====================================
Lookup and SRAM write on one word            ordered by bank grant: granted before
                                             the table slot sees the old word,
                                             after it the new word
Lookup and first-tier write on one word      ordered by edge: a test registered at
                                             or before the edge that loads the word
                                             sees the old word
Keys accepted before ``TABLE_CMD`` is        first-tier word: see the old word.
written                                      SRAM word: ordered by bank grant (row
                                             above)
Keys accepted after ``cmd_busy`` has cleared see the new word
Lanes and the table engine on one bank       round robin, one grant a cycle
Both entries of a bucket match               entry 0 wins
============================================ =====================================

Thermal sensor
==============

``thermal_sensor`` is the analog team's 40 x 40 um black box on ``clk_fabric``.
While ``rst_n`` is high and ``enable`` is high it converts continuously and
pulses ``code_valid`` for one cycle with a new ``code`` every 64 ``clk_fabric``
cycles. The first ``code_valid`` comes at the 64th ``clk_fabric`` edge at
which ``rst_n`` and ``enable`` are both high, and ``SENSOR_CODE`` and
``STATUS.code_seen`` follow one edge later. ``code`` holds its value between
pulses. The code reads the die temperature as ``T = code / 4 - 40`` degrees
C. While ``rst_n`` is low, ``code_valid`` is 0.

The sensor interface registers ``code`` in ``SENSOR_CODE`` when ``code_valid``
is set, and sets ``STATUS.code_seen``. The alarm register is set by a fabric
reset and, on each valid reading, loads ``code >= ALARM_THRESHOLD``. The
threshold resets to ``0x244`` (105 C). ``temp_alarm`` is the alarm register ORed
with ``scan_mode``, so the alarm is asserted during and after a fabric reset
until the first valid reading below the threshold, and never toggles in scan
shift. ``CONTROL.sensor_enable`` drives ``enable`` and resets to 1.

The sensor's timing model is written from its slow-corner figures on
``clk_fabric``: setup 150 ps and hold 60 ps on its inputs, clock to output
450 ps. It draws 3 mA from VDDS, a separate 0.7 V supply with its own bump
(2.1 mW).

Floorplan
=========

The slice is a rectangle about twice as wide as tall. Keys enter on the west
edge and results leave on the east edge. AHB-Lite, the alarm, clocks, resets
and scan sit on the north edge. Tiles route on M1 to M6 and the slice on M1 to
M7, and M8 and M9 carry power.

::

  north: ahb_*, temp_alarm, clk_*, rst_*, scan_*   (central channel)
  +---------+-+---------+-+---------+-+---------+
  | tile 4  | | tile 5  | | tile 6  | | tile 7  |  mirrored about X
  +---------+-+---------+-+---------+-+---------+
  |key_*  spine: transport, broadcast registers,  res_*|
  |west   crossbar multiplexers, allocator,        east|
  |       register block, [sensor + 4 um halo]         |
  +---------+-+---------+-+---------+-+---------+
  | tile 0  | | tile 1  | | tile 2  | | tile 3  |  as drawn
  +---------+-+---------+-+---------+-+---------+

Every tile pin lies on the tile's spine edge. Over a tile only M7 is free for
the slice, and M7 is vertical, so every west-to-east wire runs in the spine on
M2, M4 and M6. The eight 330-bit broadcast buses cross every cut of the spine.
The broadcast registers sit near the middle of the slice, each held twice,
once for the banks of the two west tile columns and once for the two east
ones, so that a request crosses the middle of the spine only once. Each bank's
multiplexer and its select register sit halfway from the broadcast registers
to the bank's tile. A request takes one cycle from its
tile to the launch transport register, one to the broadcast register, one
through the multiplexer into the bank transport register and one from there to
the bank, because a hop of 745 um from an end tile would miss the period by
about 65 ps at the slow corner and even a hop of 530 um does not leave room
for the multiplexer. The configuration bus, the read data gather and the clear
status have one register stage each in the spine for the same reason.

Tile size. The first synthesis gives the tile's cell area. The tile core is
the cell area plus the six SRAMs (5 x 16.72 x 84 + 16.72 x 42 = 7,725 um2) at
63% utilization. The planned 5,300 um2 of cells gives 20,700 um2, for example
207 x 100 um. Plain channels between tiles are at most 12 um wide.

Sensor. The sensor's centre lies within 20 um of the die centre, in the spine,
about 16 um south of the centre, with its pin edge toward the sensor
interface. Its 4 um halo holds no cell, and no net but the sensor's own enters
the 48 um box below M7. The keep-out therefore covers the die centre, and the
allocator and the clock's branch point sit just north of it.

Power
=====

Tiles have M1 and M2 rails, M5 and M6 straps and supply pins on M6, and drop at
most 1% statically. The slice has the same rails and straps in the spine and
channels, M7 straps over everything and an M8 and M9 mesh fed from VDD and VSS
bumps, and drops at most 2%, so that the two levels add to the required 3%.
VDDS has its own bump above the sensor and reaches the sensor's M5 straps
through a stack of vias that stands only over the sensor, and drops at most
2%. The core grid below M7 is cut out over the sensor and its halo. SRAMs are
counted at 4 mW (256x128) and 2 mW (256x64), read every cycle.

As signed off, the slice's bumps stand on a 50 um grid, VDD and VSS
alternating (68 and 67), each with a 16 um pad over the M9 straps of its net,
and the VDDS bump over the sensor. The tile drops 0.84% on VDD and 0.57% on
VSS (``signoff-tile-7``). At the slice, the drop check that stands in for the
sign-off's reads 1.33% on VDD and 1.40% on VSS (``make check-ir-slice`` on
``slice-route-26``), and the sign-off 0.82% on VDDS (``signoff-slice-11``);
the sign-off's own VDD and VSS figures (2.75% and 2.56%) come from the way it
takes a tile's current and stay open as a tool item (:doc:`floorplan`,
"Power grid of the slice"). The slice draws 433.4 mW at the workload.

Clocks
======

``clk_core`` enters at the middle of the north edge, runs down the central
channel to a branch point just north of the sensor's keep-out, and is spread
along the spine by a balanced tree with a tap at each tile's clock pin (the
middle of its spine edge) and at the spine's register clusters. Each tile's
clock pin is driven early by that tile's own insertion delay, taken from its
timing view, so that registers on both sides of a tile boundary and the port
registers at both ends of the slice are clocked within 30 ps of the mean.
``clk_fabric`` has a small tree for the register block, the sensor interface
and the sensor.

As signed off (``slice-route-26``, ``signoff-slice-11``), the flow's tree
builder builds both trees from the pins, and the slice's ECO drives each
tile's clock pin early by the tile's insertion delay at its boundary
registers (256.0 ps, ``tile-route-15``), with one buffer a pin
(``flow/bfc_slice/eco.tcl``). The trunk and branch point are the builder's,
not drawn by a script of the project. ``make check-clock-tree`` finds the
branch point 0.2 um north of the keep-out and the two branches along the
spine balanced to 0.4 ps, but it fails on the trunk: its first two buffers
lie in the central channel, and the third, the branch point, 2.1 um east of
it (:doc:`floorplan`, "Clock tree and routing"). ``clk_core`` reaches the
registers of the slice and its tiles at a mean of 565.2 ps at the slow corner
(``make check-targets``), the registers at
the ports and on both sides of the tile boundaries lie within 21.6 ps of
their mean, and the port skew is at most 13.7 ps against the sign-off's
33.6 ps. ``clk_fabric`` reaches its registers at 194.1 to 199.8 ps.
