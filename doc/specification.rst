IBC and string prediction search engine
=======================================

The engine searches the reconstructed luma around the current 128x128 LCU of an
AVS3 encoder for 16x16 candidates that match the current coding block. For
every 4x4, 8x8 and 16x16 sub-block of the block it reports the best block
vector and the best pixel string. It searches luma only, and mode decision
confirms chroma. Each of the chip's four encoder pipes has one engine.

The engine is built in ASAP7 at a core clock of 1.1 GHz (909 ps), and the same
layouts are signed off at a faster grade of 1.2 GHz (833 ps). It is one top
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
     - 0.909 ns (1.1 GHz), 0.833 ns (1.2 GHz)
     - ``func``
   * - ``axi_clk``
     - divide-by-two of ``core_clk`` in ``u_clock_root``, phased by ``clk_phase``
     - 1.818 ns, 1.666 ns
     - ``func``
   * - ``scan_clk``
     - port ``clk``
     - 5.0 ns
     - ``shift``

Uncertainty is 27 ps for setup and 10 ps for hold in both modes and at both
grades. The two functional clocks are synchronous, so paths between them are
timed and never synchronized. Each mode has one SDC for both grades, in which
``core_period`` sets the core period (909 ps unless a grade's configuration
sets 833 ps). Synthesis and layout run at 833 ps, so that the 1.1 GHz grade
keeps its margin on the same layouts.

The port budgets are delays in ps and the same at both grades, because the
wires to the chip's neighbours and between the levels do not get faster with
the clock. The lane's own budgets follow from the channel. Every lane input is
launched by a top register beside the 12 um channel, and every output is
captured by one, with at most a wire and a repeater between. Each side of the
boundary was given 40% of the 1.1 GHz period, 364 ps. At 1.2 GHz the outside
still takes that long, so the lane's budget stays at 364 ps, 44% of 833 ps,
and the lane absorbs the 76 ps. The top's channel paths are timed against the
lane's timing views, not against these budgets, and pass at both grades.

The divider is one register beside the clock pin. It loads ``clk_phase`` on
every rising edge of ``clk``, and its output is ``axi_clk``. The chip's clock
controller drives ``clk_phase`` high in the ``core_clk`` cycle before each
rising edge of its own AXI clock (550 MHz, or 600 MHz at 1.2 GHz), so the
block's AXI clock rises in phase with the chip's on every second core edge. The divider has no reset, and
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

A picture has ceil(width / 128) LCU columns and ceil(height / 128) LCU rows.
An LCU that a stream carries after the picture's last LCU is an input error.
It is counted on in raster order, so it lies in row ceil(height / 128) or below,
and each of its blocks is wholly outside the picture (see `Candidates`_). Its
reconstruction is still needed for the schedule below, and is written into the
windows and inserted into the hash tables like that of any other LCU. The LCU
column is counted in seven bits and the row in eight, whose top bit is set by
the count past row 127 and held until the next picture start. Every LCU from
row 128 on therefore lies below the picture, since a height has at most 16,383
lines, so a surplus LCU at any count gets only empty words.

Reference area and schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three rules make the results independent of input timing, except where stated.

1. The search of quadrant s, and the hash lookups of its first block, start only
   when the reconstruction of quadrant s-2 is complete: every beat accepted,
   every lane showing ``win_idle`` after its last beat, and every hash insert
   written. No beat of quadrant s-1 is sent to the lanes or the hash generator
   until the search of quadrant s has started. The search of a quadrant starts
   when the dispatcher begins the candidate list and hash lookups of its first
   block.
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
   whatever enable bit 0 says. When there is none, the centre is the block
   moved into its quadrant's reference area: the block plus (-64, 0) in
   quadrant 0, (-128, min(64, Sy - 16 - by)) in quadrant 1 and (0, -64) in
   quadrants 2 and 3, where Sy is the LCU's height inside the picture (at most
   128) and by the block's y in the LCU. In quadrant 1 the move down thus stops
   at the last candidate row of a partial LCU row. Quadrant 2 takes (-64, 0)
   instead when the LCU's width inside the picture is under 16 pixels, since
   no candidate fits in its own column then. The centres of quadrants 2 and 3
   lie in the current LCU and so also serve the picture's first LCU column.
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
``vbits = eg(|dx|) + eg(|dy|)``, where eg(v) = 2 floor(log2(v + 1)) + 1 is the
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
     - 15,060
     - 4,997
     - 15,000
   * - ``ibc_engine`` (own cells)
     - 15,383
     - 16,742
     - 5,631
     - 17,000

