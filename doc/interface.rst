Interface of cdf_emulator
=========================

``cdf_emulator`` replays the entropy coder's symbols for two tiles at once,
so that mode decision can price its choices with the probabilities the coder
will really use. Each of the two lanes takes one symbol a cycle on its west
port, adapts the named probability array exactly as the AV1 coder does and
sends the costs of every symbol of that array on its east port. A host on
the fabric's AHB-Lite bus loads the default tables and runs frames. This page
is what a testbench or a neighbouring block sees. The plan explains how the
design does it.

Ports
-----

Every port is sampled or driven on the rising edge of its clock. The side and
layers are where the pins are placed on the block outline.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 12 10 34

   * - port
     - dir
     - width
     - clock
     - side, layer
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - north, M5
     - 800 MHz core clock (1.25 ns)
   * - ``fabric_clk``
     - in
     - 1
     -
     - north, M5
     - 400 MHz fabric clock (2.5 ns), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - north, M5
     - core domain reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - asynchronous
     - north, M5
     - fabric domain reset, active low
   * - ``scan_mode``
     - in
     - 1
     - static
     - north, M5
     - 1 in test, bypasses the reset synchronizers
   * - ``scan_enable``
     - in
     - 1
     - static
     - north, M5
     - scan shift, also the clock gates' test enable
   * - ``scan_in[7:0]``
     - in
     - 8
     - own chain's
     - north, M5
     - chain inputs, chains 0 to 6 on ``core_clk``, chain 7 on ``fabric_clk``
   * - ``scan_out[7:0]``
     - out
     - 8
     - own chain's
     - north, M5
     - chain outputs, undefined in functional mode
   * - ``sym0_valid``, ``sym1_valid``
     - in
     - 1
     - ``core_clk``
     - west, M4/M6
     - a symbol word is offered
   * - ``sym0_data``, ``sym1_data``
     - in
     - 24
     - ``core_clk``
     - west, M4/M6
     - symbol word
   * - ``sym0_ready``, ``sym1_ready``
     - out
     - 1
     - ``core_clk``
     - west, M4/M6
     - the lane takes the word at this edge (registered)
   * - ``cost0_valid``, ``cost1_valid``
     - out
     - 1
     - ``core_clk``
     - east, M4/M6
     - a cost message is offered (registered)
   * - ``cost0_data``, ``cost1_data``
     - out
     - 204
     - ``core_clk``
     - east, M4/M6
     - cost message (registered)
   * - ``cost0_ready``, ``cost1_ready``
     - in
     - 1
     - ``core_clk``
     - east, M4/M6
     - mode decision takes the message
   * - ``ahb_hsel``
     - in
     - 1
     - ``fabric_clk``
     - north, M5
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - 12
     - ``fabric_clk``
     - north, M5
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - 2
     - ``fabric_clk``
     - north, M5
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fabric_clk``
     - north, M5
     - 1 for a write
   * - ``ahb_hsize[2:0]``
     - in
     - 3
     - ``fabric_clk``
     - north, M5
     - only 2 (word) is accepted
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - ``fabric_clk``
     - north, M5
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``fabric_clk``
     - north, M5
     - the bus's ready, ends an address phase
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - north, M5
     - this slave's ready (registered)
   * - ``ahb_hresp``
     - out
     - 1
     - ``fabric_clk``
     - north, M5
     - 0 OKAY, 1 ERROR (registered)
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - ``fabric_clk``
     - north, M5
     - read data (registered)

The parameter ``COST_WIDTH`` (probabilities costed per pass, default 16,
accepted 8 to 16) sets the cost generator's width. Everything below holds for
16. The only difference below 16 is given under Throughput.

Every output is driven by a flip-flop, or by a flip-flop ANDed with its
domain's reset synchronizer output. No output depends combinationally on an
input other than the two resets. In particular there is no path from
``cost*_ready`` to ``sym*_ready``.

Clocks and resets
-----------------

``core_clk`` runs the lanes, the saved store and the counters. ``fabric_clk``
runs the AHB slave and its registers. The two are asynchronous, and every
crossing between them goes through two-flop synchronizers.

