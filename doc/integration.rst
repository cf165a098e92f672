Integration notes
=================

The engine is delivered as one hardened block, ``ibc_engine``, which contains
four copies of the hardened lane ``ibc_lane``. The chip sees only the top's
ports, listed in the interface specification. This document gives what the
chip must provide around the block and what it receives. The views handed to
the chip are listed under `Hand-off views`_.

The block is signed off at two grades on the same layouts: 1.1 GHz
(``core_clk`` 909 ps) and 1.2 GHz (833 ps), see `Grades`_. Measured figures are
from the layouts of stepping 3, RTL commit ``e421dcf`` with spare cells, as
signed off in the runs of release 1.4: ``make signoff`` with ``--record`` from
a clean clone of commit ``cc2d4ed`` (run record *Stepping 3: LCU column and row
at full width, pattern centres by quadrant*). Each table names the run that
made its figures:

.. list-table::
   :header-rows: 1

   * - run
     - what it is
   * - lane sign-off
     - whole sign-off runs of ``ibc_lane`` and ``ibc_lane-1200``
   * - top sign-off
     - whole sign-off runs of ``ibc_engine`` and ``ibc_engine-1200``
   * - flat timing
     - ``make flat-timing``, both levels timed as one netlist with their
       parasitics, at 909 and at 833 ps
   * - floorplan stage, placement stage
     - the stages of ``make gds-lane`` and ``make gds-engine`` that made the
       signed-off layouts
   * - reset simulation
     - ``make xprop``, the four-state reset run of both levels' RTL and netlists

Hand-off views
--------------

``make handoff`` writes every view of the routed block into ``build/handoff/``.
It depends on the layout stages of both levels, so a clean checkout builds the
layout first, and each view is written again whenever the content of its
inputs changes. The stages are ``flow/handoff.mk`` and the scripts in
``flow/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``ibc_engine.gds``
     - GDSII of the whole block as ``make gds-engine`` writes it for sign-off,
       with the standard cells and the four lanes merged in. The fakeram macros
       remain empty cells, because the PDK has no layout for them.
   * - abstract
     - ``ibc_engine.lef``
     - LEF macro of 450.144 by 209.52 um. Signal pins are on M4 (west, east)
       and M5 (north, south), each with its own wiring on its layer. M1 to M7
       are obstructed over the whole block, the M8 straps are obstructions,
       and ``VDD`` and ``VSS`` are the M9 straps.
   * - timing views
     - ``ibc_engine_SS.lib``, ``ibc_engine_TT.lib``, ``ibc_engine_FF.lib``
     - Liberty, one cell. Each corner is written in a session of its own from
       the routed layout and its parasitics, with the ``func`` constraints read
       without their driving cell.
   * - clock arrivals
     - ``ibc_engine_SS.clocks``, ``_TT.clocks``, ``_FF.clocks``
     - for each clock, the mean arrival at the block's registers and the early
       and late arrival at the register nearest that mean, in ps
   * - netlists
     - ``ibc_engine.v``, ``ibc_lane.v``
     - Verilog of both levels without fill cells. The top instantiates the
       lanes as ``ibc_lane``.
   * - parasitics
     - ``ibc_engine.spef``, ``ibc_lane.spef``
     - SPEF of both levels. The lane's file serves all four instances.
   * - constraints
     - ``ibc_engine.func.sdc``, ``ibc_engine.shift.sdc`` (1.1 GHz);
       ``ibc_engine-1200.func.sdc``, ``ibc_engine-1200.shift.sdc`` (1.2 GHz)
     - The block's own constraints of each mode and grade, with propagated
       clocks, the core period written out and the register nearest the mean
       clock arrival named as the reference pin of the port delays. The
       driving cell and the sign-off helper are left out.
   * - pin order
     - ``ibc_engine.pins``
     - text, described below

The timing views are written without the input driving cell, because the chip
adds its own and the views would otherwise count it into every arc. The port
budgets count from the clock arrival at the block's registers, which no
Liberty file can hold, so it is delivered in the clock arrival files.