The requirements estimate about 110,000 instances as placed in the whole block.
The final layouts hold the cells below, counted in the runs of release 1.4
(``make signoff`` with ``--record`` from a clean clone of commit ``cc2d4ed``,
run record *Stepping 3: LCU column and row at full width, pattern centres by
quadrant*; the totals with taps, fill and macros are the components of the
final DEFs). Placed cells are the sign-off command's
``placed_cells``, standard cells other than taps and fill, and the whole block
counts the top once and each lane four times.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - with taps, fill and macros
   * - ``ibc_lane``
     - 19,320
     - 58,127
   * - ``ibc_engine`` (own)
     - 35,211
     - 96,299
   * - whole block
     - 112,491, and 36 SRAM macros
     - 328,803

Spare cells
-----------

Both levels hold spare cells in their base layers, so that a later fix can be
made in metal only. The spares are placed after the first global placement and
before the scan chains are stitched (``flow/spares.tcl``), in groups named
``spare_*``. A group holds two scan flops, three NAND2, two NOR2, two
inverters, an AOI22, an OAI22, an XOR2 and a buffer, all RVT as most of the
logic, and a tie cell. NAND2 leads, because control logic maps mostly onto it.
Thirteen cells a group at 2% of the level's logic cells give the number of
groups on an even grid over the level's own standard-cell area (the core
without macros, halos and lanes), and the grid pitch is the square root of
that area over the number of groups.

.. list-table::
   :header-rows: 1

   * - level
     - logic cells
     - groups
     - spares
     - share
     - pitch
     - farthest logic cell from a group
   * - ``ibc_lane``
     - 15,026
     - 23 on the grid
     - 299
     - 1.99%
     - 20.7 um
     - 18.5 um
   * - ``ibc_engine``
     - 16,720
     - 26 on the grid, 8 beside named logic
     - 448
     - 2.68% (2.0% on the grid)
     - 23.3 um
     - 32.9 um

The top has extra groups beside the logic that a control fix is most likely to
reach: two beside the register file, one beside the status logic, four beside
the header registers of the current-LCU buffer and one beside the
dispatcher's load registers. Beside the register file and the status logic
there are spare flops of both clocks. The four groups at the header registers
are sized for a rule on the LCU's place in the picture, which compares its row
and column with the picture size in some 40 cells that must stand within a few
um of each other to meet 833 ps. The pictures ``runs/ibc_lane_spares.png`` and
``runs/ibc_engine_spares.png`` (``make spare-pictures``) show the groups over
the macros and lanes, grid groups in red and named groups in blue.

Every spare flop is an ordinary chain member, with SE on ``scan_en``, SI and QN
in its chain and only D tied. Its clock pin is joined to the ``clk`` root or to
the ``axi_clk`` net behind the clock mux before the tree is built, so it gets a
leaf of its own and no clock gate stands between it and its clock. A logic
spare's first input comes from the previous logic spare of its group, back to
the tie cell, and its other inputs from the tie cell. An open output gets no
access from the router, and the finished wiring would shut it in, so every
output but the buffer's has a routed net that a change can take over. Spares
are FIXED once placed, logic spares are ``dont_touch``, and the buffer
clean-up keeps them. The spare check (``make spares-check-lane``,
``spares-check-engine``) holds every level to these rules, and its self-test
moves one spare flop behind a clock gate. The sign-off ``structure`` check
needs no [[allow]] entry for the spares.

Metal-only changes
------------------

