=========
Interface
=========

This page lists what is seen at the ports of ``bfc_slice`` and ``bfc_tile`` and
in the registers, fully enough to verify from. The behaviour behind it is in
the specification. ``LANES`` is 8, and lane ``l`` of a packed bus occupies
the bits ``W*l + W-1`` to ``W*l`` for a field of width ``W``.

Slice ports
===========

================================ ===== ======================= ================== ===================================
Port                             Dir   Clock                   Edge               Budget (``func``)
================================ ===== ======================= ================== ===================================
``clk_core``                     in                            north
``clk_fabric``                   in                            north
``rst_core_n``                   in    asynchronous            north              synchronized, bounded delay
``rst_fabric_n``                 in    asynchronous            north              synchronized, bounded delay
``key_valid[LANES-1:0]``         in    ``clk_core``            west               input 300 ps
``key_data[296*LANES-1:0]``      in    ``clk_core``            west               input 300 ps
``key_ready[LANES-1:0]``         out   ``clk_core``            west               output 300 ps
``res_valid[LANES-1:0]``         out   ``clk_core``            east               output 270 ps
``res_hit[LANES-1:0]``           out   ``clk_core``            east               output 270 ps
``res_flow_id[20*LANES-1:0]``    out   ``clk_core``            east               output 270 ps
``ahb_hsel``                     in    ``clk_fabric``          north              input 1.0 ns
``ahb_haddr[31:0]``              in    ``clk_fabric``          north              input 1.0 ns
``ahb_htrans[1:0]``              in    ``clk_fabric``          north              input 1.0 ns
``ahb_hwrite``                   in    ``clk_fabric``          north              input 1.0 ns
``ahb_hsize[2:0]``               in    ``clk_fabric``          north              input 1.0 ns
``ahb_hburst[2:0]``              in    ``clk_fabric``          north              input 1.0 ns
``ahb_hprot[3:0]``               in    ``clk_fabric``          north              input 1.0 ns
``ahb_hwdata[31:0]``             in    ``clk_fabric``          north              input 1.0 ns
``ahb_hready``                   in    ``clk_fabric``          north              input 1.0 ns
``ahb_hreadyout``                out   ``clk_fabric``          north              output 0.9 ns
``ahb_hresp``                    out   ``clk_fabric``          north              output 0.9 ns
``ahb_hrdata[31:0]``             out   ``clk_fabric``          north              output 0.9 ns
``temp_alarm``                   out   ``clk_fabric``          north              output 0.9 ns
``scan_en``                      in    static in ``func``      north              0 in ``func``, 1 in ``shift``
``scan_mode``                    in    static in ``func``      north              0 in ``func``, 1 in ``shift``
``scan_in[2*LANES+1:0]``         in    test clock (``shift``)  north              input 3.0 ns of 10 ns
``scan_out[2*LANES+1:0]``        out   test clock (``shift``)  north              output 3.0 ns of 10 ns
================================ ===== ======================= ================== ===================================

Port budgets are delays outside the slice, counted from the mean clock arrival
at the slice's registers. ``key_ready``, every ``res_*`` output and every AHB
output is driven straight from a register. ``temp_alarm`` is the alarm register
ORed with ``scan_mode``, and the power manager synchronizes it. The supply
ports are VDD, VSS and VDDS (sensor only).

Keys
----

A key is transferred in each cycle in which ``key_valid[l]`` and
``key_ready[l]`` are both high. ``key_ready`` is a register and does not
depend on ``key_valid`` in the same cycle. The source may raise ``key_valid``
at any time and must hold the key until it is taken. ``key_ready`` falls at
the third ``clk_core`` edge after ``rst_core_n`` falls, one edge before the
input register is reset, and stays low until every bank has finished its
clear, about 260 cycles after the reset ends. It is also low while the lane's
twelve credits are used (see the specification).

Results
-------

``res_valid[l]`` is high for one cycle per accepted key of lane ``l``, 23
cycles after the key's acceptance plus the cycles that it waited at the
allocator, and results leave in acceptance order within the lane. There is no
back pressure on results. ``res_hit`` and ``res_flow_id`` are 0 when
``res_valid`` is 0 and on every miss.

AHB-Lite
--------