Each reset port is asserted asynchronously and released synchronously inside
the block by a two-flop reset synchronizer on its own clock. All other
flip-flops reset synchronously from the synchronizer's output, so the clock
must run while its reset is asserted. A reset must be held for at least four
cycles of its own clock, so that the other domain sees it. The synchronizer
output rises at the second edge of its clock after the port is released, and
the logic behind it runs normally from the third edge on. In functional mode ``scan_mode`` and ``scan_enable`` are 0. With
``scan_mode`` = 1 the synchronizers are bypassed.

The reset synchronizer output also gates ``sym*_ready``, ``cost*_valid`` and
``ahb_hreadyout`` directly, so these are low as soon as the port reset falls
and no port completes a transfer while the logic behind it is in reset.
What each reset does to traffic and commands is given under Resets.

Symbols
-------

Symbol word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - [10:0]
     - array index
     - 0 to 511 name the four-symbol arrays, 512 to 639 the sixteen-symbol arrays
   * - [14:11]
     - symbol
     - the coded symbol, below the alphabet size
   * - [19:15]
     - alphabet size N
     - 2 to 16, and at most 4 for an index below 512
   * - [20]
     - tile start
     - first symbol of a tile (no action is taken on it)
   * - [21]
     - tile end
     - last symbol of a tile
   * - [22]
     - context-update tile
     - with [21]: this tile is the frame header's context-update tile
   * - [23]
     - last tile
     - with [21]: this tile is the lane's last tile of the frame

Markers [22] and [23] are read only on a symbol that carries [21]. The
alphabet size is taken from every symbol, not from the stored array.

For example, symbol 1 of a four-symbol alphabet on array 5, ending a tile that
is neither the update tile nor the last, is ``0x220805``.

Contexts
~~~~~~~~

Probabilities are held as AV1 inverse CDF values (icdf, 32768 less the
cumulative probability, 15 bits). For an alphabet of N symbols the entries
icdf[0] to icdf[N-2] are stored, and icdf[-1] = 32768 and icdf[N-1] = 0 are
implied. Each array also has a 6-bit count of its updates, 0 to 32.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - field
     - four-symbol array (64 bits)
     - sixteen-symbol array (256 bits)
   * - icdf[i]
     - [15i +: 15] for i = 0 to 2
     - [15i +: 15] for i = 0 to 14
   * - count
     - [50:45]
     - [230:225]
   * - unused, zero
     - [63:51]
     - [255:231]

This is the layout of STAGING, READ_DATA and the saved store. The array
{24576, 16384, 8192} with count 0 is the word ``0x0000080020006000``
(STAGING1 = ``0x00000800``, STAGING0 = ``0x20006000``).

Adaptation
~~~~~~~~~~

Each valid symbol updates its array once, exactly as the AV1 coder's CDF
update (AV1 Bitstream and Decoding Process Specification, symbol decoding
process), written here for inverse CDF values::

    rate = 3 + (count > 15) + (count > 31) + min(floor(log2(N)), 2)
    for i in 0 .. N-2:
        target = 32768 if i < symbol else 0
        if target < icdf[i]:
            icdf[i] = icdf[i] - ((icdf[i] - target) >> rate)
        else:
            icdf[i] = icdf[i] + ((target - icdf[i]) >> rate)
    count = min(count + 1, 32)

The count in the rate is the one before the update. Entries icdf[N-1] and
above, and the unused bits, are never changed. Every load into a lane clears
the count and the unused bits.

Costs
~~~~~

After the update, the cost of symbol k (k = 0 to N-1) is minus log2 of its
probability, as an unsigned 12-bit value with 8 fractional bits (4.8). It is
computed from the new probabilities, exactly as follows::

    gap  = icdf[k-1] - icdf[k]          # signed, icdf[-1] = 32768, icdf[N-1] = 0
    gap  = min(max(gap, 4), 32767)
    e    = floor(log2(gap))             # 2 to 14
    m    = ((gap << (14 - e)) >> 8) & 63
    cost = (15 - e) * 256 - T[m]

Costs of k = N to 15 are zero. T[m] = floor(256 * log2(1 + m/64) + 0.5), which
gives the 64 values below (row r holds m = 8r to 8r+7).

