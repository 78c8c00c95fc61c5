Third full pass: the band's layers, the host path and the ECO round
===================================================================

The third full pass ran the flow of this record's commit from synthesis to
the routed database at eight threads, fourteen for detailed routing. The RTL
is the frozen one, and the floorplan is the second pass's. Three changes
decided it, each judged at placement or global route before a detailed route
was spent on it.

Host path out of the band
-------------------------

The second pass's detailed route left 8,918 of its 9,059 violations in the
band between the lane rows, most of them at x 120 to 140 um and y 58 to
68 um. A count of the flops by placed position showed that the host's table
word sat there: the slave's staging bank (``f_staging``), the bridge's
holding bank (``c_staging``) and the copy datapath's host word
(``u_copy.host_data``), 768 flops at x 111 to 160 um, while the west gap
above and below the band held almost no cells (36 um2 of cells in the
1,000 um2 below the band). The word's ends, the slave and the copy
datapath's data register, both stand in the west gap. The placement stage
now holds each bit's three flops side by side in one row of the gap, the low
half of the word below the band and the high half above it::

  flops of the host path in the band      768 before, 0 after
  band cell density at x 110 to 190 um    0.49 to 0.55 before, 0.48 to 0.51 after (repaired global route)
  placement, core_clk                     -3.6 ps, TNS -20.9 ps, 12 endpoints (-5.6 ps before)

The band cuts at global route barely moved (busiest 1,555 nets, 76%, against
1,517, 74%), because the host word's flops were local to each other and
their nets crossed few cuts. The first detailed route of this placement, with
the second pass's layer settings, had 46,442 violations after iteration 0
against 43,056, and was stopped in iteration 1. The host path's move stays,
since it takes 768 flops and their gates out of the band, but it was not the
cause.

Layers in the band
------------------

The guides of that global route, counted at each band cut by layer and
compared with the lane rows above and below the band, showed where the
horizontal wiring went::

  nets crossing x 125.7 um      band M2   band M4   band M6   M6 over lane 0   M6 over lane 1
  M2 0.25, M4 0.10, M6 0.10       556       611       390         241              187
  M2 0.45, M4 0.20, M6 0.10       452       544       399         278              271

The band's M2, the pin access layer of its cells, was 65% full and its M4
84% against 850 and 725 tracks, while M6 over the lane rows, above the
macros' M1 to M4 blockages, carried about half of its tracks. The global
router now keeps 45% of M2 and 20% of M4 back, and the longest buses climb to
M6 over the rows. A region adjustment for the band alone was tried first; it
gave M4 a negative reduction (-871%) in the router's own table and was
dropped. Global routing reached zero overflow after 10 of the router's 50
default extra iterations (5 before), the wire length rose from 662,444 um to
about 699,000 um, and the busiest band cut fell to 1,391 nets (68%)::

  band cut x (um)      92.1    108.9    125.7    142.5    159.2    176.0    192.8
  second pass          60%      67%      74%      66%      73%      67%      53%
  this pass            55%      62%      68%      60%      67%      63%      46%

Detailed route
--------------

The route stage ran with the router's own iteration limit (64) at fourteen
threads and ended with no violation after iteration 16, in 2 hours 48
minutes (27.5 GB peak). Its violations after each iteration, against the
second pass's capped run::

  iteration        0        1        2        3       4       5      6     7     8     9    10    11    12    13    14    15    16
  second pass   43,056   18,918   17,512    9,059   (capped)
  this pass     31,020   11,069    9,918    2,541   1,411   1,079    855   680   418   240   145    90    19    18    18    18     0

Iterations 0 to 2 took about 20 minutes each and iterations 3 to 11 four to
seven. In iteration 12 one worker ran alone on a single thread for most of
its 31 minutes, the count then stayed at 18 through three iterations of the
router's guide tiles, and its stubborn-tiles iteration (16) cleared them.
The routed wire length is 578,764 um (559,082 um in the second pass, whose
route was unfinished), and the antenna check found nothing (the kit's
technology LEF has no antenna rules).

West port buffers
-----------------

The bus plan's west-port rule failed in the second pass at 44% and 47% on
M6 against 50%. The routed wires showed why: the saved store covers the west
edge, so the legalizer had put each port's input buffer in whichever gap of
the store lay nearest its pin, lane 0's in the store's channel at y 59 um and
lane 1's in the gap between its small and large macros. The port wire then
ran along the die edge on M3 and M5 and through the channel on M2 and M4.
After ``buffer_ports`` the placement stage now sets each west port's buffer
in the store's gap between its small and large macros, x 20.4 to 27.4 um, in
the row of its own pin, so that the wire crosses the store straight. Two
input bits (``sym0_data[20]`` and ``sym1_data[20]``) have no load and no
buffer.

ECO round
---------

The second pass's record blamed its ECO failure on wire loads. Probes on
the second pass's routed database showed otherwise:

* With the extracted parasitics read over a placement estimate, the resizer
  worked on them (setup -7.9 to +0.1 ps and 151 slew misses to none, in
  memory). Hold repair with a 10 ps margin still found 281 endpoints: they
  are the endpoints with 0 to 10 ps of hold slack at FF, so the 291 buffers
  came from the margin, not from wire loads. The margin is now 5 ps.
* Holding every unchanged cell LOCKED through ``detailed_placement`` moved
  only the 21 new cells, yet the incremental detailed route again reported
  1,033,622 violations at 30% of its first iteration. A detailed route of the
  unchanged routed database in a new session reported 2,955 at the same
  point, and both assigned tracks to all 436,447 wires, so the router takes
  the whole database again, and costs about as much as the route stage,
  however small the change. The cause of the million violations was not
  found.
