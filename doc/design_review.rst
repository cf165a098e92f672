Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case.
The table keeps the result: the case, its severity, the fix or the reason for
none, and the test or run that covers it. Test names are runs of the engine
testbench (``tb/engine``) or of the lane testbench (``tb/lane``), given by their
``+test=`` argument.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Runs inserted on every row store only yr / 4, so a run at ring row 13
       reads back as row 12 and three string hits in four fetch the wrong row.
       A 15-bit entry does not fit three to a 39-bit word.
     - serious
     - Runs are inserted on the 4-pixel grid in both directions. The current
       block looks up the run of every row, so every vertical offset meets a
       grid row.
     - engine ``rows``: strings matching at row offsets 0 to 15, exact
       results against the model
   * - R2
     - At 8 pixels a cycle a fixed budget of 34 rounds needs 69,632 cycles an
       LCU against 36,000.
     - serious
     - The round budget defaults to 34 P / 16.
     - engine ``workload`` at the chosen setting; the engine testbench built
       with the other setting (``make bench-p8``)
   * - R3
     - Without a ready on the lanes' results, the 42 words of a block reach the
       merge while the next block has started, and held ``res_ready`` loses
       them at any FIFO depth.
     - serious
     - Two banks of bests in each lane, a ready on ``res_``, a merge that pulls
       the four lanes in step, and a dispatcher that starts a block only when
       every spare bank is empty.
     - engine ``backpressure``; lane ``backpressure``
   * - R4
     - The divider's phase is set at power-up, so the AXI ports can sit 909 ps
       off the chip's AXI clock. Resetting the divider from a reset either
       deadlocks its synchronizer or stops AXI during a core reset.
     - serious
     - ``clk_phase`` from the chip's clock controller reloads the divider on
       every edge, and the divider has no reset.
     - engine ``axi`` (both phases of ``clk_phase``); engine ``resets``
   * - R5
     - The last window beat of quadrant s-2 can still wait in a lane's queue
       when quadrant s starts and reads it.
     - serious
     - Each lane reports ``win_idle``, rule 1 waits for all four after the
       last beat of s-2, and no beat of s-1 is sent before.
     - engine ``schedule``; lane ``window``
   * - R6
     - A local pattern reads the same three banks for about 30 rounds, and an
       in-order write queue stalls for 350 to 1,500 cycles a quadrant.
     - serious
     - The bank skew (c + 2 yr) mod 8 moves a candidate's banks by two on
       every row, so a write waits a few cycles at most (two within a
       candidate at 16 pixels a cycle).
     - lane ``window``; engine ``workload`` (tight local pattern with
       reconstruction arriving during the search)
   * - R7
     - The first block of a quadrant was looked up during the previous block,
       before rule 1 held, so its hits depended on reconstruction timing.
     - serious
     - The first block's lookups wait for rule 1 while its predictor rounds
       run.
     - engine ``schedule`` and ``exact``
   * - R8
     - The top's own utilization was 43% in a 440 x 220 um outline.
     - serious
     - The outline is sized so that both levels start at 54%.
     - floorplan check of the placed top (utilization figures)
   * - R9
     - 2,160 lines give 17 LCU rows, and 60 frames need 35,948 cycles an LCU.
     - minor
     - Blocks wholly outside the picture are not searched and their words are
       empty.
     - engine ``edge``
   * - R10
     - A lane width of 160 um is no multiple of the 0.048 um M5 pitch, so
       mirrored lanes put pins off the top's tracks.
     - minor
     - The lane width is a multiple of the site and of the M5 pitch.
     - floorplan check in CI
   * - R11
     - Summing 8x8 and 16x16 SADs from finished 4x4 results lands at edge 8.
     - minor
     - All three sizes are accumulated side by side at edge 6.
     - lane ``latency`` (``row_latency_cycles``)
   * - R12
     - 31 of the 256 grid positions of a quadrant straddle its edges and are
       not inserted into the block table.
     - minor
     - Not fixed, because it needs a line of partial hashes along each
       quadrant edge. The local pattern and the predictors still reach those
       positions, and the specification lists the limitation.
     - none needed
   * - R13
     - Insertion delay counted into the output budgets gave a 285 ps cap.
     - not a fault
     - Budgets count from the mean clock arrival at the port registers. Every
       port register must sit within 30 ps of that mean.
     - sign-off ``clocks`` check

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - ``clk_phase`` is captured by the divider beside the clock pin about
       50 ps after ``clk`` arrives, while the chip's flop that drives it is
       balanced with port registers up to 550 ps later. With a 500 ps external
       delay it arrives after the capture edge, and ``axi_clk`` runs in
       antiphase. The port had no budget, so block sign-off and simulation both
       passed.
     - serious
     - ``clk_phase`` has setup and hold budgets against ``clk`` at the block
       pin, constrained in ``func`` and given in the integration notes.
     - the ``func`` constraints at both corners (sign-off ``slack``)
   * - C2
     - The local pattern was to centre on the best predictor, but predictor
       costs exist only inside the lanes until the block's results leave, so
       the dispatcher would have to guess while the model used the true best.
     - serious
     - The specification centres the local pattern on the first valid
       predictor, which both the RTL and the model use. No cost return port
       is added, so the lane and its channel keep their pins.
     - engine ``exact``, ``rows`` and ``edge`` (exact results against the
       model)
   * - C3
     - A register write between pictures changed lambda in the middle of a
       block still in search, so one block compared unlike costs.
     - serious
     - Lambda, round budget and enables are captured with each LCU's header
       beat and picture size with the picture start, and travel with the LCU
       through search and merge.
     - engine ``resets`` (an AXI write and reset during traffic) and
       ``enables``
   * - C4
     - The top's drop analysis had no load for the four lanes, whose macros and
       cells draw most of the current through the top's M8 and M9 grid.
     - serious
     - The top's drop run loads each lane with that lane's own power from the
       lane's run, macros and logic together. The grid's M8 and M9 straps were
       made four times as dense once that load showed a drop of 4.5%.
     - the top's sign-off ``ir`` check (run record of the top's sign-off)
   * - C5
     - Runs meant for exact checking still let the reconstruction of quadrant
       s-1 meet the lookups of quadrant s, so correct RTL could fail them.
     - serious
     - Exact runs hold the reconstruction of quadrant s-1 until every result of
       quadrant s has left, and rule 1 then keeps inserts apart from lookups.
     - engine ``exact``

