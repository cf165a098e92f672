Flat hold in shift: input repair against the whole block's reference
======================================================================

``make signoff`` from a clean clone of commit ``283f7d9`` (release 1.0, run
record *Closing runs of both levels*) gave ``SIGNOFF PASS`` at both levels but
failed one own check: flat timing of both levels as one netlist read a hold
slack of -1.0 ps in ``shift`` at FF. This record gives the cause, the change to
the top's ECO stage, the trial that judged it, and the runs on the changed
layout. The RTL is unchanged (commit ``5c62b0f``), and so is the lane's layout.

Cause
-----

Both modes count input delays from ``at_mean_arrival``, the mean clock arrival
at the port registers. In ``shift`` the top's AXI-domain registers take ``clk``
through the shift clock mux and are clocked about 40 ps after that mean, so
their input paths need hold delay. The ECO stage repaired ``shift`` hold on the
top alone, with 5 ps of margin. There the lanes are abstracts, and the mean
covers the top's registers only: its reference pin
(``u_recon.ins_data[11]$_DFFE_PP_/CLK``) stands at 244.5 ps. In the flat
netlist the lanes' flops count too, and the reference stands at 231.5 ps, 13 ps
earlier, so every input path of the top loses 13 ps there.

The worst flat endpoints in ``shift`` at FF before the change (a probe: the
flat timing script with one ``report_checks -path_delay min`` added, not kept in
the repository, on the layouts of release 1.0):

.. code-block:: text

   u_registers.cfg_height[5]$_SDFFE_PP1P_/D     -0.98 (VIOLATED)   from axi_wdata[21]
   u_registers.axi_rdata[7]$_DFFE_PP_/D          3.76 (MET)
   u_registers.axi_rdata[4]$_DFFE_PP_/D          5.15 (MET)
   u_registers.axi_rdata[5]$_DFFE_PP_/D          5.51 (MET)
   u_cur_buffer.write_low[79]$_DFFE_PP_/D        7.81 (MET)
   u_lane*/u_cost.g_sub_block[2].cost_register[7]$_DFFE_PP_/SI   11.59 (MET, inside each lane)

Change
------

The ECO stage now repairs the top's input hold against a reference that lies
15 ps before the SDC's: 13 ps as measured in the flat netlist and 2 ps to
spare. It sets the inputs' minimum delay to -15 ps from the same reference pin
for its own repair only (``eco_input_hold_offset`` in the top's settings,
commit ``d23cd7c``). The constraints themselves are unchanged, so sign-off
and flat timing read the same SDC as before. The lane's settings leave the
offset out, because in the whole block the lane's inputs come from the top's
registers.

Trial
-----

