Late RTL fixes
==============

Two faults were found by new tests after the RTL freeze, and both were fixed
at their cause in commit 87e4377. This record covers the sign-off run that
was started on the layout before the fixes, and the flow on the fixed RTL.

Faults
------

The reset test rings each connection's first doorbell a few cycles after
its init rate update. An init update skips the side read, so when a scrub or
a register read held the rate unit, the init write landed after the
doorbell had appended the connection and set the connection IDLE while it
was listed. The next visit removed it, and the packet was never granted.
Seven of eight seeds failed with "no grant of connection 442 within 300
cycles" and the like. Doorbells now wait in the enqueue unit's intake while
an init update is on its way to a bank.

The pacing run showed timed wakes up to 134 cycles late for a 1 Gb/s
connection with 64-byte packets. The wait exponent's ceiling of log2 of the
rate took a bitwise not of the one-bit power-of-two flag inside a five-bit
cast, which widens the flag first, so the ceiling came out 2 too small and
the exponent 2 too large. A logical not keeps one bit.

======================================= ================== ==================
run                                     frozen RTL         fixed RTL
======================================= ================== ==================
reset test, seeds passing               1 of 8             8 of 8
sign-off bench runs (Verilator)         12 of 12           12 of 12
late-doorbell run                       pass               pass
four-state reset check                  pass               pass
======================================= ================== ==================

Flow on the fixed RTL
---------------------

The same flow and outline, 8 threads, from synthesis (117,636 cells, was
117,284).

=============== ============ =========== ==================== ===========
stage           setup WNS    hold WNS    router violations    area
=============== ============ =========== ==================== ===========
placed          +18.5 ps                                      64%
clock tree      +0.3 ps      +3.4 ps
global route    -1.9 ps      +0.8 ps
routed          +4.5 ps      +3.9 ps     0
ECO, final      +4.5 ps      +6.2 ps     0                    66%
=============== ============ =========== ==================== ===========

The routed setup margin is 12 ps smaller than on the frozen RTL's layout
(+16.6 ps), with the same placed margin. The new logic is not on the worst
paths. On this layout sign-off's slack (``--only slack,electrical``, 63 of 63
items) read setup +9.3 ps at SS and hold +6.1 ps at FF over all three modes,
and electrical passed 19 of 19 items.

Sign-off before the fixes
-------------------------

A full run with ``--record`` was started on the frozen RTL's layout (flow of
commit 3d4c125, rebuilt here at 4087fed with the same figures: placed
+15.1 ps, final +16.6 ps setup and +7.3 ps hold). It was stopped after 95
minutes, once the RTL fixes made that layout obsolete, so it wrote no
record. Every check that finished passed::

   PASS  lock, size, placement, design, structure, grid, equiv, lvs,
         crossings, macros, electrical, parasitics, slack (63 of 63),
         corners, coverage, bench, power, ir
   N/A   rebuilt, frozen, antenna

Not reached: drc, routing, gatesim, rtl, mutants, the timing-constraint
checks, goals and record.

Crosstalk reading
-----------------

``make crosstalk-reading`` times the routed layout with the layout tool's own
factors in place of the tables alone. On the frozen RTL's layout it reads
-429.4 ps at SS and a total of -1,816 ns, where the tables read +16.6 ps, and
on the fixed RTL's layout -408.3 ps and -1,553 ns, where the tables read
+4.5 ps.
The worst path runs from the flag-clear register through two hold delay
cells, whose slow edges the factors stretch most, into a group macro's write
mask. This is a reading, not an analysis of crosstalk, and nothing was
changed for it.
