Sign-off of the frozen RTL
==========================

The full sign-off run (``make signoff``, 3 jobs) ran on the layout of the
flow at commit dd4a117, RTL frozen at 40deb2b, with no item listed in
``signoff/pending`` beforehand. It is the second full run, and the first
that reached every check.

Flow
----

=============== ============ =========== ==================== ===========
stage           setup WNS    hold WNS    router violations    area
=============== ============ =========== ==================== ===========
placed          +16.6 ps                                      64%
clock tree      -1.8 ps      +2.4 ps
global route    +2.5 ps      +6.1 ps
routed          +20.6 ps     +5.7 ps     0
ECO, final      +20.8 ps     +5.7 ps     0                    66%
=============== ============ =========== ==================== ===========

Verdicts
--------

::

   PASS  lock, size, design, structure, placement, grid, crossings, lvs, equiv,
         power, ir, bench, coverage, parasitics, slack, corners, macros,
         routing, gatesim, rtl, mutants
   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 1 pins over; worst hold29083/Y 0.3257 ns (at most 0.32)
         (the same pin in shift and bist)
   FAIL  drc          3 of 4 items passed
         fail rule/M7.W.2: 4793 of 'Max. horizontal width of M7 : 640nm' at (131.68, 129.60) ...
   PASS  exceptions, clocks, constrained, sdc, goals
   N/A   levels, faults, frozen, antenna, rebuilt
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for txsched: run once with --record, and commit it
   SIGNOFF FAIL txsched (not signed off): 26 passed; failed: drc, electrical, record

The run took 6,586 s (about 110 minutes) at 3 jobs. Its figures line:

::

   figures: bench_grants_per_cycle=1 bench_bist_cycles=2568 bench_credit_to_grant_cycles=7
   synth_cells=1.1724e+05 die_area_um2=49989 core_area_um2=49014 cell_area_um2=20146
   wire_length_um=1.3207e+06 power_mw=455.64 period_ns=0.8333 setup_slack_ns=0.025312
   hold_slack_ns=0.005484 timed_endpoints=1.5593e+05 exceptions=9 excepted_endpoints=648

Figures from the reports:

* Setup at SS +25.3 ps in func and bist, +334 ps in shift; at TT
  +109.2 ps, at FF +149.5 ps. Hold at FF +5.5 ps, TT +10.6 ps, SS
  +17.2 ps in every mode.
* Static drop 1.85% on VDD and 2.01% on VSS (13.0 and 14.1 mV).
* LVS: no short and no open (the deck traces metal to the cells' pins, as
  ASAP7 has no LVS deck).
* Mutants: 28 of 30 caught, 15 of 20 in control logic. Survivors 3 and 11,
  and in control logic 92, 102, 110, 111 and 112; the bench's notes argue
  all but 102 equivalent or unobservable at the ports.
* Equivalence of the routed netlist to the RTL, with ``scan_en`` held at 0:
  76 of 79,484 compare points (the banks' update-queue entry 13) rest on
  20,000 random cycles, not a proof.
* DRC ran the deck on 103 of the die's 513 windows.

Diagnosis
---------

The M7 markers lie at every crossing of an M9 strap with a cell rail,
3.6 um apart in x and 0.27 um in y. A via stack from M9 takes the strap's
0.8 um width on each layer below it, and vertical M7 allows no shape wider
than 640 nm. The slew miss is one hold delay cell before a heavy load, which
the repair after hold repair left 6 ps over after routing.

Both are fixed after this run: the M9 straps are 0.6 um wide, and the slew
repair after hold repair keeps a 10% margin.

Check of the fixes
------------------

The flow ran again with both fixes on the same RTL (placed +16.6 ps, routed
+16.6 ps setup and +7.3 ps hold, 0 router violations), and sign-off ran
only ``drc,electrical,grid,ir,lvs,routing,slack`` on it, at 6 jobs:

::

   PASS  grid         7 of 7 items passed, 98 s
   PASS  lvs          7 of 7 items passed, 445 s
   PASS  electrical   19 of 19 items passed, 985 s
   PASS  slack        63 of 63 items passed, 989 s
   PASS  ir           2 of 2 items passed, 1380 s
   PASS  routing      6 of 6 items passed, 1468 s
   PASS  drc          3 of 3 items passed, 1564 s

Setup +23.7 ps at SS in func and bist, hold +7.3 ps at FF; drop 2.10% on
VDD and 2.24% on VSS with the narrower straps. The deck again ran on 103 of
513 windows. The other checks were not run again on this layout, and no
full run with ``--record`` followed.
