Verification
============

Scan shift simulation
---------------------

The flow replaces every flip-flop by the kit's scan flop (SDFH) and stitches
eight chains by location, seven on ``core_clk`` and one on ``fabric_clk``.
SDFH has only a QN output, so every stage inverts the shifted data. We check
the chains of a netlist written from a flow database in two steps, with
``make scan-sim GATE_NETLIST=path/to/netlist.v``.

First ``scripts/scan_chains.py`` reads the flat Verilog netlist and traces
each chain from ``scan_in[k]``. From a net it follows buffers, inverters and
assigns to the scan inputs (SI) and top ports they reach. Exactly one end
must be found, either the SI of the next flop or ``scan_out[k]``. It counts
the flops and the inverters on the way, which gives the chain's length and
whether the chain inverts. It also follows each chain flop's clock pin back
through buffers and clock gates to a clock port, and its SE pin to
``scan_enable``. The trace fails when:

* a net reaches no end (a cut chain) or more than one (a fork),
* a chain ends on another chain's ``scan_out``,
* a chain's flops are clocked from more than one clock port, or the SE pin
  of a chain flop or of any clock gate comes from anything but
  ``scan_enable`` through buffers (an inverter on the way counts as a fault),
* a scan flop of the netlist is on no chain,
* the netlist cannot be read, has more than one module, or lacks the scan
  ports.

The trace writes a table of the chains (``build/gate/scan/chains.txt``).
For example, a chain of 1,001 flops with no inverter between them inverts,
because 1,001 is odd.

Then Icarus simulates the netlist with the kit's cell models and the
testbench's macro models (``tb/gate/scan_shift_tb.sv``). Both clocks run at
10 ns with their rising edges together, ``scan_mode`` and ``scan_enable``
are 1, the resets are released and every functional input is 0. The clock
gates are open, because ``scan_enable`` drives their test enable. Every
chain is fed at once with its own pattern of its length plus 32 bits: a lone
one, stretches of zeros and ones and a lone zero in the first 32 bits, then
a PRBS15 from a seed of its own. The shift runs for the longest chain's
length plus 32 edges. After edge e a chain of n flops must show pattern bit
e - n, inverted when the chain inverts. Before edge n it must still show X,
since the simulation is four-state and every flop starts unknown, so the
chain can be neither shorter nor longer than the trace says. A chain passes
when every bit that reached its output matches (33 for the longest chain,
more for shorter ones) and no output was known early. The run prints one
line per chain with its length, parity, bits checked and result, and ends
with ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``.

The netlist's LVT and SLVT cells are simulated with the models of their RVT
twins, because the kit ships behavioural models for RVT only. The cells have
the same function and pins.

Results
~~~~~~~

On the final netlist of the first full pass (commit 7bbca99, ``make
scan-sim``), all eight chains passed: chains 0 to 6 on ``core_clk`` with
1,371 flops each, inverting, 33 bits checked each, and chain 7 on
``fabric_clk`` with 1,126 flops, not inverting, 278 bits checked. The
simulation took 227 s.

Negative tests
~~~~~~~~~~~~~~

``make gate-test`` runs the tracer on the small netlists in
``tests/cases/gate``. One holds an intact pair of chains with a buffer, an
inverter, a clock gate and an assign on them, and one has a cut link. Edits
of the intact one fork a chain, cut it at ``scan_out``, mix two clocks, take
a flop's SE or a clock gate's test enable from a data input, invert SE, or
add a second module. Every faulty case must fail with its own message. The
same target runs the shift testbench in Icarus on eight three-flop chains
(``shift_chains.v``), which must pass with the right chain table and fail
the one chain whose length or parity is given wrong, and stop on a table
line it cannot read. It also checks the latency report below on a short
bench output, intact and with a figure missing, a figure changed, a failed
run or an error line.

``make scan-sim-break GATE_NETLIST=...`` ties the SI of the middle flop of
one chain (``GATE_BREAK_CHAIN``, default 3) low in a copy of the netlist
under ``build/gate/break``. The tracer must report that chain as cut, and the
simulation, given the chain table of the intact netlist, must fail that chain
and pass the other seven.

What is not covered
~~~~~~~~~~~~~~~~~~~

