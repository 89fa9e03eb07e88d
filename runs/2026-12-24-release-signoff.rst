Release sign-off
================

Release 1.0 comes from one ``make signoff`` run from a clean checkout, with
``build`` linked to an empty folder: synthesis, the layout flow to GDS, the
whole sign-off run with ``--record`` (4 jobs), and the own steps. The
checkout was commit d96df99. During the sign-off run it was fast-forwarded
to b1c3015, which changes only the floorplan check's reading of comment
lines in ``flow/east_pins.txt`` (a fault that CI's floorplan check showed);
the sign-off run reads none of it, and the own steps ran at b1c3015.

Flow
----

Synthesis gave 117,636 cells with 23,655 registers (sign-off counts 117,592
in the synthesized netlist).

=============== ============ =========== ==================== ===========
stage           setup WNS    hold WNS    router violations    area
=============== ============ =========== ==================== ===========
placed          +18.5 ps                                      64%
clock tree      +0.3 ps      +3.4 ps
global route    -1.9 ps      +0.8 ps
routed          +4.5 ps      +3.9 ps     0
ECO, final      +4.5 ps      +6.2 ps     0                    66%
=============== ============ =========== ==================== ===========

These are the figures of the flow on the fixed RTL in the record "late RTL
fixes", to the picosecond, so the flow repeats exactly at 8 threads.

Verdicts
--------

::

   PASS  lock, size, placement, design, structure, grid, equiv, crossings,
         lvs, coverage, macros, electrical, parasitics, slack (63 of 63),
         corners, power, ir, bench, rtl, gatesim, routing, drc, exceptions,
         constrained, clocks, sdc, mutants, goals (5 of 5)
   N/A   frozen, antenna, rebuilt, levels, faults
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txsched: 28 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults, record

The run took 7,726 s for the sign-off part at 4 jobs. Record is not
applicable in a run that writes the record; the committed
``runs/signoff.csv`` is that run's output, and later runs are compared
with it.

Figures
-------

::

   figures: bench_grants_per_cycle=1 bench_bist_cycles=2568
   bench_pacing_worst_error_percent=0.3316 bench_credit_to_grant_cycles=7
   bench_skew_grants_per_cycle=0.296 synth_cells=1.1759e+05 die_area_um2=49989
   core_area_um2=49014 cell_area_um2=20125 wire_length_um=1.3304e+06
   power_mw=455.73 period_ns=0.8333 setup_slack_ns=0.009327
   hold_slack_ns=0.006077 timed_endpoints=1.5596e+05 exceptions=9
   excepted_endpoints=648 max_delays_ns=6.2333

* Setup +9.3 ps at SS and hold +6.1 ps at FF, in func, shift and bist.
* Static drop 2.10% on VDD and 2.24% on VSS; power 455.7 mW at the
  sustained workload (both estimates, as the register files' power is what
  Liberty states).
* Mutants: 28 of 30 caught (3 others proved equivalent) and 15 of 20 in
  control logic. Survivors in control logic: 92, 102, 110, 111 and 112,
  argued in ``tb/README.rst``.
* The rtl check notes that 76 of 79,499 compare points (entry 13 of the
  banks' update queues) rest on 20,000 random cycles. The project's own
  proof of the routed netlist below covers every point.
* DRC ran the deck on sign-off's sampled windows of the die.

Own steps
---------

All passed, each run after the sign-off run in the same ``make signoff``:

=========================== ================================================
step                        result
=========================== ================================================
check-layout                floorplan, pins, east pin order, layers, scan
check-utilization           62.0% at the floorplan, 65.59% routed
check-slvt                  14,813 of 136,374 cells SLVT (10.9%)
check-scan, scan-shift      24 chains of 985 to 986 flops, SCAN SHIFT PASS
xcheck                      XCHECK PASS, both release orders
reset-check                 RESET PASS, 4 seeds from random starts
check-latency               7 cycles
equivalence-final           all 6,585 compare points proved, 56 s
handoff                     VIEWS PASS; least to spare at SS: credit inputs
                            6.6 ps, grants 79.2 ps
=========================== ================================================

Not analysed
------------

Crosstalk is not analysed by sign-off. ``make crosstalk-reading``, the
layout tool's own reading with its crosstalk and stack factors, gives
-408.3 ps of setup slack at SS on this layout (TNS -1,553 ns), where the
tables alone give +4.5 ps. The register files have typical timing views
only, so slack on paths through them, power and IR drop are estimates.