Note that a timing view must be read with the clock propagated at ``clk``. With
an ideal clock there, the timer moves the block's internal clock back by the
clock tree delay that the view lists for the pin (``min_clock_tree_path`` and
``max_clock_tree_path``). At the slow corner that made hold at the block's
inputs look about 400 ps better than the block's own analysis.

The first line of the pin order file gives the block's name and its width and
height in um. Every further line describes one port bit: edge (``south``,
``east``, ``north`` or ``west``), layer, position of the pin's centre along the
edge in um, direction, and name. The position is counted from the west edge on
the south and north edges and from the south edge on the east and west edges.
The lines run edge by edge in that order, and by increasing position along
each edge. The supply pins are not listed.

.. code-block:: text

   ibc_engine 450.144 209.520
   south M5     5.004 input  clk
   west  M4   182.268 input  cur_valid

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make handoff-check`` tries the views as the chip would use them, in sessions
that read only ``build/handoff/``, the PDK and the test inputs in
``tests/cases/handoff/``. The chip's trial timing uses a netlist with one
register on every port bit of ``ibc_engine``, taken from the RTL ports. Each
register stands for the chip's whole side of its interface: it is clocked at
the early and late arrival of the block's reference register, and its
clock-to-output delay (inputs of the block) or its setup and hold (outputs) is
set to the budget of `Port budgets`_ through SDF. The ``clk_phase`` register is
clocked at the pin and settles 50 to 300 ps after it. The AXI ports are timed
over two cycles of ``clk``, setup is not checked on the scan ports, and hold is
not checked on the resets, as in the block's constraints. The budgets are in
``tests/cases/handoff/budgets.txt`` and the chip's constraints in
``tests/cases/handoff/chip.func.sdc``.

The chip trial and the constraints run at each grade, with the constraints
of that grade. The figures are from the hand-off check run of release 1.4
(``make handoff-check`` within ``make signoff`` with ``--record`` from a clean
clone of commit ``cc2d4ed``, logs in ``build/handoff_check/``).

.. list-table::
   :header-rows: 1

   * - check
     - what it shows
     - result
   * - ports
     - the abstract, the three timing views, the top's netlist and the pin
       order file list the same ports with the same directions and bus widths,
       and the supplies are on M9 alone
     - 34 ports, 510 bits, 166 supply straps
   * - pin places
     - every signal pin of the abstract stands on the edge, layer and position
       (within 1.5 nm) of the pin order file
     - 46 south, 98 east, 106 north, 260 west
   * - layout
     - the GDS has ``ibc_engine`` as its only top cell, the outline of the
       abstract, four lane instances with their layout, and no empty cell but
       the fakeram macros
     - passed
   * - chip timing, SS
     - the chip netlist links to the abstract and the slow view, every port
       bit has a timing port, and every register on a timed pin meets setup
       and hold
     - 1.1 GHz: worst setup +82.4 ps, worst hold +50.2 ps; 1.2 GHz: worst
       setup +6.4 ps, worst hold +50.2 ps (setup and hold on the
       reconstruction inputs)
   * - chip timing, TT
     - the same with the typical view
     - 1.1 GHz: +178.5 ps, +32.9 ps; 1.2 GHz: +102.5 ps, +32.9 ps
   * - chip timing, FF
     - the same with the fast view
     - 1.1 GHz: +231.9 ps, +20.3 ps; 1.2 GHz: +155.9 ps, +20.3 ps
       (setup and hold on the reconstruction inputs)
   * - untimed pins
     - the pins without arcs in each timing view are exactly the ports that no
       path of the netlist reaches in ``func`` at SS
     - 41 pins (``test_mode``, ``scan_en``, eight inputs that drive nothing and
       31 outputs driven by constants)
   * - constraints
     - both modes read onto the delivered netlists and parasitics, flat, find
       every name, leave no endpoint unconstrained, and meet timing
     - 1.1 GHz: ``func`` setup +99.5 ps at SS and hold +10.5 ps at FF,
       ``shift`` setup +315.0 ps at SS and hold +9.9 ps at FF; 1.2 GHz:
       ``func`` setup +23.5 ps and hold +10.5 ps, ``shift`` setup +239.0 ps
       and hold +9.9 ps

