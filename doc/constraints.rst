===========
Constraints
===========

Both levels are timed in two modes. In ``func`` the core clock runs at 672 ps
and the fabric clock at 2.0 ns, and the scan controls are held at 0. In
``shift`` the tester drives one 10 ns clock into the clock pins and holds the
scan controls at 1. The SDC files are in ps and fF, as the kit's Liberty files
are, while ``design.json`` and the sign-off configurations give times in ns.
Each SDC starts with ``set_units -time ps -capacitance fF``, which warns if a
session has loaded a library in other units first.

Files
=====

========================================= ====================================================
File                                      Read by
========================================= ====================================================
``constraints/bfc_tile_flow.sdc``         synthesis and layout of the tile, the tile's timing
                                          views, and sign-off in ``func`` after the next file
``constraints/bfc_tile_func.sdc``         sign-off, ``func``
``constraints/bfc_tile_shift.sdc``        sign-off, ``shift``
``constraints/bfc_slice_flow.sdc``        synthesis and layout of the slice, and sign-off in
                                          ``func`` after the next file
``constraints/bfc_slice_func.sdc``        sign-off, ``func``
``constraints/bfc_slice_shift.sdc``       sign-off, ``shift``
========================================= ====================================================

The flow reads the flow file of its level alone. That file leaves ``scan_en``
(and ``scan_mode`` at the slice) free, so the router times the shift paths at
the functional clocks and repairs their hold along with the mission paths. The
func file adds what only sign-off needs: the scan controls tied low, the false
paths on the scan ports and, at the tile, the clock's driving cell. Each file
is complete in itself and sources nothing of ours, because the flow copies the
SDC into its own run folder.

The tile's timing views must be written from ``bfc_tile_flow.sdc``. A driving
cell on the clock would be counted into every arc of the view (about 25 ps),
and a false path from ``scan_in`` would remove the scan arcs that the slice's
shift mode needs.

Clocks
======

=================== ====== ========== ======================= ======================
Clock               Mode   Period     Uncertainty setup/hold  Source ports
=================== ====== ========== ======================= ======================
``clk_core``        func   672 ps     20 ps / 8 ps            ``clk_core``
``clk_fabric``      func   2,000 ps   60 ps / 8 ps            ``clk_fabric``
``clk_test``        shift  10,000 ps  60 ps / 8 ps            ``clk_core`` (tile)
``clk_test_core``   shift  10,000 ps  60 ps / 8 ps            ``clk_core`` (slice)
``clk_test_fabric`` shift  10,000 ps  60 ps / 8 ps            ``clk_fabric`` (slice)
=================== ====== ========== ======================= ======================

The two functional clocks are asynchronous. We declare no clock groups,
because a group would remove the bound that every crossing must keep. Instead
each crossing path has its own ``set_max_delay -ignore_clock_latency`` and no
hold check (see `Exceptions`_). A path between the clocks that no exception
names is then timed as if the clocks were related, and shows up as a failure
instead of going unseen.

In ``shift`` the tester drives both clock pins of the slice from one source,
and the chip's clock distribution brings each pin's clock to its own registers
at the tester's edge, as it does in function (:doc:`integration`). The slice's
core registers sit about 600 ps into its tree and the fabric's about 250 ps
(slow corner, ``slice-route-17``). With one test clock on both pins, as
the slice had up to ``slice-route-17``, every port budget counted from the
mean arrival over all registers, which the core's 19,000 registers set: the
fabric's outputs (``ahb_hrdata``, ``scan_out[17]``), launched about 350 ps
earlier, then missed output hold by 230 ps at the fast corner
(``slice-se-17``), against a tester that strobes the fabric's ports at the
fabric's own edge. Each clock pin therefore carries its own test clock,
``clk_test_core`` and ``clk_test_fabric``, with the same period and edges, and
each port counts from the mean arrival at the registers of its own clock, as
in ``func``. The budgets stay at 30% of the test period with a minimum of 0.
The scan chains keep to one clock each (chains 16 and 17 hold the fabric's
registers), and the paths between the two clocks are the crossings, whose
hold checks are cut in shift as listed under `Exceptions`_. On the routed
``slice-route-17`` with the flow's fast-corner extraction, the fabric's
outputs then hold by 61 ps or more.

We set no maximum transition. The Liberty limit (320 ps) and the sign-off
limit on clock-pin slew (60 ps at the typical corner) apply as they are, and
at 672 ps the setup checks keep data slews well below the Liberty limit.

Port budgets
============

Every budget counts from the mean clock arrival at the level's own registers.
The SDC gets that reference from ``at_mean_arrival`` in sign-off's
``sdc.tcl``. Before the clock tree is built it gives the plain clock, so the
flow must source the SDC again after clock tree synthesis. The minimum of every
budget is 0, so hold is met against data that changes right at the mean clock
edge.

