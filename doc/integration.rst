Integration of cdf_emulator
===========================

``cdf_emulator`` is a flat ASAP7 hard block of 310.50 x 106.38 um (core
306.18 x 102.06 um), long side west to east. The entropy stage abuts its west
edge and drives two symbol lanes into it, the cost messages leave on the east
edge toward mode decision, and the clocks, resets, AHB-Lite and scan enter on
the north edge. The south edge has no pins. Signal and supply wiring of the
block stays on M1 to M7, so M8 and M9 over the block are free for the chip
grid and for routing across it.

The measured tables below are written by ``scripts/integration_tables.py``
(``make integration-tables``) from the final layout, its sign-off run, the
scan chain report and the power breakdown. Each table names the run that made
it. At present that is the release 1.1 run, one ``make signoff`` on a
clean checkout of commit d7f147a (release 1.1 context copy record in
runs/), whose sign-off run gave SIGNOFF PASS. Release 1.0's figures are in its
own commit, 996fa3d. Between the markers the generator rewrites the text, so
edit the generator instead.

Pins and layers
---------------

Each lane's pins stand in front of its own band, lane 0 in the north half and
lane 1 in the south half. On the west and east edges the pins alternate
between M4 and M6, 0.48 um apart on the west edge and 0.24 um apart on the
east edge, bit 0 of each bus at the south end. The north pins are on M5 at a
0.48 um pitch from x 64 um, over the gap between the saved store and the lane
rows, with ``core_clk`` alone at the centre of the edge.

.. begin generated: pins

.. list-table:: Signal pins in order, north to south on the west and east edges, west to east on the north edge (um)
   :header-rows: 1
   :widths: 8 26 7 9 18 32

   * - edge
     - ports
     - pins
     - layers
     - span
     - order
   * - west
     - lane 0 symbols
     - 26
     - M4, M6
     - y 84.50 to 72.44
     - ``sym0_ready``, ``sym0_data[23:0]``, ``sym0_valid``
   * - west
     - lane 1 symbols
     - 26
     - M4, M6
     - y 33.42 to 21.42
     - ``sym1_ready``, ``sym1_data[23:0]``, ``sym1_valid``
   * - east
     - lane 0 costs
     - 206
     - M4, M6
     - y 103.18 to 53.96
     - ``cost0_ready``, ``cost0_data[203:0]``, ``cost0_valid``
   * - east
     - lane 1 costs
     - 206
     - M4, M6
     - y 52.18 to 2.94
     - ``cost1_ready``, ``cost1_data[203:0]``, ``cost1_valid``
   * - north
     - AHB-Lite, fabric clock and reset
     - 88
     - M5
     - x 64.14 to 105.90
     - ``fabric_clk``, ``fabric_rst_n``, ``ahb_hsel``, ``ahb_haddr[0:11]``, ``ahb_htrans[0:1]``, ``ahb_hwrite``, ``ahb_hsize[0:2]``, ``ahb_hwdata[0:31]``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[0:31]``
   * - north
     - core clock
     - 1
     - M5
     - x 155.24 to 155.24
     - ``core_clk``
   * - north
     - core reset and scan
     - 19
     - M5
     - x 106.38 to 115.02
     - ``core_rst_n``, ``scan_mode``, ``scan_enable``, ``scan_in[0:7]``, ``scan_out[0:7]``

Source: release 1.1 run (clean checkout of commit d7f147a, make signoff --record), release 1.1 context copy record in runs/.

.. end generated: pins

Port timing
-----------

The port budgets are the specification's. The outside delay of every port is
counted from the mean clock arrival at the block's port registers, so a
neighbour's budget starts at that arrival, not at the block's clock pin (see
the next section).

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 26 18 18 38

   * - ports
     - clock
     - outside, in and out (ps)
     - inside path
   * - ``sym*`` (west)
     - ``core_clk``
     - 450
     - pin to the intake register and the ready logic, ready register to pin
   * - ``cost*`` (east)
     - ``core_clk``
     - 650
     - queue head to pin, ``cost*_ready`` to the pop logic
   * - ``ahb_*`` (north)
     - ``fabric_clk``
     - 1,100
     - pin to the AHB slave's registers and back
   * - ``scan_in*``, ``scan_out*``
     - own chain's clock
     - 30% of the period
     - tester and chip scan routing, a project assumption