``make handoff-check-selftest`` damages one view at a time. The port check
refused an abstract with ``cur_valid`` renamed, the same abstract with that pin
moved 2 um along its edge, a timing view and a netlist with it renamed. The
chip timing refused the renamed timing view and one with 300 ps more setup on
``rec_valid``. The comparison of untimed pins refused a view without the arcs
of ``rec_valid``, the constraints refused the renamed netlist, and the layout
check refused a GDS whose lane was emptied.

The following was not checked. The abstract was not routed to at a chip
level, so pin access through the obstructions was not tried. The ``shift`` mode was timed only flat, since the timing views hold
``func`` alone. The abstract and the pin order file are both written from the
routed database, so their agreement does not show that the pins stand where
the floorplan intended.

Grades
------

One layout of each level serves two speed grades. The layouts are built with
constraints at 833 ps, so the 1.1 GHz grade is met with margin on the same
silicon. Every port budget is the same delay in ps at both grades, because the
wires to the neighbours do not get faster, and the AXI clock stays half the
core clock.

.. list-table::
   :header-rows: 1

   * - grade
     - ``core_clk``
     - ``axi_clk``
     - constraints the chip reads
     - sign-off configurations
   * - 1.1 GHz
     - 909 ps
     - 1,818 ps
     - ``ibc_engine.func.sdc``, ``ibc_engine.shift.sdc``
     - ``ibc_lane``, ``ibc_engine``
   * - 1.2 GHz
     - 833 ps
     - 1,666 ps
     - ``ibc_engine-1200.func.sdc``, ``ibc_engine-1200.shift.sdc``
     - ``ibc_lane-1200``, ``ibc_engine-1200``

The layout, abstract, netlists, parasitics, timing views, clock arrival files
and pin order file are the same at both grades. A timing view holds no
period, so the chip times it at its own. The block's own constraints differ
only in ``core_period``, which sets ``core_clk`` and the bound of one core
period on the reset wires. The scan shift clock is 5.0 ns at both grades.

Steppings
---------

The top exists in three steppings. Steppings 1 and 2 share one base layout,
and stepping 2 changed it in metal only to add the surplus flag of ``STATUS``.
Stepping 3 is a new layout of the top on the same lanes, with the surplus flag
in its RTL and the LCU column and row counted at full width (Interface
specification, Earlier steppings). Software tells the steppings apart by
``ID``: 0x1BC50001, 0x1BC50002 and 0x1BC50003.

This repository builds stepping 3, whose views ``make handoff`` writes into
``build/handoff/`` with the constraints of both grades (`Grades`_). Its
outline, ports, macro places, supply straps and lanes are those of steppings 1
and 2, and every pin stays on its edge, but the pin places are not: the
floorplan places the pins by their connections within each edge's range, so
387 of the 512 signal pins moved along their edges (all 260 on the west edge,
102 of 107 on the north and 25 of 46 on the south; median 1.1 um, at most
29.9 um), and the order on the north and south edges changed. The 99 result
pins on the east edge stand where they stood. The chip therefore takes the new
abstract and pin order file and routes to them again. The cells, their places,
the clock tree and every mask of the top's own wiring are new. The views of
steppings 1 and 2, and the metal-only stage that made stepping 2, are built
from commit ``0686ab6``.

Clock and phase
---------------

``clk`` is the block's only clock pin. The chip's clock spine must end at it,
and the block's tree starts there. ``clk_phase`` is sampled by the divider
register, which is fixed in the rows beside the pin and clocked from the root
of the tree. It is therefore timed against ``clk`` at the pin, not against the
port registers. The chip should launch it from a flop clocked early on its
spine, close to the pin. A flop balanced with the block's port registers misses
the window, and the block's AXI clock would then run in antiphase with the
chip's.

.. list-table::
   :header-rows: 1

   * - provided by the chip
     - requirement
     - set by
   * - clock pin
     - ``clk`` on the south edge, 5.0 um from the southwest corner, on M5
     - ``flow/ibc_engine/floorplan.tcl``, at (5.00, 0.04) um in the floorplan
       stage
   * - clock spine
     - ends at the southwest corner
     - ``flow/ibc_engine/floorplan.tcl``
   * - clock period
     - 909 ps (1.1 GHz) or 833 ps (1.2 GHz) in ``func``, 5.0 ns in ``shift``
     - ``constraints/ibc_engine.func.sdc``, ``constraints/ibc_engine.shift.sdc``
   * - ``clk_phase``
     - high in the core cycle before each rising edge of the chip's AXI clock,
       settled 50 to 300 ps after the rising edge of ``clk`` at the pin that
       precedes the capturing edge
     - ``constraints/ibc_engine.func.sdc``, ``constraints/ibc_engine.shift.sdc``,
       ``signoff/ibc_engine.limits.toml``