At sign-off every input, the clock pins included, is driven by a
``BUFx4_ASAP7_75t_R``, and every output carries 3 fF. That is about a repeater's input and 13 um of
wire at the platform's 0.18 fF/um, which is what a port sees when the level
above buffers the net next to the pin.

Slice
-----

======================================== =================== ========== ===========
Ports                                    Clock               Input max  Output max
======================================== =================== ========== ===========
``key_valid``, ``key_data``              ``clk_core``        300 ps
``key_ready``                            ``clk_core``                   300 ps
``res_valid``, ``res_hit``,              ``clk_core``                   270 ps
``res_flow_id``
``ahb_h*`` inputs                        ``clk_fabric``      1,000 ps
``ahb_hreadyout``, ``ahb_hresp``,        ``clk_fabric``                 900 ps
``ahb_hrdata``, ``temp_alarm``
every data and scan port but the         ``clk_test_core``   3,000 ps   3,000 ps
fabric's (shift)
``ahb_h*``, ``temp_alarm``, ``scan_in``  ``clk_test_fabric`` 3,000 ps   3,000 ps
and ``scan_out`` 16 and 17 (shift)
======================================== =================== ========== ===========

In ``shift`` every port gets 30% of the test clock, as the scan ports do in
:doc:`interface`. The reset pins have no budget in either mode (see `Reset pins`_), and
``scan_en`` and ``scan_mode`` are constant in both.

Tile
----

Every tile input and output is registered next to its pin, so the tile needs
only a small, fixed share of the period at each port and the slice gets the
rest. We give each port group the slice's estimated share rounded up with
some margin, as a fraction of the period. The estimates use these figures at
the slow corner.

* A launching flop's clock to output is about 100 ps (``DFFHQNx1`` gives 95 ps
  at 20 ps of clock slew and 2.88 fF, 122 ps at 40 ps and 5.76 fF).
* A capturing flop's setup is about 30 ps.
* A repeated wire costs about 0.7 ps/um. The specification's broadcast hop of
  745 um misses the period by 65 ps, so it takes 737 ps from clock to capture.
  Taking out 100 ps of clock to output, 40 ps for the 9:1 multiplexer, 20 ps
  from the tile pin to the bank input register, 30 ps of setup and 20 ps of
  uncertainty leaves 527 ps for 745 um.
* The tile pitch is about 216 um (a 204 um tile and a 12 um channel). The
  farthest key pins are about 3.5 pitches (760 um) from the west edge, and the
  middle of an end tile is about 330 um from the middle of the slice, plus
  about 120 um across the spine.

The first budgets gave the tile 15% of the period at an input and 27% at an
output, from estimates. The placed slice then showed where the time goes. A
repeated wire across the spine costs about 1.2 ps/um at the slow corner, not
the 0.7 ps/um estimated above, because the repairs use small buffers every 50
to 65 um. At the same time the tile's view took 76 ps to 91 ps from an input
pin to its register's setup, and 128 ps to 179 ps from the clock to an output,
so the tile used more of the period than it needed (``slice-place-5``).

So we first raised the budgets to 85% at the inputs and 75% at the outputs.
After the clock tree that failed at the tile (``tile-route-5``). The 5%
derates spread each register's early and late clock arrival by about 17% of
the tree's insertion delay, and a port's delay gets no credit for the part of
the tree that it shares, so an input path has to absorb that spread twice. At
85% the bank inputs had 50 ps for setup and needed 53 ps for hold against a
zero minimum delay.

The budgets that the tile meets are 80% at every input, with a least input
delay of 10% of the period, 75% at the push record outputs and 70% at the
other outputs. Every input comes
from a slice register, and the slice's hold check against the tile's view
holds each input to what the tile really needs, so the 10% only spares the
tile from padding every input against a zero delay.

The tile's outputs carry 15 fF in its constraints, in both modes. In the
slice's placement each output pin drives a repeater through about 50 um of
wire, and with the 3 fF used at first the tile's view gave 179 ps from clock
to ``req_data`` at the 18 fF it really sees.

================================ =============================================== =============== ===============
Tile ports                       Slice path (pipeline edge)                      Slack at slice  Budget
================================ =============================================== =============== ===============
``bank_valid``, ``bank_table``,  bank transport register (G + 4), after the      +42 ps at 85%   input 80%,
``bank_req``                     bank's 9:1 multiplexer, about 300 um                            538 ps
``key_valid``, ``key_data``      transport register (edge 1), about halfway to   +158 ps at 80%  input 80%
                                 the tile, about 380 um
``req_pop``                      allocator issue register (G), just north of     +1 ps at 85%    input 80%
                                 the sensor, about 450 um