.. list-table::
   :header-rows: 1
   :widths: 12 11 11 11 11 11 11 11 11

   * - m
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 0
     - 6
     - 11
     - 17
     - 22
     - 28
     - 33
     - 38
   * - 8
     - 44
     - 49
     - 54
     - 59
     - 63
     - 68
     - 73
     - 78
   * - 16
     - 82
     - 87
     - 92
     - 96
     - 100
     - 105
     - 109
     - 113
   * - 24
     - 118
     - 122
     - 126
     - 130
     - 134
     - 138
     - 142
     - 146
   * - 32
     - 150
     - 154
     - 157
     - 161
     - 165
     - 169
     - 172
     - 176
   * - 40
     - 179
     - 183
     - 186
     - 190
     - 193
     - 197
     - 200
     - 203
   * - 48
     - 207
     - 210
     - 213
     - 216
     - 220
     - 223
     - 226
     - 229
   * - 56
     - 232
     - 235
     - 238
     - 241
     - 244
     - 247
     - 250
     - 253

The lower clamp is the coder's minimum probability (4 in units of 2^-15,
EC_MIN_PROB in the symbol decoding process). It is needed because adaptation
can drive a gap to zero. A four-symbol array starting from {24576, 16384,
8192} and coded only with symbol 0 reaches {182, 130, 127}, a gap of 3, at its
624th update, and that symbol 2 is then costed 0xD00. The gap is a signed
difference, so a table loaded with decreasing icdf entries out of order also
costs at the minimum. The upper clamp only acts when icdf[0] is 0 (symbol 0
certain), which the coder never produces, and gives cost 3.

.. list-table:: Single gaps
   :header-rows: 1
   :widths: 30 20 20 30

   * - gap
     - e, m
     - cost
     - value
   * - 4 or less
     - 2, 0
     - 0xD00
     - 13.0
   * - 5
     - 2, 16
     - 0xCAE
     - 12.68
   * - 100
     - 6, 36
     - 0x85B
     - 8.36
   * - 16384
     - 14, 0
     - 0x100
     - 1.0
   * - 32767 or more
     - 14, 63
     - 0x003
     - 0.01

Worked example
~~~~~~~~~~~~~~

Array 5 holds {24576, 16384, 8192} with count 0, and the lane takes symbol 1
with N = 4. The rate is 3 + 0 + 0 + 2 = 5.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 30 15

   * - i
     - old icdf
     - target
     - step
     - new icdf
   * - 0
     - 24576
     - 32768
     - + (8192 >> 5) = + 256
     - 24832
   * - 1
     - 16384
     - 0
     - - (16384 >> 5) = - 512
     - 15872
   * - 2
     - 8192
     - 0
     - - (8192 >> 5) = - 256
     - 7936

The count becomes 1. The gaps are 7936, 8960, 7936 and 7936, so the costs are
0x20C (2.047), 0x1DF (1.871), 0x20C and 0x20C. A second symbol 1 on the same
array right behind it gives {25080, 15376, 7688}, count 2, and costs 0x218,
0x1C5, 0x218, 0x218. If the first symbol ended its tile, its message is
``0x8000000000000000000000000000000000001061060ef906005``.

Invalid symbols
~~~~~~~~~~~~~~~

A symbol is invalid when its index is 640 or more, its alphabet size is below
2 or above 16, its alphabet size is above 4 on an index below 512, or its
symbol is not below its alphabet size. An invalid symbol is accepted like any
other. It reads and writes no context and is never forwarded, so a later
symbol on the same index sees the array as the last valid symbol left it. It
still produces exactly one message, in order, with the index field as
received, all sixteen costs zero and the last flag equal to its tile-end
marker. Its lane's invalid-symbol counter counts it. Its tile markers act as
on a valid symbol.

Cost message
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - bits
     - field
     - meaning
   * - [10:0]
     - array index
     - as received in the symbol word
   * - [11+12k +: 12]
     - cost k, k = 0 to 15
     - 4.8 cost of symbol k after the update, zero for k of N or more
   * - [203]
     - last
     - the symbol carried the tile-end marker

Handshakes and timing
---------------------

Symbol port
~~~~~~~~~~~