The ECO stage ran on a copy of the routed top of release 1.0 at seven layout
threads, followed by the finishing stage and the four flat runs:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO of release 1.0
     - ECO with the offset
   * - endpoints under the margin before repair
     - 15, worst -6.8 ps
     - 219, worst -16.6 ps
   * - hold buffers inserted
     - 290
     - 554
   * - worst ``shift`` hold after repair (ECO's own view)
     - +6.1 ps
     - +5.3 ps
   * - router violations after the ECO's detailed route
     - 0
     - 0
   * - flat ``shift`` hold at FF
     - -1.0 ps
     - +11.6 ps (a lane's scan link, as in ``func``)
   * - flat ``func`` setup at SS
     - +22.1 ps
     - +22.1 ps

The flow then ran at its default eight threads. Every stage of the top before
the ECO came out the same as in release 1.0 (``route.def`` byte for byte), and
the ECO gave the same figures as the trial. The lane's ECO stage ran again
because its script changed, and wrote a byte-identical database, so no later
lane stage ran.

Whole runs with ``--record``
----------------------------

Both levels had a whole sign-off run with ``--record`` on the layouts of commit
``d23cd7c``.

.. code-block:: text

   SIGNOFF PASS ibc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 2000 s
   SIGNOFF PASS ibc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run took 34 minutes and the lane's 16, at 8 jobs, one after the
other. The lane's figures in ``runs/signoff.csv`` came out unchanged (setup
+26.4 ps, hold +11.8 ps), as its layout is.

.. list-table::
   :header-rows: 1

   * - figure (top sign-off)
     - release 1.0
     - now
   * - setup, ``func`` at SS
     - +48.8 ps
     - +48.8 ps
   * - hold, worst of both modes and all corners
     - +10.1 ps (``shift`` at FF, ``axi_wdata[21]``)
     - +13.1 ps (``func`` and ``shift`` at FF, a scan link in ``u_hash``)
   * - worst input hold, ``shift`` at FF
     - +10.1 ps, ``axi_wdata[21]`` to ``u_registers.cfg_height[5]``
     - +21.4 ps, ``cur_data[83]`` to ``u_cur_buffer.write_low[83]``
   * - input hold endpoints under 20 ps, ``shift`` at FF
     - 31
     - 0
   * - ``axi_clk`` setup at SS, hold at FF
     - +183.1 ps, +15.9 ps
     - +183.3 ps, +15.9 ps
   * - cell area
     - 4,898.5 um2
     - 4,920.5 um2
   * - wire length
     - 440,234 um
     - 441,072 um
   * - power (TT)
     - 276.57 mW
     - 276.60 mW
   * - placed cells
     - 34,491
     - 34,755

The worst setup paths are those of release 1.0 (run record *Closing runs of
both levels*, section Worst paths): ``core_clk`` +48.8 ps from
``u_dispatcher.ring[2]`` to ``u_dispatcher.held_y[17]``, ``axi_clk`` +183.3 ps
into ``u_registers.axi_rdata[0]``. The top's worst hold path is now a scan link
in ``core_clk``, the same at FF in both modes:

.. code-block:: text

   Startpoint: u_hash.u_recon_generator.staged_run[3][8]$_DFFE_PP_
   Endpoint: u_hash.u_recon_generator.staged_run[3][2]$_DFFE_PP_
      0.2465 ^ u_hash.u_recon_generator.staged_run[3][8]$_DFFE_PP_/CLK    (behind clockgate$_545)
      0.2830 v u_hash.u_recon_generator.staged_run[3][2]$_DFFE_PP_/SI     (QN straight to SI)
      0.2830 ^ u_hash.u_recon_generator.staged_run[3][2]$_DFFE_PP_/CLK    (behind clockgate$_544)
     -0.0299   clock reconvergence pessimism
      0.0131   slack (MET)

What limits it is clock arrival: the two registers sit behind different clock
gates on different leaves, and the capture edge comes 36.5 ps after the launch
edge (29.9 ps of it shared and credited back). The link has no cell, and the
ECO left it alone since it passed its 5 ps margin. If margin were needed, a
larger ``eco_hold_margin`` would put a hold buffer on such links; they carry no
functional path.

Flat timing on the same layouts (``make flat-timing``'s script, four runs):

.. code-block:: text

   PASS hold/func/FF: worst hold slack 11.6 ps
   PASS hold/func/SS: worst hold slack 30.5 ps
   PASS setup/func/SS: worst setup slack 22.1 ps, total 0.0 ps
   PASS insertion/core_clk: 443.2 ps at u_hash.u_lookup_generator.string_returned[1]$_DFF_P_/CLK, allowed 595, over 25556 pins
   PASS skew/core_clk: 21.2 ps, from 421.9 at u_hash.u_lookup_generator.lookup_bucket[262]$_DFFE_PP_/CLK, allowed 100
   PASS insertion/axi_clk: 367.3 ps at u_registers.cfg_height[1]$_SDFFE_PP0P_/CLK, allowed 714, over 84 pins
   PASS skew/axi_clk: 2.5 ps, from 364.8 at u_registers.cfg_height[2]$_SDFFE_PP0P_/CLK, allowed 100
   PASS hold/shift/FF: worst hold slack 11.6 ps
   PASS hold/shift/SS: worst hold slack 30.5 ps
   PASS setup/shift/SS: worst setup slack 318.1 ps, total 0.0 ps

By the same probe, the worst flat input path in ``shift`` at FF is now ``cur_data[83]`` to
``u_cur_buffer.write_low[83]`` at +13.3 ps, and the path that failed,
``axi_wdata[21]`` to ``u_registers.cfg_height[5]``, reads +25.8 ps with two
more hold buffers. If more margin were needed, the next step would be to clock
the AXI-domain registers in ``shift`` closer to the mean, by a tap of the shift
clock mux's tree that is balanced against the core leaves, rather than to add
delay on every input.

Cells as placed
---------------

Counted from the final layouts. ``placed_cells`` is the sign-off command's
figure (standard cells other than taps and fill). The whole block counts the
top once and each lane four times.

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
     - 34,755
     - 7,336
     - 53,495
     - 4 and 4 lanes
     - 95,594
   * - whole block
     - 110,659
     - 16,640
     - 199,247
     - 36
     - 326,582

The 264 new cells are the ECO's extra hold buffers. The requirements estimate
about 110,000 instances as placed.

Clean clone
-----------

Commit ``339a799``, which holds the flow of ``d23cd7c`` and the records above,
was cloned afresh, with an empty ``HOME`` and an empty ``build/``, and
``make signoff`` ran on 15 cores (``SIGNOFF_JOBS=10``). It exited 0 in 51
minutes. Both rebuilt final DEFs and netlists are the same as those of the
whole runs above.

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ibc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ibc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS slvt/block (4 lanes): 6.7% of 110659 cells (RVT 92633, LVT 10621, SLVT 7405), allowed 32%
   PASS hold/shift/FF: worst hold slack 11.6 ps
   handoff-check: every check passed

Every own check of ``make signoff`` passed: the 256x128 check, both floorplan
checks, utilization (lane 53.0%, top 53.4%), SLVT share (6.2% lane, 7.7% top,
6.7% whole block), the four flat runs as listed above, the scan shift through
all 4 and all 20 chains, the reset simulation of RTL, synthesized and placed
netlists, the router's final count (0 at both levels and after the ECO), the
abstract check, the hand-off check and both equivalence proofs.

Then ``make handoff`` (14 s, exit 0, every view written, the layouts being
built) and ``signoff run --release`` at each level, each with its own
``--out``, ran in the same clone:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff`` (``SIGNOFF_JOBS=10``)
     - 51 min
     - exit 0, both levels ``SIGNOFF PASS``, every own check passed
   * - ``make handoff``
     - 14 s
     - exit 0
   * - ``signoff run signoff/ibc_lane.toml --release``
     - 13 min
     - exit 0, ``SIGNOFF PASS``
   * - ``signoff run signoff/ibc_engine.toml --release``
     - 26 min
     - exit 0, ``SIGNOFF PASS``

.. code-block:: text

   SIGNOFF PASS ibc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ibc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

After these steps, ``.ci/run`` from another clean clone of commit ``339a799``,
with an empty ``HOME``, exited 0 in 31 minutes.

Commit ``339a799`` is release 1.1. Not run or not checked here: the fakeram
macros' insides (typical views, no layout), devices in LVS, for which ASAP7 has
no deck, and the DRC deck on the top's other windows (it ran on 194 of 966).
