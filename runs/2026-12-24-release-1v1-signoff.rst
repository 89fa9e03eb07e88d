Release 1.1 sign-off
====================

Release 1.1 comes from one ``make signoff`` run from a clean clone of commit
7e3f691, with ``build`` linked to an empty folder: synthesis, the layout flow
to GDS, the whole sign-off run with ``--record`` (4 jobs), and the own steps.
Commits after 7e3f691 hold documents, pictures, run records and
``runs/signoff.csv`` only.

Flow
----

Synthesis gave 117,722 cells with 23,655 registers. The layout is the one of
the record "register-file clock gates", DEF for DEF (the final DEFs of the
two runs are equal but for their header).

=============== ============ =========== ==================== ===========
stage           setup WNS    hold WNS    router violations    area
=============== ============ =========== ==================== ===========
placed          +16.3 ps                                      65%
clock tree      +0.2 ps      -6.0 ps
global route    -14.9 ps     +6.6 ps
routed          +1.7 ps      +4.7 ps     0
ECO             +1.4 ps      +4.7 ps     0
final           +1.1 ps      +4.7 ps     0                    66%
=============== ============ =========== ==================== ===========

Verdicts
--------

::

   PASS  lock, size, design, structure, grid, placement, crossings, equiv,
         lvs, coverage, bench, macros, electrical, parasitics, slack (63 of
         63), corners, power, ir, rtl, routing, gatesim, drc, mutants,
         exceptions, constrained, clocks, sdc, goals (5 of 5)
   N/A   rebuilt, frozen, antenna, levels, faults
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txsched: 28 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults, record

Figures
-------

::

   figures: bench_grants_per_cycle=1 bench_bist_cycles=2568
   bench_pacing_worst_error_percent=0.3316 bench_credit_to_grant_cycles=7
   bench_skew_grants_per_cycle=0.296 synth_cells=1.1768e+05 die_area_um2=49989
   core_area_um2=49014 cell_area_um2=20242 wire_length_um=1.3412e+06
   power_mw=255.48 period_ns=0.8333 setup_slack_ns=0.015022
   hold_slack_ns=0.00433 timed_endpoints=1.5622e+05 exceptions=9
   excepted_endpoints=648 max_delays_ns=6.2333

The sign-off part took 9,276 s at 4 jobs.

* Setup +15.0 ps at SS and hold +4.3 ps at FF, in func, shift and bist
  (release 1.0: +9.3 and +6.1 ps). The worst paths through the macros are
  listed in the record "register-file clock gates", on the same layout.
* Power 255.5 mW at the sustained workload, against 455.7 mW in release 1.0;
  static drop 1.11% on VDD and 1.05% on VSS (2.10% and 2.24% in 1.0). Both
  are estimates, as the register files' power is what Liberty states and
  sign-off adds the locked 98 mW macro estimate.
* Mutants: 27 of 30 caught (2 others proved equivalent) and 16 of 20 in
  control logic (2 others proved equivalent). Survivors 3, 8, 21 and 92, 96,
  104, 110, argued in ``tb/README.rst``; 8 and 96 are new and lie in the
  gating logic.
* The rtl check notes that 76 of 79,586 compare points (entry 13 of the
  banks' update queues) rest on 20,000 random cycles. The project's own
  proof of the routed netlist covers every point.
* DRC ran the deck on sign-off's sampled windows of the die.

Own steps
---------

All passed, each run after the sign-off run in the same ``make signoff``,
which ended "sign-off run and every own step passed":

=========================== ================================================
step                        result
=========================== ================================================
check-layout                0 failed; the 88 register-file clock gates on
                            their pin sides, farthest 4.48 um from the pin
check-utilization           65.83% routed, within 61.5% to 70.0%
check-slvt                  11.68% of the standard cells, at most 35%
check-scan, scan-shift      24 chains of 985 to 986 flops, every chain
                            shifts end to end
xcheck                      0 unknown or wrong samples
reset-check                 RESET PASS (4 seeds)
check-latency               credit to grant 7 cycles, at most 9
equivalence-final           6,849 of 6,849 compare points proved
handoff                     VIEWS PASS
=========================== ================================================

The hand-off notes give a mean arrival of ``clk`` at the registers of
222.4 ps at SS and 141.8 ps at FF, against 241.4 and 152.4 ps in release
1.0 (``ring_clk``: 65.5 and 43.9 ps, against 67.1 and 43.4). The port budgets
count from that arrival, and the view check found every east arc within its
budget. The plan asked for the mean arrival to stay; by the hand-off's own
reading it moved 19.0 ps earlier at SS and 10.6 ps at FF, which the chip's
clock balance must take up. A script of the flow's own (``mean_clock_arrival``
on the final database with the flow's constraints) read 251.9 ps for 1.0 and
254.8 ps for 1.1 at SS; why the two readings move apart was not found.
