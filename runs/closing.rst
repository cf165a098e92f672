Closing runs of both levels
===========================

These are the runs of release 1.0. The top's ECO stage changed after them, and
the layouts of release 1.1 are recorded in the run record *Flat hold in shift:
input repair against the whole block's reference*.

The top was placed and routed again on the trimmed lane abstract (see the run
record *Lane abstract and the end-of-line markers*), and both levels then had
a whole sign-off run with ``--record`` on the layouts of commit ``5655752``
(lane layout unchanged since commit ``5c62b0f`` of the RTL). Both gave
``SIGNOFF PASS``. Between the two runs only files that neither level's flow
reads were committed. The top's layout came out the same at six and at eight
layout threads (same figures in every check), and the recorded one was built
at the default eight.

.. code-block:: text

   SIGNOFF PASS ibc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ibc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top before (last whole run, OPEN)
     - top now
     - lane now
   * - routing check
     - 2 end-of-line markers (open, 'tool:')
     - PASS, 6 of 6 items
     - PASS, 6 of 6 items
   * - ``sdc`` check
     - open (``clk_phase`` counted from the mean arrival)
     - PASS, 20 of 20 items
     - PASS, 20 of 20 items
   * - setup slack, worst mode and corner
     - +22.4 ps
     - +48.8 ps
     - +26.4 ps
   * - hold slack, worst mode and corner
     - +12.7 ps
     - +10.1 ps
     - +11.8 ps
   * - wire length
     - 436,553 um
     - 440,234 um
     - 170,810 um
   * - power (workload, TT)
     - 276.6 mW
     - 276.6 mW
     - 56.9 mW
   * - static drop, worst rail
     - 1.71%
     - 1.71%
     - 0.56%
   * - die area (goal)
     - 94,314 um2
     - 94,314 um2 (95,300)
     - 16,225 um2 (16,400)
   * - bench, branches, draws
     - 539 of 540, 29/30, 20/20
     - 540 of 540, 29/30, 20/20
     - 100%, 29/30, 19/20

Worst paths
-----------