A symbol is transferred at a ``core_clk`` edge at which ``sym*_valid`` and
``sym*_ready`` are both high. That edge is the symbol's acceptance edge. The
entropy stage may raise and drop valid and change data freely, and nothing is
taken from a word that was not transferred.

``sym*_ready`` is a register. It is low:

* while the lane is closed (after reset, on a lane not enabled by the last
  FRAME_START, and after its last tile until the next FRAME_START),
* from the edge that accepts a tile-end symbol until its tile reload has
  ended, so the cycle after a tile end never transfers,
* from the edge that accepts the lane's last tile's end, for the rest of the
  frame,
* while the lane's cost queue has no free entry left for another symbol
  (only after ``cost*_ready`` has been low),
* during core reset.

With the lane open, no reload pending and ``cost*_ready`` held high, ready
stays high.

Cost port
~~~~~~~~~

A message is transferred at an edge at which ``cost*_valid`` and
``cost*_ready`` are both high. Once valid is high, valid and data stay
unchanged until the transfer, a core reset aside. Data is undefined while
valid is low. Mode decision may drive
ready at any time, also from valid. Every accepted symbol gives exactly one
message, and each lane delivers its messages in the order in which it accepted
the symbols. The two lanes are independent and have no order between them.

A message carries the probabilities after its own symbol's update, including
every earlier symbol on that array. Back-to-back symbols on one array are
normal and cost nothing in throughput or latency.

Latency
~~~~~~~

Latency is counted in ``core_clk`` edges from a symbol's acceptance edge
(edge 0) to the edge at which its message is transferred. With
``cost*_ready`` high, every message is offered from the cycle after edge 5
and transferred at edge 6.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - what happens to the symbol
   * - 0
     - accepted into the intake register
   * - 1
     - the lane's memories latch the read address
   * - 2
     - the update register holds the new probabilities and count
   * - 3
     - the update is written to the memory, first cost stage
   * - 4
     - second cost stage (costs complete)
   * - 5
     - cost queue head, ``cost*_valid`` high after this edge
   * - 6
     - message transferred

The latency of every symbol on a single-pass array is at most 10 when
``cost*_ready`` has been high at every edge from the symbol's acceptance to
its message's transfer. The
design gives 6 (9 in release 1.0, whose three bus stations took edges 5 to
7). A tile's first symbol is only accepted once its lane is
loaded, so the bound holds for it too. Time spent waiting with ready low is
not latency.

Throughput
~~~~~~~~~~

Each lane takes one symbol a cycle, sustained, with ``cost*_ready`` high and
the lane open, for any mix of arrays including runs on one array. That is
1.6 Gsymbol/s for the block. Between two tiles of a lane, ready is low for
the reload (at least 256 cycles, more when another job is running).

A lane never holds more accepted symbols whose messages have not been
transferred than its cost queue's depth, which equals the credit round trip
(8, 11 in release 1.0).
When ``cost*_ready`` is low, symbols are
still accepted until the queue's credits are used, and no message is lost or
reordered.

With ``COST_WIDTH`` below 16, a symbol on a sixteen-symbol array (index 512
to 639) takes two passes, whatever its alphabet size. Ready is then low in
the cycle after its acceptance, and its message is transferred at edge 7
(edge 10 in release 1.0). The latency bound covers single-pass symbols only.

Registers
---------

The slave decodes ``ahb_haddr[11:0]`` as byte addresses and accepts only
aligned word accesses (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0). Reserved
bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 12 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x43444601
     - constant
   * - 0x004
     - COMMAND
     - RW
     - 0
     - [3:0] op, [8] lane 0 enable, [9] lane 1 enable (FRAME_START), [12]
       update enable (FRAME_END). A write posts a command. A read returns
       the last accepted command's fields. A read whose address phase ends
       with the data phase of an accepted COMMAND write returns the new
       fields.
   * - 0x008
     - ARRAY
     - RW
     - 0
     - [9:0] array index for TABLE_WRITE and TABLE_READ
   * - 0x00C
     - STATUS
     - RO
     - see below
     - command state and core levels, table below
   * - 0x020 to 0x03C
     - STAGING0 to 7
     - RW
     - 0
     - 256-bit context to write, STAGING0 holds bits [31:0]. A four-symbol
       array uses STAGING0 and 1.
   * - 0x040 to 0x05C
     - READ_DATA0 to 7
     - RO
     - 0
     - context returned by the last TABLE_READ that ended OK (READ_DATA2 to 7
       are zero for a four-symbol array)
   * - 0x060 to 0x07C
     - COUNTER0 to 7
     - RO
     - 0
     - counters copied by the last SNAPSHOT that ended OK, table below