``cfg_*`` inputs                 the tile's copy of the configuration bus        +160 ps at 85%  input 80%
                                 register, halfway from the table engine
``rst_core_n``                   the tile's copy of the distribution register    +188 ps at 85%  input 80%
``req_push_*``                   allocator push record (edge 7), about 450 um    -12 ps at 75%   output 75%,
                                                                                                 504 ps
``req_data``                     launch transport register (G + 2), about 300 um +80 ps at 75%   output 70%,
                                                                                                 470 ps
``res_*``                        result transport 1 (edge 18), about 300 um      +105 ps at 75%  output 70%
``cfg_rdata``, ``cfg_init_done`` read gather register, or the tile's own clear   +55 ps at 75%   output 70%
                                 flag register before the AND into
                                 ``banks_cleared``
``scan_*`` and every port        test clock                                                      30% of 10 ns
(shift)
================================ =============================================== =============== ===============

The slack column is the slice's placed slack at the budget named
(``slice-place-9``, before the clock tree), so each point of budget moved
from the slice to the tile costs the slice 6.7 ps there. The allocator stands
in the middle of the spine and reaches the end tiles across some 450 um, so
the pop and the push record are the tight paths at both levels. The slice
places its stage registers at the middle of the box around their source and
loads (``flow/bfc_slice/place_registers.tcl``), which keeps the transport
hops near 300 um.

Reset pins
----------

``rst_core_n`` and ``rst_fabric_n`` are asynchronous at the slice and each
feeds only its own two-flop synchronizer. They get a ``set_max_delay`` of one
period of their clock (672 ps and 2,000 ps) from the pin, with no hold check,
in place of a budget. In ``shift`` the bound is 3,000 ps. At the tile,
``rst_core_n`` comes from the slice's distribution register and is an ordinary
synchronous input with a budget.

Exceptions
==========

Every exception stands in the SDC with its reason in a comment right above it.

=========================================== =========== ===================================================
Exception                                   Mode        Reason
=========================================== =========== ===================================================
``set_case_analysis 0`` on ``scan_en``,     func        Mission mode never shifts and never bypasses the
and on ``scan_mode`` at the slice                       reset synchronizers.
``set_case_analysis 1`` on ``scan_en``,     shift       The tester holds both for the whole shift.
and on ``scan_mode`` at the slice                       ``scan_mode`` also holds ``temp_alarm`` at 1.
false paths from ``scan_in`` and to         func        The chains carry test data only while shifting,
``scan_out``                                            and ``shift`` times them. The flow file gives
                                                        these ports a delay of 0 at their chain's clock,
                                                        so the flow repairs their hold.
``clk_fabric`` to                           func, flow  ``req`` enters the core through a two-flop
``u_table_engine.u_request_sync``                       synchronizer.
first stage
``clk_fabric`` to the command capture       func, flow  The command registers are held while ``req`` is
registers (``tile``, ``cfg_write``,                     high, the register block refuses writes to them
``cfg_mem``, ``cfg_row``, ``cfg_part``,                 until the handshake is idle, and the core takes
``cfg_wdata`` of ``u_table_engine``)                    them only after it has seen ``req``.
``clk_core`` to the first stages of         func, flow  ``ack``, ``core_up`` and ``clear_done`` are single
``u_ack_sync``, ``u_core_up_sync`` and                  bits that the fabric side synchronizes in two flops.
``u_clear_done_sync``
``clk_core`` to ``u_regs.table_rdata``      func, flow  The core holds the read data from before it raises
                                                        ``ack``, and ``TABLE_RDATA`` takes it only once the
                                                        synchronized ``ack`` is high.
bounds on ``rst_core_n`` and                all         See `Reset pins`_.
``rst_fabric_n``
no hold check into the D pins of the        shift       While shifting these D inputs are not captured,
crossing registers above                                but the scan flop's unconditional check arcs still
                                                        time them from one clock tree to the other.
=========================================== =========== ===================================================

Each crossing exception is a ``set_max_delay -ignore_clock_latency`` of one
core period (672 ps) with a ``set_false_path -hold`` on the same paths. One
period is the shorter of the two clocks, and it is enough for the handshake.
Both ``req`` and the command registers reach the core within one core period
of the fabric edge that launched them, and the core captures the command two
core edges after its first synchronizer stage has taken ``req``, so the data
has settled by then. On the way back, ``ack`` and the read data arrive within 672 ps, and the
fabric reads ``TABLE_RDATA`` two fabric edges (4 ns) after ``ack`` was
sampled.

The exceptions name the capturing registers by their flattened names and the
launching side by its clock. A renamed register on the fabric side therefore
changes nothing, but the names on the capture side must follow the RTL.

Derates
=======