Each path below is the worst of its clock over every mode and corner of the
recorded run, read from the sign-off timing reports (``timing/MODE/CORNER``
of each run's folder). Arrival and clock figures are in ps.

Top, ``core_clk`` setup, ``func`` at SS, +48.8 ps. From
``u_dispatcher.ring[2]`` to ``u_dispatcher.held_y[17]``: the local pattern's
ring position through two steps of the spiral to the next candidate row. The
data path is 778 ps from the clock pin, the flop and 23 gates, three of them
full adders. The largest stages are the flop at 90 ps, the ``OR3`` and the
inverter that fans the step out to 11 loads (32 and 21 ps), and the full adders
at 28 to 38 ps each. The
launch clock arrives at 436 ps through a gated leaf, the capture clock at
378 ps, so the tree takes 58 ps from the path. It is limited by logic depth
and that clock difference. If margin were needed, the capture register's gate
would be delayed by a buffer on its leaf net (useful skew), since its
successors have the slack to give.

Top, ``axi_clk`` setup, ``func`` at SS, +183.1 ps. From
``u_hash.clear_busy`` (``core_clk``) to ``u_registers.axi_rdata[0]``
(``axi_clk``), a status bit read over AXI. The path has one core period
(909 ps) from the core edge before the AXI edge. The data path is 566 ps, of
which 125 ps are three hold buffers and 230 ps four repeaters that take
the bit from the hash unit to the register file at the north end of the west
band. The AXI registers are clocked 113 ps before the core registers (the
divided clock's tree is shorter), which is why hold buffers sit on this
crossing at all. If margin were needed, the AXI tree's insertion would be
raised by the same 113 ps, which takes out the hold buffers too.

Top, hold, ``shift`` at FF, +10.1 ps. From input ``axi_wdata[21]``, whose
delay is counted from the mean clock arrival (244.5 ps), to
``u_registers.cfg_height[5]``, clocked at 286.3 ps through the clock mux. The
limit is the clock arrival: the AXI registers sit 42 ps after the mean in
``shift``, where their clock passes the mux. Two hold buffers already carry
the path. The worst hold in ``func`` is +13.1 ps at FF, from
``u_hash.u_recon_generator.staged_run[3][8]`` straight into the scan input of
``staged_run[3][2]``, with the capture clock 37 ps after the launch on the
next leaf. The worst ``axi_clk`` hold is +15.9 ps at FF. If margin were
needed, the scan chain's order would be kept within one leaf where it meets
a later one, or one delay cell added at the scan input.

Lane, ``core_clk`` setup, ``func`` at SS, +26.4 ps. From
``u_window.pixels[112]`` to ``u_match.sums[38]``, one row of the exact-match
and SAD sums: 809 ps from the clock pin, the flop and 20 gates, ten of them
full adders, of which two sum outputs in series (76 and 90 ps) are the largest
stages. The capture
clock is 36 ps before the launch, less 30 ps of reconvergence credit. It is
limited by logic depth in the adder tree. If margin were needed, the full
adders on this path would be taken to SLVT (the lane is at 6.2% of its 32%
share) before any change to the tree. The lane has no ``axi_clk``.

Lane, hold, ``func`` at FF, +11.8 ps (the same in ``shift``). From
``u_cost.g_sub_block[1].cost_register[0]`` straight into the scan input of
``g_sub_block[15].cost_register[7]``, with the capture clock 16 ps after the
launch. It is limited by the clock difference between two leaves on a
chain without logic. If margin were needed, a delay cell at that scan input.

Cells as placed
---------------

Counted from the final layouts of these runs. ``placed_cells`` is the sign-off
command's figure (standard cells other than taps and fill). The whole block
counts the top once and each lane four times.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - taps
     - fill and decap
     - macros
     - all instances
   * - ``ibc_lane``
     - 18,976
     - 2,326
     - 36,438
     - 8
     - 57,748
   * - ``ibc_engine`` (own)
     - 34,491
     - 7,336
     - 53,641
     - 4 and 4 lanes
     - 95,476
   * - whole block
     - 110,395
     - 16,640
     - 199,393
     - 36
     - 326,464

The requirements estimate about 110,000 instances as placed, and the block
holds 110,395 placed cells and 36 SRAM macros. The count was not steered: no
cell was added or function cut to move it.

Clean clone, hand-off and release
---------------------------------

Commit ``283f7d9`` was cloned afresh, with an empty ``HOME`` and an empty
``build/``, and three steps ran in order on 15 cores. It is release 1.0.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff`` (``SIGNOFF_JOBS=10``)
     - 57 min
     - exit 2: ``ibc_lane`` and ``ibc_engine`` ``SIGNOFF PASS`` with both
       ``record`` checks matched, one own check failed (flat timing)
   * - ``make handoff``
     - 18 s
     - exit 0, every view written (the layouts were already built)
   * - ``signoff run signoff/ibc_lane.toml --release``
     - 11 min
     - exit 0, ``SIGNOFF PASS``
   * - ``signoff run signoff/ibc_engine.toml --release``
     - 26 min
     - exit 0, ``SIGNOFF PASS``

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ibc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ibc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL hold/shift/FF: worst hold slack -1.0 ps
   handoff-check: every check passed

Every other own check of ``make signoff`` passed: the 256x128 check, both
floorplan checks, utilization, SLVT share (6.2% lane, 7.8% top, 6.7% whole
block), the other three flat runs, the scan shift through all 4 and all 20
chains, the reset simulation, the router's final count, the abstract check,
the hand-off check and both equivalence proofs.

The flat miss is on input ``axi_wdata[21]`` into
``u_registers.cfg_height[5]`` in ``shift`` at FF, the path that the top's own
sign-off passes at +10.1 ps. The constraints count the input delay from
``at_mean_arrival scan_clk``. In the flat netlist that mean takes in the
lanes' flops as well and reads 231.5 ps against 244.5 ps at the top alone,
while the capture flop, clocked through the shift clock mux, sees its edge at
278.3 ps. It stands in the pending list. A delay cell at that input by ECO, or
a flat input reference equal to sign-off's, is the next step.

.. code-block:: text

   FAIL hold/shift/FF: worst hold slack -1.0 ps
   Startpoint: axi_wdata[21] (input port clocked by scan_clk)
   Endpoint: u_registers.cfg_height[5]$_SDFFE_PP1P_
      0.0  231.5 ^ input external delay
      1.2  278.3 ^ u_registers.cfg_height[5]$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_R)
           -1.0   slack (VIOLATED)

Flat figures of that run at SS in ``func``: setup +22.1 ps, hold +11.6 ps at
FF, insertion 443.1 ps (``core_clk``) and 367.1 ps (``axi_clk``), skew
21.2 ps and 2.5 ps. ``.ci/run`` from another clean clone of the same commit
passed in 37 minutes, while the steps above ran beside it.

Not run or not checked here: the fakeram macros' insides (typical views, no
layout), devices in LVS, for which ASAP7 has no deck, and the DRC deck on the
top's other windows (it ran on 194 of 966).
