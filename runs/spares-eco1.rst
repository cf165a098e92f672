Spare cells and the first metal-only change
===========================================

Both levels were laid out again with spare cells in their base layers
(Specification, Spare cells), at 833 ps as for release 1.2. On the routed top
a scripted stage then made stepping 2, the surplus flag of ``STATUS`` and ID
0x1BC50002 (Interface specification, Surplus flag), in metal only
(Specification, Metal-only changes). The RTL of the base is still that of
``5c62b0f``. The figures below are from the base layouts of ``a173eef`` and
from the changed top built on them with the stage of ``605ea36``.

Spares
------

.. list-table::
   :header-rows: 1

   * - level
     - logic cells
     - groups
     - spares
     - share
     - pitch
     - farthest logic cell
   * - lane
     - 15,026
     - 23
     - 299
     - 1.99%
     - 20.7 um
     - 18.5 um
   * - top
     - 16,815
     - 26 on the grid, 8 named
     - 448
     - 2.66%
     - 23.3 um
     - 31.3 um

The pictures ``ibc_lane_spares.png`` and ``ibc_engine_spares.png`` in this
folder show the groups. The spare check passed on both placed levels, and its
self-test failed as it must on a spare flop moved behind ``clockgate$_1``::

   spare_registers_sdfh_core_1: net _06365_ is driven by clockgate$_1/GCLK
   FAIL spares/clocks
   selftest PASS: the spare check refused a spare flop on a gated clock

The sign-off ``structure``, ``equiv`` and ``rtl`` checks needed no entry for
the spares. The lane's final setup slack at 833 ps moved from +37.4 ps to
+30.0 ps and the top's from +1.3 ps to +25.8 ps; both changes are placement
noise plus the top's repair margin below.

What failed on the way
----------------------

An open spare output got no access from the router. The first trial of the
change stopped with ``DRT-0073`` on ``spare_g21_nor2_1/Y``: every M2 track over
the pin carried another net. Each logic spare's first input now comes from the
previous spare of its group, so every output but the buffer's has a routed net
that the change takes over, and the freed wire leaves the access open.

Routing the changed nets in rounds by top layer shut in the pins of later
rounds (``DRT-0073`` on ``spare_g6_nand2_1/A``), and one round on M2 to M4
alone left 238 violations among the changed nets, which must pass through the
held wiring. They now route in one round on M2 to M7, with no violation.

The first changed top missed 833 ps by 3,083 ps. The read data bits were
copies of the whole read mux on spares far apart (``axi_rdata[1]`` -1,543 ps),
and the height compare was 14 cells deep on spares up to 150 um apart
(-1,718 ps). Each read data bit now keeps its old data net and takes one term
on top of it (2 cells), the compares are registered every cycle from the
header registers, which hold still from the header beat on, the top gets four
groups beside the header registers and two beside the register file, a group
holds three NAND2, and the spare choice is refined while wires shorten. The
worst changed path then met 833 ps.

The base top's repair read +19.3 ps after routing, but its final report read
-1.6 ps at 833 ps and flat timing -3.7 ps, on the input path ``cur_data[104]``
to ``write_low[104]``: the repair session counts the input budgets from a
kinder mean clock arrival. The top's repair after routing now aims at 25 ps,
and the final report and flat timing read +25.8 ps.

The stepping 2 testbench showed that the LCU's load cannot be seen at the
ports, so no run could aim a clear at the set: the header slot frees when the
LCU's first half is in and the previous search has ended, which is also when
its second half may first come. The flag is now set three cycles after the
header beat, from the header registers, and the specification gives the reads
around each edge.

A hold miss of 2.6 ps at FF from the AXI clear register into the status flag
is mended with one pair of spare inverters ahead of the flag.

A ``make`` run with another thread count laid both levels out again under a
running sign-off, since each stage's stamp holds its command line. That
sign-off was stopped and started again. The lane built again at the default
count was byte-equal to the one signed off (``final.def`` sha256
``202004f8...``, ``final.gds`` ``028fba71...``).