The simulation has no delays, so it shows the chains' connections, order,
length and parity, not their shift timing. Hold and setup in shift mode are
for static timing in the ``scan_shift`` mode. Capture (``scan_enable`` = 0
with ``scan_mode`` = 1) is not simulated, nor are the reset synchronizers'
flops, which are not on a chain. Two flops swapped within one chain shift
the same bits and cannot be told apart. The tracer takes every cell whose
name starts with BUF or HB as a buffer and INV or CKINV as an inverter, and
recognizes scan flops by the names SDFH and SDFL.

Latency on the netlist
----------------------

The specification bounds the latency from a symbol's acceptance to its
message's transfer at 10 ``core_clk`` cycles, and the bound must hold in
simulation of the final netlist. ``make latency GATE_NETLIST=...`` runs the
top-level testbench's workload run (``+test=workload`` on the cases in
``tests/cases/workload``, at the ``core_clk`` period of design.json) twice
under Verilator, once on the RTL files of design.json and once on the
netlist, and compares the four figures that the run prints:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - figure
     - meaning
   * - ``latency_cycles``
     - the largest latency over both lanes, in ``core_clk`` cycles
   * - ``latency_lane0_cycles``, ``latency_lane1_cycles``
     - the largest latency of each lane
   * - ``lane_symbols_per_cycle``
     - symbols accepted per cycle by the slower lane over its steady window

``build/gate/latency.txt`` gives each figure on RTL and on the netlist and
whether the two are equal. The target fails when a run does not end with
``BENCH PASS``, prints a failure, or lacks a figure, and also when a figure
differs between RTL and netlist, because a zero-delay simulation of an
equivalent netlist must count the same cycles.

The testbench drives the netlist as it stands. It makes no hierarchical
reference into the design, and the scan ports are held at 0 as in RTL. Two
things differ from the RTL run:

* In Verilator the kit's flip-flop UDPs update their output at once, so data
  runs through a chain of flops at a single clock edge. The netlist copy under
  ``build/gate/latency`` therefore names every SDFH, DFFHQN and DFFASRHQN
  flop after its model in ``tb/gate/flop_models.v``, which updates with a
  nonblocking assignment. The target fails if a kit flop or latch is left
  without such a model. Clock gates and all logic cells keep the kit's
  models.
* Verilator is two-state, so flops and memories start at random values
  (``--x-initial unique``, seed 1 in both runs), as in the RTL run. The
  testbench judges nothing before reset has acted.

On the final netlist of the first full pass (commit 7bbca99, ``make
latency``), every figure equals the RTL's: 9 cycles on each lane and 1.0
symbol per cycle. On the release 1.1 run's final netlist both
lanes give 6 cycles, equal to the RTL and to the plan's figure, which the
target holds (``LATENCY_PLANNED``).

This run has no delays, so it measures latency in cycles and checks the
netlist's function on this workload. Timing is for static timing analysis.
Only the workload run is repeated on the netlist here, from one seed, so
back-pressure, frames, host access and the resets are not covered by this
target.

Runs outside the sign-off bench
-------------------------------

The sign-off bench check takes at most twelve runs, and design.json already
lists twelve. The runs below therefore have targets of their own, and
``make test`` runs each of them.

Context copy unit bench
~~~~~~~~~~~~~~~~~~~~~~~

``make core-unit`` runs ``context_copy`` with the saved store, the counters
and two behavioural lanes. Among its checks, two hold rules of the interface
specification that the top-level bench does not reach:

* Contexts: every load into a lane keeps the probabilities and clears the
  count and the unused bits. Each load of a lane is compared with the saved
  words with bits [63:45] or [255:225] cleared, and arrays 231 and 585,
  written with every unused bit set, are saved back from a lane that never
  updated them and read with TABLE_READ: their unused bits and count read 0.
* Registers, STATUS bits [4] and [5]: a lane stays open during its tile
  reloads. The second behavioural lane drops its ``lane_open`` while it
  reloads, as ``cdf_lane`` does in its reloading state, and the bench reads
  the lane's status level in every cycle of a reload.

On the ``context_copy.sv`` of commit 65d7f59, before the mend of commit
db930fa, the bench fails nine checks: 639 arrays differ on each load, the
status level reads closed for 262 cycles of the reload, and arrays 231 and
585 come back with their unused bits.

