Design review
=============

The plan was checked against the requirements before design work began,
by working concrete cases through it, and every fault shown with a failing
case was fixed in the plan. A second check later added five cases. The
tables keep each failing case, its severity, the fix and the testbench run or
run record that is to show it. Testbench runs are named by their plusarg,
and layout items by their record in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A lane's next tile's first symbol is accepted before the 256-cycle
       reload it needs, and its message leaves about 265 cycles later
       against a bound of 10.
     - serious
     - The reload starts on accepting a tile end that is neither the update
       tile's nor the lane's last, and ready stays low until it ends.
     - ``+test=frames`` (latency of every tile's first symbol, both lanes
       reloading together)
   * - R2
     - A context-update tile that is not its lane's last makes the lane wait
       for ever, or the frame-end save overwrites the context that a later
       tile's reload still needs.
     - serious
     - The update tile must be its lane's last tile. A violation closes the
       lane and sets a sticky protocol error, never a hang.
     - ``+test=protocol`` (the violation), ``+test=frames`` (update tile on
       either lane)
   * - R3
     - Core reset asserted just after an edge leaves the synchronously reset
       ready or valid high at the next edge, so a neighbour counts a
       transfer that the reset then loses.
     - serious
     - Ready and valid are gated by the reset synchronizer's asynchronously
       cleared output.
     - ``+test=reset_core`` (reset at every phase of a transfer, ports
       checked in the asserting cycle)
   * - R4
     - With single-tile frames on lane 0, lane 1 never closes and takes the
       next frame's first tile against the old context, and FRAME_START can
       rewrite its store mid-tile.
     - serious
     - FRAME_START carries a lane enable, waits until both lanes are closed
       and empty, and a lane not enabled stays closed.
     - ``+test=frames`` (one lane idle, next frame's symbols offered early)
   * - R5
     - Staging rewritten for the next array, or cleared by fabric reset,
       while the core has not yet captured the command, gives a mix of two
       arrays.
     - serious
     - A command write copies staging into a holding register with no
       reset, unchanged until the acknowledge, and the core captures it
       once.
     - ``+test=host`` (table loads back to back), ``+test=reset_fabric``
       (reset at each phase of a handshake)
   * - R6
     - With 12 queue entries a credit is out for 13 or 14 cycles, so a lane
       sustains only 0.92 or 0.86 symbols a cycle.
     - serious
     - The queue depth equals the credit round trip counted edge by edge
       (11 for the planned return path), plus one per return station.
     - ``+test=workload`` (``FIGURE lane_symbols_per_cycle`` at 1.0),
       ``+test=backpressure``
   * - R7
     - A four-symbol array coded with one symbol reaches a zero gap after
       about 600 updates, and minus log2 of zero has no value.
     - minor
     - A gap below the coder's minimum probability is costed at that
       minimum, in the specification and the model.
     - ``+test=saturation``
   * - R8
     - Cells and macros over 305 x 100 um give 54%, not the starting 52%.
     - minor
     - Outline near 309 x 103 um, fixed from the first synthesis.
     - runs/ floorplan record (utilization from the floorplan check)
   * - R9
     - About 450 fabric flip-flops cannot make a chain within 10% of
       core chains of about 1,500.
     - minor
     - The 10% balance applies to the seven core chains, and the fabric
       chain holds its own domain.
     - runs/ scan record (chain lengths)
   * - R10
     - A context read from the macro brings its count only in the update
       cycle, so its rate flags cannot be registered a cycle early.
     - minor
     - Only forwarded contexts carry early rate flags, and the macro path
       decodes count[5:4] in the update cycle.
     - runs/ placement record (read-path timing)

Second review
-------------

Every case held for the plan as it then stood, and each fix is now part of
the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - A reload that starts at the tile-end acceptance writes array 0 before
       the tile-end symbol's own update is written at edge 3, which then
       overwrites the fresh context or takes the bank's only write port.
     - serious
     - The reload's first write comes only after the tile-end symbol's
       update is written, and the lane asserts that loads and updates never
       meet.
     - ``+test=frames`` (tile ends on the first arrays and banks copied)
   * - 2
     - A frame command posted while a lane still has tiles takes
       ``context_copy`` first, so the lane's reload never runs and the block
       hangs.
     - serious
     - A frame command is not a job until both lanes are closed and empty,
       and reloads pass it.
     - ``+test=frames`` (FRAME_END and FRAME_START posted early)
   * - 3
     - Core reset alone with a frame command waiting either replays the
       command after reset or leaves the host side busy for ever.
     - serious
     - The fabric side withdraws the request and reports ABORTED, and the
       core ignores the request after reset until it has seen it low.
     - ``+test=abort``
   * - 4
     - Table writes during a frame change the context that a later tile
       reloads, and the frame-end save then overwrites the new tables.
     - serious
     - TABLE_WRITE answers ERROR while a frame is active.
     - ``+test=host``
   * - 5
     - An AHB write in the first cycle after fabric reset is taken while
       the slave is still held in reset, and is lost with an OKAY.
     - serious
     - ``ahb_hreadyout`` is held low until the fabric logic leaves reset,
       and the interconnect holds ``ahb_hready`` low with it.
     - ``+test=reset_fabric``

Review of the release 1.1 pipeline
----------------------------------

Removing the bus stations was reviewed from the requirements and the changed
plan alone, before the RTL changed. The latency (6, two-pass 7), the credit
round trip and queue depth (8), the stall and release of ``cost*_ready``, a
core reset with the queue full, two-pass mixes at ``COST_WIDTH`` 8 and 12 and
forwarding across the bubble were worked edge by edge and held. The three
faults below are in the plan's figures and placement rules.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - The lane pipeline table and the centre band put the first cost stage
       west of x 193, while the bus plan's window for it is the east region.
       A flop at x 180 fails the bus plan check, and one at x 250 breaks the
       plan's region.
     - minor
     - The plan puts the first cost stage in the east region, as the bus
       plan does and as release 1.0 placed it.
     - ``make check-bus-plan`` at placement in CI and on the final database
   * - T2
     - With 2,448 fewer core flops the core chains hold about 1,050 flops,
       not the 1,400 stated, and the fabric chain (about 1,130) becomes the
       longest, so it sets the shift length.
     - minor
     - The plan gives both releases' chain lengths and names the fabric
       chain as the longest.
     - floorplan and scan check (chains), ``make scan-sim`` on the final
       netlist
   * - T3
     - The 1.1 netlist in the frozen outline starts at about 48.9%, below
       the 52% target, and the floorplan check no longer compares the
       figure with 52%.
     - minor
     - The outline is the one that 52% fixed at the RTL freeze, and it stays
       so that a chip that placed 1.0 takes 1.1 in the same place. The
       check holds the outline to the freeze's figures and the netlist to at
       most 52% in it, and the README reports the 1.1 figure beside the
       freeze's 52% instead of listing a miss.
     - floorplan and scan check at placement in CI
   * - T4
     - After a core reset with the queue full, the credit counter must
       return to the new depth. A counter that kept release 1.0's 11 would
       let the lane take 11 symbols against 8 entries while ``cost*_ready``
       is low, and the queue would overflow.
     - minor (no fault in the plan, a test was missing)
     - The counter's reset value is the queue depth, one parameter in the
       lane.
     - lane unit bench: with ``cost*_ready`` low the lane takes exactly 8
       symbols, after reset and again after the queue drains
       (``make lane-unit``), and the queue's overflow assertion