A change of the RTL after the base layers are frozen is a patch in ``eco/``
that make applies to a copy (``make eco1-sources``). The scripted stage then
works on the routed base. It made stepping 2 on the base layout of steppings 1
and 2, and runs at commit ``0686ab6``, where ``eco/eco1.mk`` is part of the
build; stepping 3 is a new layout and needs none of it. Its steps:

1. The patched RTL is synthesized as the base was.
2. ``scripts/eco_cone.py`` simulates the base's routed netlist and the patched
   one on the same 10,240 patterns, with registers (by name), ports and macro
   outputs as inputs. A register whose next state differs, or that reads a new
   register, is a target. An old register keeps its old data net where the
   change is one term on it. Otherwise the target's cone is copied back to nets
   that the base already carries.
3. Synthesis maps the copied logic onto the spare kinds alone.
4. ``scripts/eco_assign.py`` gives each cell a spare of its kind near the
   registers it feeds, and refines the choice while wires shorten. An
   inverter may take a NAND2 or NOR2 with both inputs joined.
5. The layout session rewires connections only (``flow/eco_apply.tcl``).
6. ``flow/eco_route.tcl`` holds every unchanged net, clock nets first, as
   special wiring with its own shapes, routes only the nets whose pins changed,
   and ``scripts/eco_splice.py`` puts their wiring into the changed layout. No
   fill is removed and no cell is placed, moved, sized or removed.

The ECO's configurations hold the base with a [frozen] table, and the own
checks run on its final database as on the base (run record *Spare cells and
the first metal-only change*).

Floorplan
---------

Both levels are sized from their synthesized netlists at a starting
utilization of 54%, with the macros counted and every flop counted at the size
of its scan twin, because the flops are swapped to scan flops once the outline
is fixed. The die area may not exceed 16,400 um2 for the lane and 95,300 um2
for the top. Widths snap to 0.432 um, the least common multiple of the
0.054 um site and the 0.048 um M5 pitch, and heights to 2.16 um, a row pair and
the M4 pitch, so that a mirrored lane keeps the rows and tracks of the top.

The derived figures below follow from the floorplan scripts and the cell areas.
Each final figure names its run:

.. list-table::
   :header-rows: 1

   * - run
     - what it is
   * - lane sign-off
     - whole sign-off runs of ``ibc_lane`` and ``ibc_lane-1200`` in release 1.4
       (``make signoff`` with ``--record`` from a clean clone of commit
       ``cc2d4ed``, run record *Stepping 3: LCU column and row at full width,
       pattern centres by quadrant*)
   * - top sign-off
     - whole sign-off runs of ``ibc_engine`` and ``ibc_engine-1200`` in the same
       run
   * - floorplan stage, clock tree stage
     - the stages of ``make gds-lane`` and ``make gds-engine`` that made the
       signed-off layouts
   * - ``make utilization``
     - the project's check of both floorplans
   * - flat timing
     - ``make flat-timing``, both levels timed as one netlist with their
       parasitics at the slow corner

Lane
~~~~

The bank row fixes the lane's width. Every fakeram pin is on its west edge, so
each pair of banks is mirrored MY then R0 to put both pin edges on a 6.48 um
gap, where the bank registers sit. Pairs stand 1.08 um apart. The height then
gives the utilization.

.. list-table::
   :header-rows: 1

   * - step
     - derived
     - final
     - source
   * - bank row
     - 4 x (2 x 16.72 + 6.48) + 3 x 1.08 = 162.92 um
     -
     -
   * - width
     - 162.92 um rounded up to 378 x 0.432 = 163.296 um
     - 163.296 um
     - lane sign-off
   * - cells and banks at scan size
     - 2,989 + 5,618 = 8,607 um2
     - 8,607 um2
     - ``make utilization``
   * - area at 54%
     - 8,607 / 0.54 = 15,939 um2
     -
     -
   * - height
     - 15,939 / 163.296 = 97.61 um, rounded up to 46 x 2.16 = 99.36 um
     - 99.36 um
     - lane sign-off
   * - die area
     - 16,225 um2 (limit 16,400)
     - 16,225.1 um2
     - lane sign-off
   * - utilization
     - 8,607 / 16,225 = 53.0%
     - 53.0% at the floorplan, 56.2% at sign-off
     - ``make utilization``, lane sign-off