Forced accesses in the lane unit bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cdf_lane`` asserts that its context port loads and saves only while the
lane is shut and drained, and ``context_store`` asserts that an update write
and a load never meet on the write port. ``make lane-assert`` runs the lane
unit bench (``COST_WIDTH`` = 16) once for each forced access below, and
``make lane-unit`` includes it.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - run
     - forced access
     - assertions that must fail
   * - ``+forced=load_open``
     - a load of four-symbol bank 0, two cycles after the lane opens
     - ``cdf_lane``
   * - ``+forced=save_open``
     - a save from the open lane
     - ``cdf_lane``
   * - ``+forced=load_draining``
     - a load of array 517 at the edge at which the lane writes the update
       of its closing tile end on that array
     - ``cdf_lane`` and ``context_store``

The bench prints the forced edge. A run passes when exactly the listed
assertions fail, each within half a cycle of that edge (Verilator prints the
time rounded to the RTL's 1 ns unit), and the bench reports no error of its
own. All three pass on the RTL of commit 8443e07. A bench built with
``--no-assert`` fails all three with "no assertion in dut".

Sources that drop their words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=source_drops`` (``make bench-sources``, seeds 1 and 2) keeps the
random gaps and the random cost ready of the backpressure run, on a case of
three 120-symbol tiles a lane. The symbols are offered from reset, so the
sources also wait through the table loads, the frame load and two tile
reloads a lane. In every cycle whose ready is low, each source at random
withdraws its word for one to four cycles, raises valid on a random word for
that cycle, or leaves its word on the port. A withdrawal can outlast the low
ready, so the lane also sees valid low in cycles in which it is ready. Every
message is compared with the model's, so a word taken that was never
transferred shows as an extra or wrong message, and the case's SNAPSHOT
counts the accepted symbols. The run fails when a source made no withdrawal
with ready high or raised no other word.

Both seeds pass on the RTL of commit 8443e07. With seed 1, lane 0's source
withdrew its word in 1,176 cycles (41 of them with ready high) and raised
another word in 615. We checked that the run can fail on a copy of
``symbol_intake`` that, once it has seen valid, takes whatever is on the port
when ready comes. Both seeds fail there with a wrong message, while the
three backpressure runs, the workload and the frames run still pass.

Cost generator below 16
~~~~~~~~~~~~~~~~~~~~~~~

``make bench-widths`` builds the bench twice more, with ``CDF_COST_WIDTH``
defined as 8 and as 12 (``build/tb-width8``, ``build/tb-width12``). The
bench then sets the design's ``COST_WIDTH`` with a ``defparam``, which the
build for design.json leaves out, so the sign-off bench check still sees no
override. Each build repeats the twelve design.json runs and both
source_drops runs on the same case files, because the model's messages do
not depend on the width.

For every symbol on a sixteen-symbol array (index 512 to 639, whatever its
alphabet size) the bench checks that ready is low in the cycle after its
acceptance and, with cost ready held high, that ready is high again in the
next cycle unless the symbol ended a tile, and that its message is
transferred exactly ``TwoPassLatency`` cycles after acceptance. The latency
bound of 10 cycles is checked on every single-pass symbol. In the workload
run every cycle of the steady window must take a symbol or be such a bubble.

The bench's ``TwoPassLatency`` is 7: a two-pass message takes one
generator pass more than the single-pass 6 cycles and is transferred at
edge 7 (plan, Latency). ``make bench-widths`` passes a run only as ``make
bench`` does, on BENCH PASS with no failing line, and every run at both
widths checks its whole case.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - ``COST_WIDTH``
     - runs passed
     - ``latency_cycles`` (single pass)
     - ``latency_two_pass_cycles``
     - ``lane_symbols_per_cycle``
   * - 8
     - 14 of 14
     - 6
     - 7
     - 0.6653
   * - 12
     - 14 of 14
     - 6
     - 7
     - 0.6653

The figures are those of the workload run of ``make bench-widths`` on the
RTL of commit d7f147a (release 1.1), run by ``make latency-doc`` after the
release 1.1 run, with the testbench's ``TwoPassLatency`` of 7; each lane
transferred about 1,000 two-pass messages (1,005 on lane 0, 985 on lane 1),
each at 7 cycles. About half of the symbols are on sixteen-symbol arrays,
so the slower lane takes 1,994 symbols with 1,003 bubbles in 2,997 cycles. The same bench, told
that the width is 8 while the design keeps 16, fails the workload and
saturation runs with "ready high in the cycle after a two-pass symbol".

The two widths differ only inside the cost generator, where the second pass
takes slots 8 to 15 or 12 to 15, so their runs print the same figures. The
netlist is not simulated at either width, and the lane unit bench already
covers 8 on its own.