The specification gives no tester timing, so the scan ports carry 30% of the
shifting period each way as a project assumption. The resets are
asynchronous inputs, timed only as recovery and removal at their
synchronizers.

The table below gives the worst slack at each port group. For outputs it is
the slack at the port. For inputs it is the worst slack of the endpoints whose
worst path starts at a port of the group, so an input path that is never an
endpoint's worst does not show.

.. begin generated: port_slack

.. list-table:: Worst slack at each port group (ps), by mode and corner
   :header-rows: 1
   :widths: 7 22 9 12 8 8 8 8 8 8

   * - edge
     - ports
     - mode
     - budget outside (ps)
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - west
     - ``sym*_valid``, ``sym*_data`` in
     - func
     - 450
     - 101
     - 309
     - 429
     - 41.9
     - 25.6
     - 11.2
   * - west
     - ``sym*_ready`` out
     - func
     - 450
     - 334
     - 455
     - 521
     - 203.5
     - 143.8
     - 111.1
   * - east
     - ``cost*_ready`` in
     - func
     - 650
     - 15
     - 177
     - 269
     - 70.4
     - 46.5
     - 26.0
   * - east
     - ``cost*_valid``, ``cost*_data`` out
     - func
     - 650
     - 58
     - 201
     - 281
     - 89.9
     - 61.9
     - 44.7
   * - north
     - ``ahb_*`` in
     - func
     - 1100
     - 375
     - 643
     - 793
     - 49.1
     - 28.6
     - 13.6
   * - north
     - ``ahb_*`` out
     - func
     - 1100
     - 1054
     - 1144
     - 1195
     - 95.7
     - 64.1
     - 44.5
   * - north
     - ``scan_in*`` in
     - func
     - 30% of the period
     - 541
     - 647
     - 687
     - 29.2
     - 20.1
     - 11.3
   * - north
     - ``scan_out*`` out
     - func
     - 30% of the period
     - 612
     - 669
     - 695
     - 100.9
     - 66.6
     - 47.0
   * - west
     - ``sym*_valid``, ``sym*_data`` in
     - scan_shift
     - 450
     - 8851
     - 9059
     - 9179
     - 41.9
     - 25.6
     - 11.2
   * - west
     - ``sym*_ready`` out
     - scan_shift
     - 450
     - 9202
     - 9301
     - 9358
     - 203.5
     - 143.8
     - 111.1
   * - east
     - ``cost*_ready`` in
     - scan_shift
     - 650
     - 8765
     - 8927
     - 9019
     - 70.4
     - 46.5
     - 26.0
   * - east
     - ``cost*_valid``, ``cost*_data`` out
     - scan_shift
     - 650
     - 8926
     - 9048
     - 9118
     - 89.9
     - 61.9
     - 44.7
   * - north
     - ``ahb_*`` in
     - scan_shift
     - 1100
     - 7875
     - 8143
     - 8293
     - 49.1
     - 28.6
     - 13.6
   * - north
     - ``ahb_*`` out
     - scan_shift
     - 1100
     - 8608
     - 8679
     - 8722
     - 95.7
     - 64.1
     - 44.5
   * - north
     - ``scan_in*`` in
     - scan_shift
     - 30% of the period
     - 6666
     - 6772
     - 6812
     - 29.2
     - 20.1
     - 11.3
   * - north
     - ``scan_out*`` out
     - scan_shift
     - 30% of the period
     - 6737
     - 6794
     - 6820
     - 100.9
     - 66.6
     - 47.0

Source: release 1.1 run (clean checkout of commit d7f147a, make signoff --record), release 1.1 context copy record in runs/.

.. end generated: port_slack

Clock insertion delay
---------------------

