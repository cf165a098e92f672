Stepping 3: LCU column and row at full width, pattern centres by quadrant
=========================================================================

Three faults of the top's RTL lost or corrupted results, or cost candidates,
on input that the interface specification allows. All three sat in the
current-LCU buffer and the dispatcher, so the lanes were not touched. The
mend changes the top's logic beyond what its spare cells can carry, so the top
was laid out again as stepping 3, with the surplus flag of stepping 2 in its
RTL. The RTL of stepping 3 is commit ``e421dcf``.

Faults and causes
-----------------

LCU column 64 and beyond was searched as the column modulo 64. The current-LCU
buffer counted the column in seven bits but handed six to the dispatcher, which
then found no left LCU for column 64 and judged a partial last column's right
edge from the wrong column. In a picture 8,448 pixels wide, block 0 of LCU 64
wrote 42 empty words although its predictors named legal positions in LCU 63.

LCU row 32 and below was searched as the row modulo 32. The row was counted in
five bits, and the dispatcher formed the vertical span from it, so a block
wholly below a picture of 4,100 lines (LCU 32, block 32) was searched and
reported vectors that named lines 4,098 to 4,113.

Without a legal predictor the local pattern was centred on the block plus
(-64, 0) in every quadrant. From quadrant 1 that point lies in the current
LCU's quadrant 0, and from quadrant 3 in its quadrant 2, which rule 3 allows to
neither, and 15 pixels around it reach no legal position. The dispatcher still
walked all 961 positions, so those blocks got only what their hash hits gave,
and an inner LCU got 4,556 to 4,890 candidates instead of 8,704.

Fix
---

- The dispatcher takes all seven column bits, and the row is counted in seven
  bits with an eighth that the count past row 127 sets and a picture start
  clears. Every LCU from row 128 on therefore lies below any picture, since a
  height has at most 16,383 lines. The result word keeps the column and row
  modulo 64 and 32.
- Without a legal predictor the pattern centres on (-64, 0) in quadrant 0,
  (-128, 64) in quadrant 1 and (0, -64) in quadrants 2 and 3, each inside its
  quadrant's reference area. Quadrant 2 takes (0, -64), in the current LCU's
  quadrant 0, rather than (-64, 0) in the left LCU, so that its blocks also get
  candidates in the first LCU column.
- A review of the change (Design review, section Findings of the review of
  stepping 3) found two partial edges where those centres still missed:
  quadrant 1 in a partial last LCU row, whose lower blocks' candidates all fell
  below the picture, and quadrant 2 in a last LCU column under 16 pixels wide,
  where no candidate fits in the current LCU. Quadrant 1 now moves down by
  min(64, Sy - 16 - by), and quadrant 2 takes (-64, 0) in such a column. The
  engine case ``edges_264x96`` and bench run ``edges`` cover both; on the RTL
  before this step (``9ef628b``) the run fails with 322 errors, the first at
  LCU 1 block 24.
- The surplus flag compares the new row count with the height taken at the
  picture start, so it is exact at every height, and ``ID`` reads 0x1BC50003.

The engine bench gained three runs, ``wide`` (8,448 pixels, and again at 8,360
for a partial last column), ``tall`` (4,100 lines) and ``nopred`` (384x256 at
the registers' reset values with no valid predictor). On the RTL of stepping 2
all three failed:

.. code-block:: text

   wide   879 errors, LCU 64 block 0 word 172032 expected 800000700000356000000000, seen all zero
   tall   323 errors, block 32 lies outside the picture but the word is found ... dx 0 dy -62 cost 1416
   nopred 4,036 errors, pattern position 72 (8,-56) costs 288, better than the reported result

On stepping 3 they pass. The candidate count at the lane ports is made in the
builds that define ``LANE_COMMANDS`` (``make bench-count`` at 16 pixels a
cycle, ``make bench-p8`` at 8), since the sign-off bench may not reach into
the design:

.. list-table::
   :header-rows: 1

   * - run ``nopred``
     - stepping 2, 16 pixels
     - stepping 2, 8 pixels
     - stepping 3, 16 pixels
     - stepping 3, 8 pixels
   * - candidates of an inner LCU
     - 4,556 to 4,890
     - 2,382 to 2,701
     - 8,704
     - 4,352
   * - LCU period
     - 33,032 to 35,759 cycles
     - up to 39,597 cycles
     - 34,842 to 35,072 cycles
     - 34,816 cycles

The period on this content stays under 36,000 cycles at 16 pixels even on
stepping 2, so there the run fails on the candidate count and on the
local-pattern bound of every word, not on the period. ``nopred`` takes each
quadrant's reconstruction after its own results, as an encoder gives it, so
inserts can meet lookups and its words are checked for legality, exact cost
and the bound, not word for word.

Three committed cases changed their expected words with the centres
(``enables``, ``exact_small``, ``flat`` at the first commit, the first two
again with the centre of quadrant 2); the edge rules of the last step change
no earlier case. The cycle comparison's reference is now the RTL of
``e421dcf``. Against the digests of release 1.1, every lane run and
the engine runs ``workload`` and ``backpressure`` are equal cycle for cycle,
and ``enables`` and ``exact`` differ.

Layout
------

The first layout of stepping 3 failed sign-off's ``electrical`` check on
``port_buffers``: the repair after the clock tree had folded the port buffer of
``axi_rst_n`` away, so the port drove the first stage of its synchronizer. The
placement stage now keeps both reset inputs' nets as ``buffer_ports`` made
them, and the next layout had the buffer again.

Runs
----

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``cc2d4ed`` with
an empty ``build/`` rebuilt both levels, gave ``SIGNOFF PASS`` for all four
configurations, passed every own check with each self-test refusing its bad
input, and exited 0 after 4,483 s. The lane's final DEF is byte-equal to that
of release 1.3.1 (sha256 ``202004f8...``), and the top's equals that of the
working build (``6ddadfcd...``), so the flow repeats at eight threads. The
rows it wrote are committed in ``c320e3e``.

.. code-block:: text

   SIGNOFF PASS ibc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ibc_engine-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS | 0.008758 ns (at least 0), rec_data[38] to u_recon.port_data[38]$_DFF_P_/D
   hold/func/FF | 0.012761 ns (at least 0), u_merge.a_words[45]$_DFF_P_/QN to u_merge.b_word[14]$_DFFE_PP_/SI
   PASS setup/func/SS: worst setup slack 8.2 ps, total 0.0 ps          (flat timing at 833 ps)
   PASS insertion/core_clk: 480.6 ps at u_cur_buffer.write_low[109]$_DFFE_PP_/CLK, allowed 595, over 25821 pins
   PASS slvt/ibc_engine: 12.8% of 35211 cells (RVT 26621, LVT 4097, SLVT 4493), allowed 32%
   cycle_compare: 22 of 22 runs equal to commit e421dcf

Stepping 2 against stepping 3, each from its release's runs (release 1.3.1 and
1.4):

