Route demand in the band and the 30 um west gap
===============================================

The first full pass stopped its detailed route after four iterations with
20,338 violations, most of them in the band between the lane rows at x 135
to 165 um and in the channel in front of the saved store. Before changing
anything we measured what crosses the band, from the global route's guides,
with ``scripts/route_demand.tcl`` (``make route-demand``, now run after
every global route). It cuts the band at seven x positions, the west gap and
the saved store's channel with vertical lines, and every pin channel where
it opens into the band with a horizontal one. At each cut it counts the
nets whose guides cross it on each layer, against the tracks of that layer
along the cut less those under supply straps. A net is named by the units
at the two ends of its logic cone (registers, macros and ports reached
through gates only), so the counts below say which bus a net belongs to.

First full pass
---------------

On the repaired global-route database of the first full pass (commit
7bbca99), the band was full at its east end. M4 and M6 carry most of the
west-to-east wiring, and at x 139 um they had more nets than tracks::

  band, vertical cut at x 139.2 um, y 35.8 to 70.6 um
    layer      nets   tracks   usage
    M2          604      850     71%
    M4          734      725    101%
    M6          471      484     97%
    all        1809     2059     88%
    largest buses across the cut
         91  u_lane0.u_store -> load_large_data + u_lane0.u_adapt
         89  u_lane1.u_store -> load_large_data + u_lane1.u_adapt
         88  load_large_data -> u_lane0.u_store and 3 more
         73  u_copy and 3 more -> load_large_data
         57  load_small_row + u_copy + u_lane1.u_adapt -> u_lane1.u_store
         53  f_reply -> f_reply + u_ahb
         53  u_lane0.u_adapt + u_lane0.u_store -> u_lane0.u_adapt
         52  load_small_data -> f_reply + u_lane0.u_store + u_lane1.u_store
         52  f_staging -> c_staging

.. list-table:: First full pass, band cuts at global route (all three horizontal layers)
   :header-rows: 1

   * - cut x (um)
     - 72.1
     - 88.9
     - 105.7
     - 122.5
     - 139.2
     - 156.0
     - 172.8
   * - nets
     - 899
     - 1,302
     - 1,571
     - 1,604
     - 1,809
     - 1,730
     - 1,512
   * - usage of 2,059 tracks
     - 44%
     - 63%
     - 76%
     - 78%
     - 88%
     - 84%
     - 73%

Three kinds of bus share the band. The update loops' read and write data
(``u_lane*.u_store`` to and from ``u_lane*.u_adapt``) must run there. The
copy datapath (``load_large_data``, ``load_small_data``, ``u_copy``) takes
each lane's read words for the frame-end save and sends the saved store's
words to every macro of both rows for a load. The host interface's buses
(``f_staging``, ``c_staging``, ``f_reply``, ``ahb_hrdata``) have no reason
to be there at all. A count of the flops by placed position showed why they
were: the 10 um west gap held nothing, so the placer set 255 flops of each
staging bank, 170 of the slave's, 116 counter bits and 112 reply bits in the
band (1,780 um2 of cells in 3,504 um2), and pushed 634 and 677 of the two
update loops' flops east of the rows, from where their read data and write
data crossed the band's east end. The pin channels had room: the busiest
channel mouth used 241 of 545 tracks (44%) on M3, M5 and M7.

Trials at global route
----------------------

Each trial was synthesized anew (``memory -nowiden``, below), placed with
port buffers, and globally routed without a clock tree and with at most 10
extra congestion iterations (four threads), then cut as above.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow
     - wire length (um)
     - busiest band cut
   * - old floorplan (10 um west gap, north pins east of the rows)
     - 5
     - 652,421
     - 1,524 nets, 74% (x 139 um)
   * - 30 um west gap, north pins over it
     - 0
     - 596,756
     - 1,504 nets, 73% (x 126 um)

With a 30 um gap, the rows start at x 92 um and the north pins (AHB, resets,
scan) stand over the gap. The slave, its registers, the reply register and
the counters moved into the gap (426, 223, 216 of their flops), and with
them 212 bits of the copy datapath's data register. The wire length fell by
8.5% and the overflow to zero. The two staging banks stayed in the band,
since each bit of ``c_staging`` feeds the copy datapath's data register
select, and the band still peaks at 73%, now at its west end and made mostly
of the copy datapath::

  band, vertical cut at x 125.7 um, y 35.8 to 70.6 um (30 um gap)
    largest buses across the cut
        206  u_copy + u_lane0.u_store + u_lane1.u_store -> load_large_data
        122  load_large_data -> u_lane0.u_store and 3 more
         66  load_large_data -> u_lane0.u_store + u_lane1.u_store
         62  u_lane1.u_store -> load_small_data + u_lane1.u_adapt

The copy datapath's demand is close to its floor for this architecture. Its
data register bits must meet the lane macros' read data for the save and
send the load word to the same macros, so the placer sets them along the
rows, beside their columns. A register moved west to the saved store only
moves the same bits to other cuts: at x 126 um every macro east of the cut
would then send its read word west (640 bits) and take its load word (320
bits), against the 600 copy nets that cross it now. The change named in the
first pass's record, a lane register that selects the save half before the
word leaves the lane, would save 256 of 1,024 read bits at the cost of 768
more flops in the same band, so it was not made.

Placement regions
-----------------

Exclusive fences for the port registers (``dbRegion`` with a group) made
the global placer diverge at its first iteration (GPL-0304) on boxes of
12 um by 20 um, and inclusive regions were ignored. The placement stage now
sets each lane's intake, credit and ready flops, and its queue head, side by
side inside a box in front of its pins and holds them (FIRM) through global
placement; legalization and repair may then move them by a few sites. The
same trial with the flops held placed at -3.8 ps (TNS -23.6 ps, 10
endpoints) against -3.1 ps without, with 47,803 cells.

Also in this pass
-----------------

* Synthesis runs ``proc`` and ``memory -nowiden`` after ``hierarchy``, so
  the cost generator's arrays keep their width and their flops keep their
  names (the rtl check's 44 registers).
* ``buffer_ports`` after global placement puts one buffer between every
  data port and its logic.
* The global router keeps its default extra iterations; the 30 raised ones
  of the first pass are gone.
