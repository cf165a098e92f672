The 1.2 GHz grade: the gap at 833 ps and closing on the same layouts
=====================================================================

The chip's faster bin runs the engine at 1.2 GHz (``core_clk`` 833 ps,
``axi_clk`` 1,666 ps), and one layout of each level must be signed off at both
grades. Port budgets keep their delays in ps at 1.2 GHz, because the wires to
the neighbours do not get faster, so the block absorbs the whole 76 ps. The
configurations ``ibc_lane-1200`` and ``ibc_engine-1200`` time the same build
as ``ibc_lane`` and ``ibc_engine``, with ``core_period`` set to 833 in both
modes. This record gives the gap on the layouts of release 1.1, the changes
that closed it and the runs on the new layouts.

The gap on the layouts of release 1.1
-------------------------------------

The layouts of release 1.1 (commit ``339a799``, flow at 909 ps) were timed as
they stand with ``signoff run --only timing`` of each 1.2 GHz configuration,
each with its own ``--out``, and with the flat timing script at 833 ps. Only
the ``slack`` check failed. ``sdc`` (20 of 20 items) and ``constrained`` (19 of
19) passed at the top, so port budgets in ps are no easier than the
specification's and nothing is left unconstrained.

.. code-block:: text

   ibc_lane-1200    fail setup/func/SS: -0.0496 ns, u_window.pixels[112]$_DFF_P_/QN to u_match.sums[38]$_DFF_P_/D; 17 of 10941 endpoints miss, by 0.5126 ns in all
   ibc_engine-1200  fail setup/func/SS: -0.027197 ns, u_dispatcher.ring[2]$_DFFE_PP_/QN to u_dispatcher.held_y[17]$_DFFE_PP_/D; 89 of 13829 endpoints miss, by 0.8453 ns in all
   ibc_engine-1200  fail output_setup/func/SS: -0.003123 ns, u_reset_root.u_core_synchronizer.u_second_stage/QN to rec_ready; 1 of 109 endpoints miss
   ibc_engine-1200  fail min_period/func/SS: -0.053544 ns, u_lane0/clk; 4 of 4 endpoints miss

The last item is the lane's own minimum period, which its timing view carries
to the top. Flat timing of both levels as one netlist read -53.9 ps of setup in
``func`` at SS, with 248 failing endpoints and -4,629.8 ps of TNS. Hold passed
in both modes (+11.6 ps at FF), as did insertion and skew.

The failing endpoints of the flat run by class, from a probe (the flat timing
script with a loop over ``find_timing_paths -slack_max 0`` that groups each
endpoint's worst path by the units of its start and end, not kept in the
repository). Stages are the data path's cells after the launching clock pin,
and the largest are given with their delay at SS.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - TNS
     - worst
     - worst path
     - stages, largest
     - limited by
   * - top reset synchronizer to ``rec_ready``
     - 1
     - -53.9 ps
     - -53.9 ps
     - ``u_reset_root.u_core_synchronizer.u_second_stage`` to ``rec_ready``
     - 7, the flop with asynchronous set 109 ps, a repeater 47 ps
     - a 500 ps output budget on a flop beside the clock root, far from the west edge
   * - lane stage 5
     - 40
     - -1,523.1 ps
     - -53.5 ps
     - ``u_window.pixels[112]`` to ``u_match.sums[38]``
     - 28, full adders 90 and 76 ps
     - depth of the difference and 4-pixel add, and a capture clock 32 ps before the launch
   * - lane current row to stage 5
     - 12
     - -504.0 ps
     - -46.8 ps
     - ``current[64]`` to ``u_match.sums[27]``
     - 34, full adders 70 and 52 ps
     - as stage 5, with the fanout of the current row
   * - result output
     - 59
     - -805.1 ps
     - -36.7 ps
     - ``u_merge.u_output_fifo.read_pointer[0]`` to ``res_data[31]``
     - 12, the flop 53 ps, a repeater 53 ps
     - the output queue's read select ahead of a 409 ps output budget
   * - dispatcher spiral step
     - 16
     - -263.5 ps
     - -35.4 ps
     - ``u_dispatcher.ring[2]`` to ``u_dispatcher.held_y[17]``
     - 25, the flop 91 ps, AO32 45 ps
     - logic depth of the offset and range step
   * - lane stage 6 to costs
     - 12
     - -319.6 ps
     - -33.8 ps
     - ``u_accumulate.half_sad16[0]`` to ``u_cost.g_sub_block[20].cost_register[14]``
     - 27, full adders 86 and 79 ps
     - adder depth of the cost
   * - hash clear to the current-LCU buffer
     - 23
     - -460.5 ps
     - -31.7 ps
     - ``u_hash.clear_busy`` to ``u_cur_buffer.next_lambda[7]``
     - 21, the flop 81 ps, AO32 53 ps
     - logic depth and the spread of ``clear_busy``
   * - ``res_ready`` input
     - 3
     - -61.3 ps
     - -26.8 ps
     - ``res_ready`` to ``u_merge.u_output_fifo.count[3]``
     - 18, a repeater 56 ps
     - a 409 ps input budget ahead of the queue's count
   * - result merge
     - 14
     - -128.3 ps
     - -25.6 ps
     - ``u_merge.a_words[14]`` to ``u_merge.b_word[9]``
     - 27, the flop 78 ps, AO221 49 ps
     - logic depth of the compare
   * - reconstruction input
     - 45
     - -328.3 ps
     - -22.3 ps
     - ``rec_data[118]`` to ``u_recon.port_data[118]``
     - 11, hold buffers 84 and 78 ps
     - hold buffers on the input path, ahead of a 500 ps input budget
   * - hash to ``cur_ready``
     - 1
     - -19.4 ps
     - -19.4 ps
     - ``u_hash.clear_busy`` to ``cur_ready``
     - 10, the flop 81 ps
     - a 364 ps output budget
   * - lane stage 6
     - 8
     - -74.0 ps
     - -15.7 ps
     - ``u_match.sums[22]`` to ``u_accumulate.half_sad16[31]``
     - 28, the flop 103 ps, a full adder 71 ps
     - adder depth
   * - lane bests
     - 12
     - -83.1 ps
     - -14.4 ps
     - ``u_best...best_length[6]`` to ``u_best.res_data[14]``
     - 26, the flop 124 ps
     - the compare and select of the bests
   * - current-LCU buffer read
     - 2
     - -5.5 ps
     - -2.8 ps
     - the 256x256 macro's ``rd_out[57]`` to ``u_cur_buffer.bcast_data[57]``
     - 12, the macro 240 ps
     - the macro's access time (typical view only, with 10% derate)