The change
----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - registers that change
     - 14, of which 11 new (the flag, its held set, the AXI clear, the
       header's picture start, the slot's last state, the header mark, the
       sixth row bit, its held copy, both height compares, the set)
   * - gates copied from the patched netlist
     - 31, reading 54 nets of the base
   * - spares used
     - 34 NAND2, 22 NOR2, 21 inverters (2 of them the hold pair), 5 AOI22,
       3 OAI22, 11 scan flops
   * - nets whose pins change
     - 255: 162 routed again; 85 with no pin left, the spare chain nets
       whose spares the change took over; 8 with a driver's output alone,
       old hold buffers whose loads moved (``make eco1-compare``)
   * - masks that change
     - M1 to M7 and V1 to V6
   * - cells, places, fill, clock tree, pins, outline
     - unchanged (``frozen`` 10 of 10)

Checks of the changed top
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift of all 20 chains (``eco1-scan-shift``)
     - PASS
   * - reset simulation (``eco1-xprop``)
     - PASS, 2,454 cycles, no unknown control output
   * - flat timing with the base lanes (``eco1-flat-timing``)
     - PASS: setup +89.1 ps at 909 ps and +13.1 ps at 833 ps, hold +7.8 ps
       (``shift`` at FF) at both
   * - equivalence with the patched RTL (``eco1-equivalence``)
     - EQUIVALENT
   * - compare with the base (``eco1-compare``) and its self-test
     - PASS; 95,022 components and 36,384 unlisted nets unchanged
   * - hand-off views and their check (``handoff-check-eco1``)
     - PASS at both grades
   * - cycle comparison with the release (``eco1-cycle-compare``) and its
       self-test
     - PASS, 22 runs, 616,196 cycles; the self-test refuses STATUS bit 3

Sign-off
--------

Whole runs with ``--record`` of the base layouts of ``a173eef``, one at a
time, the lanes first:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold
     - power, drop
     - time
   * - ``ibc_lane``
     - SIGNOFF PASS, 28 passed
     - +112.1 ps, +11.2 ps
     - 57.2 mW, 0.69%
     - 17 min
   * - ``ibc_lane-1200``
     - SIGNOFF PASS
     - +36.1 ps, +11.2 ps
     - 62.3 mW, 0.75%
     - 
   * - ``ibc_engine``
     - SIGNOFF PASS, 29 passed
     - +91.5 ps, +11.7 ps
     - 278.5 mW, 1.72%
     - 35 min
   * - ``ibc_engine-1200``
     - SIGNOFF PASS, 29 passed
     - +15.5 ps, +11.7 ps
     - 303.4 mW, 1.88%
     - 36 min

``make own-checks`` on these layouts and on the changed top exited 0 in 15
minutes, every self-test refusing its bad input.

The changed top's whole run with ``--record``, ``ibc_engine-eco1``: SIGNOFF
PASS, 30 passed, setup +90.0 ps, hold +4.3 ps, 278.6 mW, drop 1.72%,
``frozen`` with no cell added, removed, resized or moved, and 255 nets whose
pins changed. Of those, 162 were routed again, 85 have no pin left and 8 only
a driver's output. No cell input is left open: ``structure`` reports 0
undriven nets and pins, and ``routing`` 0 of 36,637 signal nets open. ``ibc_engine-eco1-1200`` had no whole run at that point (see
`Release 1.3`_). A ``make -n signoff``
ran the sign-off loop, because its recipe line holds ``$(MAKE)``, so a second
whole run of ``ibc_lane`` (PASS, on the same ``final.def``) overlapped the
changed top's run, and a run of ``ibc_lane-1200`` was stopped part way.

Release 1.3
-----------

Commit ``e92d87e`` was cloned afresh with an empty ``build/``, and ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran in it alone on the 15
cores. It built the platform, both levels and the changed top from the
committed files, ran the six configurations whole with ``--record``, one at a
time, the lanes first and stepping 2 last, and then every own check. It exited
0 after 9,796 s (163 minutes).