Both clocks enter as plain ports, and the block's own trees take them to the
registers. The port registers (intake, ready, queue heads, the AHB slave's
inputs and outputs) sit near the mean insertion delay of their clock, which is
the reference for the port budgets above. The chip's clock tree should
deliver ``core_clk`` to this block's pin earlier than to the entropy stage and
to mode decision, by the difference between the mean insertion below and the
neighbour's own insertion to its port registers, at each corner. Otherwise
the neighbours must take that difference out of their side of the budget.

.. begin generated: insertion

.. list-table:: Clock insertion delay to the port registers, functional mode (ps)
   :header-rows: 1
   :widths: 14 10 14 14 24 14

   * - clock
     - corner
     - port registers
     - mean insertion
     - largest deviation from the mean
     - sign-off bound
   * - ``core_clk``
     - SS
     - 503
     - 406
     - 54
     - 62.5
   * - ``core_clk``
     - TT
     - 503
     - 298
     - 46
     - 62.5
   * - ``core_clk``
     - FF
     - 503
     - 238
     - 44
     - 62.5
   * - ``fabric_clk``
     - SS
     - 315
     - 300
     - 11
     - 125.0
   * - ``fabric_clk``
     - TT
     - 315
     - 218
     - 9
     - 125.0
   * - ``fabric_clk``
     - FF
     - 315
     - 173
     - 8
     - 125.0

Source: release 1.1 run (clean checkout of commit d7f147a, make signoff --record), release 1.1 context copy record in runs/.

.. end generated: insertion

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. The clock must run during reset, and each
reset must be held for at least four cycles of its own clock. The logic
behind a synchronizer runs from the third edge of its clock after the port
is released. The synchronizer output also gates ``sym*_ready``,
``cost*_valid`` and ``ahb_hreadyout`` directly, so no port completes a
transfer in the cycle in which its reset falls.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - while asserted
     - first access after release
   * - ``core_rst_n``
     - Both lanes are closed and not ready, both queues are not valid, and
       every accepted symbol without a transferred message is dropped, so the
       messages delivered before the reset are a prefix of the expected ones.
       A host command in progress is aborted (RESULT ABORTED), and COMMAND
       writes answer ERROR while CORE_RESET is set. The memories keep their
       contents, except words that a cut TABLE_WRITE or frame-end save was
       writing. The fabric side and its registers are untouched.
     - In the first cycle both lanes are closed, so no symbol is taken. A
       COMMAND write whose address phase ends at the first or second
       ``fabric_clk`` edge after the release answers ERROR. The host polls
       STATUS until CORE_RESET reads 0 and then sends FRAME_START, which
       reloads the lanes.
   * - ``fabric_rst_n``
     - ``ahb_hreadyout`` is low, and every fabric register takes its reset
       value. The lanes, the saved store, frames and counters run on
       untouched. A command in its handshake is either run once to its end by
       the core or not at all, and its result is discarded.
     - The first address phase is served at the third ``fabric_clk`` edge
       after the release. Reads and register writes answer OKAY. A COMMAND
       write answers ERROR, because BUSY reads 1 for seven ``fabric_clk``
       cycles and as long as a command taken before the reset still runs.

Both resets together act as each alone and leave the block as after power-up,
the memories' contents aside. The Interface of cdf_emulator (Resets) gives
the full rules, and the testbench checks each reset alone in mid-traffic with
an access in the first cycle after it ends.

Scan
----

The block has full scan in eight chains, stitched by location after
placement. Chains 0 to 6 are on ``core_clk`` and chain 7 holds the
``fabric_clk`` flops. Every chained flop is the kit's SDFH scan flop, which
has only an inverting output, so a chain inverts when its flop count is odd.
The reset synchronizers' flops are not on a chain.

To shift, ``scan_mode`` and ``scan_enable`` are held at 1, both clocks run at
10 ns with their rising edges together, and the resets are held released.
``scan_mode`` bypasses the reset synchronizers, and ``scan_enable`` is also
the test enable of every clock gate, so all register clocks run. Chain k
goes from ``scan_in[k]`` to ``scan_out[k]``, and ``scan_out`` is undefined in
functional mode.

