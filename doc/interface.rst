Interface specification
=======================

This document gives what is seen at the ports and registers of ``ibc_engine``
and of its lane ``ibc_lane``, fully enough to verify either level from it.
Vectors are little-endian: pixel i of a beat lies in bits [8i+7:8i]. Numbers
in hexadecimal are written 0x.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 909 ps (1.1 GHz) or 833 ps (1.2 GHz); ``scan_clk`` in ``shift``
   * - ``clk_phase``
     - in
     - 1
     - ``clk``
     - high in the core cycle before each rising edge of the chip's AXI clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``cur_valid``, ``cur_ready``, ``cur_data``
     - in, out, in
     - 1, 1, 128
     - ``core_clk``
     - current pixels
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - in, out, in
     - 1, 1, 128
     - ``core_clk``
     - reconstruction
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 96
     - ``core_clk``
     - results
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_clk``
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_clk``
     - write response, always OKAY (0)
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk``
     - read data, always OKAY (0)
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in ``shift``: both domains run on ``clk``
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable, also opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - ``scan_clk``
     - chains 0 to 3 of the top, then chains 0 to 3 of ``u_lane0`` to
       ``u_lane3`` (bits 4 to 19)

Every valid/ready interface transfers a beat in a cycle where both are high. A
source holds its beat and valid until the transfer. ``cur_ready``,
``rec_ready`` and ``res_valid`` never depend combinationally on an input
other than ``core_rst_n``.

Current pixels
--------------

Each LCU enters as one header beat followed by its 64 blocks in z-order, 16
beats a block, one 16-pixel row a beat, row 0 first. Streams always carry whole
LCUs, with pixels outside the picture as padding of any value.

