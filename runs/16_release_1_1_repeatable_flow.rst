Release 1.1: a flow that repeats, and the global repair and ECO changes it needed
=================================================================================

The release 1.1 candidate run of commit 9f87892 failed sign-off's rebuilt
check alone, because the clock tree stage's ``optimize_mirroring`` flipped
a different set of cells from the same placement in each of three runs
(runs/ release 1.1 candidate record). This record covers the runs that
took the step out and closed what the new layout then showed. All runs
here are on the release 1.1 RTL (commit 8e7cabc), at eight threads, with
detailed routing at fourteen.

Mirroring left out (commit 6c67d76)
-----------------------------------

``flow/place.tcl`` and ``flow/cts.tcl`` no longer call
``optimize_mirroring`` after their detailed placement. OpenROAD's mirroring
step keeps its net boxes in a hash map keyed by object address (its
``OptMirror.h``), which would explain an order that changes from run to
run; that was read in the tool's public source, not traced in the installed
binary. The step had gained about 1% of wire length (HPWL 472,377.7 to
467,847.9 um at the clock tree stage).

Two runs from the same synthesized netlist, in two build folders, both at
eight threads and started together, gave the same databases byte for byte
through global repair::

  floorplan  f4e2b11e02487e10c487d7a01f53a3f2   both runs
  place      3a6ed9de2fb7077da6a99da720c8fe6e   both runs
  cts        c239c83153e371aad5ff0707279338d3   both runs
  groute     859dbda405e1726299eb64f3e41c5e3d   both runs
  grepair    278f2c96c2d8d97955f8d9cfa5798ae8   both runs

The detailed route was run once from there, not twice, so its repeat rests
on the clean-checkout run that follows (runs/ release 1.1 second candidate
record).

First routed result without mirroring
-------------------------------------

Placement: setup -2.5 ps (9 endpoints) on estimated wires, utilization
49.0%. Clock tree: core_clk spread 245.7 ps, slew at most 51.3 ps at SS.
After global repair: setup SS -0.1 ps, hold FF +3.7 ps, no global route
overflow. The router reached zero violations after iteration 12 in 1,666 s
(4,103 s and iteration 16 on the first candidate run).

The final stage then showed two misses that the ECO round could not mend::

  setup SS +4.8 ps, hold SS +8.5 ps, hold FF -3.8 ps (2 endpoints)
  16 pins over the 320 ps slew limit at SS (worst 331.0 ps)

* Slew: all 16 pins are loads of one net, a BUFx5 of the fastest flavor
  (``place4719``) driving 61 AO21 inputs, the select of a mux in lane 1's
  cost stage, with 51 to 58 fF. Its own edge is 169 ps at global route;
  the far loads see 295 ps there and 331 ps routed, so the wire's
  resistance makes most of it. No swap mends it: the loads' fastest
  flavor has more input capacitance, not less, and a faster flavor on the
  buffer's driver moved the far loads' slew by 0.3 ps. A second
  ``repair_design`` on that run's global repair database found this net
  and one other and buffered them (87.5 ps at the far loads after).
* Hold: a scan hop from ``u_lane1.intake_word[19]`` to
  ``counter_values[139]``. The ECO round had sped up lane 1's intake clock
  path (its registers were 20.0 ps short of hold at FF), which launches
  the hop's data earlier. The capture-clock step took the endpoints short
  of hold once, before any swap.

Changes (commit 3ea4424)
------------------------

Global repair (``flow/grepair.tcl``) now runs a second round after its
incremental route: electrical repair, setup repair and hold repair, then
legalization and the incremental route again. Three variants were judged
at global repair, in this order:

.. list-table::
   :header-rows: 1

   * - second round
     - setup SS
     - hold FF
     - electrical misses
   * - none (first run)
     - -0.1 ps
     - +3.7 ps
     - 2 (clock leaf inputs)
   * - ``repair_design`` after setup repair, before hold repair
     - -63.5 ps
     - +3.7 ps
     - 3
   * - the same, with setup repair after it
     - -15.5 ps
     - +3.7 ps
     - 3
   * - ``repair_design`` after the incremental route
     - -46.8 ps
     - +3.7 ps
     - 2
   * - the same, with setup and hold repair after it (kept)
     - +1.2 ps
     - +10.0 ps
     - 2