The lane's worst path ends at the stage-5 register (``u_match.sums``), and
stage 6 (``u_match.sums`` to ``u_accumulate``) misses by only 15.7 ps. Moving
adder levels of the 4-pixel add ahead of the stage-5 register would lengthen the
worst path, and moving them behind it would cost stage 6 its 15.7 ps and more.
The AXI crossing from ``u_hash.clear_busy``, which the first estimate gave
+107.3 ps, is timed over one core period and met at the top alone. Its core
paths to the current-LCU buffer miss in flat timing.

Cells of the top as placed
--------------------------

The top's netlist had 16,981 cells at synthesis and 34,755 as placed in release
1.1. Counted from the final layout by instance name (taps, fill and macros left
out):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - logic and registers, as synthesized and sized
     - 16,171
   * - repeaters of long nets, slew and length repair (``load_slew``, ``max_length``)
     - 8,934
   * - setup repair buffers (``rebuffer``)
     - 4,073
   * - hold buffers
     - 4,319
   * - clock tree buffers and clock gates
     - 1,031
   * - port buffers
     - 202
   * - ties
     - 25

The growth is mostly wire. The top is 440 by 220 um, and its rows of 128 bits
go to four lanes, the reconstruction to four lanes every cycle, and the hash
tables' and current-LCU buffer's ports lie on their macros' west edges. The
placer puts repeaters on every such net for slew and length. Hold buffers come
next: the ECO stage's input repair against the whole block's reference, and
the scan links between the core and the AXI domains in ``shift``.

Closing at 833 ps
-----------------

Three runs, each judged by the flow's own reports and then by flat timing at
833 ps before any sign-off run. No RTL was changed, so no logic moved between
stages.

**Synthesis and layout at 833 ps.** The Makefile's ``CORE_PERIOD`` sets the
period of synthesis and of every layout stage, and the SDC of each mode reads
it. The lane closed in the flow alone: the tree stage, global route and
detailed route repair took stage 5 and the other lane paths to +32.7 ps at SS
(final stage), with SLVT at 8.1% of the lane's cells, up from 6.2%. The top
reached +3.9 ps after the tree stage but ended at -54.3 ps: the ECO stage, which
repaired ``shift`` hold alone, had put hold buffers on the ``rec_data`` inputs
(seven on ``rec_data[37]``, 240 ps at SS). Flat timing at 833 ps failed only
on inputs:

.. code-block:: text

   port -> top/u_recon   endpoints 120  tns -2943.9  worst -59.7  rec_data[37] -> u_recon.port_data[37]$_DFF_P_/D
   port -> top/u_merge   endpoints   3  tns   -62.2  worst -21.4  res_ready -> u_merge.u_output_fifo.read_pointer[1]$_DFFE_PP_/D

