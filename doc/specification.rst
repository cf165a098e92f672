IBC and string prediction search engine
=======================================

The engine searches the reconstructed luma around the current 128x128 LCU of an
AVS3 encoder for 16x16 candidates that match the current coding block. For
every 4x4, 8x8 and 16x16 sub-block of the block it reports the best block
vector and the best pixel string. It searches luma only, and mode decision
confirms chroma. Each of the chip's four encoder pipes has one engine.

The engine is built in ASAP7 at a core clock of 1.1 GHz (909 ps). It is one top
level, ``ibc_engine``, with four identical hardened lanes, ``ibc_lane``,
instantiated as ``u_lane0`` to ``u_lane3``. The background for the search rules
is the AVS3 video standard (GB/T 40595), clause on intra block copy and string
prediction.

Levels and memories
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - contents
     - planned cells
   * - top
     - ``ibc_engine``
     - 1
     - clock and reset root, register file, hash generator, two hash tables,
       current-LCU buffer, dispatcher, merge and output FIFO
     - 14,000
   * - partition
     - ``ibc_lane``
     - 4
     - window, fetch, SAD and string match, cost, lane best
     - 24,000 each

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - level
     - wrapper
   * - window bank
     - ``fakeram_256x64``
     - 8 per lane, 32 in all
     - ``ibc_lane``
     - ``lane_window_bank``
   * - current-LCU buffer
     - ``fakeram7_256x256``
     - 2
     - ``ibc_engine``
     - ``cur_buffer_ram``
   * - block and string hash tables
     - ``fakeram7_2048x39``
     - 2
     - ``ibc_engine``
     - ``hash_table_ram``

The memory release withdrew the 256x128 shape that the first plan used for the
window. The set-up step of the flow makes a run-time copy of the ASAP7 platform
outside the repository and removes ``fakeram_256x128`` from every LEF, Liberty,
GDS and Verilog list of the copy. Every synthesis and layout reads the copy, and
a check of the flow fails when a netlist names a 256x128 macro.

The sizing parameter is ``PIXELS_PER_CYCLE`` (P) of ``ibc_lane``. Only 8 and 16
divide a row, and 16 is planned. A lane compares P pixels of one candidate row
in each cycle, so a 16x16 candidate takes S = 256 / P cycles (16 at P = 16, 32
at P = 8). The choice and the cell counts that decided it are recorded under
`Sizing`_.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
   * - ``core_clk``
     - port ``clk``
     - 0.909 ns
     - ``func``
   * - ``axi_clk``
     - divide-by-two of ``core_clk`` in ``u_clock_root``, phased by ``clk_phase``
     - 1.818 ns
     - ``func``
   * - ``scan_clk``
     - port ``clk``
     - 5.0 ns
     - ``shift``

Uncertainty is 27 ps for setup and 10 ps for hold in both modes. The two
functional clocks are synchronous, so paths between them are timed and never
synchronized.

The divider is one register beside the clock pin. It loads ``clk_phase`` on
every rising edge of ``clk``, and its output is ``axi_clk``. The chip's clock
controller drives ``clk_phase`` high in the ``core_clk`` cycle before each
rising edge of its own 550 MHz clock, so the block's AXI clock rises in phase
with the chip's on every second core edge. The divider has no reset, and
neither reset stops it. ``clk_phase`` is timed against ``clk`` at the block pin,
not against the port registers (see the integration notes).

In ``shift`` the ``test_mode`` input selects ``clk`` in place of the divided
clock through a clock mux wrapper, so both domains shift on ``scan_clk``.
Every clock gate is an ICG wrapper whose test enable is ``scan_en``.

``core_rst_n`` and ``axi_rst_n`` are active low and asynchronous at the ports.
Each is released through a two-stage synchronizer wrapper in ``u_reset_root``
and then acts synchronously, because no ASAP7 scan flop has an asynchronous
reset. The lanes receive a registered synchronous ``rst_n``. What each reset
does alone is given in the interface specification, section Resets.

Search
------

Coordinates
~~~~~~~~~~~

Pixels have picture coordinates (X, Y). LCU n of the picture, counted in raster
order, has its top-left pixel at (Lx, Ly). Its quadrants are numbered q = 0 to 3
in z-order, and quadrants are numbered across the picture in coding order as
s = 4n + q. Its 64 16x16 blocks are numbered b = 0 to 63 in z-order, so block
b lies in quadrant b / 16. A block's sub-blocks are numbered in z-order within
their size: 4x4 sub-block i lies at (4 (2 i2 + i0), 4 (2 i3 + i1)) for the bits
i3 i2 i1 i0 of i, 8x8 sub-block j at (8 (j mod 2), 8 (j / 2)), and the 16x16 at
(0, 0).