* The resizer's own ``vt_swap`` move sequence stopped with signal 11.

The ECO stage therefore repairs by threshold-voltage swaps only. The kit's
three flavors of a cell share its footprint and pins, so a swap keeps every
wire. The stage moves the cells of each failing setup path one flavor
faster, the cells of each hold path within 2 ps of failing one flavor slower
where setup keeps a 5 ps margin, and the drivers of nets over the slew
limit one flavor faster. On the second pass's database the setup swaps took
-7.9 ps to +6.2 ps with 127 cells and no wire touched.

On this pass's routed database, a first version of the stage went on to the
resizer where swaps left misses: it added 3 slew buffers and 5 hold
buffers, rerouted 16 nets, and the detailed router again reported 1,012,365
violations at 30% of its first iteration, so it was stopped. A repair that
adds cells is therefore not made in this flow. The stage as committed::

  before the ECO: timing at SS and FF, extracted parasitics
    core_clk   setup SS WNS    -29.8 ps TNS    -310.0 ps (25)  hold SS WNS    26.0 ps  hold FF WNS     1.1 ps
    slew, capacitance and fanout violations: 50
  cells one flavor faster on setup paths: 247
  cells one flavor slower on hold paths: 0
  drivers one flavor faster on nets over the slew limit: 3
  after the ECO: timing at SS and FF, extracted parasitics
    core_clk   setup SS WNS      9.1 ps TNS       0.0 ps (0)  hold SS WNS    26.0 ps  hold FF WNS     1.1 ps
    slew, capacitance and fanout violations: 45

The 45 slew misses reach up to 348 ps against 320 ps on the loads of the
three nets that the resizer had found. One of them, net2912, is a BUFx5
driving 73 pins, now in the super-low flavor, so no swap is left for it; it
needs a split, which adds cells. The first version's record line for setup
after the swaps named the bounded paths' group (897.6 ps); the committed
stage takes the worst of all groups and gave the same timing.

Final stage and sign-off
------------------------

The final stage read the ECO round's database::

  detailed route: 0 DRC violations in the router's report, 0 nets without wires
  core_clk   setup SS WNS      9.1 ps TNS       0.0 ps (0)  hold SS WNS    26.0 ps  hold FF WNS     1.1 ps
  fabric_clk setup SS WNS    285.9 ps  hold SS WNS    31.8 ps  hold FF WNS     6.0 ps
  slew, capacitance and fanout violations: 45
  core_clk    9619 sinks  insertion  294.7 to  489.1 ps, mean  417.9  spread 194.4 ps  slew at most  52.9 ps
  credit return, lane 0: setup slack at SS 806.8 ps over 55 um in x
  credit return, lane 1: setup slack at SS 700.9 ps over 89 um in x
  cells 54384 (taps, fill and decaps aside), 8185 um2

The full sign-off run on the routed GDS, both modes, with ``--record``::

  SIGNOFF FAIL cdf_emulator (not signed off): 24 passed; failed: routing, drc, lvs, slack; open: electrical

The slack class and LVS shorts failed only because their pending rows had
nothing left to cover: setup and hold are met in both modes at every corner
(setup +9.1 ps at SS, hold +1.1 ps at FF), and LVS traces no short. Those
rows are removed. What is left:

* ``gds/wires`` (drc and lvs): 5 M2 wires or vias of the database are
  missing from the GDS, each at a pin of an SDFHx1 flop in the low flavor
  that the ECO round did not touch. Not diagnosed.
* The kit's deck finds 16,158 V1 enclosure markers and 2,481 M2 and M3
  corner-to-corner spacing markers, and the router's checker in sign-off
  8,174 corner-spacing markers, most in the band at x 126 to 135 um, although
  the detailed router ended with none of its own. Not diagnosed; the second
  pass's markers were of other rules, so a comparison by rule is still to be
  made.
* 43 pins over the slew limit at SS (45 at FF), as above.

.. list-table:: Sign-off, second pass against third pass
   :header-rows: 1

   * - item
     - second pass
     - third pass
   * - setup, SS
     - -7.9 ps, 8 endpoints
     - +9.1 ps
   * - hold
     - -0.3 ps (FF)
     - +1.1 ps (FF)
   * - slew misses at SS
     - 151, worst 502 ps
     - 43, worst 334 ps
   * - router violations (its own count)
     - 9,059 after a capped route
     - 0
   * - LVS shorts
     - 233
     - 0
   * - power at TT
     - 132.13 mW
     - 132.25 mW
   * - IR drop
     - within the limit
     - 2.17% (15.2 mV)
   * - wire length
     - 559,082 um
     - 578,764 um

The project's checks on the final database: the floorplan check, the bus
plan (all 42 items, the west port at 70% on M6 in lane 1), the four-state
reset check, the scan shift through all eight chains and the latency run
(9 cycles on both lanes, RTL and netlist) pass. The hand-off read-back
passes its port steps and four of its six models; the SS models put
scan_in[3] and scan_in[4] 25.4 and 28.5 ps below the flat block's setup
slack, against 25 ps.

.. image:: images/final_third_pass.png

Global-route congestion of this pass (``images/congestion_third_pass.png``)
and its placement (``images/placement_third_pass.png``) are kept beside it.

Not done in this pass: a clean-checkout ``make signoff`` (the stages ran one
after another in one build folder, and the ECO stage once more after its
record line was corrected, with the same result), the integration tables and
the power breakdown from this run, and any diagnosis of the deck's and the
router checker's markers.
