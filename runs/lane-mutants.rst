Lane mutants: the tail_y and tail_use survivors
===============================================

The lane keeps a copy of each command (``tail_use``, ``tail_y`` and the other
``tail_`` registers of ``ibc_lane``), loaded on the edge that issues the
command's last slice and read by the lane bests when they compare. Two mutants
of this copy have survived every lane run since the exact queue reference went
into the bench: mutant 1 of the default draw (``tail_y[6]`` inverted) and
mutant 98 of the control draw (``tail_use`` inverted). A copy of the RTL that
loads either bit inverted fails run ``basic`` at word 0, so the drawn mutants
had to change something else.

Both figures below come from ``signoff run signoff/ibc_lane.toml --only
bench,coverage,mutants -j 4``. The run before (``--out build/tb_lane/before``)
was made at commit ``73e9d60`` and the run after (``--out build/tb_lane/final``)
at commit ``895f180``. The RTL, the bench and the lane cases were the same in
both.

What the drawn mutants change
-----------------------------

Both mutants were repeated from their own commands
(``mutants/runs/1.log.cmd`` and ``mutants/runs/98.log.cmd``, run ``shift``,
which ends in ``BENCH PASS``) and read in the mutated design that those
commands compile. For ``tail_y[6]`` it reads as follows, where ``_0566_`` is the
register, ``_0071_`` is ``fetch_active && fetch_last`` and bit 1 of
``_1623_`` switches the mutant on:

.. code-block:: text

   assign _1457_ = _0566_[6] ^ _1623_[1];
   assign _1148_ = _0071_ ? _0553_ : { _1457_, _0566_[5:4], _1490_, _0566_[2:0] };
   always @(posedge clk)
     _0566_ <= _1148_;

The inversion stands on the register's output, and the multiplexer that holds
the register between loads reads that inverted output. The register therefore
flips on every edge on which it is not loaded. Its readers see the inverted
value in the first cycle after the load, the right value in the second, and so
on. ``tail_use`` is built the same way (``_1565_ = _0563_ ^ _1623_[98]``). The
hand-written form inverts only the loaded value and holds it, which is why it
fails.

A simulation of the mutated design in run ``basic``, printing the copy around
each load, showed the lane bests' clock gate enabled in the eighth cycle after
the load, where both mutants read the loaded value:

.. list-table::
   :header-rows: 1

   * - cycle after the load condition
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - ``tail_y[6]``, RTL
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``tail_y[6]``, mutant 1
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
   * - ``tail_use``, mutant 98 (RTL 1)
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
   * - block gate enable
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1

Why the lane runs cannot see it
-------------------------------

With ``scan_en`` low the copy is read only in the compare cycle: the found
flags, the enables of the block and string clock gates and word 0 of a
finishing bank all take it under ``compare``. The load is on the edge that
issues slice S-1, and that slice then takes six edges through the row
pipeline, one through the accumulator's done flag and one through the cost
register, so the compare falls in the eighth cycle after the load edge. The fetch counter,
the accumulator's slice counter and the slice valid chain are cleared by the
same synchronous reset, so they stay in step, and a reset between the load and
the compare cancels the compare. A command closer than S cycles to the one
before (which the interface forbids) extends the fetch without restarting its
slice count. After seven flips the copy holds the right value, so no input with
``scan_en`` low reaches the difference.

To check this beyond the lane runs, the RTL was simulated beside three copies
of it: the drawn form of each mutant (output inverted, hold path reading the
inverted output) and the hand-written form of mutant 1. Every input was random
in every cycle, including commands closer than S cycles, random flags and
random resets, and every output was compared in every cycle. This harness was
a scratch build and is not part of the project.

.. list-table::
   :header-rows: 1

   * - stimulus
     - cycles
     - drawn ``tail_y[6]``
     - drawn ``tail_use``
     - hand-written ``tail_y[6]``
   * - ``scan_en`` low, commands in 5 to 80% of cycles, resets up to 5%
     - 4,000,000 (8 runs)
     - no difference
     - no difference
     - differs by cycle 72 to 231
   * - ``scan_en`` and ``test_mode`` each high in a random 5% of cycles
     - 1,298 and 807 (2 runs)
     - differs by cycle 123 and 43
     - differs by cycle 1,297 and 806
     - differs by cycle 103 and 29
   * - shifts of 1 to 19 cycles, each followed by a reset, commands S apart and
       blocks opened by ``cand_first`` as the interface allows
     - 2,000,000 (4 runs, 5,734 shifts)
     - no difference
     - no difference
     - differs by cycle 29 to 116

With ``scan_en`` high every clock gate of the lane bests is open, so they load
positions, costs and string lengths from the copy on every edge, and the RTL
shows the difference. What they hold after a shift is not specified. The
integration notes (section Test) require a core reset after any scan
operation, and after a reset every best is written by its block's own commands
before it is offered, as the third row of the table shows. With commands closer
than S cycles after such a reset, which the interface forbids, a block's first
command can be lost and a stale best shows, so the same harness did find
differences there. In the netlist the scan chains shift through these
registers anyway. No check written from the specification can therefore see
either mutant, and no test was added.

The command's own proofs did not clear them either. For mutant 1 its
equivalence proof reports a difference in frame 51 of its model, for mutant 98
that proof stopped undecided, and a second analysis of each found a difference
in frame 25. Both stay survivors.
The rows ``bench:ibc_lane:survivor/tail_y`` and
``bench:ibc_lane:survivor/tail_use`` in ``signoff/pending`` now give the
mechanism and the reason.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (``build/tb_lane/before``)
     - after (``build/tb_lane/final``)
   * - default draw
     - 29 of 30 (96.7%), survivor 1
     - 29 of 30 (96.7%), survivor 1
   * - control draw
     - 19 of 20 (95.0%), survivor 98
     - 19 of 20 (95.0%), survivor 98
   * - lines
     - 207 of 207
     - 207 of 207
   * - branches
     - 74 of 74
     - 74 of 74
   * - bench, 9 runs (``rtl_simulation_s``)
     - 0.71 s
     - 0.57 s
   * - bench check, wall time with the other checks beside it
     - 693 s
     - 596 s

.. code-block:: text

   after  PASS  mutants      2 of 2 items passed
       note: survivor 1 (all): rtl/lane/ibc_lane.sv:111: tail_y[6] inverted (Yosys's $dff, pin Q, bit 6 of 7)
       note: survivor 98 (control): rtl/lane/ibc_lane.sv:111: tail_use inverted

Not checked
-----------

Gate-level simulation was not run. The bench's own times differ only with the
load of the machine, since nothing that the bench reads changed. The scratch simulation is random and not a
proof, and the command's proofs did not decide either mutant. The copies of the
RTL with the drawn forms were not run through the lane bench, since the
command's own runs of the drawn mutants pass every lane run.