.. list-table::
   :header-rows: 1

   * - figure
     - stepping 2
     - stepping 3
   * - top setup at 909 and 833 ps (sign-off)
     - +90.0 ps, +14.0 ps
     - +84.8 ps, +8.8 ps
   * - top hold (sign-off)
     - +4.3 ps
     - +12.8 ps
   * - flat setup at 909 and 833 ps, flat hold
     - +89.1 ps, +13.1 ps, +7.8 ps
     - +84.2 ps, +8.2 ps, +11.6 ps
   * - insertion, core and AXI
     - 426.7 ps, 381.1 ps
     - 480.6 ps, 377.9 ps
   * - skew, core and AXI
     - 28.9 ps, 3.7 ps
     - 26.6 ps, 3.3 ps
   * - SLVT share, top and whole block
     - 9.0%, 6.6%
     - 12.8%, 7.8%
   * - top cells at synthesis and as placed
     - 16,833 (the base's), 34,823
     - 16,742, 35,211
   * - power at 1.1 and 1.2 GHz, drop at both
     - 278.6 mW, 303.4 mW; 1.72%, 1.88%
     - 278.2 mW, 303.0 mW; 1.72%, 1.88%

The worst path at 833 ps is now a reconstruction input into its port register,
whose 500 ps budget leaves the block 333 ps; at 909 ps it has 76 ps more. The
top's insertion grew by 54 ps, within the 595 ps limit.

The floorplan places the pins by their connections within each edge's range,
so they moved with the new netlist. Against the floorplan stage of
``0686ab6``, rebuilt, 387 of the 512 signal pins of the top moved along their
edges (all 260 on the west, 102 of 107 on the north, 25 of 46 on the south;
median 1.1 um, at most 29.9 um); the east pins, the outline, the macro places
and the supply straps are the same. The integration notes (Steppings) tell the
chip to take the new abstract and pin order file.

In the same clone, fast-forwarded to ``c320e3e``, ``make handoff`` found every
view current, and ``signoff run --release`` of the four configurations gave
``SIGNOFF PASS`` with every ``record`` item matched against the committed rows
(the top's setup 0.084758 ns against 0.084758 recorded, power 278.21 mW against
278.21): ``ibc_lane`` 9 min and ``ibc_lane-1200`` 7 min, beside a run of
``.ci/run`` from another clean clone of ``c320e3e`` (741 s, passed),
``ibc_engine`` 22 min and ``ibc_engine-1200`` 23 min.

Plain ``make signoff SIGNOFF_JOBS=12`` (no ``--record``) from another clean
clone of ``c320e3e`` with an empty ``build/`` gave ``SIGNOFF PASS`` for all
four configurations, every ``record`` check comparing against the committed
rows, passed every own check and exited 0 after 4,068 s. Its final DEFs are
byte-equal to those of the first clone (``202004f8...`` and ``6ddadfcd...``).
Not checked in these runs: the fakeram macros' insides (typical views, no
layout), LVS devices, for which ASAP7 has no deck, and the DRC deck outside the
windows of the top that the sign-off command draws.
