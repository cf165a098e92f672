Top to GDS, and the drop once the lanes carry their load
========================================================

The top was taken from placement through the clock tree (trunk from the
southwest corner, the divider and the clock mux fixed beside the ``clk`` pin
and the divider moved to the root net after the tree), repair, routing on M1 to
M7, fill and a GDS merge with the lanes' GDS (``make gds-engine``), with the RTL
of commit ``5c62b0f`` and the routed lane that had passed its own run.

Drop
----

An earlier whole run of the top, made while the lane had no passing run, read
a static drop of 1.84% and passed its 2% share. Once the lane had passed, the
next whole run counted each lane with the power of its own run, and the drop
failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.5757 % (at most 2), 25 mV at u_lane1 (368.472, 68.654)
         fail drop/VSS: 4.47 % (at most 2), 31.3 mV at u_lane1 (368.618, 65.213)
         note: each ibc_lane counts with the 56.93 mW of its own run

This is the case of the second review (C4 in the design review): without the
lanes' load the top's grid looked three times better than it is. The worst
point lies over the middle of ``u_lane1``, where the lane's current has to
reach its M6 straps from the bumps through M9, M8 and M7. The M8 and M9 straps
stood at a pitch of 21.6 um, and M9 is thin. Both layers carry power alone, so
their straps were made four times as dense (pitch 5.4 um, same width and
offset, so the bump feed points stay on their nets). M7, which the top also
routes on, was left as it was.

After the grid change the top was routed again from its power grid onwards
(placement 28.3 ps of setup slack, global routing overflow on at most two
gcell edges during placement and none after routing).

Results
-------

See the run table for the figures of the final whole run and
``signoff/pending`` for what stays open.

The last whole run of the top (``signoff run signoff/ibc_engine.toml -j 7
--record``, 36 minutes, layout of commit ``5c62b0f``), made after both open
items had their rows:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 19 (all): rtl/lane/ibc_lane.sv:48: u_lane1.command_first inverted
   PASS  drc          3 of 3 items passed
   OPEN  routing      5 of 6 items passed
         fail rules/Lef58EolKeepOut/M5: 2 in routing/violations.txt: inst:u_lane2
         and net11366 at 113.904 110.483 um, inst:u_lane2 and net11366 at
         113.928 110.483 um [open: tool: ...]
   OPEN  sdc          18 of 20 items passed
         fail input_delay/func: clk_phase: [-0.3423, -0.09227] ns against the
         mean clock arrival at SS (min at most 0.05, max at least 0.3) [open: ...]
   SIGNOFF OPEN ibc_engine (not signed off): 27 passed; open: routing, sdc

Its figures equal those of the run before it, which ended ``SIGNOFF FAIL``
only because the routing row was not yet listed. The mutant draw caught 29 of
30 and 20 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - figure
     - lanes without load
     - lanes loaded, grid at 21.6 um
     - lanes loaded, grid at 5.4 um
   * - static drop
     - 1.84%
     - 4.47%
     - 1.71%
   * - setup slack (func, SS)
     - +41.9 ps
     - +41.9 ps
     - +22.4 ps
   * - hold slack (worst corner)
     - +12.3 ps
     - +12.3 ps
     - +12.7 ps
   * - router violations
     - 0
     - 0
     - 2

The two markers on M5 appeared with the new routing and were found only by the
sign-off run. The ``clk_phase`` item stays open because the locked limits give
the port no pin-timed entry. Not checked by this run: the fakeram macros'
insides (typical views only, no layout), and devices in LVS, for which ASAP7
has no deck. The DRC deck ran on 194 of the die's 966 windows.

The end-of-line markers
-----------------------

Both markers lie on pin ``scan_in[3]`` of ``u_lane2`` (MX), where the lane's
abstract continues the 300 nm pin with a 47 nm M5 stub of the same net:

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:net11366 inst:u_lane2
           bbox = (113.9040, 110.4600) - (113.9040, 110.5070) on Layer M5

The checker that the routing check runs was started by hand on the final top
in a window round that pin, with the top's wire of ``net11366`` rewritten each
time. The markers did not move with the top's M5 end (110.148, 110.160,
110.172, 110.232 and 110.448 um all gave the same two), and went away only
with the wire removed, where the net is no longer connected to the pin. The
same pin and stub, mirrored, gave no marker in ``u_lane0`` (R0), ``u_lane1``
(MY) or ``u_lane3`` (R180). The layout router's own check of the same layout
reports no violation. No change of the top's routing can clear the markers,
so the row in ``signoff/pending`` starts with 'tool:', and ``make
route-report`` reads the router's final count at both levels in its place.
