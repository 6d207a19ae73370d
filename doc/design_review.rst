=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix that the
specification now carries (or the reason for none), and the bench run or flow
run that covers it. Bench runs are named by their ``+test`` argument.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 14

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Lane 0 is granted J (bank 2) at edge 7 and K (bank 5) at edge 8. With
       the pop registered at the tile, J launches at 9 and K at 10, so bank 5
       takes J.
     - The launch register loads the entry after the head whenever the
       registered pop is set, so each request is on its bus in the cycle after
       its grant.
     - ``back_to_back``, ``workload``
   * - DR-2
     - medium
     - A key with no conflict of its own, queued behind a refused key, leaves
       at 21 where the rule as first written said 20.
     - Superseded by R2-2. The latency rule counts the cycles by which each
       key's issue came later than the earliest, and every key is checked
       against it.
     - ``workload``, ``hold_rule``
   * - DR-3
     - high
     - A table write across a core reset reaches the bucket SRAM while the
       clear is writing the same rows, so the install is lost or an old entry
       survives.
     - The allocator grants the table engine no bank until every bank has
       finished its clear. ``STATUS`` shows core_up and clear_done.
     - ``core_reset``
   * - DR-4
     - high
     - A fabric reset during a command changes the address and data that the
       core writes, and a new request after a short reset meets the old
       acknowledge.
     - The core captures the command registers when it sees the synchronized
       request. A command whose request falls early is finished without
       acknowledge. Writes to the command registers while busy get ERROR.
     - ``fabric_reset``, ``both_resets``, ``abandoned_command``
   * - DR-5
     - medium
     - With an asynchronous reset assertion, ``key_ready`` is 1 for a cycle
       while the input register is already in reset.
     - Both resets pass through two-flop synchronizers. The ``key_ready``
       register is reset one edge before the input register, and a core reset
       discards every key in flight.
     - ``core_reset``
   * - DR-6
     - medium
     - A fabric reset clears the alarm while hot, and scan shift toggles it.
     - The alarm is set by the reset and cleared only by a valid reading below
       the threshold, whose reset value is 105 C. ``scan_mode`` holds
       ``temp_alarm`` at 1.
     - ``sensor``, the four-state simulation, the scan shift simulation
   * - DR-7
     - medium
     - The broadcast hop from an end tile is about 745 um and misses the
       period by 65 ps.
     - Broadcast registers near the middle of the slice, hops of at most about
       530 um.
     - placed timing of the slice at the slow corner: since
       ``slice-route-13`` the broadcast stage meets it; on the 2:1 outline
       the whole sign-off ``signoff-slice-11`` of ``slice-route-26`` passes
       its slack check in both modes at every corner (setup +1.1 ps at the
       slow corner, hold +7.9 ps at the fast one), and flat timing with each
       tile's own parasitics meets too (``runs/slice-route-26``)
   * - DR-8
     - medium
     - A 48 um keep-out within 20 um of the die centre always covers the
       centre, where the allocator and the clock branch were planned.
     - Sensor about 16 um south of the centre, with the allocator and the clock
       branch point just north of the keep-out.
     - ``make check-floorplan`` and ``make check-targets`` on
       ``slice-route-26``: sensor 16.0 um from the die centre, no cell in the
       halo, no other net below M7 in the keep-out; ``make check-clock-tree``
       on ``slice-route-26``: the clock's branch point 0.2 um north of the
       keep-out, over it in x (the same check fails on the trunk, whose
       branch point lies 2.1 um east of the central channel)
   * - DR-9
     - low
     - 5,300 + 7,725 um2 at 63% needs 20,675 um2, and 200 x 100 um gives 65%.
     - Tile size redone from the measured cell area.
     - ``make check-floorplan`` on ``tile-route-15``: 65.4% of the core,
       within 60% to 66%

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 14

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - high
     - A command raises ``req`` at 0 ns and the core captures the command at
       2.014 ns, but a fabric reset clears the command registers at 2.000 ns.
       The core writes a mix of old and cleared bits.
     - The command registers are never reset, and writes to them get ERROR
       while the handshake is busy. A command is executed as issued or not at
       all.
     - ``fabric_reset``, ``abandoned_command``
   * - R2-2
     - high
     - With the lane hold of the plan (``d = 3``), key B, accepted at 102 behind
       A (refused 100 to 106), is frozen until 109 and leaves at 129, 27 cycles
       after acceptance, although its bank was free from 110.
     - The hold wire is replaced by credits. The front of a lane never stalls,
       keys move into the queue while it has room, and ``key_ready`` falls only
       when the lane's twelve credits are used. A key waits only behind queued
       requests.
     - ``hold_rule``, ``workload``, and the check of ``key_ready`` in every
       run

Changes to the plan
===================

The credit scheme of R2-2 changes the architecture in three places, and was
reviewed in the same way. The last item comes from the placed slice.

* The tile has no ``hold`` input. ``key_ready`` comes from a credit counter at
  the west edge, which counts a key from its acceptance to two edges after its
  issue. With issue at ``A + 8`` eleven keys are counted, so a limit of twelve
  keeps one key a cycle.
* The request queue and the allocator's mirror are twelve deep. Every queued key
  holds a credit, so neither can overflow. The case checked was a lane whose
  head waits for 40 cycles while the source offers a key every cycle: twelve
  keys are accepted, ``key_ready`` falls, and the queue holds at most twelve.
* ``key_ready`` no longer falls on a single refusal, only when the credits are
  used. Requirement 2 asks that a conflict hold the key and drop the lane's
  ready, and that it add only the cycles that it waits. The key is held in the
  queue, and ready falls once the conflict has lasted long enough to fill it.
* The placed slice missed the period on four spine paths at the slow corner,
  with a worst slack of -143 ps against a target of -34 ps. The bank's lane
  select fans out to 330 multiplexer gates, and the multiplexer output then
  crosses 400 to 560 um to an end tile (-112 ps). The launch register in tile 0
  is about 430 um from the broadcast registers (-80 ps). The configuration bus
  does not reach the far tiles in a cycle (-104 ps), and neither does the read
  data gather nor the AND of the eight tiles' clear flags (-77 ps). We added a
  launch transport register for each lane and a bank transport register after
  each bank's multiplexer, with one more stage in the select, broadcast enable
  and issue record pipelines, and one register stage each on the configuration
  bus, in the read data gather and on the clear flags. The latency rises from
  21 to 23 cycles, within the 24 allowed. The tile and its timing contract do
  not change.

Noted without a finding. The top is likely nearer 48,000 cells than 38,000
once spine repeaters are counted, still far below what one sign-off level
holds. First-tier misses never wait. Head-of-line throughput on passing keys
is about 0.62 at eight lanes.
