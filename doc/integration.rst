Integration notes
=================

The engine is delivered as one hardened block, ``ibc_engine``, which contains
four copies of the hardened lane ``ibc_lane``. The chip sees only the top's
ports, listed in the interface specification. This document gives what the
chip must provide around the block and what it receives.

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

``clk`` enters on the south edge within 10 um of the southwest corner, where the
chip's clock spine arrives. The block's clock tree starts at that pin, and the
insertion delay to every flop and macro of both levels is at most 595 ps for
``core_clk`` and 714 ps for ``axi_clk``.

``clk_phase`` is sampled by the divider register beside the clock pin, well
before the clock reaches the port registers. It is therefore timed against
``clk`` at the block pin, not against the mean arrival at the port registers.
At the pin it must settle between 50 ps and 300 ps after the rising edge of
``clk`` that precedes the capturing edge. The chip should launch it from a flop
clocked early on its spine, close to the block's clock pin. A flop balanced with
the port registers of the block (up to 595 ps after ``clk``) misses this
window, and the block's AXI clock would then run in antiphase with the chip's.

The AXI ports are timed against the block's ``axi_clk``, which rises on the
core edge after each cycle in which ``clk_phase`` is high. They are therefore in
phase with the chip's AXI clock as long as ``clk_phase`` meets the window above.

Port budgets
------------

Each budget is the input and the output delay of its interface in ``func``,
counted from the mean clock arrival at the port registers of that interface.
Insertion delay is not part of it, and every port register sits within 30 ps
of that mean.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - budget
   * - current pixels
     - ``cur_*``
     - west
     - 364 ps
   * - reconstruction
     - ``rec_*``
     - west
     - 500 ps
   * - results
     - ``res_*``
     - east
     - 409 ps
   * - register file
     - ``axi_*``
     - north
     - 909 ps, against ``axi_clk``
   * - phase
     - ``clk_phase``
     - south
     - 50 to 300 ps after ``clk`` at the pin
   * - resets
     - ``core_rst_n``, ``axi_rst_n``
     - south
     - asynchronous, at most 909 ps to their synchronizers
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 1.0 ns in ``shift`` at 200 MHz

Resets and start-up
-------------------

Both resets are asynchronous at the ports and released through synchronizers
inside the block. Each must be held for at least four cycles of its own clock.
After a core reset the hash tables are cleared for 2,048 cycles, and
``cur_ready`` and ``rec_ready`` stay low until the clear ends. The first LCU
after a core reset must be a picture start. The AXI clock runs through both
resets, so the register file can be written while the core is held in reset.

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

The block has one supply, ``VDD``, and one ground, ``VSS``. The top carries
power on M8 and M9 only and feeds the lanes' M6 straps through M7. The static
drop is shared as 2% for the top and 1% for each lane. The top's drop analysis
loads each lane's supply pins with that lane's own power.

Test
----

In ``shift`` the chip drives ``test_mode`` high and ``scan_en`` high, and clocks
``clk`` at 200 MHz. Both clock domains then shift on ``clk``. The block has 20
scan chains: chains 0 to 3 of the top on ``scan_in[3:0]`` and
``scan_out[3:0]``, and chains 0 to 3 of lane i on bits 4 + 4i to 7 + 4i. Every
scan flop of ASAP7 has an inverting output, so a chain inverts a bit once for
each flop it passes.

The lanes write no window bank while ``test_mode`` and ``scan_en`` are both
high, so their windows survive a shift. The top's hash tables and current-LCU
buffers are not held: in ``shift`` their enables come from scan flops, and
shifting writes them with whatever the chains carry. After any scan operation
the chip must pulse ``core_rst_n``. Its clear sweep empties both hash tables,
and the current-LCU buffers count as empty after the reset and are filled
again by the next LCU.