Every other address is unmapped.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 22 10 58

   * - bit
     - name
     - domain
     - meaning
   * - [0]
     - BUSY
     - fabric
     - a command has been accepted and its handshake with the core is not
       yet back to idle, or a fabric reset has just ended (see Resets)
   * - [2:1]
     - RESULT
     - fabric
     - of the last command that finished: 0 OK, 1 REFUSED by the core, 2
       ABORTED by core reset (reset value 0). It is loaded before BUSY
       falls.
   * - [3]
     - FRAME_ACTIVE
     - core
     - set when the core takes FRAME_START, cleared when a FRAME_END job ends
   * - [4], [5]
     - lane 0 open, lane 1 open
     - core
     - opened by a frame load, closed by the lane's last tile. A lane stays
       open during its tile reloads.
   * - [6], [7]
     - lane 0, lane 1 holds update
     - core
     - the lane closed on a tile end with the context-update marker
   * - [8], [9]
     - lane 0, lane 1 protocol error
     - core
     - the lane saw the context-update marker on a tile end without the
       last-tile marker
   * - [10]
     - SAVE_SKIPPED
     - core
     - a FRAME_END with update enable found no lane holding the update
       tile's context
   * - [11]
     - CORE_RESET
     - core
     - the core domain is in reset, or has left it and not yet seen the
       command request low

Bits [3] to [11] are core levels, each through its own two-flop synchronizer,
so they lag the core by two to three ``fabric_clk`` cycles and two bits may be
seen one cycle apart. A command's effect on them is visible in STATUS no
later than BUSY falls for that command. After core reset they read 0 except
CORE_RESET. Flags [6] to [10] are sticky. They are cleared when the
next FRAME_START job begins, after its wait, so that a lane closing during
the wait leaves no flag in the new frame.

.. list-table:: Counters (core domain, cleared by core reset and COUNTER_CLEAR, wrapping)
   :header-rows: 1
   :widths: 15 85

   * - register
     - content
   * - COUNTER0
     - lane 0 symbols accepted, invalid ones included
   * - COUNTER1
     - lane 0 messages transferred
   * - COUNTER2
     - lane 1 symbols accepted
   * - COUNTER3
     - lane 1 messages transferred
   * - COUNTER4
     - invalid symbols, lane 0 [15:0], lane 1 [31:16]
   * - COUNTER5
     - tile-end symbols accepted, lane 0 [15:0], lane 1 [31:16]
   * - COUNTER6
     - FRAME_START jobs begun [15:0], FRAME_END jobs ended [31:16]
   * - COUNTER7
     - protocol errors, lane 0 [15:0], lane 1 [31:16]

A symbol's events are counted at the second ``core_clk`` edge after its
acceptance (an invalid symbol at the third), and a message at the second
edge after its transfer.

AHB responses
~~~~~~~~~~~~~

A transfer's address phase ends at a ``fabric_clk`` edge with ``ahb_hready``
high. Transfers with ``ahb_hsel`` low or ``ahb_htrans`` IDLE or BUSY get a
zero-wait OKAY and have no effect. NONSEQ and SEQ are handled alike. An ERROR
takes two cycles, the first with ``ahb_hreadyout`` low and ``ahb_hresp``
high, the second with both high.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - transfer
     - response
     - data phase cycles
   * - read of any mapped register
     - OKAY
     - 1
   * - write of ARRAY or STAGING
     - OKAY
     - 1
   * - write of COMMAND, accepted
     - one wait state, OKAY
     - 2
   * - write of COMMAND, refused (below)
     - one wait state, ERROR
     - 3
   * - write of ID, STATUS, READ_DATA or COUNTER
     - ERROR
     - 2
   * - unmapped address, size other than word, unaligned address
     - ERROR
     - 2