.. code-block:: text

   SIGNOFF PASS ibc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ibc_lane-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ibc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ibc_engine-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ibc_engine-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ibc_engine-eco1-1200: 30 passed; not applicable: antenna, rebuilt, faults, record
   handoff-check: every check passed

The final DEFs of the lane, the base top and the changed top equal those of
the working build byte for byte (sha256 ``202004f8...``, ``879bcfe3...`` and
``3382a5b7...``). The GDS files of both levels differ from the working build's
only in the date fields of their library and structure headers: with those
zeroed, both hash the same.

Figures of these runs against release 1.2 (commit ``8d6d1ce``, the records of
``make signoff`` of ``e392157``). Setup at SS, hold the worst of SS and FF,
power of the workload at TT, drop the worse rail:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup, 1.2 then 1.3
     - hold
     - power
     - drop
     - wire length
   * - ``ibc_lane``
     - +113.4 ps, +112.1 ps
     - +11.4 ps, +11.2 ps
     - 57.0 mW, 57.2 mW
     - 0.62%, 0.69%
     - 176,663 um, 180,178 um
   * - ``ibc_lane-1200``
     - +37.4 ps, +36.1 ps
     - +11.4 ps, +11.2 ps
     - 62.0 mW, 62.3 mW
     - 0.67%, 0.75%
     - the same
   * - ``ibc_engine``
     - +77.3 ps, +91.5 ps
     - +3.1 ps, +11.7 ps
     - 276.9 mW, 278.5 mW
     - 1.71%, 1.72%
     - 435,298 um, 451,846 um
   * - ``ibc_engine-1200``
     - +1.3 ps, +15.5 ps
     - +3.1 ps, +11.7 ps
     - 301.6 mW, 303.4 mW
     - 1.87%, 1.88%
     - the same
   * - ``ibc_engine-eco1``
     - new: +90.0 ps
     - +4.3 ps
     - 278.6 mW
     - 1.72%
     - 453,830 um
   * - ``ibc_engine-eco1-1200``
     - new: +14.0 ps
     - +4.3 ps
     - 303.4 mW
     - 1.88%
     - the same

The top's timed endpoints rose from 27,912 to 28,060 with the spare flops, and
to 28,082 in stepping 2. The top's repair after routing now aims at 25 ps,
which gave the base top its extra setup slack.

Own checks of the same run, release 1.2 against 1.3 (the changed top in the
last column):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
     - release 1.3, base
     - release 1.3, stepping 2
   * - flat timing, setup at 909 ps and 833 ps
     - +78.8 ps, +2.8 ps
     - +101.8 ps, +25.8 ps
     - +89.1 ps, +13.1 ps
   * - flat timing, worst hold (``shift`` at FF)
     - +5.9 ps
     - +11.6 ps
     - +7.8 ps
   * - hand-off check, chip timing at SS, setup at 909 ps and 833 ps
     - +88.9 ps, +12.9 ps
     - +98.3 ps, +22.3 ps
     - +98.9 ps, +22.9 ps
   * - hand-off check, chip timing at FF, hold
     - +20.4 ps
     - +19.3 ps
     - +16.9 ps
   * - hand-off check, constraints read flat, worst hold (``shift`` at FF)
     - +5.9 ps
     - +11.6 ps
     - +3.3 ps
   * - scan shift
     - 4 and 20 chains
     - 4 and 20 chains
     - 20 chains
   * - reset simulation, RTL, synthesized and placed netlists
     - no unknown control output
     - lane 405 cycles and top 2,454 cycles, no unknown control output
     - 2,454 cycles, no unknown control output
   * - equivalence of the routed netlists with their RTL
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT (with the renamed copy)
   * - cycle comparison with commit ``5c62b0f``
     - 22 of 22 runs equal
     - 22 of 22 runs equal
     - 22 runs, 616,196 cycles; only 7 ``ID`` and 2 ``STATUS`` reads
       differ, as allowed