Before hold repair the electrical repair found one net, and setup fell on a
reset-derived path to the cost valid ports; after the incremental route it
found two nets, as the trial had, and setup fell on the same path until
setup repair followed it. On that path sits a BUFx16f named ``wire7184``
in the first variant and ``wire8239`` in the other: the names differ by
1,055, the number of hold buffers inserted between the two places of the
round, so the buffer was the second round's own. The two remaining misses
are clock leaf inputs (322.3 and 321.4 ps at global route), which routing
cleared in both routed runs of this record.

The ECO round (``flow/eco.tcl``) takes the capture-clock swaps in up to
three rounds, each on the endpoints short of hold at its start. On the
first run's routed database (a copy, outside the flow) it took hold at FF
from -3.8 to +2.5 ps with 39 clock cells, setup +7.6 ps; the slew miss
stayed, as it must.

Development run of commit 3ea4424
---------------------------------

Global route and repair as in the last table row. The router reached zero
violations after iteration 9 in 2,135 s (26.4 GB).

::

  before the ECO   setup SS +1.3 ps   hold SS -5.3 ps (8)   hold FF -18.8 ps (44)   1 slew miss
  swaps            22 setup, 45 hold, 1 slew driver, 38 clock cells (three rounds)
  after the ECO    setup SS +5.7 ps   hold SS +12.4 ps      hold FF +3.1 ps         no miss
  final stage      setup SS +0.3 ps   hold SS +18.3 ps      hold FF +3.4 ps         no miss

.. image:: images/final_release_1_1_repeatable.png
   :width: 100%

The final stage's setup slack is 5.4 ps below the ECO's on the same
routing; the final stage extracts again after fill. core_clk spread 294.0
ps, clock slew at most 65.1 ps at SS; 46,481 cells (taps, fill and decaps
aside), 6,684 um². The hand-off views of this run are committed in
842f2a0. A clean-checkout run of that commit was started and stopped at
its clock tree stage once sign-off's timing checks on this build had
failed (next section).

Sign-off's timing checks on the development run
-----------------------------------------------

``signoff run --only timing,rebuilt`` on the development run's build (not
a sign-off, and not the clean-checkout run) failed two checks::

  FAIL  slack   41 of 42 items passed
        fail setup/func/SS: -0.000961 ns, cost0_ready to u_lane0.u_queue.g_entry[3].u_entry_gate.u_icg/ENA
  FAIL  clocks  13 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.12757 ns (at most 0.0625), u_lane1.credit_return$_SDFF_PN0_/CLK at 0.5509, mean 0.4234; 23 of 504 port registers over
        fail port_skew/func/TT/core_clk: 0.11621 ns (at most 0.0625); 23 of 504 port registers over
        fail port_skew/func/FF/core_clk: 0.11188 ns (at most 0.0625); 23 of 504 port registers over

Electrical, parasitics, corners, constrained, exceptions and sdc passed;
hold at FF was +3.4 ps in sign-off's figures.

Setup at the port. The port budgets count from the registers' mean clock
arrival, which the constraints compute when they are read. The ECO round
read them before its capture-clock swaps, which move that mean, so it saw
+5.7 ps where the final stage, reading them afresh, saw +0.3 ps and
sign-off -1.0 ps. The ECO round now reads the constraints and parasitics
again after those swaps and makes a second setup and hold pass (commit
3df5edc; 5 setup and 1 hold swap more). The final
stage on the same routed database then gives setup SS +5.7 ps, hold SS
+13.8 ps, hold FF +2.4 ps, and the views of that result are committed
(ac5cc3b). Sign-off's timing checks on it again: slack 42 of 42 (setup
+5.7 ps, hold +2.4 ps), electrical, parasitics, corners, constrained,
exceptions and sdc pass, and rebuilt passes on the committed views; port
skew fails as before (127.8 ps at SS, 116.3 at TT, 111.9 at FF, 23 of 504
registers).

Port skew. The 23 registers are lane 0's and lane 1's intake ready and
credit registers, ``event_accepted``, ``credit_return`` and ``lane_open``,
held in front of the west pins. Their clock comes from the register
tree's level-1 branch ``clkbuf_1_0_0_core_clk_regs``: one BUFx12 at x 141,
y 63 um driving 16 leaf buffers spread over x 63 to 142 um and y 32 to 94
um (61 fF routed). The edge at the leaves' inputs, at SS::

  leaf                    0     13    14    15    27    1     12    9     26
  routed (final stage)   290.7 287.1 288.8 290.9 294.3 225.6 230.8 124.8  94.1 ps
  placement estimate     163.6 166.8 168.5 145.3 167.0 135.0 134.9  84.7  79.6 ps