Read data is registered at the end of the address phase. ``ahb_hrdata``
carries the register's value in the data phase of an OKAY read, and holds it
until the next read's address phase ends, so it never changes on a write or
an idle cycle (it reads 0 after a fabric reset). A write to ARRAY or
STAGING takes effect at the end of its data phase, and a read of the same
register whose address phase ends at that edge returns the written value.

A COMMAND write is refused when, at the end of its first data-phase cycle,
BUSY or CORE_RESET is set, its op is not 1 to 6, or it is a TABLE_WRITE
while FRAME_ACTIVE is set. A refused write changes nothing. STAGING and ARRAY may be written while a command runs.

Commands
--------

Writing COMMAND posts one command. BUSY is set at the end of the write's
first data-phase cycle. RESULT is loaded when the result comes back from the
core, and BUSY falls a few cycles later, once the handshake is idle again. A
STATUS read right behind an accepted COMMAND write therefore returns
BUSY = 1, and RESULT is the command's own once BUSY reads 0. The command copies COMMAND, ARRAY and STAGING into a holding
register as they stand after every earlier transfer, so the host can stage
the next array at once. One command runs at a time.

.. list-table::
   :header-rows: 1
   :widths: 6 16 28 30 20

   * - op
     - name
     - waits for
     - effect
     - RESULT
   * - 1
     - TABLE_WRITE
     - the saved store (tile reloads go first)
     - stores STAGING's 64 bits (index below 512) or 256 bits at ARRAY, all
       bits as written
     - OK, or REFUSED for ARRAY of 640 or more or FRAME_ACTIVE in the core,
       with nothing written
   * - 2
     - TABLE_READ
     - the saved store (tile reloads go first)
     - loads the word at ARRAY into READ_DATA
     - OK, or REFUSED for ARRAY of 640 or more (READ_DATA unchanged)
   * - 3
     - FRAME_START
     - both lanes closed and empty
     - sets FRAME_ACTIVE when taken. After the wait, clears flags [6] to
       [10], loads the enabled lanes from the saved store with counts
       cleared, and opens them
     - OK when the enabled lanes are open
   * - 4
     - FRAME_END
     - both lanes closed and empty
     - with update enable, copies the context of the lane that holds the
       update tile's context into the saved store, or sets SAVE_SKIPPED
       when none does. Clears FRAME_ACTIVE.
     - OK when the save has ended
   * - 5
     - SNAPSHOT
     - nothing
     - copies all eight counters, taken at one core edge, into COUNTER
     - OK
   * - 6
     - COUNTER_CLEAR
     - nothing
     - clears the core counters
     - OK

Every command's BUSY time includes the crossing both ways, so the host polls
BUSY rather than counting cycles. A frame load or tile reload takes 256
``core_clk`` cycles of saved-store reads plus a few cycles of pipeline. A
FRAME_START with neither lane enabled only sets FRAME_ACTIVE and clears the
flags.

Frames, tiles and the host
--------------------------

Normal operation
~~~~~~~~~~~~~~~~

After both resets both lanes are closed. The host loads the default tables
once, then runs frames. A frame goes as follows.

#. Tables (when the frame needs new ones). For each array the host writes
   ARRAY and STAGING, then COMMAND = TABLE_WRITE, and can write the next
   array's staging at once. Before each COMMAND write it waits for BUSY = 0.
#. FRAME_START with the enable of each lane that will get tiles. The command
   waits until both lanes are closed and empty, then loads the enabled lanes
   together from the saved store (counts cleared) and opens them. BUSY falls
   when they are open.
#. Tiles. The entropy stage sends each lane's tiles in order, each tile's
   last symbol with the tile-end marker, the lane's last tile's end also with
   the last-tile marker, and the context-update tile's end with the update
   marker. The update tile must be its lane's last tile.
#. Reloads. When a lane accepts a tile end that is neither the update tile's
   nor its last, ready falls at once. After that symbol's update has been
   written, the lane is reloaded from the saved store (counts cleared), and
   ready rises when the reload ends. The next tile's first symbol thus meets
   a fresh context and the latency bound.
#. FRAME_END with update enable as the frame header says. It may be posted as
   soon as FRAME_START has finished. It waits until both lanes have closed on
   their last tiles and emptied, then saves the update tile's context into
   the saved store and clears FRAME_ACTIVE. Tile reloads still pass it while
   it waits.