Every self-test of the same run refused its bad input (spares on a gated
clock, flat timing with eight times the lanes' wire load, the router's count,
the abstract, the hand-off views, equivalence, both cycle comparisons, the
compare and the splice of stepping 2).

In the same clone, ``make handoff`` then exited 0 after 21 s: the own checks
had already written the views of both steppings, ``build/handoff/`` and
``build/handoff/eco1/``, with the constraints of both grades. ``signoff run
--release -j 12`` followed for each configuration, one at a time, each
comparing its figures with the records that ``--record`` had just written:

.. code-block:: text

   make handoff exit 0 after 21 s
   release ibc_lane exit 0 after 654 s
   release ibc_lane-1200 exit 0 after 695 s
   release ibc_engine-eco1 exit 0 after 1676 s
   release ibc_engine-eco1-1200 exit 0 after 1694 s
   release ibc_engine exit 0 after 1441 s
   release ibc_engine-1200 exit 0 after 1552 s
   SIGNOFF PASS ibc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ibc_lane-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ibc_engine-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ibc_engine-eco1-1200: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ibc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ibc_engine-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ``record`` check passed: 15 of 15 items for the lanes, 19 of 19 for
the tops and for stepping 2.

Compared with release 1.2, the base top's clock arrives earlier: the mean
``core_clk`` arrival at its port registers at SS is 386.8 ps against 490.0 ps,
and ``axi_clk`` 353.2 ps against 370.8 ps (top sign-off, ``clocks``), and the
reference arrival of the hand-off's clock file at SS is 369.6 ps against
447.0 ps. A chip that takes release 1.3 balances its port registers to the new
clock files.

Release 1.3 is commit ``e92d87e``; the commits after it add only documents
and these records. Not checked
in these runs: the fakeram macros' insides (typical views, no layout), LVS
devices, for which ASAP7 has no deck, and the DRC deck outside the windows of
the top that the sign-off command draws.

Release 1.3.1
-------------

Commit ``e92d87e`` does not hold the rows of ``ibc_engine-eco1-1200`` in
``runs/signoff.csv``: they came in the commit after it. Its release runs
started with ``--record``, which writes the rows in the clone, and the
``--release`` runs then compared each figure with those rows, so nothing
compared the committed records, and a plain ``make signoff`` of ``e92d87e``
fails that configuration's ``record`` check. Release 1.3.1 is commit
``0686ab6``, which holds every row that the six configurations compare
against and changes no layout.

What changed against release 1.3:

- The stepping 2 testbench judged the paired ``STATUS`` reads of ``flag_rows``
  only when the second read was taken exactly four cycles after the first, a
  spacing that the interface specification does not promise. Each read is now
  judged at the edge where its address was taken, against the specification's
  window: after a header taken in cycle n, 0 up to the edge that ends n + 2,
  either value at n + 3 and 1 from n + 4; around a clear written at edge w, 1
  up to w and 0 from w + 2. Of its 16 aimed reads, 7 fall on such a boundary
  edge.
- ``make eco1-bench-selftest`` builds the bench on a copy of the stepping 2
  RTL whose surplus flag passes one more ``core_clk`` register before the read
  mux. ``flag_rows``, ``flag_clear`` and ``flag_meet`` each fail on it, for
  example ``STATUS read at cycle 103232 returned surplus 1, expected 0``. A
  stage that delays only ``axi_rdata`` and ``axi_rvalid`` and still samples
  ``STATUS`` at the handshake edge meets the specification, and the bench
  passes it.
- ``make eco1-compare`` reads pin directions from the LEFs and sorts the 255
  changed nets: 162 routed with a driver and inputs, 85 with no pin left (the
  spare chain nets whose spares the change took over) and 8 with a driver's
  output alone (old hold buffers whose loads moved). An input without a single
  driver, or without wiring, fails it, and its self-test now also takes the
  driver off one changed net. The record had said "93 left with one pin".