The window of each lane holds 128x128 pixels as a ring. A pixel of the current
LCU row lies at ring column xr = X mod 128 and ring row yr = Y - Ly.

Reference area and schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three rules make the results independent of input timing, except where stated.

1. The search of quadrant s, and the hash lookups of its first block, start only
   when the reconstruction of quadrant s-2 is complete: every beat accepted,
   every lane showing ``win_idle`` after its last beat, and every hash insert
   written. No beat of quadrant s-1 is sent to the lanes or the hash generator
   until the search of quadrant s has started.
2. Reconstruction of quadrant s is accepted only after the last window read of
   quadrant s-1.
3. A candidate at (X, Y) is valid only when all its pixels lie inside the
   picture and inside the current LCU's quadrants j <= q-2 or the left LCU's
   quadrants j with q < j <= q+2, in the same LCU row.

Rule 3 is the standard's co-location rule for a 128x128 LCU, cut down to what
rule 1 guarantees. Every quadrant searches exactly two 64x64 quadrants, and
fewer at the picture's left edge. Because a 16x16 candidate touches at most
four quadrant cells, the check tests its four corners. No valid candidate
crosses the ring seam, so the ring position of a valid candidate and the
quadrant of its block give its picture position again (see `Merge`_).

Quadrants before the first (s < 0) count as complete. Hash inserts from
quadrant s-1 can meet lookups of quadrant s on one bucket. Their positions
always fail rule 3, but an insert can evict a valid older position, and the
order of the two is free. Runs that check exact results therefore hold the
reconstruction of quadrant s-1 until every result of quadrant s has left the
engine, and rule 1 then keeps each insert apart from every lookup.

Hashes
~~~~~~

Both tables use CRC-12 with the generator x^12 + x^11 + x^3 + x^2 + x + 1,
an initial value of zero, bytes fed most significant bit first and no final
inversion. The key of a hash h is the index h[10:0] and the check bit h[11].

- A run is four horizontally adjacent pixels. Its hash is the CRC of its four
  bytes, left to right.
- An 8x8 block's hash is the CRC of its 64 bytes in raster order.

Each table holds 2,048 buckets of three 13-bit entries, newest in bits
[12:0], then [25:13], then [38:26]. An entry holds, from its top bit:
valid, LCU parity (the LCU column index modulo 2), check bit, yr / 4 (5 bits)
and xr / 4 (5 bits). An insert reads the bucket, shifts the entries down by one
place (the oldest is lost) and writes the new entry in the newest place. Inserts
to one bucket take effect in arrival order.

The reconstruction of each quadrant inserts:

- into the string table, the run at every 4-pixel grid position (x, y) of the
  quadrant, x and y multiples of 4 inside it: 256 runs;
- into the block table, the 8x8 block at every grid position that lies wholly
  inside the quadrant, x and y in 0, 4, ..., 56: 225 blocks.

The 31 grid positions that straddle a quadrant edge are not inserted; the local
pattern and the predictors still reach them. Inserts are made in the order in
which their last pixel arrives, and in order of x among those that complete in
one beat.

The lookups of a block are the four 8x8 sub-blocks at (0, 0), (8, 0), (0, 8)
and (8, 8) in the block table, and the run at x = 0 of each of its 16 rows in the
string table. A lookup hit is an entry that is valid and whose check bit equals
the key's. Because runs are inserted on grid rows only, the lookups use every
row, so any vertical offset meets a grid row.

Candidates
~~~~~~~~~~

The dispatcher works one block at a time. It forms a list of candidates in this
order and range-checks each by rule 3, dropping those that fail:

1. predictors 0 to 6 of the LCU's header beat that are marked valid, as block
   vectors from the block's position (enable bit 0);
2. the hits of the four block lookups, sub-block by sub-block, newest entry
   first; a hit at picture position (X, Y) from the lookup of sub-block offset
   (ox, oy) gives the candidate at (X - ox, Y - oy) (enable bit 1);
3. the hits of the 16 string lookups, row 0 first, newest entry first; a hit at
   picture position (X, Y) from row r gives the candidate at (X, Y - r)
   (enable bit 2);
4. the local pattern: the centre, then the square rings 1 to 15 around it, 961
   positions in all (enable bit 3). The centre is the block plus the vector of
   the first predictor that is marked valid and passes rule 3 for this block,
   whatever enable bit 0 says, or the block plus (-64, 0) when there is none.
   Ring k starts at offset (-k, -k) and walks along the top edge to (k, -k),
   down the right edge to (k, k), back along the bottom edge to (-k, k) and up
   the left edge to (-k, -k+1), 8k offsets in all.

