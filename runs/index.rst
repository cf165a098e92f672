Runs
====

Each row is a run that decided something. Slacks are at the slow corner with
5% OCV and 27 ps uncertainty; hold is the worst of all corners. Placement
figures have ideal clocks and estimated parasitics. Router DRC counts the
detailed router's violations; the sign-off deck's result is in the record.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - die area
     - run record
   * - first placement
     - top
     - ``fe7cf02``
     - placement
     - -677.2 ps
     - -74,309 ps
     - +17.0 ps
     - 461 edges
     - 
     - 93,228 um2
     - *Top placement at 909 ps: long paths fixed in the RTL*
   * - first placement
     - lane
     - ``d377486``
     - placement
     - +4.1 ps
     - 0
     - 
     - 0
     - 
     - 16,225 um2
     - *Top placement at 909 ps: long paths fixed in the RTL*
   * - placement after RTL fixes
     - top
     - ``5c62b0f``
     - placement
     - -16.3 to +36.8 ps
     - -33.9 to 0 ps
     - +7.9 ps
     - 
     - 
     - 94,314 um2
     - *Top placement at 909 ps: long paths fixed in the RTL*
   * - placement after RTL fixes
     - lane
     - ``5c62b0f``
     - placement
     - +15.8 ps
     - 0
     - +5.3 ps
     - 0
     - 
     - 16,225 um2
     - *Top placement at 909 ps: long paths fixed in the RTL*
   * - sign-off
     - lane
     - ``5c62b0f``
     - GDS, SIGNOFF PASS
     - +26.4 ps
     - 0
     - +11.8 ps
     - 0
     - 0
     - 16,225 um2
     - *Lane to GDS and its first whole sign-off run*
   * - sign-off, exact queue reference in the bench
     - lane
     - ``5c62b0f``
     - GDS, SIGNOFF PASS
     - +26.4 ps
     - 0
     - +11.8 ps
     - 0
     - 0
     - 16,225 um2
     - *Lane to GDS and its first whole sign-off run*
   * - sign-off, lanes loaded
     - top
     - ``5c62b0f``
     - GDS, SIGNOFF FAIL (drop 4.5%)
     - +41.9 ps
     - 0
     - +12.3 ps
     - 0
     - 0
     - 94,314 um2
     - *Top to GDS, and the drop once the lanes carry their load*
   * - sign-off, denser M8 and M9
     - top
     - ``5c62b0f``
     - GDS, SIGNOFF FAIL (routing; sdc open)
     - +22.4 ps
     - 0
     - +12.7 ps
     - 0
     - 0 (2 sign-off markers)
     - 94,314 um2
     - *Top to GDS, and the drop once the lanes carry their load*
   * - sign-off, open items listed
     - top
     - ``5c62b0f``
     - GDS, SIGNOFF OPEN (routing 'tool:', sdc)
     - +22.4 ps
     - 0
     - +12.7 ps
     - 0
     - 0 (2 sign-off markers)
     - 94,314 um2
     - *Top to GDS, and the drop once the lanes carry their load*
   * - ``make signoff`` from a clean clone
     - both
     - ``5c62b0f``
     - GDS, lane SIGNOFF PASS, top SIGNOFF OPEN
     - +22.4 ps
     - 0
     - +12.7 ps
     - 0
     - 0
     - 94,314 um2
     - README, ``runs/signoff.csv`` (record check passed)
   * - routing check only, pin wiring in the lane abstract
     - top
     - ``5c62b0f``
     - routing OPEN
     - 
     - 
     - 
     - 0
     - 2 sign-off markers
     - 94,314 um2
     - *Lane abstract and the end-of-line markers*
   * - routing check only, obstructions within pins dropped
     - top
     - ``5c62b0f``
     - routing PASS
     - 
     - 
     - 
     - 0
     - 0
     - 94,314 um2
     - *Lane abstract and the end-of-line markers*
   * - sign-off on the new abstract, before the record
     - top
     - ``5c62b0f``
     - GDS, SIGNOFF FAIL (record only)
     - +48.8 ps
     - 0
     - +10.1 ps
     - 0
     - 0
     - 94,314 um2
     - *Closing runs of both levels*
   * - closing sign-off, ``--record``
     - top
     - ``5c62b0f``
     - GDS, SIGNOFF PASS
     - +48.8 ps
     - 0
     - +10.1 ps
     - 0
     - 0
     - 94,314 um2
     - *Closing runs of both levels*
   * - closing sign-off, ``--record``
     - lane
     - ``5c62b0f``
     - GDS, SIGNOFF PASS
     - +26.4 ps
     - 0
     - +11.8 ps
     - 0
     - 0
     - 16,225 um2
     - *Closing runs of both levels*
   * - ECO with the input offset, trial on a copy of the routed top
     - top
     - ``5c62b0f``
     - ECO and finish
     - +38.2 ps
     - 0
     - +13.9 ps
     - 0
     - 0
     - 94,314 um2
     - *Flat hold in shift: input repair against the whole block's reference*
   * - sign-off after the ECO change, ``--record``
     - top
     - ``5c62b0f``
     - GDS, SIGNOFF PASS
     - +48.8 ps
     - 0
     - +13.1 ps
     - 0
     - 0
     - 94,314 um2
     - *Flat hold in shift: input repair against the whole block's reference*
   * - sign-off after the ECO change, ``--record``
     - lane
     - ``5c62b0f``
     - GDS, SIGNOFF PASS
     - +26.4 ps
     - 0
     - +11.8 ps
     - 0
     - 0
     - 16,225 um2
     - *Flat hold in shift: input repair against the whole block's reference*
   * - ``make signoff`` from a clean clone of ``283f7d9`` (release 1.0)
     - both
     - ``5c62b0f``
     - GDS, both SIGNOFF PASS, flat ``shift`` hold -1.0 ps (own check failed)
     - +22.1 ps (flat)
     - 0
     - -1.0 ps (flat)
     - 0
     - 0
     - 94,314 um2
     - *Closing runs of both levels*
   * - ``make signoff`` from a clean clone of ``339a799`` (release 1.1)
     - both
     - ``5c62b0f``
     - GDS, both SIGNOFF PASS, every own check passed
     - +22.1 ps (flat)
     - 0
     - +11.6 ps (flat)
     - 0
     - 0
     - 94,314 um2
     - *Flat hold in shift: input repair against the whole block's reference*
   * - 1.2 GHz timing of the release 1.1 layouts (``--only timing``, flat at 833 ps)
     - both
     - ``5c62b0f``
     - timing only
     - lane -49.6 ps, top -27.2 ps, flat -53.9 ps
     - lane -512.6 ps, top -845.3 ps, flat -4,629.8 ps
     - +11.6 ps (flat)
     - 
     - 
     - 94,314 um2
     - *The 1.2 GHz grade: the gap at 833 ps and closing on the same layouts*
   * - synthesis and layout at 833 ps
     - top
     - ``5c62b0f``
     - finish
     - -54.3 ps (flow), -59.7 ps (flat)
     - -2,373.7 ps (flow), -2,943.9 ps (flat)
     - +14.3 ps (flow)
     - 0
     - 0
     - 94,314 um2
     - *The 1.2 GHz grade: the gap at 833 ps and closing on the same layouts*
   * - synthesis and layout at 833 ps
     - lane
     - ``5c62b0f``
     - finish
     - +32.7 ps (flow)
     - 0
     - +11.9 ps (flow)
     - 0
     - 0
     - 16,225 um2
     - *The 1.2 GHz grade: the gap at 833 ps and closing on the same layouts*
   * - ECO with hold repaired in both modes at once
     - top
     - ``5c62b0f``
     - finish
     - +3.7 ps (flow), -1.7 ps (flat)
     - -10.2 ps (flat)
     - +5.1 ps (ECO's view)
     - 0
     - 0
     - 94,314 um2
     - *The 1.2 GHz grade: the gap at 833 ps and closing on the same layouts*
   * - the same with the 10 ps setup margin, ``--only timing`` of all four configurations
     - both
     - ``5c62b0f``
     - GDS, timing checks passed
     - 833 ps: top +1.3 ps, lane +37.4 ps, flat +2.8 ps; 909 ps: +77.3, +113.4, +78.8 ps
     - 0
     - top +3.1 ps, lane +11.4 ps, flat +5.9 ps
     - 0
     - 0
     - 94,314 um2
     - *The 1.2 GHz grade: the gap at 833 ps and closing on the same layouts*
   * - ``make signoff --record`` from a clean clone of ``e392157``, four configurations
     - both
     - ``5c62b0f``
     - GDS, four SIGNOFF PASS, every own check passed
     - 909 ps: lane +113.4 ps, top +77.3 ps; 833 ps: +37.4 ps, +1.3 ps
     - 0
     - lane +11.4 ps, top +3.1 ps
     - 0
     - 0
     - 94,314 um2
     - *The 1.2 GHz grade: the gap at 833 ps and closing on the same layouts*
   * - release 1.2: ``make handoff`` and ``signoff run --release`` from a clean clone of ``8d6d1ce``
     - both
     - ``5c62b0f``
     - GDS, four SIGNOFF PASS, ``record`` matched
     - 909 ps: lane +113.4 ps, top +77.3 ps; 833 ps: +37.4 ps, +1.3 ps
     - 0
     - lane +11.4 ps, top +3.1 ps
     - 0
     - 0
     - 94,314 um2
     - *The 1.2 GHz grade: the gap at 833 ps and closing on the same layouts*
   * - first changed top on a trial base with spares
     - top
     - patched
     - GDS, router stopped on a spare output without access (DRT-0073)
     - 
     - 
     - 
     - 
     - 
     - 94,314 um2
     - *Spare cells and the first metal-only change*
   * - changed top, read mux copied, single-cycle height compare
     - top
     - patched
     - GDS
     - -3,082.8 ps (833 ps, flow)
     - 
     - +37.1 ps
     - 
     - 0
     - 94,314 um2
     - *Spare cells and the first metal-only change*
   * - changed top with decomposed read bits, registered compares, refined spares
     - top
     - patched
     - GDS
     - -2.9 ps (833 ps, flow; base -1.6 ps)
     - 
     - +11.5 ps
     - 
     - 0
     - 94,314 um2
     - *Spare cells and the first metal-only change*
   * - base layouts with spares, repair margin 25 ps, whole runs with ``--record``
     - both
     - ``5c62b0f``
     - GDS, four SIGNOFF PASS
     - 909 ps: lane +112.1 ps, top +91.5 ps; 833 ps: +36.1 ps, +15.5 ps; flat +101.8 ps, +25.8 ps
     - 0
     - lane +11.2 ps, top +11.7 ps, flat +11.6 ps
     - 0
     - 0
     - 94,314 um2
     - *Spare cells and the first metal-only change*
   * - stepping 2 on those layouts, set from the header, one hold pair
     - top
     - patched
     - GDS, every own check passed
     - flow 833 ps +13.1 ps; flat +89.1 ps (909), +13.1 ps (833)
     - 0
     - +12.4 ps (flow), +7.8 ps (flat, ``shift`` at FF)
     - 0
     - 0
     - 94,314 um2
     - *Spare cells and the first metal-only change*
   * - ``make signoff --record`` from a clean clone of ``e92d87e``, six configurations
     - both
     - ``5c62b0f`` and patched
     - GDS, six SIGNOFF PASS, every own check passed
     - 909 ps: lane +112.1 ps, top +91.5 ps, stepping 2 +90.0 ps; 833 ps: +36.1 ps, +15.5 ps, +14.0 ps; flat +101.8, +25.8, stepping 2 +89.1, +13.1 ps
     - 0
     - lane +11.2 ps, top +11.7 ps, stepping 2 +4.3 ps; flat +11.6 ps, +7.8 ps
     - 0
     - 0
     - 94,314 um2
     - *Spare cells and the first metal-only change*
   * - release 1.3: ``make handoff`` and ``signoff run --release`` in the same clean clone of ``e92d87e``, six configurations
     - both
     - ``5c62b0f`` and patched
     - GDS, six SIGNOFF PASS, ``record`` matched the rows that ``--record`` had written in the clone, not the committed ones
     - 909 ps: lane +112.1 ps, top +91.5 ps, stepping 2 +90.0 ps; 833 ps: +36.1 ps, +15.5 ps, +14.0 ps
     - 0
     - lane +11.2 ps, top +11.7 ps, stepping 2 +4.3 ps
     - 0
     - 0
     - 94,314 um2
     - *Spare cells and the first metal-only change*
   * - plain ``make signoff`` from a clean clone of ``0686ab6``, six configurations, records compared with the committed rows
     - both
     - ``5c62b0f`` and patched
     - GDS, six SIGNOFF PASS, ``record`` matched, every own check passed
     - 909 ps: lane +112.1 ps, top +91.5 ps, stepping 2 +90.0 ps; 833 ps: +36.1 ps, +15.5 ps, +14.0 ps; flat +101.8, +25.8, stepping 2 +89.1, +13.1 ps
     - 0
     - lane +11.2 ps, top +11.7 ps, stepping 2 +4.3 ps; flat +11.6 ps, +7.8 ps
     - 0
     - 0
     - 94,314 um2
     - *Spare cells and the first metal-only change*
   * - release 1.3.1: ``make handoff`` and ``signoff run --release`` in the same clean clone of ``0686ab6``, six configurations
     - both
     - ``5c62b0f`` and patched
     - GDS, six SIGNOFF PASS, ``record`` matched the committed rows
     - 909 ps: lane +112.1 ps, top +91.5 ps, stepping 2 +90.0 ps; 833 ps: +36.1 ps, +15.5 ps, +14.0 ps
     - 0
     - lane +11.2 ps, top +11.7 ps, stepping 2 +4.3 ps
     - 0
     - 0
     - 94,314 um2
     - *Spare cells and the first metal-only change*
   * - stepping 3, first layout, ``signoff run --only`` of the physical checks of ``ibc_engine-1200``
     - top
     - ``9ef628b``
     - GDS, ``electrical`` failed ``port_buffers`` (``axi_rst_n`` without a buffer), every other check passed
     - 833 ps: +16.0 ps
     - 0
     - +8.4 ps
     - 0
     - 0
     - 94,314 um2
     - *Stepping 3: LCU column and row at full width, pattern centres by quadrant*
   * - stepping 3, reset inputs kept buffered, ``make signoff --record`` in the working build, stopped after the top at 909 ps for the edge centres
     - both
     - ``9ef628b``
     - GDS, three SIGNOFF PASS
     - 909 ps: lane +112.1 ps, top +105.1 ps
     - 0
     - lane +11.2 ps, top +10.1 ps
     - 0
     - 0
     - 94,314 um2
     - *Stepping 3: LCU column and row at full width, pattern centres by quadrant*
   * - release 1.4: ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``cc2d4ed``, four configurations
     - both
     - ``e421dcf``
     - GDS, four SIGNOFF PASS, every own check passed
     - 909 ps: lane +112.1 ps, top +84.8 ps; 833 ps: +36.1 ps, +8.8 ps; flat +84.2 ps, +8.2 ps
     - 0
     - lane +11.2 ps, top +12.8 ps; flat +11.6 ps
     - 0
     - 0
     - 94,314 um2
     - *Stepping 3: LCU column and row at full width, pattern centres by quadrant*
   * - release 1.4: ``make handoff`` and ``signoff run --release`` in the same clone fast-forwarded to ``c320e3e``, four configurations
     - both
     - ``e421dcf``
     - GDS, four SIGNOFF PASS, ``record`` matched the committed rows
     - 909 ps: lane +112.1 ps, top +84.8 ps; 833 ps: +36.1 ps, +8.8 ps
     - 0
     - lane +11.2 ps, top +12.8 ps
     - 0
     - 0
     - 94,314 um2
     - *Stepping 3: LCU column and row at full width, pattern centres by quadrant*
   * - release 1.4: plain ``make signoff`` from another clean clone of ``c320e3e``, four configurations, records compared with the committed rows
     - both
     - ``e421dcf``
     - GDS, four SIGNOFF PASS, ``record`` matched, every own check passed
     - 909 ps: lane +112.1 ps, top +84.8 ps; 833 ps: +36.1 ps, +8.8 ps; flat +84.2 ps, +8.2 ps
     - 0
     - lane +11.2 ps, top +12.8 ps; flat +11.6 ps
     - 0
     - 0
     - 94,314 um2
     - *Stepping 3: LCU column and row at full width, pattern centres by quadrant*