Input hold is bound in ``shift``, where the inputs count from an earlier mean
arrival than in ``func``, and the ECO's offset of 15 ps moves it earlier still.
Input setup is bound in ``func`` by the port budgets in ps. A repair that sees
one mode only cannot keep both.

**ECO in both modes.** The ECO stage now times ``func`` and ``shift`` at both
corners as four scenes of one session and repairs hold in all four at once,
which keeps ``func`` setup from going negative. It also repairs ``func`` setup
first where the routed layout misses. The top's ECO went from -16.1 ps of
setup and -14.9 ps of hold (``shift`` at FF, with the offset) to +3.7 ps and
+5.1 ps. Flat timing at 833 ps then failed by -1.7 ps on 11 endpoints of the
same two inputs, because the flat reference differs from the top's own.

**ECO with a setup margin.** The ECO's setup repair and its hold repair keep
the flow's setup margin of 10 ps. The top's ECO ended at +8.2 ps of setup and
+3.2 ps of hold in its own view, where the hold repair stopped short of its
5 ps target on a scan link from the core domain into the register file. Flat timing passed at both
grades, and so did every timing check of the four configurations:

.. code-block:: text

   eco: func_slow before, worst setup slack -16.1 ps, worst hold slack 32.4 ps
   eco: shift_fast before, worst setup slack 559.4 ps, worst hold slack -14.9 ps
   eco: func_slow after, worst setup slack 8.2 ps, worst hold slack 34.6 ps
   eco: shift_fast after, worst setup slack 559.4 ps, worst hold slack 3.2 ps

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 at 909 ps
     - release 1.1 at 833 ps
     - now at 909 ps
     - now at 833 ps
   * - lane setup (sign-off ``slack``)
     - +26.4 ps
     - -49.6 ps, 17 endpoints
     - +113.4 ps
     - +37.4 ps
   * - top setup (sign-off ``slack``)
     - +48.8 ps
     - -27.2 ps, 89 endpoints; lane minimum period -53.5 ps
     - +77.3 ps
     - +1.3 ps
   * - hold, lane and top (sign-off, worst mode and corner)
     - +11.8 ps, +13.1 ps
     - the same
     - +11.4 ps, +3.1 ps
     - +11.4 ps, +3.1 ps
   * - flat setup, ``func`` at SS
     - +22.1 ps
     - -53.9 ps, 248 endpoints, TNS -4,629.8 ps
     - +78.8 ps
     - +2.8 ps
   * - flat hold, worst of both modes at FF
     - +11.6 ps
     - +11.6 ps
     - +5.9 ps
     - +5.9 ps
   * - flat insertion, ``core_clk`` and ``axi_clk``
     - 443.2 ps, 367.3 ps
     - the same
     - 525.1 ps, 396.9 ps
     - the same
   * - flat skew, ``core_clk`` and ``axi_clk``
     - 21.2 ps, 2.5 ps
     - the same
     - 24.4 ps, 1.5 ps
     - the same
   * - SLVT share, lane, top and whole block
     - 6.2%, 7.7%, 6.7%
     - the same
     - 8.1%, 13.0%, 9.5%
     - the same
   * - cells as placed, lane and top
     - 18,976, 34,755
     - the same
     - 19,542, 33,753
     - the same

The sign-off figures of the last two columns are from ``signoff run --only
timing`` of each configuration on the layouts of commit ``c182704``, the flat
ones from ``make flat-timing``. The top's margin at 833 ps is small. It is
bound by the reconstruction inputs, whose hold in ``shift`` and setup in
``func`` meet on the same path. Hold is bound at both levels by scan links in
``shift`` at FF, in flat timing by the top's link from
``u_cur_buffer.next_width[11]`` to ``u_registers.cfg_control[1]/SI``
(+5.9 ps). Insertion grew by 82 ps and stays under the 595 ps limit.

Cycle comparison with release 1.1
---------------------------------

The locked benches check result words, their order and the row latency, but
not the cycle of each word. ``make cycle-compare`` binds a port monitor onto
``ibc_lane`` and ``ibc_engine``, runs all 22 bench runs of the sign-off
configurations (616,196 cycles) and compares each run's trace of every port at
every rising edge with that of the RTL of release 1.1 (commit ``5c62b0f``). On
the RTL of this release, which is that RTL unchanged, all 22 runs are equal:

.. code-block:: text

   PASS engine +test=workload: 106012 cycles
   cycle_compare: 22 of 22 runs equal to commit 5c62b0f