The banks (16.72 x 42.0 um) form one row along the lane's outer edge, and the
logic fills the 57 um between the row and the channel edge. Every signal pin
is on the channel edge, and ``clk`` is 2.0 um from the corner that lies at the
channel crossing in the top (floorplan stage). The lane routes signals on M2
to M6. Its own signals use M6 only over the bank row and 6 um beyond it, up to
48 um from the outer edge, and the rest of M6 holds the supply straps alone
and is left to the top.

Top
~~~

The top's height is two lanes and the east-west channel. Each channel is the
widest whole number of pitches within 12 um, and the west band takes whatever
area the top's own cells and memories still need at 54% once the channels are
counted as the top's area.

.. list-table::
   :header-rows: 1

   * - step
     - derived
     - final
     - source
   * - channels
     - 27 x 0.432 = 11.664 um north-south, 5 x 2.16 = 10.80 um east-west
     - 11.640 um and 10.80 um as placed
     - ``make utilization``
   * - height
     - 2 x 99.36 + 10.80 = 209.52 um
     - 209.52 um
     - top sign-off
   * - own cells and memories at scan size
     - 3,338 + 12,360 = 15,698 um2
     - 15,698 um2
     - ``make utilization``
   * - own area at 54%
     - 15,698 / 0.54 = 29,070 um2
     -
     -
   * - channel area
     - 11.664 x 2 x 99.36 + 10.80 x (2 x 163.296 + 11.664) = 5,971 um2
     -
     -
   * - west band
     - (29,070 - 5,971) / 209.52 = 110.25 um, rounded up to 110.592 um,
       grown to 111.888 um
     - 111.888 um
     - floorplan stage
   * - width
     - 111.888 + 2 x 163.296 + 11.664 = 450.144 um, 2.15:1
     - 450.144 um
     - top sign-off
   * - die area
     - 94,314 um2 (limit 95,300)
     - 94,314.2 um2
     - top sign-off
   * - own area and utilization
     - 94,314 - 4 x 16,225 = 29,414 um2, 53.4%
     - 53.4%
     - ``make utilization``

The band grows by whole pitches until the last M5 strap pair stands at least
1 um inside the east edge, because the rail vias of a pair at the edge leave
no room for the result pins on M4. That takes three pitches. The mirrored
lanes then move 24 nm west so that their pins stay on the top's M5 tracks,
which narrows the north-south channel to 11.640 um.

The memories are placed from the data flow. Current pixels and reconstruction
enter on the west edge and are registered beside their pins. The
reconstruction is hashed and inserted into both hash tables, and the current
block's lookups read them, so the tables take the two westernmost columns, next
to the input registers. The current-LCU buffer is loaded from the west and read
for the broadcast to the four lanes, so its two halves stand stacked in the
third column, on the lanes' side of the band. Every memory faces west, with a
pin gap for its registers on that side (12.96 um before the first column and
8.64 um between columns). The buffer halves stand one halo (1.08 um) apart,
because abutted halves left the lowest pin of the upper half no legal wire
beside the obstruction of the lower one. The register file sits at the north
end of the band by the AXI pins, and the clock and reset root at the southwest
corner by the clock pin.

The lanes sit 2 x 2 east of the band. Their orientations put each bank row on
the die's north or south edge and every lane's pins on the east-west channel,
and bring the four lane clock pins together at the channel crossing. Results
leave by the east mouth of that channel, where the merge stands.

.. list-table::
   :header-rows: 1

   * - instance
     - size
     - lower left corner
     - orientation
   * - ``u_hash.u_block_table``
     - 20.33 x 166.6 um
     - (12.960, 21.600) um
     - R0
   * - ``u_hash.u_string_table``
     - 20.33 x 166.6 um
     - (41.930, 21.600) um
     - R0
   * - ``u_cur_buffer``, macro 0
     - 33.25 x 84.0 um
     - (70.900, 20.256) um
     - R0
   * - ``u_cur_buffer``, macro 1
     - 33.25 x 84.0 um
     - (70.900, 105.360) um
     - R0
   * - ``u_lane0``
     - 163.296 x 99.36 um
     - (111.888, 0) um
     - R0
   * - ``u_lane1``
     - 163.296 x 99.36 um
     - (286.824, 0) um
     - MY
   * - ``u_lane2``
     - 163.296 x 99.36 um
     - (111.888, 110.160) um
     - MX
   * - ``u_lane3``
     - 163.296 x 99.36 um
     - (286.824, 110.160) um
     - R180