Leaves 0, 13, 14 and 27, the west ones, drive the port registers, whose
clocks then arrive at 580 to 587 ps at SS in the final stage against a
mean of 452 ps. The clock tree stage's own step for slow clock edges looks
only at register clock pins (55 ps target); 34 clock buffer inputs were
over 60 ps on placement estimates after the stage, and global repair
reported two of these leaf inputs over the 320 ps limit on global-route
parasitics (the two remaining misses above). Release 1.1's first candidate
run passed port skew (its lane intake registers at 0.436 to 0.441 ns
against a mean of 0.435 ns); without mirroring the placement and the
tree differ.

Trials at the clock tree stage, judged at global repair
-------------------------------------------------------

Global-route parasitics show the port skew before routing. On the
development run's global repair database the port registers' clocks
arrive up to 136.6 ps after the mean of the 7,159 core_clk register clock
pins (sign-off on the routed run: 127.6 ps at SS), and 17 clock buffer
inputs see edges over 150 ps. The figures below come from a script read
outside the flow on each database (``estimate_parasitics -global_routing``,
SS, the mean over every core_clk register clock pin); the script is not
committed and no check holds them.

The clock tree builder was given ``-distance_between_buffers``, which puts
buffers along the tree's long branches, in a separate worktree whose build
began from the same synthesized netlist (floorplan and placement again,
at eight threads):

.. list-table::
   :header-rows: 1

   * - clock tree builder
     - worst port register after the mean, global route
     - clock buffer inputs over 150 ps
     - after global repair: setup SS, hold FF
   * - as committed (development run)
     - +136.6 ps
     - 17
     - +1.2 ps, +10.0 ps
   * - ``-distance_between_buffers 25``
     - +75.6 ps
     - 12
     - 0.0 ps, +10.0 ps
   * - ``-distance_between_buffers 15``
     - +151.5 ps (global route, before global repair)
     - 9
     - not read
   * - clock wires timed at 1.35 times M5's resistance and 1.15 times its capacitance (trial A)
     - +82.9 ps (global route)
     - 0
     - not read
   * - trial A, and leaves with late data-port registers fed one tree level up (trial C)
     - +71.4 ps (global route)
     - 0
     - not read; global route setup -86.2 ps, hold FF -34.6 ps

With 25 um the builder's spread at the clock tree stage fell from 245.7 to
226.7 ps and global route's setup from -94.7 to -73.2 ps; with 15 um the
port registers came out later than without the option. The buffer
distance moves the excess both ways and does not bound it, so it was not
taken into the flow. The figure that sets the excess is the RC of the
branch nets that carry many leaves over long wires, which the builder sees
as about half of what routing gives; the fix belongs in the clock tree
stage and has to be judged on global-route parasitics.

Trial A takes its factors from the routed development run: the level-1
branch net measured 6,586 ohm and 50 fF routed, about 22.6 ohm/um over
some 290 um against M5's 19.3 ohm/um, and 14% more wire capacitance than
its placement estimate (43.8 fF). With those factors the builder and the
stage's own steps bounded the tree's internal edges (no clock buffer input
over 150 ps at global route, 17 before), but the port registers stayed
late. Trial C added a step after the far-sink buffers: each leaf that
feeds a register on the path of a ``sym``, ``cost`` or ``ahb_`` port and arrives more than
25 ps after the register mean takes its feed one level up the tree, a
level a round. On placement estimates it found the latest of 84 such
registers at +25.4 ps and moved 4 leaves (+21.3 ps after); on global-route
parasitics the ten west port registers that the script reads (intake
ready and credit, ``event_accepted``, ``credit_return``, ``lane_open``)
stood at up to +71.4 ps. A first version
that also counted the scan and reset ports took 7,139 registers as port
registers and moved 16 leaves; its global route figures were lost when a
second run was started in the same build folder. The 84 registers are
fewer than the 504 that sign-off counts as port registers; the path search
that found them (one path to each endpoint from the inputs, 64 to each
output) was not checked against sign-off's list.