Its self-test holds back ``res_valid`` of the top's first result word after
each reset by one cycle. Every one of the twelve top bench runs still ends with
``BENCH PASS`` on that RTL in the simulator, and the comparison refuses eleven
of them (the AXI run carries no result word):

.. code-block:: text

   FAIL engine +test=workload: 106012 cycles against 106012, first differing block 3 (cycles 3072 to 4095), the bench passed

The delayed RTL was not run in the sign-off command's own Verilator build of
the bench.

CI
--

CI had grown to 31 minutes, against the 20 that the requirements aim at. The
checks of routed layouts (equivalence of the routed top and its self-test,
the router's count, the lane abstract and the hand-off check, each with its
self-test) moved to the own checks of ``make signoff``, which now also run the
flat timing self-test. CI keeps the lock, design, bench, coverage and mutant
checks of both levels, now at 12 jobs, and adds the lock and design checks of
both 1.2 GHz configurations and the cycle comparison with its self-test. The
lane's flow through placement with its gate, equivalence of the placed lane,
the top's placement for the floorplan check and both early runs stay.

.. list-table::
   :header-rows: 1

   * - run of ``.ci/run`` from a clean clone, empty ``HOME``
     - time
     - lane bench, coverage, mutants
     - top bench, coverage, mutants
   * - release 1.1, commit ``339a799``, idle machine, 4 jobs
     - 1,835 s
     - 603 s
     - 512 s
   * - commit ``cb03ab8``, 12 jobs, beside a lane sign-off run
     - 1,233 s
     - 353 s
     - 330 s

Both passed. The second was measured on a shared machine, so on an idle one it
should come out shorter.

Whole runs of the four configurations
-------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``e392157``, which holds the layouts of commit ``c182704``. It rebuilt both
levels (the final DEFs equal those of the working build), ran the four
configurations whole with ``--record``, the lanes first, and then every own
check. It exited 0 in 94 minutes, and ``runs/signoff.csv`` holds the figures of
these runs.

.. code-block:: text

   SIGNOFF PASS ibc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ibc_lane-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ibc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ibc_engine-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Each top configuration names the report of its own grade's lane run, so each
counts the lanes at its own grade's power. The power workload of the 1.2 GHz
configurations runs at 0.833 ns.

.. list-table::
   :header-rows: 1

   * - configuration
     - power
     - drop, ``VDD`` and ``VSS``
   * - ``ibc_lane``
     - 57.0 mW
     - 0.42%, 0.62%
   * - ``ibc_lane-1200``
     - 62.0 mW
     - 0.46%, 0.67%
   * - ``ibc_engine``
     - 276.9 mW (276.6 mW in release 1.1)
     - 1.65%, 1.71%
   * - ``ibc_engine-1200``
     - 301.6 mW
     - 1.80%, 1.87%

The own checks passed at both grades: flat timing (909 ps: setup +78.8 ps;
833 ps: +2.8 ps; hold +5.9 ps in ``shift`` at FF; insertion 525.1 ps and
396.9 ps; skew 24.4 ps and 1.5 ps), the hand-off check (chip trial setup at SS
+88.9 ps and +12.9 ps, hold at FF +20.4 ps), SLVT share, utilization, scan
shift, the reset simulation, the router's count, the lane abstract,
equivalence of both routed levels, the cycle comparison and every self-test.
The DRC deck ran on 194 of the top's 966 windows, as the sign-off command
draws them.

Release 1.2
-----------

Release 1.2 is commit ``8d6d1ce``, which adds the records of the runs above to
commit ``e392157``. The clean clone of ``e392157`` was run with ``--record``,
so its own ``runs/signoff.csv`` still holds the figures of release 1.1, and its
``make signoff`` without that flag would fail ``record``. From a clean clone of
``8d6d1ce``, ``make handoff`` exited 0 in 359 s and wrote
``ibc_engine.func.sdc`` and ``ibc_engine.shift.sdc`` at 909 ps and
``ibc_engine-1200.func.sdc`` and ``ibc_engine-1200.shift.sdc`` at 833 ps
beside the other views. ``signoff run --release`` then passed for all four
configurations, each with its ``record`` check against these records:

.. code-block:: text

   release ibc_lane exit 0 after 727 s
   release ibc_lane-1200 exit 0 after 765 s
   release ibc_engine exit 0 after 1730 s
   release ibc_engine-1200 exit 0 after 1759 s
   SIGNOFF PASS ibc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ibc_lane-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ibc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ibc_engine-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not checked in these runs: the fakeram macros' insides (typical views, no
layout), LVS devices, which ASAP7 has no deck for, and the DRC deck outside
the 194 windows of the top that the sign-off command draws.
