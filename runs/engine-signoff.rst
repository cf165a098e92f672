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

The final whole run of the top:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   FAIL  routing      5 of 6 items passed
         fail rules/Lef58EolKeepOut/M5: 2 in routing/violations.txt: inst:u_lane2
         and net11366 at 113.904 110.483 um, inst:u_lane2 and net11366 at
         113.928 110.483 um
   OPEN  sdc          18 of 20 items passed
         fail input_delay/func: clk_phase: [-0.3423, -0.09227] ns against the
         mean clock arrival at SS (min at most 0.05, max at least 0.3)
   SIGNOFF FAIL ibc_engine (not signed off): 27 passed; failed: routing; open: sdc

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
sign-off run; the router's own final count was taken before the run and not
read. They now stand in ``signoff/pending``. The ``clk_phase`` item stays open
because the locked limits give the port no pin-timed entry. Not checked by
this run: the fakeram macros' insides (typical views only, no layout), and
devices in LVS, for which ASAP7 has no deck. The DRC deck ran on 194 of the
die's 966 windows.