Findings of the review of the 1.2 GHz grade
-------------------------------------------

The plan to sign off the same layouts at 1.2 GHz (833 ps) was reviewed in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The lane's worst path at 833 ps ends at the stage-5 register
       (``u_match.sums``), not in the stage-6 adder tree, so moving adder
       levels ahead of that register lengthens it.
     - serious
     - No adder level was moved. The layouts were laid out again with
       constraints at 833 ps, which closed stage 5 by sizing and threshold.
     - the gap record of the layouts of release 1.1 (run record *The 1.2 GHz
       grade*), where stage 5 misses by 49.6 ps and stage 6 by 15.7 ps
   * - S2
     - Both top configurations would read whichever lane run is newest. In
       one order the 1.1 GHz top counts 1.2 GHz lane power, reads about
       297 mW against the recorded 276.6 mW and fails ``record``. In the other
       the 1.2 GHz top counts 1.1 GHz lane power and reads its drop too low.
     - serious
     - Each top configuration names the report of its own grade's lane run.
       The 1.2 GHz configurations run the benches, the power workload
       included, at 0.833 ns.
     - ``make signoff`` with all four configurations, both tops' power and drop
       in ``runs/signoff.csv``
   * - S3
     - Port budgets scaled with the period would be too kind, because the
       wires to the neighbours do not get faster.
     - serious
     - Every port budget keeps its delay in ps at 1.2 GHz, the lane's own
       included.
     - the ``sdc`` and ``constrained`` checks of ``ibc_engine-1200``
   * - S4
     - The benches check words, order and row latency but not the cycle of
       every word, so a change that delays each block's rounds by a cycle still
       passes them.
     - serious
     - An own check compares every port value on every cycle of the benches'
       runs with a reference RTL (release 1.1's for the grade, stepping 3's
       since), and is seen to fail on an RTL that delays one result word by a
       cycle. No RTL was changed for the grade.
     - ``make cycle-compare`` and its self-test, in CI

Findings of the review of spare cells and the first metal-only change
---------------------------------------------------------------------