A hit's picture position follows from its entry: X is 4 ex plus 128 times the
current LCU column when the entry's parity equals that column's, else the left
column, and Y is 4 ey plus the current LCU row's top. The offsets are taken off
in picture coordinates, never around the ring. An entry left from an older LCU can
therefore name a position that holds other pixels now. Such a candidate is
still legal and correctly costed, only unhelpful.

No duplicates are removed. The local pattern centres on a legal predictor, not
on the best predictor's measured cost, because costs exist only inside the lanes
until the block's results leave. It reaches 15 pixels from its centre, so that
a block at the corner of its quadrant, whose pattern is mostly outside the
reference area, still fills its round budget with valid candidates.

The valid candidates are dealt out in rounds of four, one a lane, in list
order: round k gives candidates 4k to 4k+3 to lanes 0 to 3. A block takes at
most R rounds, the round budget, and fewer when the list runs out; a lane
without a candidate in a round gets an empty command. A block wholly outside the
picture (X >= width or Y >= height) gets one round of empty commands, so all its
words are marked empty. A round takes S cycles. A round starts once its
candidates are known, so a list with many failures can delay it, but never
changes which candidates it holds.

The round budget R defaults to 34 P / 16 (34 at 16 pixels a cycle, 17 at 8).
An LCU then takes 64 x 34 x 16 = 34,816 cycles of rounds at either setting and
leaves 1,184 of the 36,000 cycles for block and quadrant changes: 8,704
evaluations an LCU at 16 pixels, with the lanes busy 96.7% of the time, and
4,352 at 8.

Costs
~~~~~

For a candidate at picture position (X, Y) and the block at (Bx, By), the block
vector is (dx, dy) = (X - Bx, Y - By). Its estimated bits are
vbits = eg(|dx|) + eg(|dy|), where eg(v) = 2 floor(log2(v + 1)) + 1 is the
length of a zero-order Exp-Golomb code. The dispatcher sends vbits with each
candidate.

For each sub-block a lane computes the SAD against the current block and the
string length, which is the number of leading pixels, in raster order within
the sub-block, that equal the candidate's exactly (0 to 16, 64 or 256).

- A block vector costs SAD + lambda x vbits. The lane keeps the candidate with
  the lowest cost, and the earlier one on a tie.
- A string is the leading exact run, whose offset is the block vector, so its
  distortion is zero and its cost is lambda x sbits with
  sbits = vbits + eg(length). A string of length 0 is no result. The lane keeps
  the longest string, then the one with fewer bits, then the earlier one.

Lambda is an 8-bit integer. Costs are exact integers and never saturate within
these ranges (at most 65,280 + 255 x 30 for a block vector).

Merge
~~~~~

Each lane keeps its bests for the block in one of two banks of registers, and
offers the 42 words of a finished block on ``res_`` while it fills the other
bank with the next block. The merge pulls the four lanes' words in step,
takes the best of the four (lowest cost for block vectors; longest string, then
fewest bits for strings; the lower lane on a tie), forms the 96-bit result word
and writes it into an output FIFO of eight words. It pulls only while the FIFO
has room. The dispatcher starts a block only when every lane's spare bank is
empty (``res_valid`` low on all four), so backpressure held on ``res_ready``
stops the search without losing a result.

The merge turns a lane's ring position back into a picture position with the
block's quadrant q: the position lies in the current LCU when q = 3, or when
q = 2 and yr < 64, and in the left LCU otherwise.

Lane
----

Word column c = xr / 8 of ring row yr lies in bank (c + 2 yr) mod 8 at address
2 yr + c / 8. A run of P pixels at any offset touches at most three consecutive
word columns, so three different banks, and a window write beat touches one
aligned pair of banks. The skew by row moves a candidate's banks by two on every
row. Within one candidate at 16 pixels a cycle a write therefore waits at most
two cycles, whatever the candidates are. Across the change from one candidate
to the next it can wait up to four, and at 8 pixels a cycle about six, which the
queue of four beats absorbs.

.. list-table::
   :header-rows: 1

   * - edge
     - stage of one candidate row (one slice of P pixels)
   * - 0
     - eight bank addresses leave their registers
   * - 1
     - banks capture the addresses
   * - 2
     - read data registered beside each bank
   * - 3
     - bank select, three of eight words, registered after crossing the macro
       row
   * - 4
     - pixel rotate by 0 to 7, registered
   * - 5
     - absolute differences, 4-pixel sums and exact-match flags, registered
   * - 6
     - 4x4, 8x8 and 16x16 sums and string lengths accumulated side by side

