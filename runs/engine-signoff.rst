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