The slave decodes ``ahb_haddr[11:2]``. It takes a transfer when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY
transfers get a zero-wait OKAY response. ``ahb_hburst`` and ``ahb_hprot`` are
not used. Every accepted transfer completes with zero wait states, except an
ERROR response, which takes the usual two cycles (``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high).

A transfer gets an ERROR response, and changes nothing, when:

* its ``ahb_hsize`` is not 32 bits (``3'b010``),
* its address is not in the register map, or
* it writes ``TABLE_ADDR``, ``TABLE_WDATA0`` to ``TABLE_WDATA3`` or ``TABLE_CMD``
  while ``STATUS.cmd_busy`` is set.

Writes to read-only registers are ignored with an OKAY response. Reserved bits
read 0.

Transfers take effect in order. A read returns the value that the write before
it stored, as it stands at the end of the read's address phase, and a transfer
after a ``TABLE_CMD`` start sees ``cmd_busy`` set. ``STATUS.temp_alarm`` is
the alarm register that drives the pin, as it stands at the end of the read's
address phase.

While the register block is in reset, ``ahb_hreadyout`` is high and
``ahb_hresp`` is OKAY, as AHB-Lite requires, and transfers are ignored: a write
changes nothing and a read returns 0. The master must not start a transfer
before the reset has ended. The internal reset ends two ``clk_fabric`` edges
after ``rst_fabric_n`` rises, and a transfer in the first cycle after that is
served normally.

Registers
=========

=========== ===================== ===== =============== =====================================================
Offset      Name                  Type  Reset           Fields
=========== ===================== ===== =============== =====================================================
``0x000``   ``ID``                RO    ``0xBFC10008``  ``[31:16]`` 0xBFC1, ``[15:8]`` 0, ``[7:0]`` ``LANES``
``0x004``   ``STATUS``            RO    see fields      ``[0]`` core_up, ``[1]`` clear_done, ``[2]`` cmd_busy,
                                                        ``[3]`` temp_alarm, ``[4]`` code_seen
``0x008``   ``CONTROL``           RW    ``0x1``         ``[0]`` sensor_enable
``0x010``   ``TABLE_ADDR``        RW    not reset       ``[1:0]`` part, ``[15:8]`` row, ``[18:16]`` mem,
                                                        ``[22:20]`` tile
``0x014``   ``TABLE_WDATA0``      RW    not reset       word bits 31:0
``0x018``   ``TABLE_WDATA1``      RW    not reset       word bits 63:32
``0x01C``   ``TABLE_WDATA2``      RW    not reset       word bits 95:64
``0x020``   ``TABLE_WDATA3``      RW    not reset       word bits 127:96
``0x024``   ``TABLE_CMD``         RW    not reset       ``[0]`` start (reads 0), ``[1]`` write (1) or read (0)
``0x028``   ``TABLE_RDATA``       RO    ``0x0``         read data of the last read, loaded while cmd_busy is
                                                        still set, valid once it clears
``0x030``   ``SENSOR_CODE``       RO    ``0x0``         ``[9:0]`` last valid code
``0x034``   ``ALARM_THRESHOLD``   RW    ``0x244``       ``[9:0]`` threshold code
=========== ===================== ===== =============== =====================================================

STATUS
------

* core_up: the core domain is out of reset. It is 0 during a core reset.
* clear_done: every bank has finished its clear since the last core reset. It
  is 0 during a core reset and for about 260 ``clk_core`` cycles after it.
* cmd_busy: a command is in flight, from the ``TABLE_CMD`` write to the end
  of its handshake, four ``clk_fabric`` edges after ``ack`` is seen low.
* temp_alarm: the alarm register.
* code_seen: a valid reading has arrived since the last fabric reset.

core_up follows the core's internal reset, three ``clk_core`` edges after each
edge of ``rst_core_n``. clear_done falls one ``clk_core`` edge after core_up,
and rises one edge before ``key_ready``. Both reach ``STATUS`` through two-flop
synchronizers, within three ``clk_fabric`` cycles.

Table commands
--------------

``TABLE_ADDR.mem`` selects the memory.

===== ============================ ======================= ============================
mem   Memory                       Row                     Part (read)
===== ============================ ======================= ============================
0     second-tier filter, 256x64   filter block            ``part[0]``: 0 bits 31:0,
                                                           1 bits 63:32
1..5  bucket SRAM 0..4, 256x128    bucket                  0..3, 32 bits each
6     first tier of the lane       ``row[4:0]``, word 0-31 ignored
7     none                         ignored                 reads 0
===== ============================ ======================= ============================

A write to ``TABLE_CMD`` with ``start`` set starts a command. A write with
``start`` clear does nothing. A write command writes the whole word:
``TABLE_WDATA0`` to ``TABLE_WDATA3`` for a bucket SRAM, ``TABLE_WDATA0`` and
``TABLE_WDATA1`` for the filter SRAM, and ``TABLE_WDATA0`` for a first-tier word.
A read command loads ``TABLE_RDATA`` with the 32-bit part while ``cmd_busy``
is still set, when the fabric sees ``ack`` high, and the value is valid once
``cmd_busy`` clears.
Software polls ``STATUS.cmd_busy``. A command completes within 60 ``clk_core``
cycles plus ten ``clk_fabric`` cycles once every bank is cleared, and waits
for the clear otherwise. A core reset during a command makes it run again
after the clear, so a command for which ``STATUS`` has shown core_up or
clear_done at 0 while ``cmd_busy`` was set has taken effect after the clear
once ``cmd_busy`` reads 0.

Alarm
-----

``temp_alarm`` is asserted during a fabric reset and after it until the first
valid reading below ``ALARM_THRESHOLD``. After that it follows
``code >= ALARM_THRESHOLD`` at every valid reading. Writing the threshold takes
effect at the next reading. ``scan_mode`` holds ``temp_alarm`` at 1.

Tile ports
==========

Every tile input and output is registered next to its pin. All are on
``clk_core`` and on the tile's spine edge.

====================== ===== ================================================================
Port                   Dir   Meaning
====================== ===== ================================================================
``clk_core``           in    core clock
``rst_core_n``         in    core reset from the slice's distribution register, active low,
                             registered once more inside the tile
``scan_en``            in    scan enable, also the clock gates' test enable
``scan_in[1:0]``       in    chain inputs
``scan_out[1:0]``      out   chain outputs (0 in the RTL)
``key_valid``          in    key from the transport register (edge 1)
``key_data[295:0]``    in
``req_push_valid``     out   push record (edge 6): a key entered the queue
``req_push_pass``      out   it passed the first tier
``req_push_bank[2:0]`` out   its bank
``req_pop``            in    issue of the lane's head by the allocator (edge ``G``)
``req_data[329:0]``    out   launch register (edge ``G + 1``)
``bank_valid``         in    lookup slot for this bank, from the request crossbar's bank
                             transport register (edge ``G + 4``)
``bank_table``         in    table slot for this bank
``bank_req[329:0]``    in    request of the lookup slot
``res_valid``          out   bank result (edge ``G + 11``)
``res_hit``            out
``res_flow_id[19:0]``  out
``cfg_load``           in    one-cycle command load from the table engine's bus register
``cfg_write``          in    1 write, 0 read
``cfg_mem[2:0]``       in    memory, as ``TABLE_ADDR.mem``
``cfg_row[7:0]``       in    row, or first-tier word in ``[4:0]``
``cfg_part[1:0]``      in    32-bit part for a read
``cfg_wdata[127:0]``   in    write word
``cfg_rdata[31:0]``    out   read data, held until the next read
``cfg_init_done``      out   the bank has finished its clear since the last reset
====================== ===== ================================================================

Tile timing contract
--------------------

* The tile registers ``cfg_*`` at the edge ``E`` after ``cfg_load``. A first-tier
  write loads the word at edge ``E + 1``, so the test registered at ``E + 2``
  and later sees it. A first-tier read gives
  ``cfg_rdata`` from edge ``E + 2``.
* For memories 0 to 5 the registered command waits for the table slot. If
  ``bank_table`` is registered at edge ``S``, a read gives ``cfg_rdata`` from
  edge ``S + 6``. The table engine loads no new command into a tile before the
  previous one is finished.
* ``bank_valid`` and ``bank_table`` are never both high.
* ``res_valid`` is high at ``S + 6`` for every ``bank_valid`` registered at
  ``S`` and at no other time.