.. list-table::
   :header-rows: 1

   * - received from the block
     - ``core_clk``
     - ``axi_clk``
     - source
   * - mean clock arrival at the port registers, SS
     - 440.2 ps
     - 351.6 ps
     - top sign-off
   * - the same at TT and FF
     - 332.2 ps, 271.3 ps
     - 256.1 ps, 202.4 ps
     - top sign-off
   * - port registers off that mean, SS (limit 5% of the period)
     - 10.4 ps
     - 1.8 ps
     - top sign-off
   * - latest flop or macro of either level, SS (limit 595 ps core, 714 ps AXI)
     - 480.6 ps
     - 377.9 ps
     - flat timing
   * - skew across both levels, SS (limit 100 ps)
     - 26.6 ps
     - 3.3 ps
     - flat timing

The AXI ports are timed against the block's ``axi_clk``, which rises on the
core edge after each cycle in which ``clk_phase`` is high. They are therefore in
phase with the chip's AXI clock as long as ``clk_phase`` meets its window. The
path from ``clk_phase`` to the divider is part of the sign-off slack check,
which passes, but no run reports its slack alone. The top sign-off's ``sdc``
check holds the ``clk_phase`` window against the pin, and passes.

Port budgets
------------

Each budget is the input and the output delay of its interface, counted from
the mean clock arrival at the port registers of that interface (see the table
above). Insertion delay is not part of it.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - budget
     - set by
   * - current pixels
     - ``cur_*``
     - west
     - 364 ps
     - ``ibc_engine.func.sdc``
   * - reconstruction
     - ``rec_*``
     - west
     - 500 ps
     - ``ibc_engine.func.sdc``
   * - results
     - ``res_*``
     - east
     - 409 ps
     - ``ibc_engine.func.sdc``
   * - register file
     - ``axi_*``
     - north
     - 909 ps, against ``axi_clk``, at both grades
     - ``ibc_engine.func.sdc``
   * - phase
     - ``clk_phase``
     - south
     - the window under `Clock and phase`_
     - ``ibc_engine.func.sdc``, ``ibc_engine.shift.sdc``
   * - resets
     - ``core_rst_n``, ``axi_rst_n``
     - south
     - asynchronous, at most one core period (909 or 833 ps) to their
       synchronizers
     - ``ibc_engine.func.sdc``, ``ibc_engine.shift.sdc``
   * - scan, in ``func``
     - ``scan_in``, ``scan_out``
     - south
     - 364 ps, hold checked only
     - ``ibc_engine.func.sdc``
   * - test, in ``shift``
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 1.0 ns
     - ``ibc_engine.shift.sdc``

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges (``flow/ibc_engine/settings.tcl``). With these budgets the worst
setup slack in ``func`` at the slow corner is +84.8 ps at 1.1 GHz and +8.8 ps
at 1.2 GHz, both on the reconstruction input ``rec_data[38]``, and the worst
hold slack +12.8 ps at the fast corner in both modes, on the scan link from
``u_merge.a_words[45]`` into ``u_merge.b_word[14]`` (top sign-off).

Resets and start-up
-------------------

Both resets are asynchronous at the ports and released through two-stage
synchronizers inside the block, two edges of their own clock after the port
rises.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clock that must run
     - set by
   * - ``core_rst_n``
     - 4 cycles of ``core_clk`` (3.64 ns)
     - ``clk``
     - interface specification, section Resets
   * - ``axi_rst_n``
     - 4 cycles of ``axi_clk`` (8 cycles of ``clk``, 7.27 ns)
     - ``clk``, with ``clk_phase`` toggling
     - interface specification, section Resets

The order is as follows:

