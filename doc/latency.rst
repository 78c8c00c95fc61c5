.. Written by scripts/latency_doc.py (make latency-doc) from the logs of make latency.
   Edit the generator and run it again rather than editing this page.

Latency of cdf_emulator
=======================

Mode decision schedules on the time from a symbol's acceptance at the west
port to the transfer of its cost message at the east port. The specification
bounds it at 10 ``core_clk`` cycles for every symbol on a single-pass array
while ``cost*_ready`` is high, and the pipeline is built to take 6. The
top-level testbench measures it on every message of its sustained workload
(``+test=workload``, both lanes offered a symbol every cycle, same-array runs
included, ``cost*_ready`` held high) and fails the run on any message above
the bound. We run that workload on the RTL and on the final netlist, both
under Verilator without delays, so the figures are whole cycles.

.. list-table:: Latency in core_clk cycles, acceptance edge to transfer edge
   :header-rows: 1
   :widths: 10 14 16 18 18 10

   * - lane
     - messages
     - smallest
     - largest, RTL
     - largest, netlist
     - bound
   * - 0
     - 2000
     - 6 / 6
     - 6
     - 6
     - 10
   * - 1
     - 2000
     - 6 / 6
     - 6
     - 6
     - 10

The slower lane took 1.0000 symbols per cycle over its steady window on the
netlist (1.0000 on the RTL).

Two-pass arrays below ``COST_WIDTH`` 16
---------------------------------------

With ``COST_WIDTH`` below 16 the cost generator takes a sixteen-symbol
array in two passes, and its message is transferred at edge 7 (plan,
Latency). The testbench, built once for each width, checks that every
two-pass message is transferred exactly ``TwoPassLatency`` = 7 cycles after its
symbol's acceptance; the figures below are its workload run on the RTL.

.. list-table:: Two-pass latency in core_clk cycles, workload run on RTL
   :header-rows: 1
   :widths: 16 30 14 14 10

   * - ``COST_WIDTH``
     - two-pass messages (lane 0 / lane 1)
     - largest
     - testbench
     - met
   * - 8
     - 1005 / 985
     - 7
     - 7
     - yes
   * - 12
     - 1005 / 985
     - 7
     - 7
     - yes

Only the workload run is repeated on the netlist, from one seed. The
testbench's other runs (back-pressure, frames and tile reloads, host access,
resets) run on the RTL alone, and the narrower generators are not simulated
as netlists.

Source of the figures
---------------------

.. list-table:: Run that made this page
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - generator
     - ``scripts/latency_doc.py``, on the logs of ``make latency``
   * - command
     - ``make latency-doc GATE_NETLIST=build/flow/final/cdf_emulator.v GATE_BUILD=build/gate LATENCY_RUN='release 1.1 run, clean checkout of commit d7f147a (make signoff --record)'``
   * - checkout (RTL, testbench, cases)
     - ``d7f147a9b6bbd1d9eece6b1658062e236e7daecc``
   * - netlist
     - release 1.1 run, clean checkout of commit d7f147a (make signoff --record), ``build/flow/final/cdf_emulator.v``
   * - netlist sha256
     - ``751387415f86a3f33e077a912b50f138aa7e10eac3b4711c3e6b0cb1f633799a``
   * - logs
     - ``build/gate/latency/rtl/workload.log``, ``build/gate/latency/netlist/workload.log``, ``build/tb-width8/logs/test=workload.log``, ``build/tb-width12/logs/test=workload.log``