Cells and nets are derated by 5% early and late everywhere
(``set_timing_derate -early 0.95`` and ``-late 1.05``). The SRAM macros have
only a typical view, so at the tile their cell delays are derated by 10%
(``-cell_delay`` on ``fakeram_256x128`` and ``fakeram_256x64``). At the slice
the SRAMs are inside the tile's views, and the tile and the sensor have views
for every corner, so no instance there needs more than 5%.

Thermal sensor
==============

The sensor's views are written by ``views/make_sensor_views.py``, which reads
the kit's Liberty files at run time, so the kit's files are never copied. Run
it from the project root after any change to the figures below.

Layout view
-----------

``views/thermal_sensor.lef`` is a 40 x 40 um ``CLASS BLOCK`` macro. Its 14
signal pins lie on the west edge on M4, 0.024 um wide and 0.24 um long, one
every ten M4 tracks (0.48 um) on the kit's 48 nm track grid, from ``rst_n`` at
y = 16.62 to ``code_valid`` at y = 22.86. ``VDDS`` and ``VSS`` are two M5
straps each, 0.984 um wide (the widest of the kit's M5 widths) and the full
height of the macro, at x = 7.98 (VSS), 16.00 (VDDS), 24.01 (VSS) and 31.98
(VDDS). Obstructions cover M1 to M4 entirely and M5 and M6 except for a lane
of 0.216 um on each side of every strap, where the via stacks from M7 land.
M7 is left free for the slice's wiring over the sensor.

Timing view
-----------

The specification gives the slow-corner figures on ``clk``: 150 ps of setup
and 60 ps of hold on ``enable`` and ``rst_n``, and 450 ps from ``clk`` to
``code`` and ``code_valid``. The slow view uses them as they are. The outputs
are modelled as if driven by the kit's ``BUFx4_ASAP7_75t_R``, so the delay is
450 ps up to 2.88 fF and grows as that buffer's does beyond it (466 ps at
11.52 fF), and the slew is the buffer's (21 ps to 50 ps). The outputs have a
``max_capacitance`` of 11.52 fF, so the sensor interface's registers must sit
near the pin edge.

The typical and fast views scale the setup and the clock-to-output delay by
the ratio of the kit's ``DFFHQNx1_ASAP7_75t_R`` clock-to-QN delay at that
corner to the delay at the slow corner, taking the mean of rise and fall at
20 ps of clock slew and 2.88 fF. Hold stays at 60 ps at every corner, which
is the safe side, because a larger hold requirement is harder to meet and a
flop's hold does not shrink with its speed in step.

====== ============================= ======= ======= ======= =================
Corner Conditions                    Scale   Setup   Hold    Clock to output
====== ============================= ======= ======= ======= =================
SS     ``PVT_0P63V_100C``            1.000   150 ps  60 ps   450 ps
TT     ``PVT_0P7V_25C``              0.676   101 ps  60 ps   304 ps
FF     ``PVT_0P77V_0C``              0.486   73 ps   60 ps   219 ps
====== ============================= ======= ======= ======= =================

The input capacitance is 0.8 fF on ``clk`` and 0.6 fF on ``rst_n`` and
``enable``, a little more than a kit flop's clock pin (0.45 fF). The signal pins are
related to ``VDDS`` and ``VSS``, and ``VDDS`` is 0.7 V at every corner. The
views carry no power. The sensor's 3 mA from ``VDDS`` (2.1 mW) is added per
instance by the sign-off power settings, and a figure in the Liberty as well
would count it twice.

Sign-off configurations
=======================

``signoff/bfc_tile.toml`` and ``signoff/bfc_slice.toml`` each include their
level's limits and list the two modes with the files above. The slice takes
the tile as a hardened block with the views that the tile's flow writes:
``build/bfc_tile/views/bfc_tile.lef``, ``build/bfc_tile/views/bfc_tile_ss.lib``,
``bfc_tile_tt.lib`` and ``bfc_tile_ff.lib`` in the same folder, and
``build/bfc_tile/final.gds``. The sensor is a black box with the views
above and the simulation model ``models/thermal_sensor.sv``, which reads the
temperature from the bench's package ``bfc_sensor_env``. None of its pins
reaches a slice port.

The crossings listed there follow the exceptions above: synchronizers for
``req``, ``ack``, ``core_up`` and ``clear_done``, qualified data for the
command registers and the read data, and the reset scheme for both reset pins
in ``func``. In ``shift``, ``scan_mode`` holds both synchronizer outputs
inactive, so the reset pins reach no register's reset.

The slice's supply sources are an estimate until the floorplan fixes the bump
map. We assume a die of about 890 x 445 um with VDD and VSS bumps alternating
on a 50 um grid in four rows, so that each rail has a bump every 100 um, and
the ``VDDS`` bump over the sensor, 16 um south of the die centre.