1. ``clk`` must run, and ``clk_phase`` must toggle, before either reset is
   released. The divider has no reset, and the AXI synchronizer is clocked by
   ``axi_clk``, which rises only after a cycle with ``clk_phase`` high.
2. The two resets can be released in either order. The AXI clock runs through
   both, so the register file can be written while the core is held in reset.
   The engine testbench releases ``axi_rst_n`` first at power-up and applies
   each reset alone in mid-traffic.
3. After a core reset the hash tables are cleared for 2,048 cycles, and
   ``cur_ready`` and ``rec_ready`` stay low until the clear ends, at the core
   edge that the interface specification gives (Resets).
4. The first LCU after a core reset must be a picture start.

The worst recovery slack of either reset at its synchronizers is +314.9 ps at
1.1 GHz and +238.9 ps at 1.2 GHz at the slow corner (top sign-off).

Streams
-------

The encoder sends each LCU's header and pixels on ``cur_``, and the
reconstruction of each 64x64 quadrant on ``rec_`` once it is coded. The block
accepts the reconstruction of a quadrant only after the search of the following
quadrant has started, so the reconstruction of the last quadrant of a stream is
taken only when the next LCU arrives. A chip that stops the stream there can
leave that quadrant unsent, or end it with a core reset.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, both fed from bumps
over the die onto the top's M9 straps, which are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - bumps and straps
     - value
     - set by
   * - bumps
     - 16 um, on a 43.2 um grid, ``VDD`` and ``VSS`` alternating in both
       directions
     - ``signoff/ibc_engine.toml``
   * - bump count
     - 25 ``VDD``, 25 ``VSS``
     - ``signoff/ibc_engine.toml``
   * - feed
     - each bump onto the M9 strap of its net beneath it, at three points
       6 um apart
     - ``signoff/ibc_engine.toml``
   * - M9 and M8 straps
     - 1.6 um wide, 1.0 um apart, pitch 5.4 um, offset 2.0 um, power only
     - ``flow/ibc_engine/pdn.tcl``
   * - M7 straps
     - 0.544 um wide, 0.128 um apart, pitch 10.8 um, offset 1.0 um, over the
       lanes too
     - ``flow/ibc_engine/pdn.tcl``
   * - lane supply pins
     - M6 straps, 0.288 um wide, 0.096 um apart, pitch 5.4 um
     - ``flow/ibc_lane/pdn.tcl``

The figures below are those of the sign-off ``power`` check, ``func`` at the
typical corner on the sustained workload (top run ``workload``, lane run
``basic``), in the runs of release 1.4 (``make signoff`` with ``--record``
from a clean clone of commit ``cc2d4ed``). Clock, sequential, combinational and
macro power add up to the total. Leakage is the part of that total that leaks,
in the cells and the fakeram views together.

.. list-table::
   :header-rows: 1

   * - level and grade
     - macro
     - clock
     - sequential
     - combinational
     - total
     - of which leakage
   * - lane, 1.1 GHz
     - 48.9 mW
     - 2.7 mW
     - 2.9 mW
     - 2.7 mW
     - 57.2 mW
     - 1.1 mW
   * - lane, 1.2 GHz
     - 53.2 mW
     - 3.0 mW
     - 3.2 mW
     - 2.9 mW
     - 62.3 mW
     - 1.1 mW
   * - top, 1.1 GHz
     - 268.5 mW
     - 4.3 mW
     - 2.7 mW
     - 2.6 mW
     - 278.2 mW
     - 0.6 mW
   * - top, 1.2 GHz
     - 292.5 mW
     - 4.7 mW
     - 3.0 mW
     - 2.8 mW
     - 303.0 mW
     - 0.6 mW

A lane's macro figure is its eight window banks. Each bank carries about
3.1 mW from its own timing view (3.4 mW at 1.2 GHz) and, added to that, the
3.0 mW that the requirements assume for a 256x64 bank in the analysis (12/11
of it at 1.2 GHz), so a bank counts about 6.1 mW. The top's macro figure is
its four lanes, each at its own grade's lane total (228.9 mW at 1.1 GHz,
249.2 mW at 1.2 GHz), and its two buffers and two hash tables, at 12.7 mW from
their views plus the 27.0 mW assumed (13.8 mW and 29.5 mW at 1.2 GHz). The
top's leakage counts its own cells and memories; the lanes' leakage is inside
their totals.

