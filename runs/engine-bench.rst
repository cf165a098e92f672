Engine bench: surplus LCUs, the command_first survivor and run time
=====================================================================

Three items were left by the engine bench at commit ``73e9d60``: one branch
that no run reached, one register mutant that survived every run, and a run
time of about 34 s against the 40 s that the bench check allows. Every figure
below comes from ``signoff run signoff/ibc_engine.toml --only
bench,coverage,mutants -j 4``. The run before the changes (``--out
build/tb_engine/so_before``) used the bench and cases of ``73e9d60``, and the
run after them (``--out build/tb_engine/so_final``) used those of ``67a460e``.
The RTL was the same in both.

LCUs below the picture
----------------------

The unreached branch was the span of an LCU whose row lies below the picture
(``rtl/engine/dispatcher.sv`` line 132, a negative remainder of the height).
Only a stream that carries more LCUs than the picture has reaches it. The RTL
counts such an LCU on in raster order, gives it a vertical span of zero and so
treats every block as wholly outside the picture. It writes 2,688 empty words
with the counted column and row, still needs the LCU's four reconstruction
quadrants, writes them into the windows and the hash tables, and counts the
LCU in ``LCU_COUNT``. No status bit marks it. The next picture start restarts
the count. Nothing hangs and nothing is lost, so the outcome was written into
the specification (Search, Coordinates) and the interface specification
(Current pixels), and the model now takes each LCU's column and row from the
picture starts of its stream and keeps the window and the hash tables from one
picture to the next.

The new run ``surplus`` sends LCU 0 of a 128x112 picture, one LCU in row 1
below it, and then the same picture again after a new picture start. Every
word is compared with the model's. In the first cycle after the last beat of
the surplus LCU it checks that the next header is offered and reads
``STATUS``, which must read 0 (busy). ``LCU_COUNT`` is read once the surplus
LCU's words have left, and 3 at the end. Without the inserts of the surplus
quadrants the model gives 43 other words in the second picture, and the run
fails with 43 errors against those words, so it also shows that the inserts
are made.

.. code-block:: text

   case surplus: LCU 1 at row 1 below the picture, 8064 words, 8064 compared word for word, 31134 cycles
   coverage branches 100 % (at least 90), 540 of 540 covered

The surviving mutant
--------------------

Mutant 19 of the default draw, ``u_lane1.command_first inverted``, was
repeated from its own command (``mutants/runs/19.log.cmd``) and read in the
mutated netlist that the command compiles. There the inversion stands on the
register's output, and the hold path of the load enable reads that output,
so the register toggles on every edge without ``cand_valid``. ``tail_first``
copies it exactly 16 edges after the load, after 15 toggles, and so receives
the right value. The hand-written form inverts only the loaded value. A copy
of the RTL with the drawn form in all four lanes passed runs ``exact`` and
``rows``, and a copy with the loaded value inverted failed both (word 1344 of
``exact``). No input reaches the difference, because no command can follow
the last one by fewer than 16 cycles and a lane reset during the fetch cancels
the copy. The row in ``signoff/pending`` now says so, and the draw stays at
29 of 30.

Run time
--------

Most of a run's cycles were spent in two ways. One is rounds at a budget of 34.
The other is blocks without a valid candidate (quadrants 0 and 1 of every LCU
in column 0), which walk all 961 positions of the local pattern at two a
cycle. The changes are these:

- ``backpressure``, ``schedule`` and ``resets`` run the new case
  ``no_pattern`` (predictors and both hashes, round budget 8) in place of
  ``exact_small``. The resets run now reprograms the settings after its AXI
  reset.
- The AXI reset after which LCU 1 takes the reset settings as they are moved
  into run ``exact``, whose case is on those settings. It comes before the
  second header and the header capture check that follows it.
- ``edge_2160`` and ``flat`` take a round budget of 12, and ``rounds_zero``
  runs without the local pattern.
- ``workload`` is unchanged, and ``bench_lcu_cycles`` stays at 34,866, with
  ``bench_lcu_evaluations`` at 8,704.

The times are the simulator's wall time in each run's log. Both runs of the
check shared the machine with other work, which slowed the run before more. The report's
total, ``rtl_simulation_s``, read 38.8 s before (against 34 s recorded
earlier) and 24.5 s after. The same binaries, run one after the other on a quiet
machine, took 31.5 s before and 22.9 s after.

.. list-table::
   :header-rows: 1

   * - run
     - case before
     - simulated
     - time
     - case after
     - simulated
     - time
   * - ``workload``
     - ``workload``
     - 96 us
     - 6.31 s
     - ``workload``
     - 96 us
     - 4.12 s
   * - ``exact``
     - ``exact_small``
     - 74 us
     - 3.76 s
     - ``exact_small``, AXI reset
     - 74 us
     - 3.57 s
   * - ``edge``
     - ``edge_2160``, budget 34
     - 55 us
     - 2.89 s
     - ``edge_2160``, budget 12
     - 45 us
     - 1.88 s
   * - ``surplus``
     - 
     - 
     - 
     - ``surplus``
     - 28 us
     - 1.45 s
   * - ``rows``
     - ``row_offsets``
     - 19 us
     - 1.12 s
     - ``row_offsets``
     - 19 us
     - 1.20 s
   * - ``flat``
     - ``flat``, budget 34
     - 75 us
     - 3.80 s
     - ``flat``, budget 12
     - 45 us
     - 2.73 s
   * - ``enables``
     - ``enables``, ``rounds_zero``
     - 73 us
     - 3.94 s
     - ``enables``, ``rounds_zero`` without pattern
     - 54 us
     - 2.45 s
   * - ``backpressure``
     - ``exact_small``
     - 95 us
     - 5.87 s
     - ``no_pattern``
     - 45 us
     - 1.75 s
   * - ``resets``
     - ``exact_small``
     - 107 us
     - 6.97 s
     - ``no_pattern``
     - 50 us
     - 3.30 s
   * - ``axi``
     - 
     - 
     - 0.06 s
     - 
     - 
     - 0.05 s
   * - ``schedule``
     - ``exact_small``
     - 73 us
     - 3.31 s
     - ``no_pattern``
     - 22 us
     - 0.97 s
   * - ``range``
     - ``workload``, random predictors
     - 19 us
     - 1.03 s
     - unchanged
     - 19 us
     - 1.04 s
   * - total
     - 
     - 686 us
     - 39.0 s
     - 
     - 497 us
     - 24.5 s

Coverage and both mutant draws stayed where they were or rose:

.. code-block:: text

   before  branches 99.815 % (at least 90), 539 of 540 covered; not rtl/engine/dispatcher.sv:132 (cond_then)
   before  all 96.667 % (at least 85), 29 of 30 caught ... control 100 % (at least 70), 20 of 20 caught
   after   branches 100 % (at least 90), 540 of 540 covered
   after   all 96.667 % (at least 85), 29 of 30 caught ... control 100 % (at least 70), 20 of 20 caught
   after   note: survivor 19 (all): rtl/lane/ibc_lane.sv:48: u_lane1.command_first inverted

Not checked
-----------

The lane bench was not run again, because nothing that it reads changed (the
lane cases were written again byte for byte the same). Gate-level simulation
was not run. The run times are wall times on a shared machine, so a busy
machine can still add a few seconds.