The places are those of the floorplan stage. Over the lanes the top routes on
M6 between the lanes' straps and on M7. M1 to M5 are closed to it there,
except for a 0.5 um strip along each lane's pin edge. The top routes signals
on M2 to M7 and carries power alone on M8 and M9.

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
     - M2 to M7
   * - clock layers
     - M4 to M6
     - M4 to M7
   * - supply layers
     - M1, M2, M5 and M6
     - M1, M2 and M5 to M9, M8 and M9 power only
   * - scan chains
     - 4
     - 4, plus 16 through the lanes

Clock tree
----------

The chip's clock spine arrives at the southwest corner, so ``clk`` enters on
the south edge 5.0 um from that corner, on M5 (at (5.00, 0.04) um in the
floorplan stage). The divider register and the clock mux are fixed in the
rows beside the pin. Both levels build their trees with the same settings:
a 25 ps skew target, a 50 ps slew target at the registers, a BUFx16f root,
BUFx4 to BUFx16f buffers and trunks priced on M5. The banks and memories are
sinks of the tree like the flops beside them, so they are clocked within the
tree's skew of their registers.

Insertion may not exceed 595 ps for ``core_clk`` and 714 ps for ``axi_clk``,
and skew 100 ps within each domain, counted from the top's ``clk`` pin at every
flop and macro of both levels. The lane is built first and alone,
so its share is set by its own tree. Its timing view carries that delay as the
clock tree path of its ``clk`` pin, and the top's tree builder takes each lane
pin as a sink with that delay behind it and balances it against the top's own
sinks. The top's share is the rest, which covers the trunk to the lane pins and the
tree of its own flops and memories. Skew is shared by target. Each level builds to
25 ps, so the two add to at most 50 ps, and half of the limit is left
unassigned.

.. list-table::
   :header-rows: 1

   * - budget
     - limit
     - lane share
     - top share
     - measured on the whole block
   * - ``core_clk`` insertion
     - 595 ps
     - its own tree, 196.0 ps mean at the slow corner (lane sign-off)
     - 595 - 196.0 = 399.0 ps to the lane pins, which the tree reached at
       267.9 ps at ``u_lane2/clk`` (clock tree stage, the path report of its
       log)
     - 480.6 ps at the latest flop or macro (flat timing)
   * - ``axi_clk`` insertion
     - 714 ps
     - none, the lanes have no AXI clock
     - all
     - 377.9 ps (flat timing)
   * - ``core_clk`` skew
     - 100 ps
     - 25 ps target, 15.2 ps (lane sign-off)
     - 25 ps target
     - 26.6 ps (flat timing)
   * - ``axi_clk`` skew
     - 100 ps
     - none
     - all
     - 3.3 ps (flat timing)

In the lane the tree reaches the 5,043 flops and eight banks from the corner
pin in up to seven levels (clock tree stage). At the top the trunk runs from the root buffer at the pin north-east
through the band and east along the east-west channel to one leaf buffer at the
channel crossing, which drives all four lane pins. In the routed top its
buffers stand at (0.1, 8.6), (65.8, 43.7), (142.5, 108.8) and (208.8, 108.8)
um, and the leaf at (279.1, 104.8) um (final layout of release 1.4). The top's
port registers see the clock at a mean of 440.2 ps for ``core_clk`` and
351.6 ps for ``axi_clk`` at the slow corner (top sign-off of release 1.4), and
the port budgets count from that mean.

