Integration notes
=================

The engine is delivered as one hardened block, ``ibc_engine``, which contains
four copies of the hardened lane ``ibc_lane``. The chip sees only the top's
ports, listed in the interface specification. This document gives what the
chip must provide around the block and what it receives. The views handed to
the chip are listed under `Hand-off views`_.

Measured figures are from the layout of RTL commit ``5c62b0f`` as signed off.
Each table names the run that made its figures:

.. list-table::
   :header-rows: 1

   * - run
     - what it is
   * - lane sign-off
     - whole sign-off run of ``ibc_lane`` (``runs/lane-signoff.rst``)
   * - top sign-off
     - whole sign-off run of ``ibc_engine`` (``runs/engine-signoff.rst``)
   * - flat timing
     - ``make flat-timing``, both levels timed as one netlist with their
       parasitics at the slow corner
   * - floorplan stage, placement stage
     - the stages of ``make gds-lane`` and ``make gds-engine`` that made the
       signed-off layouts
   * - reset simulation
     - ``make xprop``, the four-state reset run of both levels' RTL and netlists

Hand-off views
--------------

``make`` builds every view from the repository and the installed tools. The
views of a level are written under ``build/<level>/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout
     - ``final.gds``
     - ``make gds-engine`` (the lanes' GDS is merged in)
   * - abstract
     - ``ibc_engine.lef``
     - ``make views-engine``
   * - timing views
     - ``ibc_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make views-engine``, one session a corner
   * - netlist
     - ``final.v``
     - ``make gds-engine``
   * - parasitics
     - ``final.spef``
     - ``make gds-engine``
   * - constraints
     - ``constraints/ibc_engine.func.sdc``, ``constraints/ibc_engine.shift.sdc``
     - committed
   * - pin order
     - ``ibc_engine.pins``
     - ``make views-engine``

The timing views are written from the routed layout with the constraints read
without their driving cells, because the views would otherwise count the port
driver into every arc.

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
     - 909 ps in ``func``, 5.0 ns in ``shift``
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
     - 392.3 ps
     - 341.9 ps
     - top sign-off
   * - the same at TT and FF
     - 297.8 ps, 244.5 ps
     - 248.4 ps, 195.9 ps
     - top sign-off
   * - port registers off that mean, SS (limit 5% of the period)
     - 19.2 ps
     - 0.7 ps
     - top sign-off
   * - latest flop or macro of either level, SS (limit 595 ps core, 714 ps AXI)
     - 434.8 ps
     - 365.9 ps
     - flat timing
   * - skew across both levels, SS (limit 100 ps)
     - 26.8 ps
     - 1.8 ps
     - flat timing

The AXI ports are timed against the block's ``axi_clk``, which rises on the
core edge after each cycle in which ``clk_phase`` is high. They are therefore in
phase with the chip's AXI clock as long as ``clk_phase`` meets its window. The
path from ``clk_phase`` to the divider is part of the sign-off slack check,
which passes, but no run reports its slack alone. The top sign-off ran before
the locked limits gave the window against the pin, so its ``sdc`` check read the
window against the mean register arrival and left that item open.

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
     - 909 ps, against ``axi_clk``
     - ``ibc_engine.func.sdc``
   * - phase
     - ``clk_phase``
     - south
     - the window under `Clock and phase`_
     - ``ibc_engine.func.sdc``, ``ibc_engine.shift.sdc``
   * - resets
     - ``core_rst_n``, ``axi_rst_n``
     - south
     - asynchronous, at most 909 ps to their synchronizers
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
setup slack in ``func`` is +22.4 ps at the slow corner (``rec_data[36]`` into
its port register) and the worst hold slack +12.9 ps at the fast corner (top
sign-off).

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
   ``cur_ready`` and ``rec_ready`` stay low until the clear ends. In the reset
   simulation ``cur_ready`` first rises in cycle 2,061.
4. The first LCU after a core reset must be a picture start.

The worst recovery slack of either reset at its synchronizers is +221.2 ps at
the slow corner (top sign-off).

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

.. list-table::
   :header-rows: 1

   * - mode
     - whole block
     - each lane
     - source
   * - ``func``, typical corner, sustained workload
     - 276.6 mW
     - 56.93 mW
     - top sign-off (run ``workload``), lane sign-off (run ``basic``)
   * - ``shift``
     - not measured
     - not measured
     - no run
   * - in reset or idle
     - not measured
     - not measured
     - no run

The power of the fakeram models is only what their timing views and the
macro powers assumed for the analysis (3.0 mW a bank, 7.5 mW a buffer, 6.0 mW
a hash table) state, so these figures are estimates. Glitch power is not
counted. The block's 276.6 mW counts each lane at 56.93 mW, 227.7 mW for the
four.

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
     - 0.56%
     - 0.53%
     - lane sign-off
   * - top, bumps to lane pins and own rails
     - 2%
     - 1.65%
     - 1.71%
     - top sign-off
   * - both
     - 3%
     - 2.21%
     - 2.24%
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
     - 1,402, 1,403, 1,402, 1,403
     - top placement stage
   * - lane i, chains 0 to 3
     - bits 4 + 4i to 7 + 4i
     - 1,249, 1,249, 1,249, 1,250
     - lane placement stage
   * - all 20
     - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 25,598 flops in all
     - both placement stages

In ``shift`` the worst setup slack is +221.2 ps at the slow corner and the
worst hold slack +12.7 ps at the fast corner (top sign-off). Capture, with
``test_mode`` high and ``scan_en`` low, is not a constrained mode, and no run
has timed it.

The lanes write no window bank while ``test_mode`` and ``scan_en`` are both
high, so their windows survive a shift. The top's hash tables and current-LCU
buffers are not held. In ``shift`` their enables come from scan flops, and
shifting writes them with whatever the chains carry. After any scan operation
the chip must pulse ``core_rst_n``. Its clear sweep empties both hash tables,
and the current-LCU buffers count as empty after the reset and are filled
again by the next LCU.
