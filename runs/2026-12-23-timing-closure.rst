Timing closure at SS
====================

The first routed layout (see the first sign-off record) missed the clock by
201 ps in the flow's own report, while sign-off's timing of the same layout
missed it by only 31.5 ps. The difference was the layout tool's reading of
timing, not the layout.

Cause
-----

The layout tool times by default with factors that foretell crosstalk and
stacked inputs on top of the Liberty tables. Sign-off times by the tables
alone, on its own extraction, with coupling capacitance taken to ground. The
routed database of flow 70ca875 was timed three ways with sign-off's SPEF and
the functional constraints:

=================================== ===========
reading                             setup WNS
=================================== ===========
layout tool, default                -155.1 ps
layout tool, tables alone           -31.6 ps
sign-off (``slack``, func, SS)      -31.5 ps
=================================== ===========

One hold delay cell before a macro input read 264 ps by default and 139 ps by
the tables. Every repair had been aimed at the default reading, so placement
and the tree chased paths that sign-off passes, and the placed WNS of -261 ps
was that reading too. By the tables the same placement missed by 111 ps,
in V4 (three carry-save levels and a 25-bit add), the rate unit's partial
products and the arbiter's group pick.

Fixes
-----

* Layout hook: the tool reads timing as sign-off does (tables, no crosstalk
  factor), commit 0cbda54.
* RTL, commit edc71c3. V4 gives one carry-save level to V3, which had 80 ps
  to spare. The lowest-candidate search of the group pick is a six-level tree
  in place of a 64-step chain (53 ps short into the group macros' read
  address). The banks' least wait is a tree of pairs, and the timer bit of
  the wake class is taken at V7 from registered bits. Synthesis' own
  estimate went from 121 ps short to 26 ps short.
* Flow, commit 5c794e2. Placement repairs setup. Inputs that reach gates
  straight from their pins get one buffer (seven ports). Slew is repaired
  again after hold repair in the tree stage and the ECO.

Results
-------

Flow at 8 threads on the RTL of edc71c3, floorplan of commit 5c794e2:

=============== ============ ===========
stage           setup WNS    hold WNS
=============== ============ ===========
placed          +17.0 ps     
clock tree      -0.1 ps      -0.8 ps
global route    +4.6 ps      +5.7 ps
routed, ECO     +1.1 ps      +6.3 ps
=============== ============ ===========

Placed timing by stage (``make timing``, same RTL, 4 threads): every class
passes, the worst being the rate unit (+27.8 ps), V4 (+38.5 ps), V2
(+40.7 ps) and the macro inputs (+44.7 ps).

With the doorbell balance of commit 40deb2b (more logic in the banks' update
merges) the flow gave placed +18.0 ps, routed +12.8 ps, and +8.7 ps setup
and +5.0 ps hold after the ECO. Routed utilization is 66%.

Sign-off's ``slack`` and ``electrical`` on the layout of edc71c3 with the
floorplan then in the work tree (build ``t1``), 1,371 s:

::

   PASS  slack        63 of 63 items passed, 1371 s
   FAIL  electrical   18 of 19 items passed, 1368 s
         fail port_buffers: 3 ports meet logic with no buffer or pad between: bist_start, cc_valid, ring_in_valid

Setup +10.3 ps at SS, +102.8 ps at TT and +148.6 ps at FF, hold +6.1 ps at
FF, +11.4 ps at TT and +19.8 ps at SS, equal in the func and bist modes;
shift mode setup +342 ps at SS. Setup repair had taken three of the seven
new port buffers out again; they are kept through repair since commit
0a2345d, which this run did not have.

Not checked here
----------------

Crosstalk is not part of sign-off, and the layout no longer guards against
it. By the tool's default reading the routed layout still misses by over
100 ps.
