Lane abstract and the end-of-line markers
=========================================

The top's routing check had marked two M5 end-of-line keep-outs at pin
``scan_in[3]`` of ``u_lane2`` (MX) in every run since the denser M8 and M9
grid. The earlier reading blamed the check. It was the lane's abstract.

Cause
-----

The lane's router reaches ``scan_in[3]`` from M4 by a via placed 24 nm
inside the lane beyond the pin's inner end, and runs M5 from there over the
whole pin. The lane's own metal on that net therefore ends at y = 99.013 um,
while the pin stops at 99.06 um. The abstract writer lists every shape of the
lane as an obstruction, so the 47 nm piece beyond the pin became an
obstruction of no net in line with the pin:

.. code-block:: text

   PIN scan_in[3]   LAYER M5   RECT 2.016 99.06 2.04 99.36
   OBS              LAYER M5   RECT 2.016 99.013 2.04 99.06

At the top the checker treats that piece as a line end of another net beside
the pin, whatever the top's own wire does. Other pins have wiring of their own
beyond the pin too (221 of 348), but their obstructions are merged with their
neighbours' into shapes wider than a line end, so only this pin showed it.

Fix
---

The lane's abstract is now written in two steps (``flow/views.tcl``). First,
every shape of a pin's net on the pin's layer that joins the pin is added to
the pin (``flow/pin_wiring.tcl``, 443 shapes on 221 pins). Second, every
obstruction that lies wholly within one pin's shapes is dropped
(``flow/trim_obstructions.py``), since it is the pin's own metal. The lane's
layout, GDS and timing views are unchanged.

``make abstract-check`` looks through the abstract for any obstruction that
continues a pin as a line (no wider than the pin, touching it, and not inside
it). It found ``scan_in[3]`` alone in the old abstract and nothing in the new
one. Its self-test adds a 47 nm obstruction at the end of the first pin and
must fail.

Runs
----

Both runs are the routing check of the top alone, on the routed top of
commit ``73e9d60``, with its own output folder.

.. list-table::
   :header-rows: 1

   * - abstract
     - routing check
     - markers
   * - pin wiring added, obstruction kept
     - OPEN, 5 of 6 items
     - 2, ``inst:u_lane2 and net11366 at 113.904 110.507 um`` and 113.928
   * - pin wiring added, obstructions within pins dropped
     - PASS, 6 of 6 items
     - 0

The first line shows that a longer pin alone does not help while the
obstruction stays in line with it. The 'tool:' row was removed from the
pending list once the second run passed. The top was then placed and routed
again on the new abstract, and the whole sign-off runs of both levels read it.