The tree builder clocks the divider as one more register, at the full
insertion (498.9 ps), and the AXI tree would then add its own delay behind it.
The flow therefore moves the divider's clock pin up to the tree net whose
arrival puts the AXI registers level with the rest of the block. In the clock
tree stage this was the root net, at 47.4 ps against a target of 149.3 ps.
``clk_phase`` loads only the divider, so its window is given against ``clk`` at
the pin (integration notes, section Clock and phase). Its path is part of the
sign-off slack check, which passes, but no run reports the slack of that path
alone.

Power grid
----------

The block has one supply, ``VDD``, and one ground, ``VSS``. The lane ends its
grid on M6, so that M7 stays free for the top's signals and straps over the
lanes. The top carries power alone on M8 and M9 and drops to the lanes' M6
straps through M7. The banks and memories bring their supplies out on M4 and
are obstructed up to M4 only, so the M5 straps cross them and drop onto their
pins.

.. list-table::
   :header-rows: 1

   * - layer
     - width, spacing
     - pitch
     - offset
     - levels
   * - M1, M2
     - 0.018 um rails on the rows
     - 0.54 um
     - 0
     - both
   * - M5
     - 0.12 um, 0.072 um
     - 5.4 um
     - 0.3 um
     - both
   * - M6
     - 0.288 um, 0.096 um
     - 5.4 um
     - 0.513 um
     - both, the lane's supply pins
   * - M7
     - 0.544 um, 0.128 um
     - 10.8 um
     - 1.0 um
     - top, over the lanes too
   * - M8, M9
     - 1.6 um, 1.0 um
     - 5.4 um
     - 2.0 um
     - top, power only, M9 the block's supply pins

The top's grid is fed from a bump array of 16 um bumps on a 43.2 um grid, VDD
and VSS alternating in both directions, 25 of each over the die. Each bump
feeds the M9 strap of its net beneath it at three points along the pad. The
positions stand in the top's sign-off configuration.

The static drop limit is 3% per rail. The drops of the two levels add, because
a lane cell's current flows from the bumps through the top's grid to the lane's
M6 pins and then through the lane's own grid. The limit is therefore shared as
1% for the lane, from its M6 pins to its rails, and 2% for the top, from the
bumps to the lane pins and to its own rails. The top takes the larger share
because its grid carries the current of the whole block, 278.2 mW at 1.1 GHz,
of which the four lanes draw 4 x 57.2 = 228.9 mW, and 303.0 mW at 1.2 GHz
(top and lane sign-off of release 1.4). The lane's
analysis takes its M6 pins as ideal sources and the top's the bump feed points,
and the top loads each lane with the power of the lane's own sign-off run.
Macro power for the analysis is 3.0 mW for a 256x64 bank, 7.5 mW for a 256x256
buffer and 6.0 mW for a 2048x39 table at 1.1 GHz, and 12/11 of each at
1.2 GHz, so the drops are estimates. Each top configuration loads the lanes
with the lane run of its own grade.

The M8 and M9 straps first stood at a pitch of 21.6 um. With the lanes loaded
the top's drop read 4.47%, so both layers were made four times as dense at the
same width and offset, and the bump feed points stayed on their nets (top
sign-off record).

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - worst point
     - source
   * - lane, 1.1 GHz
     - 1%
     - 0.47% (3.3 mV)
     - 0.69% (4.8 mV)
     - a bank's read data register at (18.9, 2.4) um, an input buffer at
       (46.0, 99.4) um
     - lane sign-off
   * - lane, 1.2 GHz
     - 1%
     - 0.51% (3.6 mV)
     - 0.75% (5.3 mV)
     - the same points
     - lane sign-off
   * - top, 1.1 GHz
     - 2%
     - 1.66% (11.6 mV)
     - 1.72% (12.1 mV)
     - over ``u_lane1`` at (368.5, 68.7) and (368.6, 65.2) um
     - top sign-off
   * - top, 1.2 GHz
     - 2%
     - 1.81% (12.6 mV)
     - 1.88% (13.1 mV)
     - the same points
     - top sign-off
   * - both, 1.1 GHz and 1.2 GHz
     - 3%
     - 2.13%, 2.32%
     - 2.41%, 2.63%
     -
     - sum of the two, because no run analyses both levels together