.. begin generated: chains

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 8 16 10 10 28 28

   * - chain
     - clock
     - flops
     - inverts
     - input
     - output
   * - 0
     - ``core_clk``
     - 1020
     - no
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1
     - ``core_clk``
     - 1020
     - no
     - ``scan_in[1]``
     - ``scan_out[1]``
   * - 2
     - ``core_clk``
     - 1019
     - yes
     - ``scan_in[2]``
     - ``scan_out[2]``
   * - 3
     - ``core_clk``
     - 1020
     - no
     - ``scan_in[3]``
     - ``scan_out[3]``
   * - 4
     - ``core_clk``
     - 1019
     - yes
     - ``scan_in[4]``
     - ``scan_out[4]``
   * - 5
     - ``core_clk``
     - 1020
     - no
     - ``scan_in[5]``
     - ``scan_out[5]``
   * - 6
     - ``core_clk``
     - 1019
     - yes
     - ``scan_in[6]``
     - ``scan_out[6]``
   * - 7
     - ``fabric_clk``
     - 1126
     - no
     - ``scan_in[7]``
     - ``scan_out[7]``

Source: release 1.1 run (clean checkout of commit d7f147a, make signoff --record), release 1.1 context copy record in runs/.

.. end generated: chains

.. begin generated: shift

.. list-table:: Shift timing of the chain links, scan_shift mode at 100 MHz (ps)
   :header-rows: 1
   :widths: 15 15 35 35

   * - corner
     - links
     - worst setup slack
     - worst hold slack
   * - SS
     - 8263
     - 6666
     - 17.6
   * - TT
     - 8263
     - 6772
     - 9.1
   * - FF
     - 8263
     - 6812
     - 5.2

Source: release 1.1 run (clean checkout of commit d7f147a, make signoff --record), release 1.1 context copy record in runs/.

.. end generated: shift

The shift simulation of the first pass's netlist (``make scan-sim``) shifted
every chain with the lengths and inversion above. It has no delays, so the
shift timing comes only from the static timing of the ``scan_shift`` mode
above. Capture is not simulated.

Power grid
----------

The block's grid has M1 and M2 rails on the rows, vertical M5 straps at
about 5.2 um pitch (a pair of them falls in every macro pin channel),
horizontal M6 straps at 5.4 um pitch, and vertical M7 straps that are the
block's supply pins. The macros' M4 supply pins connect to the M5 straps
that cross them. The chip grid connects to the M7 straps from its own M8
straps. Sign-off of the block assumes M8 straps running west to east at
20 um pitch for each rail (VSS at y = 20n um and VDD at y = 20n + 10 um from
the die origin) and feeds the block at every crossing of such a strap with
an M7 strap of its own net. A chip grid with a coarser M8 pitch feeds fewer
points, and the block's drop must then be checked again.

.. begin generated: straps

.. list-table:: Supply pins, vertical straps (um from the die origin)
   :header-rows: 1
   :widths: 8 8 8 8 8 14 14 18

   * - net
     - layer
     - straps
     - width
     - pitch
     - first centre x
     - last centre x
     - y
   * - VDD
     - M7
     - 29
     - 0.544
     - 10.80
     - 4.96
     - 307.36
     - 2.15 to 104.23
   * - VSS
     - M7
     - 29
     - 0.544
     - 10.80
     - 4.16
     - 306.56
     - 2.15 to 104.23

Source: release 1.1 run (clean checkout of commit d7f147a, make signoff --record), release 1.1 context copy record in runs/.

.. end generated: straps

The specification allows a static drop of 3% of the supply on each rail for
this block alone, measured from the feed points at the M7 straps. Because
the drops of the levels add, the chip grid's own drop down to those points
comes on top and must fit the chip's share. The measured drop below was
computed on the workload's power at the typical corner, which counts each
macro twice (see Power), so it is on the safe side.

.. begin generated: ir

.. list-table:: Static IR drop on the workload's power, typical corner
   :header-rows: 1
   :widths: 10 12 12 12 54

   * - rail
     - drop (%)
     - drop (mV)
     - limit (%)
     - worst point (um)
   * - VDD
     - 1.69
     - 11.9
     - 3
     - ``macro_clock_buffer_0`` at (128.466, 102.33)
   * - VSS
     - 2.22
     - 15.5
     - 3
     - ``macro_clock_buffer_11`` at (156.438, 4.32)