So the placement estimate misses about 45 ps of the west leaves' delay
even with the correlated wire RC. Where global route lays those clock
wires was not read. In the layout picture above, the tree's centre (x 176
um) lies in the lanes' macro rows, and a wire to the west port registers
(x 62 to 92 um, in the gap before the saved store) crosses those rows or
the band between them, the block's busiest routing; a detour there would
explain the difference, but that is a reading of the picture, not a
measurement. Neither trial is in the flow: the port
skew stays pending, and the next step is to read the west leaves' global
routes and to judge a fix on global-route parasitics before routing.

Port register clocks on global-route parasitics (commit 3449f88)
----------------------------------------------------------------

Since only global-route parasitics show the lateness, the fix is judged
there. The global route stage now finds the core_clk registers on the
paths of the data ports (``sym``, ``cost`` and ``ahb_``; 84 found, fewer
than sign-off's 504, as above), and each leaf buffer whose such registers
arrive more than 25 ps after the registers' mean takes its feed one tree
level up, with an incremental global route after each round, for up to
three rounds; a leaf goes back, for good, where that brings one of them
more than 40 ps ahead of the mean.

A first test on the development run's global route database, outside the
flow, moved 8 leaves one level and gave +15.5 ps at the latest. Inside the
stage the same 8 leaves gave +69.5, +77.2 and +28.7 ps after rounds 0, 1
and 2, so they now hang three levels up; why one level gave different
figures in the two sessions was not found (the first read the stage's
saved database, the second worked in the routing session). The stage's
report::

  port registers at SS on global-route parasitics: 84, -10.5 to +135.8 ps from the registers' mean before, -9.2 to +28.7 after 24 leaves went one level up

Global route before repair: setup SS -120.8 ps (-94.7 ps before the
change), hold FF -46.9 ps. After global repair: setup SS +1.8 ps, hold SS
+18.3 ps, hold FF +10.0 ps, no slew, capacitance or fanout miss (the two
clock leaf inputs over the limit are gone).

Development run of commit 3449f88
---------------------------------

From global route on, with the port register step. The router reached
zero violations after iteration 19 in 3,157 s (iteration 9 and 2,135 s
before), with 1,454 violations after iteration 3 against 675.

::

  before the ECO   setup SS -16.3 ps (3)   hold SS -7.5 ps (10)   hold FF -20.4 ps (44)
  swaps            59 setup, 46 hold, 3 slew drivers, 36 clock cells (three rounds); none in the second pass
  final stage      setup SS +6.9 ps        hold SS +14.9 ps       hold FF +3.2 ps        no slew, capacitance or fanout miss

core_clk spread 251.4 ps (294.0 before), clock slew at most 64.7 ps at SS;
46,676 cells (taps, fill and decaps aside), 6,698 um².

.. image:: images/final_release_1_1_port_clocks.png
   :width: 100%

``signoff run --only timing`` in that build (not a sign-off; the other
groups were not run on it): slack 42 of 42 (setup +6.9 ps, hold +3.2 ps),
electrical, parasitics, corners, constrained, exceptions and sdc pass, and
clocks passes every item; its only failure was the pending row itself
("nothing fails under the pending row ... remove the row"), which is now
removed. Port skew, core_clk::

  func/SS  0.060514 ns (at most 0.0625), u_lane1.lane_open$_DFF_P_/CLK at 0.3626, mean 0.4231; 0 of 504 port registers over
  func/TT  0.037655 ns, u_core_reset.stage2$_DFF_PN0_/CLK at 0.349, mean 0.3113
  func/FF  0.037103 ns, u_core_reset.stage2$_DFF_PN0_/CLK at 0.2859, mean 0.2488

The margin at SS is 2.0 ps, on the early side: ``lane_open`` of lane 1
hangs on one of the leaves that went three levels up. The step's window
(25 ps late, 40 ps early on global-route parasitics) does not bound the
early side at sign-off's 62.5 ps tightly enough for a second run to be
sure of passing. The hand-off views of this run are committed with this
record. No clean-checkout run of this flow has been made.

``make own-checks`` on this build afterwards: all six passed (reset
x-check; floorplan check on the final database, 48.0% at the floorplan and
50.8% after placement in the fixed outline; bus plan check; scan shift
simulation on the final netlist; latency on RTL and final netlist; hand-off
read-back, 8 of 8 steps). Sign-off's other groups (function, layout, power,
decks and the rest) were not run on this build.