This document describes stepping 3 of the top. Software tells the steppings
apart by ``ID``, and `Earlier steppings`_ lists where steppings 1 and 2 differ.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - [18i+17]
     - predictor i valid (i = 0 to 6)
   * - [18i+16 : 18i+8]
     - predictor i, dx (9-bit two's complement)
   * - [18i+7 : 18i]
     - predictor i, dy (8-bit two's complement)
   * - [126]
     - picture start: this LCU is LCU 0 of a new picture
   * - [127]
     - reserved, ignored

LCUs are counted in raster order from the last picture start. The LCU row holds
ceil(width / 128) LCUs. A width of 0 puts every LCU in a row of its own, with
all its words empty. The engine takes the picture size at each picture
start, and lambda, the round budget and the enables at each header beat, and
carries them with that LCU through search and merge. A register write therefore
takes effect at the next header beat (picture size: the next picture start),
whatever block is being searched.

A stream that carries more LCUs than the picture has is neither stopped nor
flagged. Each surplus LCU is taken like any other. Its header and 1,024 beats
are accepted, its four reconstruction quadrants must follow, ``STATUS`` shows
the engine busy while it is inside, and ``LCU_COUNT`` counts it once it has
left. The engine writes 2,688 empty words for it, at any count past the
picture. Their LCU column and row fields carry the count past the picture (row
ceil(height / 128) and below), modulo 64 and 32 as in every result word. No
response marks the error, and the engine sets ``STATUS.surplus`` (see `Surplus
flag`_). The next picture start
restarts the count at column 0 and row 0, so the following picture is searched
normally. Hash entries made from the
surplus reconstruction stay in the tables and can give hits in the next
picture, as entries of any earlier LCU can.

``cur_ready`` is low while the half of the current-LCU buffer that the next beat
needs is still read for the current LCU. Blocks 0 to 31 of the next LCU wait
until the search of the current LCU's block 31 has ended, and blocks 32 to 63
until block 63 has ended. The header of the next LCU is accepted as soon as the
current one's search has started.

Reconstruction
--------------

Reconstruction arrives per 64x64 quadrant, quadrants in coding order, each in
raster order, four beats a row (beat k holds x = 16k to 16k+15) and 256 a
quadrant. Rules 1 and 2 of the specification decide when ``rec_ready`` is
high. A beat of quadrant s is accepted only after the last window read of
quadrant s-1 and after the search of quadrant s+1 has started. Each beat is
also written into all four lanes, and inserts are made from it into the hash
tables, so ``rec_ready`` can fall within a quadrant while the inserts of grid
rows are made.

The exact order of hash inserts against lookups is free where the
specification says so (Reference area and schedule).

Results
-------

For each block the engine writes 42 words, blocks in z-order and LCUs in raster
order: for each sub-block i (the 4x4 sub-blocks 0 to 15, the 8x8 sub-blocks as
16 to 19 and the 16x16 as 20) the block vector's word and then the string's.

.. list-table:: Result word
   :header-rows: 1

   * - bits
     - field
   * - [95]
     - found; 0 for an empty word, whose fields from [70] down are zero
   * - [94]
     - kind: 0 block vector, 1 string
   * - [93:92]
     - size: 0 4x4, 1 8x8, 2 16x16
   * - [91:88]
     - sub-block index within its size
   * - [87:82]
     - block index b in the LCU
   * - [81:76]
     - LCU column, modulo 64
   * - [75:71]
     - LCU row, modulo 32
   * - [70:62]
     - dx (9-bit two's complement)
   * - [61:54]
     - dy (8-bit two's complement)
   * - [53:36]
     - cost
   * - [35:27]
     - string length; 0 for a block vector
   * - [26:0]
     - zero

A word is empty when no candidate gave a result: no valid candidate, a string
of length 0, or a block wholly outside the picture.

Registers
---------

The register file is in the ``axi_clk`` domain. Addresses are byte addresses
of 32-bit registers; bits [1:0] of an address are ignored. Writes use
``axi_wstrb`` byte by byte. A write to a read-only or unused address is ignored,
and a read of an unused address returns 0. Bits outside the fields read 0 and
ignore writes. Both responses are OKAY. The slave
takes a write when address and data are both valid, and holds one write and one
read at a time.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x1BC50003
     - [31:16] block code 0x1BC5, [15:0] revision, which counts the stepping
   * - 0x004
     - ``CONTROL``
     - RW
     - 0xF
     - [0] predictors, [1] block hash, [2] string hash, [3] local pattern
   * - 0x008
     - ``PICTURE_SIZE``
     - RW
     - 0x08700F00
     - [13:0] width, [29:16] height, in pixels
   * - 0x00C
     - ``LAMBDA``
     - RW
     - 0x10
     - [7:0] lambda
   * - 0x010
     - ``ROUNDS``
     - RW
     - 34 P / 16
     - [5:0] round budget R; 0 acts as 1
   * - 0x014
     - ``STATUS``
     - RO, bit 2 W1C
     - 
     - [0] hash clear running, [1] idle (no LCU between its header beat and its
       last result word, and the output FIFO empty), [2] surplus
   * - 0x018
     - ``LCU_COUNT``
     - RO
     - 0
     - [15:0] LCUs whose last result word has left, modulo 2^16

An AXI read takes its register at the edge that ends its address handshake
cycle. ``LCU_COUNT`` and ``STATUS.idle`` change at the core edge after the one
that takes an LCU's last result word, so a read taken at that edge returns the
old value.

Surplus flag
~~~~~~~~~~~~

``STATUS.surplus`` is set when the engine loads an LCU that lies
wholly below the picture, and stays set until software writes 1 to it or a core
reset. The flag is a register in the ``core_clk`` domain and is read like the
other status bits.

The engine judges each LCU from the registers that hold its header settings,
never from the header beat as it arrives. If the LCU's header beat is accepted
in core cycle n, the flag is set in cycle n + 3 and holds 1 from cycle n + 4
on. A read taken at an edge after the end of cycle n + 3 returns 1, and one
taken at the edge that ends cycle n + 3 may return either value, because the
flag changes at that edge.

The LCU is surplus when 128 r >= H, where r is its LCU row and H is the
picture height taken at the picture start (not ``PICTURE_SIZE`` as it reads
when the LCU is loaded, which software may already have rewritten for the next
picture). The row is counted as in the specification (Coordinates), so every
row from 128 on compares as at least 128, which is below every picture. The
flag is therefore exact at every height and every count past the picture. A
height of 0 makes every LCU surplus. A width of 0 puts LCU n in row n, so the
flag is set from LCU ceil(H / 128) on, although every LCU's words are empty.

A write to ``STATUS`` with ``axi_wstrb[0]`` and ``axi_wdata[2]`` both set
clears the flag. The write is decoded into an ``axi_clk`` register at the end
of the handshake cycle, and clears the flag in the two core cycles of the next
AXI cycle (the clear's AXI cycle). A write of 0 to bit 2, a write with
``axi_wstrb[0]`` low and a write to any other address leave the flag as it is.
Bits 0 and 1 of ``STATUS`` are read only.

Set wins over clear. When the set falls in either of the two core cycles of the
clear, the flag ends set. A set in an earlier core cycle is cleared. With no set
in the clear's two core cycles or the one before them, the flag is 0 from the
middle of the clear's AXI cycle, and a read taken at the edge that ends it
returns 0. A set in the core cycle just before the clear is held against the
clear's first core cycle, so the flag goes to 0 only at the end of the clear's
AXI cycle, and a read taken at that edge may return either value. In every case
without a later set, reads taken after the clear's AXI cycle return 0.

A picture start restarts the row count and leaves the flag as it is. The
flag's register is a member of a scan chain, so a scan shift overwrites it,
and the core reset that must follow any shift clears it.

Resets
------

Each reset is asserted asynchronously and released through its synchronizer,
two cycles of its clock after the port rises.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - ports held
   * - ``core_rst_n`` alone
     - 4 cycles of ``core_clk``
     - every core register: lanes, window queues, lane bests, current-LCU
       buffer state, dispatcher, merge, output FIFO, ``LCU_COUNT``; then both
       hash tables are cleared, one bucket a cycle, 2,048 cycles
     - ``cur_ready``, ``rec_ready`` low during reset and the clear, so
       ``cur_ready`` rises at the 2,051st core edge after ``core_rst_n``
       rises; ``res_valid`` low during reset
   * - ``axi_rst_n`` alone
     - 4 cycles of ``axi_clk``
     - the register file, to the reset values above
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
       ``axi_rvalid`` low during reset

The ports of this table fall as soon as their reset is asserted. The core
registers clear at the second core edge after ``core_rst_n`` falls, because the
reset reaches them through registered copies, so a read taken at either of the
first two edges can still return the values before the reset. From then until
the clear ends, ``STATUS`` reads 0x3 and ``LCU_COUNT`` 0.

A core reset clears ``STATUS.surplus``, and a read in the
first AXI cycle after the core reset ends returns 0 in bit 2. An AXI reset
alone leaves the flag as it is, since the flag is in the core domain, and a
clear whose write was taken before the AXI reset began still acts. With both
resets the
flag is 0 when both have ended. ``ID`` reads its constant in the first AXI
cycle after either reset ends.

A core reset alone leaves the register file and its AXI traffic untouched. An
AXI reset alone leaves the LCUs in the engine on the settings they captured;
the next header beat captures the reset values. Window contents after a core
reset are stale and the hash tables empty, so the first LCU after it must be a
picture start.

Earlier steppings
-----------------

Steppings 1 and 2 share one base layout, and stepping 2 changed it in metal
only. Stepping 3 is a new layout of the top on the same lanes. Where the
earlier steppings differ from this document:

.. list-table::
   :header-rows: 1

   * - stepping
     - ``ID``
     - differences
   * - 1
     - 0x1BC50001
     - ``STATUS`` bit 2 reads 0 and ignores writes. An LCU in column 64 or
       beyond is searched as column mod 64, with its left LCU and its right
       edge judged from that column. An LCU in row 32 or beyond is searched as
       row mod 32, so blocks below the picture can be searched and lines below
       it taken as inside. Without a legal predictor the local pattern centres
       on the block plus (-64, 0) in every quadrant, which leaves the blocks of
       quadrants 1 and 3, and of quadrant 2 in the first LCU column, without
       local-pattern candidates.
   * - 2
     - 0x1BC50002
     - As stepping 1, except that ``STATUS.surplus`` works as above with the
       row counted in five bits and a sixth that the wrap sets: row r compares
       as r up to 63 and as 32 + (r mod 32) beyond, so the flag is exact for
       heights up to 8,064 lines and never set for taller pictures.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock; synchronous reset, active low
   * - ``cand_valid``
     - in
     - 1
     - a command
   * - ``cand_use``
     - in
     - 1
     - 1 for a candidate, 0 for an empty command
   * - ``cand_first``, ``cand_last``
     - in
     - 1, 1
     - first and last command of a block (both on a block of one round)
   * - ``cand_x``, ``cand_y``
     - in
     - 7, 7
     - ring position xr, yr of the candidate's top-left pixel
   * - ``cand_bits``
     - in
     - 5
     - vbits of the candidate
   * - ``cur_data``
     - in
     - 8 P
     - the current block's slice, pixel i at bits [8i+7:8i]
   * - ``win_valid``, ``win_ready``
     - in, out
     - 1, 1
     - window write beat
   * - ``win_row``, ``win_col``, ``win_data``
     - in
     - 7, 3, 128
     - ring row, xr / 16, and 16 pixels
   * - ``win_idle``
     - out
     - 1
     - no write queued or in progress
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 32
     - lane best words
   * - ``cfg_lambda``
     - in
     - 8
     - lambda, sampled with each command
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - shift mode; with both high, no bank is written
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - four scan chains

Lane timing
~~~~~~~~~~~

A command is taken in cycle n when ``cand_valid`` is high. Its S = 256 / P
slices are read in order: slice k is row k / (16 / P) of the candidate,
pixels P (k mod (16 / P)) onwards. The address of slice k leaves its register
at the end of cycle n + 1 + k. The slice of the current block that it is
compared with must be on ``cur_data`` in cycle n + 5 + k. The next command can
come in cycle n + S at the earliest, and the top sends commands to all four
lanes in the same cycle.

After a command with ``cand_last``, ``res_valid`` rises in cycle n + S + L + 3,
where L = 6 is the row latency, and the lane offers 42 words: word 2i is the
block vector and word 2i+1 the string of sub-block i (numbered as for results).
``cand_first`` may come only while ``res_valid`` is low, and then the lane
starts a new bank of bests. Every block has at least one command.

A block that finishes while the words of the previous block are still offered
waits in its bank. It is offered from the cycle after the previous block's last
word is taken, so ``res_valid`` then stays high without a gap, and
``res_valid`` is low only when neither bank holds a finished block. The rise in
cycle n + S + L + 3 holds when no earlier block is still offered.

.. list-table:: Lane word, block vector (even words)
   :header-rows: 1

   * - bits
     - field
   * - [31]
     - found
   * - [30:14]
     - cost
   * - [13:7]
     - yr
   * - [6:0]
     - xr

.. list-table:: Lane word, string (odd words)
   :header-rows: 1

   * - bits
     - field
   * - [31]
     - found
   * - [30:22]
     - length
   * - [21:14]
     - sbits
   * - [13:7]
     - yr
   * - [6:0]
     - xr

An empty word is all zeros. ``res_data`` is undefined while ``res_valid`` is
low. A window beat waits in the queue for a cycle in which
neither of its banks is read; a read is never delayed. ``win_row`` and
``win_col`` name the ring position, so pixel i of the beat is written at
xr = 16 ``win_col`` + i of ring row ``win_row``.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - hash bucket
     - two inserts
     - both take effect, in arrival order (forwarded from the write in flight)
   * - hash bucket
     - an insert and a lookup
     - order free; the lookup sees the bucket before or after the insert
   * - hash table port
     - clear sweep and any request
     - the sweep runs alone after a core reset; ``cur_ready`` and ``rec_ready``
       are low meanwhile
   * - window bank
     - a candidate read and a write
     - the read goes first; the write waits in the queue
   * - current-LCU buffer
     - loading the next LCU and reading the current one
     - each macro does one of the two at a time; ``cur_ready`` falls
   * - current-LCU buffer
     - broadcast read and look-ahead read
     - broadcast on even cycles, look-ahead on odd cycles
   * - AXI register
     - a write and a read of one register in one cycle
     - the read returns the value before the write
   * - AXI register against the core
     - a write and a header beat at the edge that ends the write's handshake
       cycle
     - the header beat captures the value before the write, as does one taken
       earlier; one taken at any later edge captures the new value