Source: release 1.1 run (clean checkout of commit d7f147a, make signoff --record), release 1.1 context copy record in runs/.

.. end generated: ir

Power
-----

Sign-off measured the power of the final netlist with its extracted
parasitics at the typical corner, on the activity of the testbench's
sustained workload run (``+test=workload``) simulated on the netlist.
Sign-off does not measure the scan shift mode, so its row comes from ``make
power-scan``: the shift testbench runs on the final netlist with every chain
loaded with a pseudo-random pattern, both clocks at 10 ns, and the power
breakdown takes its activity over the 31 cycles in which every chain is
full. That row leaves out the specification's 2 mW a macro, which is for an
access every cycle at 800 MHz, and keeps the macros' own views, which charge
their clock pins on every edge. It is an estimate, since it rests on those
typical-only views, the window is short, and nets unknown for part of it
(mostly the macros' read data) count less than they switch. It is what the
chip's IR-drop plan needs for test.

.. begin generated: power_modes

.. list-table:: Power per mode (mW)
   :header-rows: 1
   :widths: 14 20 10 16 16 24

   * - mode
     - activity
     - corner
     - sign-off
     - breakdown
     - macros at the specification's figure alone
   * - func
     - ``+test=workload``
     - TT
     - 130.66
     - 130.66
     - 49.21
   * - scan_shift
     - shift testbench, every chain full
     - TT
     - not measured
     - 17.40 (estimate)
     - 4.96 logic alone, macros left out

Source: release 1.1 run (clean checkout of commit d7f147a, make signoff --record), release 1.1 context copy record in runs/.

.. end generated: power_modes

.. begin generated: power_groups

.. list-table:: Power by group on the workload's activity, typical corner (mW)
   :header-rows: 1
   :widths: 34 10 11 11 11 11 12

   * - group
     - cells
     - internal
     - switching
     - leakage
     - total
     - share (%)
   * - clock network, buffers and inverters
     - 1906
     - 1.57
     - 1.48
     - 0.01
     - 3.05
     - 2.3
   * - clock network, clock gates
     - 59
     - 0.02
     - 0.01
     - 0.00
     - 0.03
     - 0.0
   * - registers
     - 8267
     - 2.27
     - 0.26
     - 0.02
     - 2.56
     - 2.0
   * - combinational logic
     - 24673
     - 0.64
     - 1.09
     - 0.02
     - 1.75
     - 1.3
   * - combinational, repair buffers and inverters
     - 9028
     - 0.35
     - 1.39
     - 0.01
     - 1.74
     - 1.3
   * - combinational, hold buffers
     - 3065
     - 0.04
     - 0.04
     - 0.00
     - 0.08
     - 0.1
   * - macros, Liberty
     - 20
     - 77.53
     - 1.34
     - 2.58
     - 81.45
     - 62.3
   * - macros, the specification's access power
     - 20
     - 0.00
     - 0.00
     - 0.00
     - 40.00
     - 30.6
   * - total
     - 47018
     - 82.41
     - 5.61
     - 2.64
     - 130.66
     - 100.0

Source: release 1.1 run (clean checkout of commit d7f147a, make signoff --record), release 1.1 context copy record in runs/.

.. end generated: power_groups

.. begin generated: power_macros

.. list-table:: Each macro's power, Liberty against the specification's assumption (mW per instance)
   :header-rows: 1
   :widths: 26 9 11 11 11 14 12

   * - macro
     - count
     - internal
     - switching
     - leakage
     - Liberty total
     - assumed
   * - ``fakeregfile_128x64``
     - 16
     - 4.31
     - 0.06
     - 0.13
     - 4.50
     - 2.0
   * - ``fakeram_256x64``
     - 2
     - 2.15
     - 0.12
     - 0.13
     - 2.40
     - 2.0
   * - ``fakeram7_64x256``
     - 2
     - 2.15
     - 0.06
     - 0.13
     - 2.34
     - 2.0

Source: release 1.1 run (clean checkout of commit d7f147a, make signoff --record), release 1.1 context copy record in runs/.

.. end generated: power_macros

.. begin generated: power_flavors

.. list-table:: Power by Vt flavor (mW), macros' assumed access power aside
   :header-rows: 1
   :widths: 16 12 18 14 14 18

   * - flavor
     - cells
     - share of cells (%)
     - leakage
     - total
     - share of power (%)
   * - RVT
     - 29800
     - 63.4
     - 0.00
     - 2.22
     - 1.7
   * - LVT
     - 15265
     - 32.5
     - 0.04
     - 6.53
     - 5.0
   * - SLVT
     - 1933
     - 4.1
     - 0.02
     - 0.47
     - 0.4
   * - macros
     - 20
     - 
     - 2.58
     - 81.45
     - 62.3

Source: release 1.1 run (clean checkout of commit d7f147a, make signoff --record), release 1.1 context copy record in runs/.

.. end generated: power_flavors

The tables are written by ``scripts/power_breakdown.tcl`` (``make
power-breakdown``), which reads the final database, its parasitics and
sign-off's activity and macro views, and reproduces sign-off's total. Its rows
are rounded to 0.01 mW each and add up to the total within half a step per
row. Sign-off's copies of the macro views are used because the kit's views
give the read data an edge-triggered arc, on which OpenSTA drops the
workload's activity. With the kit's views the read-data nets and the logic
they drive would lose 2.28 mW, and the script fails on the unannotated pins.
The clock network is traced from the two clock ports through buffers,
inverters and the clock gates' clock pins. Hold buffers are the cells that
the flow's hold repair named ``hold*``, and repair buffers are the other
buffers and inverters outside the clock network.

What sets the total
~~~~~~~~~~~~~~~~~~~

The macros take about nine tenths of the total, and their access rate has
nothing to do with it. The kit's views of all three macros charge a fixed
1.345 pJ on every rising and every falling edge of each clock pin, whatever
the enables do, which is 2.15 mW per clock pin at 800 MHz. A register file
has a read clock and a write clock, both on ``core_clk`` and never gated, so
its view gives 4.3 mW, twice the specification's 2 mW, while a single-port
RAM gives 2.15 mW. Sign-off then adds the specification's 2 mW to every macro
instance, as it does with a macro power given in the limits. The view and the
assumption describe the same access power, so the sign-off total counts every
macro twice. For comparison, on this workload the lanes' register files are
read in roughly 5% to 30% of the cycles.

The logic takes about a tenth, split fairly evenly between the clock
network, the registers and the combinational logic. Only about 220 of the
10,727 registers sit on ungated clock branches (first full pass, from
sign-off's activity), so the registers' clock power is small. The hold
buffers and the standard cells' leakage each stay below 0.3 mW, and the LVT
share of the power comes mostly from the clock buffers and flops, which the
flow takes from LVT. The workload's activity is averaged over its whole run, and
the lanes carry symbols in only 1,990 of its 4,206 core cycles. The rest is
taken by the host's table loads and the frame load. In sustained traffic the
logic's data switching is therefore roughly twice what the table shows, which
puts the logic at 15 to 20 mW. That range is an estimate, not a run.

For the chip's power budget we take the specification's 2 mW for each macro
in place of the kit's view, which gives about 49 mW on this workload (40 mW
of macros and 9.2 mW of logic in the release 1.1 run) and 55 to 60
mW in sustained traffic (estimate). The sign-off figure stays the basis of the static IR-drop check,
where counting the macros twice errs on the safe side.

Keep-outs and blockages
-----------------------

The twenty macros (sixteen register files in the two lane rows, four
single-port RAMs of the saved store at the west edge) block M1 to M4 over
their whole area, and the block routes over them on M5 to M7. Every macro has
a 1.5 um placement halo, and the channels between macros carry soft placement
blockages, which the placer avoids and repair may still use. The chip must
not route on M1 to M7 over the block, while M8 and M9 are free.

.. begin generated: keepouts

.. list-table:: Keep-outs in the layout
   :header-rows: 1
   :widths: 40 10 50

   * - item
     - count
     - size
   * - halo around ``fakeram7_64x256``
     - 2
     - 1.5/1.5/1.5/1.5 um (west/south/east/north)
   * - halo around ``fakeram_256x64``
     - 2
     - 1.5/1.5/1.5/1.5 um (west/south/east/north)
   * - halo around ``fakeregfile_128x64``
     - 16
     - 1.5/1.5/1.5/1.5 um (west/south/east/north)
   * - soft placement blockage
     - 17
     - channels between macros

Source: release 1.1 run (clean checkout of commit d7f147a, make signoff --record), release 1.1 context copy record in runs/.

.. end generated: keepouts

Estimates
---------

The kit gives the three macros a typical view only (no slow or fast Liberty,
one energy figure per clock edge). The figures that rest on it are
estimates:

* every timing path into or out of a macro, at every corner, which the
  constraints derate by 10% (among them the read path into the update
  register, the worst setup path of the block),
* the hold slack at the macros' pins,
* the macros' power, and the power total and IR drop that include it.

Every other figure above comes from the kit's standard-cell Liberty at its
own corner and from parasitics extracted from the routed layout.

Hand-off views
--------------

``make handoff`` writes the block's views from the final database to
build/handoff, and ``make signoff`` builds them too. The LEF and the Liberty
models are copied into handoff/ by ``make handoff-update``.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - cdf_emulator.gds
     - the final stage's stream with the platform's layer map (the fakeram cells are empty)
   * - cdf_emulator.v, cdf_emulator_lvs.v
     - logic cells only, for simulation and STA; every cell with VDD and VSS, for LVS
   * - cdf_emulator_SS.spef, _TT.spef, _FF.spef
     - OpenRCX with the platform's rules (one rule set, so one extraction)
   * - cdf_emulator_func.sdc, cdf_emulator_scan_shift.sdc
     - clocks, port budgets, drivers, loads, derates and exceptions with their reasons
   * - cdf_emulator.lef
     - 310.50 x 106.38 um, 572 signal pins on their edges, VDD and VSS on the M7 straps, M1 to M7 blocked
   * - cdf_emulator_MODE_CORNER.lib, cdf_emulator_MODE_CORNER_early.lib
     - write_timing_model of the routed block, one corner per session, without driving cells, timed on the late and on the early paths

Port budgets in the SDC count from the clock's edge at the block's pin. The
models carry the block's insertion delay as clock tree path arcs. Each mode
and corner has two of them, the late one timed on the latest paths and the
early one on the earliest. write_timing_model sets the SDC's derates aside,
so the generator times the block again with and without them and moves
every setup, hold and clock-to-output arc by the difference. The models
therefore already hold the block's 5% OCV, and 10% on the typical-only
macros. The chip must read them as the late and early library of one corner
(``read_liberty -max`` and ``-min``) together with that corner's cells, and
leave them underated, as cdf_emulator_MODE.sdc does. Derating them again
counts the OCV twice.

The setup arcs of core_rst_n and fabric_rst_n hold the delay from the pin to
the synchronizers without clock latency. The SDC times them as a one-period
maximum delay with ``-ignore_clock_latency``, and as an ordinary setup check
they are pessimistic by the block's insertion delay. The models take the
clock pin as an ideal edge, about 15 ps faster than behind a BUFx4 at SS,
and a long port net is a lumped capacitance. ``make handoff-check`` reads
the views back and compares the models with the flat block within 25 ps.
The models are timed at the slews that the SDC's drivers give at each
input, recorded in a first session per model, instead of from an ideal edge.
On the release 1.1 run the ports agree and every figure of the twelve
models lies within 25 ps of the flat block, the largest 10.2 ps (scan
inputs' setup at SS, in both modes). On the release 1.0 run the largest was 18.5 ps, at the
scan inputs' setup at SS (28.3 ps on the same route with models timed from
ideal edges, in the fourth full pass's first release run). ``make
handoff-check-bad`` on the release 1.0 run's views shows the script failing
on bad views: a LEF without the ``cost0_ready`` pin fails the port step, and
a func SS model written with the driving cells puts 1,070 port and side
figures out of tolerance that the good model keeps within it. The comparison
uses the same flat timing that the derate offsets come from, so it shows
that the models are consistent with it, not that an independent extraction
agrees.
