Runs
====

Each row is one run of the flow on the full-size design (44 macros, 8
banks up to the four-bank run and 4 after it) at the SS corner with a 833.3 ps clock. Slack is the
last stage's timing with 5% derates and 25 ps setup uncertainty, ideal clocks
at placement. Up to the first routed layout the flow read timing with the
layout tool's crosstalk factors, and from the timing-closure run on by the
tables alone, as sign-off does. Overflow is the router's congestion estimate
after placement (gcell edges over the adjusted capacity, none over the real
capacity). DRC is the router's violation count.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - core area (um2)
   * - `first placement <2026-12-23-first-placement.rst>`_ (morning)
     - work tree before a2358d2
     - placement
     - 124,176
     - -652
     - -3,958
     - not run
     - not reported
     - not run
     - 49,867
   * - `first placement <2026-12-23-first-placement.rst>`_ (noon)
     - a2358d2
     - placement
     - 126,790
     - -511
     - -2,714
     - not run
     - 4,161 edges
     - not run
     - 50,152
   * - `four banks <2026-12-23-four-banks.rst>`_
     - 212e3e9
     - placement
     - 96,637
     - -428
     - -2,044
     - not run
     - 7,453 edges
     - not run
     - 42,723
   * - `pipeline restructuring <2026-12-23-pipeline-restructuring.rst>`_
     - 156e7f9
     - clock tree
     - 115,744
     - -261 placed, -153 after the tree
     - -406 placed, -352 after the tree
     - -28 ps after the tree
     - 9,680 edges
     - not run
     - 48,732
   * - `first routed layout and sign-off <2026-12-23-first-signoff.rst>`_
     - 156e7f9 and the append rewrite, flow 70ca875
     - GDS, full sign-off
     - 115,744 synthesized
     - -201
     - -200
     - -8 ps
     - none
     - 3,048
     - 48,732
   * - `timing closure <2026-12-23-timing-closure.rst>`_
     - edc71c3, flow 5c794e2
     - GDS
     - 116,868 synthesized
     - +17.0 placed, +1.1 routed
     - 0
     - +6.3 ps
     - 6,438 edges
     - 2,800
     - 48,732
   * - `timing closure <2026-12-23-timing-closure.rst>`_ (doorbell balance)
     - 40deb2b, flow 5c794e2
     - GDS
     - 117,284 synthesized
     - +18.0 placed, +8.7 routed
     - 0
     - +5.0 ps
     - 5,835 edges
     - 2,751
     - 49,013
   * - `pin edges and IR <2026-12-23-pin-edges-and-ir.rst>`_
     - 40deb2b, flow of the work tree
     - GDS, sign-off ir, lvs, routing
     - 117,284 synthesized
     - -5.9 routed
     - -0.02
     - +6.2 ps
     - not recorded
     - 0
     - 49,013
   * - `sign-off of the frozen RTL <2026-12-23-final-signoff.rst>`_
     - 40deb2b, flow dd4a117
     - GDS, full sign-off
     - 117,284 synthesized
     - +16.6 placed, +20.8 routed
     - 0
     - +5.7 ps
     - 6,674 edges
     - 0
     - 49,013
   * - `late RTL fixes <2026-12-24-late-fixes.rst>`_ (before the fixes)
     - 40deb2b, flow 3d4c125, rebuilt at 4087fed
     - GDS, full sign-off stopped after 18 checks, all passing
     - 117,284 synthesized
     - +15.1 placed, +16.6 routed
     - 0
     - +7.3 ps
     - 6,558 edges
     - 0
     - 49,013
   * - `late RTL fixes <2026-12-24-late-fixes.rst>`_
     - 87e4377
     - GDS, sign-off slack and electrical
     - 117,636 synthesized
     - +18.5 placed, +4.5 routed
     - 0
     - +6.2 ps
     - 7,281 edges
     - 0
     - 49,013
   * - `release sign-off <2026-12-24-release-signoff.rst>`_
     - 87e4377, checks of b1c3015
     - GDS, full sign-off: SIGNOFF PASS
     - 117,636 synthesized
     - +18.5 placed, +4.5 routed (sign-off +9.3)
     - 0
     - +6.2 ps (sign-off +6.1)
     - 7,281 edges
     - 0
     - 49,014
   * - `register-file clock gates <2026-12-24-clock-gates.rst>`_ (tree builder's own spacing)
     - c170cf5, flow of the work tree before ac37199
     - GDS, sign-off power
     - 117,722 synthesized
     - +16.3 placed, +3.0 final
     - 0
     - +6.2 ps
     - 4,376 edges
     - 0
     - 49,014
   * - `register-file clock gates <2026-12-24-clock-gates.rst>`_ (tree cells 120 um apart)
     - c170cf5, flow c03e1ae
     - GDS, sign-off power, slack, clocks, electrical
     - 117,722 synthesized
     - +16.3 placed, +1.1 final (sign-off +15.0)
     - 0
     - +4.7 ps (sign-off +4.3)
     - 4,376 edges
     - 0
     - 49,014
   * - `release 1.1 sign-off <2026-12-24-release-1v1-signoff.rst>`_
     - c170cf5, flow and checks of 7e3f691
     - GDS, full sign-off: SIGNOFF PASS
     - 117,722 synthesized
     - +16.3 placed, +1.1 final (sign-off +15.0)
     - 0
     - +4.7 ps (sign-off +4.3)
     - 4,376 edges
     - 0
     - 49,014
   * - `clock port stage <2026-12-24-clock-port-stage.rst>`_ (BUFx12f in LVT at the port)
     - c170cf5, flow of 41012d8 with the LVT port cell
     - GDS, hand-off views
     - 117,722 synthesized
     - +16.3 placed, +2.9 final
     - 0
     - +4.6 ps
     - 4,376 edges
     - 0
     - 49,014
   * - `release 1.1 sign-off with the port stage <2026-12-24-release-1v1-port-stage-signoff.rst>`_
     - c170cf5, flow and checks of 3649d4c
     - GDS, full sign-off: SIGNOFF PASS
     - 117,722 synthesized
     - +16.3 placed, +1.5 final (sign-off +7.6)
     - 0
     - +3.5 ps (sign-off +2.0)
     - 4,376 edges
     - 0
     - 49,014
   * - `gate branches <2026-12-25-gate-branches.rst>`_ (scratch run from the placement of the 3649d4c release run; taken back)
     - c170cf5, flow of 11e27b1
     - GDS
     - 117,722 synthesized
     - +16.3 placed, -8.2 final as read then (+2.7 with the constraints read on extracted wires)
     - 0
     - +5.9 ps
     - 4,376 edges
     - 0
     - 49,014
   * - `gate branches <2026-12-25-gate-branches.rst>`_ (release run of 53cf16a, stopped; change taken back in f1816bb)
     - c170cf5, flow and checks of 53cf16a
     - GDS, sign-off: equiv, rtl and gatesim FAIL (22 checks passed before the stop)
     - 117,722 synthesized
     - +16.3 placed, +2.7 final
     - 0
     - +5.7 ps
     - 4,376 edges
     - 0
     - 49,014
   * - `release 1.1 sign-off with gates on nearby branches at their own depth <2026-12-25-release-1v1-gate-depth-signoff.rst>`_
     - c170cf5, flow and checks of 9178983
     - GDS, full sign-off: SIGNOFF PASS
     - 117,722 synthesized
     - +16.3 placed, +5.9 final (sign-off +10.3)
     - 0
     - +5.7 ps (sign-off +4.4)
     - 4,376 edges
     - 0
     - 49,014
   * - `release 1.1 sign-off with a stronger gate where a pin stays late <2026-12-25-release-1v1-gate-drive-signoff.rst>`_
     - c170cf5, flow and checks of e6a8d3e
     - GDS, full sign-off: SIGNOFF PASS
     - 117,722 synthesized
     - +16.3 placed, +5.6 final (sign-off +10.0)
     - 0
     - +5.7 ps (sign-off +4.4)
     - 4,376 edges
     - 0
     - 49,014
   * - `release 1.2 sign-off <2026-12-26-release-1v2-signoff.rst>`_
     - 84e66fd, flow and checks of 5534fa9
     - GDS, full sign-off: SIGNOFF PASS; own step check-layout FAIL (utilization 64.7%)
     - 128,346 synthesized
     - -10.3 placed, +1.3 final (sign-off +15.0)
     - 0
     - +4.4 ps (sign-off +2.4)
     - 6,114 edges
     - 0
     - 49,014
   * - `register trim <2026-12-26-register-trim.rst>`_ (development flow)
     - c936bb5
     - GDS; sign-off ``--only slack``: PASS
     - 120,970 synthesized
     - +19.6 placed, -2.2 final (sign-off +5.5)
     - -0.002
     - +5.9 ps (sign-off +5.4)
     - 5,558 edges
     - 0
     - 49,014
   * - `register trim <2026-12-26-register-trim.rst>`_, ECO aiming 5 ps beyond the clock (development flow)
     - c936bb5, flow of a6cd916
     - GDS
     - 120,970 synthesized
     - +19.6 placed, +6.2 final
     - 0
     - +5.9 ps
     - 5,558 edges
     - 0
     - 49,014
   * - `release 1.3 sign-off, first run <2026-12-26-release-1v3-signoff.rst>`_ (stopped)
     - c936bb5, flow and checks of 4d156d9
     - GDS, sign-off: electrical FAIL (slew on ``bist_mode``'s net), 21 checks passed before the stop
     - 120,970 synthesized
     - +19.6 placed, +6.2 final (sign-off +13.7)
     - 0
     - +5.9 ps (sign-off +5.4)
     - 5,558 edges
     - 0
     - 49,014
   * - `release 1.3 sign-off <2026-12-26-release-1v3-signoff.rst>`_
     - c936bb5, flow and checks of 8003adb
     - GDS, full sign-off: SIGNOFF PASS; every own step passed
     - 120,970 synthesized
     - +19.6 placed, +6.2 final (sign-off +13.7)
     - 0
     - +5.9 ps (sign-off +5.4)
     - 5,558 edges
     - 0
     - 49,014
   * - `update path <2026-12-27-update-path.rst>`_, queues of 2 head-length updates and 4 doorbells per row (development flow)
     - work tree after ea6dd08
     - global routing, stopped: floorplan utilization 63.2%, over the check's 62.5%
     - 124,633 synthesized
     - -92.8 placed
     - -0.26 placed
     - not run
     - 5,646 edges
     - not run
     - 49,014
   * - `update path <2026-12-27-update-path.rst>`_ (development flow)
     - f8e85ab
     - final layout, then sign-off's electrical and slack: both passed
     - 121,990 synthesized
     - +18.9 placed, +4.8 final (sign-off +7.6)
     - 0
     - +5.2 ps (sign-off +4.3)
     - 6,711 edges
     - 0
     - 49,014
   * - `release 1.4 sign-off <2026-12-27-release-1v4-signoff.rst>`_
     - b7055f9 (first run of 24a2de9 stopped on the power workload's name)
     - GDS, full sign-off: SIGNOFF PASS; every own step passed
     - 121,990 synthesized
     - +18.9 placed, +4.8 final (sign-off +7.6)
     - 0
     - +5.2 ps (sign-off +4.3)
     - 6,711 edges
     - 0
     - 49,014
   * - `row stage <2026-12-27-row-stage.rst>`_ (development flow)
     - 1f0abae
     - GDS
     - 123,406 synthesized
     - +18.0 placed, +5.6 final
     - 0
     - +4.5 ps
     - 8,803 edges
     - 0
     - 49,014
   * - `release 1.5 sign-off <2026-12-27-release-1v5-signoff.rst>`_
     - f77442b (first run of 39911af ended SIGNOFF FAIL on the mutant bar)
     - GDS, full sign-off: SIGNOFF OPEN (the mutant check, a tool row); every own step passed
     - 123,406 synthesized
     - +18.0 placed, +5.6 final (sign-off +1.2)
     - 0
     - +4.5 ps (sign-off +4.0)
     - 8,803 edges
     - 0
     - 49,014