Over the whole block at 1.1 GHz, the 36 macros account for 235.1 mW of the
278.2 mW: 112.1 mW from the views and 123.0 mW assumed. The logic of both
levels, the top's own 9.7 mW and four times the lane's 8.4 mW, draws 43.1 mW
(47.0 mW at 1.2 GHz). Every macro is thus loaded with its view's power and the
assumed power together, about twice what either states alone, so the drop
figures below are conservative. The fakeram views are estimates, so these
figures are too. Glitch power is not counted, and no run measures ``shift``,
reset or idle power.

The static drop limit is 3% per rail, from the bumps to any cell of either
level. The drops of the two levels add, so the limit is shared between them.
The top's analysis loads each lane with the power of the lane's own sign-off
run. The lane's analysis takes its M6 pins as ideal sources and the top's the
bump feed points, so the drop of the chip's package and grid above the bumps
is outside this limit.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - ``VDD``
     - ``VSS``
     - source
   * - lane, M6 pins to rails
     - 1%
     - 0.47% (1.1 GHz), 0.51% (1.2 GHz)
     - 0.69%, 0.75%
     - lane sign-off
   * - top, bumps to lane pins and own rails
     - 2%
     - 1.66%, 1.81%
     - 1.72%, 1.88%
     - top sign-off
   * - both
     - 3%
     - 2.13%, 2.32%
     - 2.41%, 2.63%
     - sum of the two, because no run analyses both levels together

Routing over the block
----------------------

The block owns every metal layer over its whole area, so the chip routes no
wire over it and reaches it only through the pins on its edges and the bumps.

.. list-table::
   :header-rows: 1

   * - layers
     - use inside the block
     - chip over the block
     - set by
   * - M1 to M7
     - signals and clock of both levels (lanes to M6, top to M7), supply rails
       and straps
     - none
     - ``flow/*/settings.tcl``, routing limit M7 in
       ``signoff/ibc_engine.limits.toml``
   * - M8, M9
     - supply straps over the whole die, power only
     - none
     - ``flow/ibc_engine/pdn.tcl``, supply limit M9 in
       ``signoff/ibc_engine.limits.toml``
   * - above M9
     - none
     - bumps only, on the bump grid above
     - ``signoff/ibc_engine.toml``

The top sign-off found no net routed above M7 and none above M9.

Test
----

In ``shift`` the chip drives ``test_mode`` high and ``scan_en`` high, and clocks
``clk`` at 200 MHz. Both clock domains then shift on ``clk``, and every clock
gate is open. Every scan flop of ASAP7 has an inverting output, so a chain
inverts a bit once for each flop it passes, and a chain of odd length inverts
its data. The reset synchronizers and the divider stay out of the chains.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - flops in each chain
     - source
   * - top, chains 0 to 3
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 1,424, 1,425, 1,424, 1,425
     - top placement stage
   * - lane i, chains 0 to 3
     - bits 4 + 4i to 7 + 4i
     - 1,260, 1,261, 1,261, 1,261
     - lane placement stage
   * - all 20
     - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 25,870 flops in all
     - both placement stages

In ``shift`` the worst setup slack is +3,283.1 ps at the slow corner
(``axi_wvalid`` into the register file) and the worst hold slack +12.8 ps at
the fast corner, on the scan link from ``u_merge.a_words[45]`` into
``u_merge.b_word[14]`` (top sign-off, the same at both grades). Flat timing
reads +11.6 ps in ``shift`` at the fast corner. Capture, with ``test_mode``
high and ``scan_en`` low, is not a constrained mode, and no run has timed it.

The lanes write no window bank while ``test_mode`` and ``scan_en`` are both
high, so their windows survive a shift. The top's hash tables and current-LCU
buffers are not held. In ``shift`` their enables come from scan flops, and
shifting writes them with whatever the chains carry. After any scan operation
the chip must pulse ``core_rst_n``. Its clear sweep empties both hash tables,
and the current-LCU buffers count as empty after the reset and are filled
again by the next LCU.