#. The next frame starts with FRAME_START, which the saved store now serves.

A lane is empty when it holds no accepted symbol whose update has not yet been
written to its memory. Messages still on their way east do not count, and they
are delivered before any message of the next frame.

Special cases
~~~~~~~~~~~~~

* A lane not enabled by FRAME_START stays closed until a later FRAME_START
  enables it. Symbols offered to a closed lane, for example the next frame's
  first symbols, wait with ready low.
* A tile end with the update marker but without the last-tile marker is a
  protocol error. The lane closes as if it were the last tile, sets holds
  update and protocol error, and counts the error. Its later tiles wait for
  the next FRAME_START. FRAME_END saves its context as the update tile's.
* FRAME_END with update enable when no lane holds the update tile's context
  skips the save and sets SAVE_SKIPPED. With both lanes holding one, lane 0's
  is saved.
* FRAME_END with update enable clear never writes the saved store.
* FRAME_START without a FRAME_END after the last one is allowed. It loads the
  saved store as it stands. FRAME_END without FRAME_START is allowed and
  saves the held context again, if any.
* TABLE_WRITE answers ERROR from the FRAME_START until FRAME_ACTIVE clears,
  because later tiles' reloads still read the saved store. TABLE_READ is
  allowed at any time.
* A frame command waits as long as a lane stays open. If the entropy stage
  never sends a lane's last tile, BUSY stays set and only core reset ends
  the command (RESULT ABORTED).
* While a command waits, BUSY is set, so SNAPSHOT and every other command
  answer ERROR until it ends.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - resource
     - requests
     - outcome
   * - saved store
     - tile reloads of both lanes, TABLE_WRITE, TABLE_READ, frame loads and
       frame-end saves
     - One job at a time, never interrupted. When requests wait together,
       tile reloads go first and a host command after them. Both lanes'
       reloads waiting together run as one job. A reload requested while
       another job runs waits for its end.
   * - saved store, frame commands
     - a waiting FRAME_START or FRAME_END and a tile reload
     - A frame command is not a job until both lanes are closed and empty,
       so the reload always passes it.
   * - saved store, host and tiles
     - TABLE_WRITE and a later tile's reload
     - TABLE_WRITE is refused while FRAME_ACTIVE is set, so reloads always
       read the frame's starting tables.
   * - lane memory write port
     - an update and a load or reload
     - Never together. A load writes only while the lane is closed or
       reloading and empty, after the tile-end symbol's update is written.
   * - lane memory read port
     - a symbol's read and a frame-end save
     - Never together. A save reads only a closed, empty lane.
   * - one array in a lane
     - updates one and two symbols apart
     - Each symbol sees all earlier updates (forwarded inside the lane).
   * - COMMAND register
     - a COMMAND write while BUSY
     - ERROR, the running command is unaffected.
   * - holding register
     - STAGING or ARRAY writes while a command runs
     - The running command keeps the values taken at its COMMAND write.
   * - core command slot
     - a new command and a command taken before a fabric reset
     - BUSY stays set until the old command ends, so the new one is
       refused.
   * - READ_DATA, COUNTER
     - a read in the cycle in which a result arrives
     - The read returns the value from before the result.
   * - counters
     - an event, SNAPSHOT and COUNTER_CLEAR at one core edge
     - SNAPSHOT copies the values from before the edge. COUNTER_CLEAR wins
       over an event at the same edge, which is not counted.
   * - the two lanes
     - any traffic
     - Independent, no order between their ports.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

While ``core_rst_n`` is low, ``sym0_ready``, ``sym1_ready``, ``cost0_valid``
and ``cost1_valid`` are low from the moment it falls. Every accepted symbol
whose message has not been transferred is dropped, so the messages transferred
before the reset are a prefix of the expected ones. Both lanes come out of
reset closed and empty, FRAME_ACTIVE and all flags clear, counters zero.

The memories have no reset. The saved store keeps its tables, except that a
TABLE_WRITE or frame-end save cut by the reset leaves the words it was
writing unknown. The lanes' contexts are reloaded by the next FRAME_START.