The plan to add spare cells to the base layers of both levels, and to make the
surplus flag of stepping 2 a metal-only change of the top, was reviewed in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A core flag cleared straight from the AXI write sees ``axi_wdata``
       about 1,280 ps after the port registers' clock and must be captured one
       core period later, which leaves 0 to 25 ps for a 10-bit decode at
       1.2 GHz. A flag in the AXI domain samples a one-cycle core set pulse on
       every second core edge and misses half of them.
     - serious
     - The flag is a sticky core register. A write of 1 is decoded into an
       ``axi_clk`` register and clears the flag in both core cycles of the
       next AXI cycle. A set in either of those cycles wins (Interface
       specification, Surplus flag).
     - stepping 2 engine bench, the run of set and clear meeting in each core
       cycle of an AXI cycle, at 0.909 and 0.833 ns
   * - E2
     - Synthesis gates every enable group of four bits or more. A spare flop
       on the nearest leaf of the register file or the status logic would sit
       behind an unrelated clock gate and capture only when that gate opens,
       and scan shift, which opens every gate, would hide it.
     - serious
     - Every spare flop's clock pin is joined to the ``clk`` root or to the
       ``axi_clk`` net behind the clock mux before the tree is built. The
       spare check fails on a spare flop behind a clock gate.
     - ``make spares-check-lane``, ``spares-check-engine`` and
       ``spares-selftest``
   * - E3
     - The LCU row is counted in five bits. In a 3840x4096 picture the surplus
       LCU after row 31 reads as row 0, column 0, exactly like LCU 0, and
       ``cfg_height`` may already hold the next picture's height.
     - serious
     - A sixth row bit is set by the wrap and cleared by a picture start, and
       the row is compared with the height taken at the picture start, from
       registers of the LCU being loaded.
     - stepping 2 engine bench, surplus LCUs at heights 2,160, 4,096 and 4,320
       and ``PICTURE_SIZE`` rewritten during the last LCU
   * - E4
     - Spares with tied inputs would fail the placement check (every scan
       flop on ``scan_en`` and in a chain), the stitch step's clean-up deletes
       buffers with open outputs, and the scan checks read only the placement
       database, not the changed one.
     - serious
     - Spares go in before the chains are stitched, as ordinary chain members
       with only D tied. The clean-up keeps ``spare_*``. The chain trace and the
       shift simulation also run on the changed top's final netlist.
     - the placement check and scan shift of both levels, and scan shift of
       the changed top
   * - E5
     - An incremental route of the changed nets moves neighbouring wires and
       clock trunks, and the base flow's repair stage removes fill and places
       cells. At +1.3 ps of setup and +3.1 ps of hold at 833 ps, a moved trunk
       fails the 1.2 GHz configurations.
     - serious
     - Every unchanged net is held as special wiring with its own shapes, only
       the changed nets are routed, and their wiring is spliced into the
       changed layout. No fill is removed and no cell is placed.
     - ``frozen`` of ``ibc_engine-eco1`` and ``ibc_engine-eco1-1200``, and flat
       timing at both grades on the changed top

Findings of the review of stepping 3
------------------------------------

Stepping 3 lays the top out again with the LCU column and row counted at full
width, the pattern centres without a legal predictor moved by quadrant, and
the surplus flag in its RTL. The change was reviewed in the same way, with the
RTL, the model and the engine bench simulated at picture sizes around the
limits. The counters, spans, vector fields, the flag's timing and the result
fields gave no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - In a picture of 264x96 without a valid predictor, the centre
       (-128, 64) of quadrant 1 puts every candidate of blocks 24 to 31 below
       line 95, although the left LCU holds legal positions at lines 64 to 80.
     - minor
     - Quadrant 1 moves down by min(64, Sy - 16 - by) (Specification,
       Candidates).
     - engine bench, run ``edges``
   * - T2
     - In a last LCU column 1 to 15 pixels wide, the centre (0, -64) of
       quadrant 2 leaves no candidate that fits, where stepping 1's (-64, 0)
       found the copy in the left LCU.
     - minor
     - Quadrant 2 takes (-64, 0) when the LCU's width inside the picture is
       under 16 pixels.
     - engine bench, run ``edges``
   * - T3
     - With a width of 0, LCUs 0 to ceil(H / 128) - 1 do not set the surplus
       flag, which the interface specification called exact at every count.
     - minor
     - The interface specification says where the flag starts for a width of
       0 (Surplus flag).
     - document only
   * - T4
     - The interface specification said that a core reset restarts the LCU
       count, but the count has no reset.
     - minor
     - The sentence is removed. The first LCU after a core reset must be a
       picture start, which restarts the count.
     - document only
