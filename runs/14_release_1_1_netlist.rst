Release 1.1 netlist: the stations removed, judged at placement and global route
===============================================================================

Release 1.0's own bus plan showed its three bus stations carrying the
message 4 to 8 um each, and the whole way from the second cost stage to the
queue head 69 um (lane 0) and 81 um (lane 1) for a mean bit, against about
1,400 um of buffered wire in one cycle (Bus plan of cdf_emulator, sections
Wire budget and The stations, on the release 1.0 run). The stations (3 x 204
flops a lane) and the three queue entries that covered their part of the
credit round trip (3 x 204 flops a lane) served no function on this
floorplan, so the RTL of release 1.1 (commit 8e7cabc) takes them out. The
plan derives latency 6, a credit round trip and queue depth of 8, and 7
cycles for two-pass arrays. The pipeline change was reviewed from the
requirements and the changed plan before the RTL (Design review, section
Review of the release 1.1 pipeline). Its four findings are minor, and two
of them corrected the plan.

Tests on the new RTL
--------------------

Every test that ran before still runs.

* Top-level testbench, the twelve design.json runs at ``COST_WIDTH`` 16:
  12 passed, latency 6 on both lanes (smallest and largest), 1.0 symbol a
  cycle. The source-drop runs pass.
* Lane unit bench (``make lane-unit``), widths 16 and 8, three seeds each:
  passed, latency 6 and 7 (two-pass). It now counts the symbols taken with
  ``cost*_ready`` low: 8 with the queue drained, 8 after a reset and 8 after
  a reset with the queue full. Two copies of the lane, one with three
  credits more than entries and one with one credit fewer, failed it (the
  queue's overflow assertion, and "ready low in sustained traffic").
* ``COST_WIDTH`` 8 and 12 (``make bench-widths``): at each width 5 runs pass
  and 9 fail only on "two-pass latency 7 cycles, not 10", the listed miss,
  because the locked testbench still expects release 1.0's 10. Those nine
  runs stop 200 ns after their first two-pass message, or at their fifth,
  so the rest of their cases goes unchecked at these widths.
  ``make bench-widths-negative`` fails a run with a message miss beside the
  listed lines, as it must.
* ``make test``: sign-off's lock, design, bench, coverage (100% of lines,
  99.7% of branches, the reset synchronizer's scan_mode branch uncovered as
  before) and mutants (30 of 30, 20 of 20) pass.

The Python model holds neither the latency nor the queue depth, and the
Murphi pipeline model abstracts the credits (two) and leaves the queue out,
so neither changed.

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 run
     - release 1.1 development run
   * - synthesized cells
     - 46,196
     - 40,379
   * - flops
     - 10,727
     - 8,267
   * - clock gates
     - 71
     - 59
   * - starting utilization in the RTL freeze outline
     - 51.8%
     - 48.0%
   * - utilization after placement
     - 53.2%
     - 49.0%

The floorplan stage now takes the outline fixed at the RTL freeze (core
306.18 x 102.06 um, die 310.50 x 106.38 um) instead of deriving it from the
netlist, and the floorplan check fails any other outline: on a copy of the
release 1.0 placement with its die 20 um narrower it failed outline and pins.

Placement
---------

.. image:: images/placement_release_1_1.png
   :width: 100%

::

  release 1.0  core_clk setup WNS -3.6 ps TNS -20.9 ps, 12 failing endpoints, hold WNS 33.3 ps
  release 1.1  core_clk setup WNS -1.0 ps TNS  -1.0 ps,  1 failing endpoint,  hold WNS 38.3 ps
    worst from u_lane0.u_store.g_small[3].u_bank.u_macro/rdata_out[49] to u_lane0.u_adapt.update_probs[29]$_DFF_P_/D

The worst path is the update loop's read path, as in release 1.0. Every
register group of the bus plan passes at placement (22 group items). The
port registers stay in their boxes at the pins (intake centroids at x 64.5,
queue heads at x 307.4 and 307.3). The east region empties from its corners
(place stage picture). Cost stage 1 stands at x 241 and 238, cost stage 2 at
257 and 249, and the queue entries at 278 and 275, all inside their
windows.

Clock tree and global route
---------------------------

::

  release 1.0  core_clk 9619 sinks, insertion 277.1 to 465.0 ps, spread 187.9 ps, slew at most 50.2 ps
  release 1.1  core_clk 7159 sinks, insertion 274.7 to 521.1 ps, spread 246.4 ps, slew at most 51.0 ps

  global route, before repair
  release 1.0  overflow 0  setup SS WNS  -95.4 ps TNS -3361.9 ps (115)  hold SS -60.8 ps  hold FF -53.3 ps
  release 1.1  overflow 0  setup SS WNS -101.5 ps TNS -2012.2 ps  (66)  hold SS  -1.9 ps  hold FF -26.8 ps

  after global repair
  release 1.0  setup SS WNS -42.6 ps TNS -1145.7 ps (56)  hold SS 26.2 ps  hold FF  0.8 ps
  release 1.1  setup SS WNS  -2.0 ps TNS    -3.8 ps  (2)  hold SS 19.5 ps  hold FF -2.9 ps (7)

Routing demand fell from 26.3% to 25.2% of all tracks. The band's busiest
cut between the rows stays at 68% (``make route-demand``), since the band
holds the same update logic. After global repair release 1.0's worst
paths were the read path into the update register (-42.6 ps). In release
1.1 the two failing endpoints are an update register to cost stage 1 path
(-2.0 ps) and ``cost1_ready`` to a queue entry's clock gate (-1.8 ps), and
the read path is no longer among the worst fifteen. The core tree's spread
grew by 58 ps, which the hold margin at FF shows. The netlist was routed
with the same settings.

Route, ECO round and a hold miss at the intake
----------------------------------------------

The same run, routed at fourteen threads, reached no violation after
iteration 27 (5,292 s, 26.4 GB peak; the CI dry run shared the machine for
ten minutes of it). The ECO round closed setup, but the final stage left
hold at FF short at lane 0's intake register::

  before the ECO: setup SS WNS -21.6 ps (3)  hold SS WNS -1.1 ps (1)  hold FF WNS -4.9 ps (3)
  final stage:    setup SS WNS   6.2 ps      hold SS WNS 13.6 ps      hold FF WNS -2.6 ps (2)
    scan_in[0] -> u_lane0.intake_word[0]$_DFF_P_/SI   -2.59 ps
    sym0_data[8] -> u_lane0.intake_word[8]$_DFF_P_/D  -0.01 ps

Both paths come from a port, and their data paths hold only hold buffers of
the slowest flavor, so the round's swaps had nothing left to slow. The
capturing clock is late instead: the intake's clock gate hangs below four
delay buffers that balance it against the ungated registers, and the
intake registers' clock arrived 45 ps after the reference of the port
budgets at FF. The ECO round now walks back from each register short of
hold along its clock path (buffers, inverters and clock gates) and takes
each cell one flavor faster, keeping a swap only where the endpoint gains
and no setup slack falls below 5 ps and no hold slack below 3 ps (commit
1d63881). On this run five swaps on the intake gate's branch gave::

  final stage:    setup SS WNS   6.2 ps      hold SS WNS 13.6 ps      hold FF WNS  2.4 ps

Sign-off on this build (``signoff run`` with its own output folder, not
renewing runs/signoff.csv) passed every check but record, whose figures
still held release 1.0's. The hand-off views built from it were committed
with commit 9f87892, and the candidate run (runs/ release 1.1 candidate
record) was made from that commit.