A command outstanding at core reset is aborted. The fabric side sees the
synchronized core reset, withdraws its request, clears BUSY and sets RESULT
to ABORTED. Whether an aborted command took effect is not known. If its
result and the core reset reach the fabric side together, the result is
taken. After reset the core ignores the request until it has seen it low, so
nothing is replayed. While CORE_RESET is set, COMMAND writes answer ERROR.
All other registers, including STAGING, ARRAY and the last COUNTER and
READ_DATA values, are unaffected.

In the first cycle after ``core_rst_n`` rises, both lanes are closed, so no
symbol is taken. A COMMAND write whose address phase ends at the first or
second ``fabric_clk`` edge after the release answers ERROR, because
CORE_RESET clears only after the core logic runs again (from the third
``core_clk`` edge after the release) and has seen the request low, and
then through a two-flop synchronizer. The host polls STATUS for CORE_RESET = 0 and
then sends FRAME_START.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``ahb_hreadyout`` is low from the moment ``fabric_rst_n`` falls until after
the second ``fabric_clk`` edge following its release. All fabric registers
take their reset values (COMMAND, ARRAY, STAGING, READ_DATA, COUNTER, BUSY
and RESULT). The lanes, the saved store, frames and counters run on
untouched, and STATUS bits [3] to [11] read true as soon as the slave
answers again.

A command in its handshake is either run once to its end by the core or not
run at all, and its result is discarded. The holding register has no reset,
so a command that the core takes during or after the fabric reset is the one
that was written. After the fabric logic leaves reset, BUSY reads 1 in every
read whose address phase ends at the third to the ninth ``fabric_clk`` edge
after the release, and for as long as the core still runs a command taken
before the reset (a frame command may still be waiting for the
lanes). A new command therefore never meets the old one. The host cannot
tell whether the interrupted command ran. It reads STATUS, and for a table
it repeats the TABLE_WRITE.

An acknowledge for a command dropped by the reset can still arrive. The
fabric side ignores an acknowledge while no command is outstanding, and
raises a new request only once it sees the acknowledge low, so the late
acknowledge is never taken as the reply to a newer command.

The first address phase after a fabric reset ends at the third
``fabric_clk`` edge after the release and is served normally. A COMMAND
write there answers ERROR, because BUSY is still set. Reads and the other
register writes answer OKAY.

Both resets together act as each alone, and leave the block as after
power-up except for the memories' contents.

Rules for the neighbours
------------------------

Entropy stage
~~~~~~~~~~~~~

* The context-update tile must be its lane's last tile of the frame,
  because the saved store must keep the frame's starting tables for every
  other tile's reload. A violation is reported, as above, and never hangs
  the block.
* Each lane's last tile of a frame carries the last-tile marker on its tile
  end, and every tile ends with a tile-end marker.
* Every lane enabled by FRAME_START gets at least one tile in the frame,
  or the frame never ends.
* After a protocol error the entropy stage drops the rest of that lane's
  frame. Symbols still offered are taken by the lane once the next
  FRAME_START opens it, and are then priced as the new frame's.
* Alphabet sizes and indexes follow the arrays (four-symbol arrays below
  512). Anything else is an invalid symbol.

Mode decision
~~~~~~~~~~~~~

* The latency bound holds only while ``cost*_ready`` is high. Holding it low
  stalls the lane through its credits, and loses nothing.

Host and interconnect
~~~~~~~~~~~~~~~~~~~~~

* The interconnect holds ``ahb_hready`` low at this port whenever
  ``ahb_hreadyout`` is low, also when another slave's data phase is on the
  bus, and completes no transfer to this slave on the bus meanwhile. No
  address phase then reaches the slave during its reset or wait states.
* The host waits for BUSY = 0 before writing COMMAND, and reads a command's
  READ_DATA or COUNTER result before its next TABLE_READ or SNAPSHOT.
* The host writes no table while a frame is active.
* The lanes' held-update flags stay set until the next FRAME_START. A second
  FRAME_END with update enable before it saves the same context again, and
  would overwrite a table written in between, so the host sends FRAME_START
  first.

Reset controller
~~~~~~~~~~~~~~~~

* Each reset is held for at least four cycles of its own clock, with the
  clock running.