- Flat timing prints each clock's worst setup and hold, so the AXI clock's
  slack is read from its own paths, and ``make eco1-vt-share`` counts the SLVT
  share of the changed top.
- CI runs its three independent chains side by side: 658 s from a clean clone
  of ``0686ab6``, against 1,463 s on the landing of ``6fd249a``.

The stepping 2 runs still take about 46 s one after another (52 s before),
over the 40 s that keeps ``gatesim`` and ``mutants`` quick. ``flag_rows`` needs
87 LCUs for its three heights, and the engine takes a reconstruction beat at
most every fourth cycle, so that run alone cannot go below about 13 s, and the
other runs come to about 27 s.

Commit ``0686ab6`` was cloned afresh with an empty ``build/``, and plain
``make signoff SIGNOFF_JOBS=12`` ran in it alone on the 15 cores. It built
the platform, both levels and the changed top from the committed files, ran
the six configurations whole, one at a time, and then every own check. It
exited 0 after 9,573 s (160 minutes). Each ``record`` check compared the
clone's figures with the committed rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS ibc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ibc_lane-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ibc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ibc_engine-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  bench        15 of 15 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  gatesim      24 of 24 items passed, 1232 s
   PASS  mutants      2 of 2 items passed, 1570 s
   SIGNOFF PASS ibc_engine-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ibc_engine-eco1-1200: 31 passed; not applicable: antenna, rebuilt, faults
   PASS eco/listed nets: 162 routed with a driver and inputs, 85 with no pin, 8 with a driver's output alone; no input without a driver
   selftest PASS: the bench refused stepping 2 with the surplus flag read one core cycle late
   handoff-check: every check passed

The final DEFs of the lane, the base top and the changed top are byte-equal to
those of ``e92d87e`` (sha256 ``202004f8...``, ``879bcfe3...`` and
``3382a5b7...``). Every figure of the six whole runs equals that of release 1.3
(setup, hold, power, drop, clock arrival), and every line of the own checks
that both releases print reads the same. On the changed bench, stepping 2 kept
lines and branches at 100% and caught 29 of 30 and 20 of 20 mutants at both
grades, with the known ``command_first`` survivor.

The new per-clock lines of flat timing give the AXI clock's own slack:

.. list-table::
   :header-rows: 1

   * - ``axi_clk`` paths
     - stepping 1, 909 ps
     - stepping 1, 833 ps
     - stepping 2, 909 ps
     - stepping 2, 833 ps
   * - setup, ``func`` at SS
     - +220.2 ps
     - +126.5 ps
     - +89.1 ps
     - +13.1 ps
   * - hold, ``func`` at FF
     - +16.6 ps
     - +16.6 ps
     - +12.9 ps
     - +12.9 ps

In stepping 2 the worst setup path of the whole block is the ``core_clk``
launch into ``u_registers.axi_rdata[1]``, which the change rewired, and its
worst hold in ``shift`` (+7.8 ps) ends at ``u_registers.axi_rdata[2]``.

In the same clone, ``make handoff`` exited 0 after 27 s, writing the views of
both steppings, and ``signoff run --release -j 12`` ran for each
configuration, one at a time:

.. code-block:: text

   SIGNOFF PASS ibc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ibc_lane-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ibc_engine-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ibc_engine-eco1-1200: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ibc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ibc_engine-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ``record`` check passed against the committed rows (15 of 15 items for
the lanes, 19 of 19 for the tops). The runs took 753 s, 661 s, 1,649 s,
1,677 s, 1,806 s and 1,657 s in that order. Release 1.3.1 is commit
``0686ab6``; the commits after it add only documents and these records. Not
checked in these runs: the fakeram macros' insides (typical views, no
layout), LVS devices, for which ASAP7 has no deck, and the DRC deck outside
the windows of the top that the sign-off command draws.