That is six cycles against the limit of seven. Cost and compare follow at edges
7 and 8. Window writes wait in a queue of four beats for a cycle in which their
banks are not read, ``win_ready`` falls when the queue is full, and
``win_idle`` shows it empty with no write in progress. The lane never stalls a
read, so it stays in step with the current-row broadcast.

Power grid
----------

The lane ends its grid on M6, with straps over the whole lane and rails on M1.
The top carries power on M7 to M9, with M8 and M9 for power alone, and drops to
the lanes' M6 straps through M7. The top's grid is fed from a bump array of
16 um bumps on a 43.2 um grid, VDD and VSS alternating in both directions, 25
of each over the die. Each bump feeds the M9 strap of its net beneath it at
three points along the pad. The 3% static drop is shared as 2% for the top and
1% for a lane, because the drops of the two levels add. Macro power for the
analysis is 3.0 mW for a 256x64 bank, 7.5 mW for a 256x256 buffer and 6.0 mW for
a 2048x39 table. At the top each lane is loaded with the power of its own
sign-off run, macros and logic together.

Known limitations
-----------------

- The 31 block-hash grid positions of a quadrant that straddle its edges are not
  inserted.
- An insert of quadrant s-1 can evict a valid position before a lookup of
  quadrant s reads it, so in normal operation hash hits depend on input timing.
  Every reported vector is still legal and exactly costed.

Sizing
------

Cells were counted at the first synthesis of each level at the slow corner,
with LVT, RVT and SLVT cells, clock gating and every register kept. The lane
came to 14,234 cells at 16 pixels a cycle, and a trial at 8 pixels gave about
10% fewer. Both settings stay well below the estimate of 24,000 cells, and 16
is the nearer, so ``PIXELS_PER_CYCLE`` is 16. The lane is therefore off its
estimate, and its planned size is corrected to 15,000 cells. The top came to 15,383
cells with the lanes as hardened blocks, against 14,000 planned, and to 16,981
once its ports and the channel were registered for timing (see the run record
on placement timing). Its planned size is corrected to 17,000. No function was
added or removed to move either figure.

.. list-table::
   :header-rows: 1

   * - level
     - first synthesis
     - at the last layout
     - registers
     - planned
   * - ``ibc_lane``
     - 14,234
     - 14,941
     - 4,997
     - 15,000
   * - ``ibc_engine`` (own cells)
     - 15,383
     - 16,981
     - 5,617
     - 17,000

Floorplan
---------

Each level starts at 54% utilization, counting cells at the size of their scan
flops, plus the macros.

The lane's width follows from its bank row: four face-to-face pairs of 16.72 um
banks with a 6.48 um register gap between the faces and 1.08 um between pairs,
rounded up to 0.432 um, the least common multiple of the 0.054 um site and the
0.048 um M5 pitch. Its height then gives the utilization, in steps of 2.16 um (a
row pair and the M4 pitch). The lane is 163.296 x 99.36 um. The banks form one
row along the lane's outer edge, mirrored MY then R0 so that both pin edges of
a pair face the gap. The lane's signal pins are on its channel edge, and ``clk``
is 2 um from the corner at the channel crossing. The lane routes on M2 to M6
and ends its grid on M6.

The top is 450.144 x 209.52 um, about 2.15:1. The west band is 111.888 um wide
and holds the two hash tables and the two stacked buffer macros in three
columns, facing west, with the input registers by the west pins and the
register file at the north end by the AXI pins. The lanes sit 2 x 2 east of the
band: ``u_lane0`` southwest in R0, ``u_lane1`` southeast in MY, ``u_lane2``
northwest in MX and ``u_lane3`` northeast in R180. The north-south channel is
11.64 um and the east-west channel 10.80 um. The mirrored lanes are moved 24 nm
west so that their channel pins stay on the top's M5 tracks. The top routes
signals on M1 to M7 and carries power alone on M8 and M9.

.. list-table::
   :header-rows: 1

   * - item
     - lane
     - top
   * - outline
     - 163.296 x 99.36 um
     - 450.144 x 209.52 um
   * - macros
     - 8 x ``fakeram_256x64``
     - 2 x ``fakeram7_2048x39``, 2 x ``fakeram7_256x256``, 4 lanes
   * - signal layers
     - M2 to M6
     - M1 to M7
   * - supply layers
     - to M6
     - M7 to M9, M8 and M9 power only
   * - scan chains
     - 4
     - 4, plus 16 through the lanes
