Release 1.1 sign-off with the port stage
========================================

This release run of release 1.1 comes from one ``make signoff`` run from a
clean clone of commit 3649d4c, with ``build`` linked to an empty folder:
synthesis, the layout flow to GDS, the whole sign-off run with ``--record``
(4 jobs), and the own steps. It differs from the first release run
(``runs/2026-12-24-release-1v1-signoff.rst``, commit 7e3f691) by the buffer
at the ``clk`` port (commit 41012d8, record "clock port stage") and by the
project's own rows in ``signoff/pending`` for mutants 8 and 96. Commits after
3649d4c hold documents, run records, a picture and ``runs/signoff.csv``
only.

A first start of this run was stopped after its layout flow, because a
hand-off command run from another checkout rewrote the run's floorplan and
placement stages; the folder was emptied and the run started again. Its
numbers are those of the second start alone.

Flow
----

Synthesis gave 117,722 cells with 23,655 registers, as in 7e3f691. In the
flow's own reading (SS setup, FF hold):

=============== ============ =========== ==================== ===========
stage           setup WNS    hold WNS    router violations    area
=============== ============ =========== ==================== ===========
placed          +16.3 ps                                      65%
clock tree      -0.2 ps      -5.8 ps
global route    -14.5 ps     +1.6 ps
routed          -5.2 ps      +3.9 ps     0
ECO             +1.5 ps      +3.5 ps     0
final           +1.5 ps      +3.5 ps     0                    66%
=============== ============ =========== ==================== ===========

The ECO stage gave 12 of the 88 register-file clock gates another flavour.
Synthesis to GDS took 16 minutes (22:23 to 22:40); the sign-off part ended
at 01:24.

Verdicts
--------

::

   PASS  lock, size, design, placement, structure, grid, equiv, crossings,
         lvs, bench, macros, coverage, electrical, parasitics, slack (63 of
         63), corners, power, ir, routing, gatesim, drc, mutants,
         exceptions, constrained, clocks, sdc, rtl, goals (5 of 5)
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
   core_area_um2=49014 cell_area_um2=20156 wire_length_um=1.3375e+06
   power_mw=255.48 period_ns=0.8333 setup_slack_ns=0.007636
   hold_slack_ns=0.001989 timed_endpoints=1.5622e+05 exceptions=9
   excepted_endpoints=648 max_delays_ns=6.2333

* Setup +7.6 ps at SS and hold +2.0 ps at FF, in func, shift and bist
  (7e3f691: +15.0 and +4.3 ps; release 1.0: +9.3 and +6.1 ps). Both worst
  paths end at a group macro's write data: setup from ``u_arb.slot[1]`` to
  ``u_arb.u_group_q1.u_macro/wdata_in[34]``, whose clock pin is 15.4 ps
  later than in release 1.0 at SS, and hold from
  ``u_arb.g_append[0].u_append.write_t[20]`` to
  ``u_arb.u_group_t0.u_macro/wdata_in[20]``. Both are estimates, as the
  register files' timing views are typical only.
* Sign-off's mean clock arrival at the registers (``clock_arrival``, driven
  port): 256.0 ps at SS and 161.9 ps at FF, against 255.1 and 160.0 ps in
  release 1.0 and 259.9 and 156.5 ps in 7e3f691. Clock skew 46.4 ps, clock
  power 12.3 mW.
* Power 255.5 mW at the sustained workload (455.7 mW in release 1.0);
  static drop 0.99% on VDD and 1.05% on VSS. Both are estimates, as the
  register files' power is what Liberty states and sign-off adds the locked
  98 mW macro estimate. Split of the Liberty power
  (``scripts/power_split.py`` on sign-off's ``power/instances.tsv``):
  register files 91.09 mW, flops and latches 36.07, clock tree 11.72, clock
  gates 0.60, logic 18.01, in all 157.48 mW, within 0.03 mW of 7e3f691 in
  each kind.
* Mutants: 27 of 30 caught and 16 of 20 in control logic (2 others proved
  equivalent in each); survivors 3, 8, 21 and 92, 96, 104, 110, as in
  7e3f691.
* The rtl check notes that 76 of 79,586 compare points rest on 20,000
  random cycles; the project's proof of the routed netlist covers every
  point. DRC ran the deck on 103 of the die's 513 sampled windows.

Own steps
---------

All passed, each after the sign-off run in the same ``make signoff``, which
ended "sign-off run and every own step passed":

=========================== ================================================
step                        result
=========================== ================================================
check-layout                0 failed; the 88 register-file clock gates on
                            their pin sides, farthest 4.48 um from the pin
check-utilization           65.66% routed, within 61.5% to 70.0%
check-slvt                  11.70% of the standard cells, at most 35%
check-scan, scan-shift      24 chains of 985 to 986 flops, every chain
                            shifts end to end
xcheck                      0 unknown data bits after release
reset-check                 RESET PASS (4 seeds)
check-latency               credit to grant 7 cycles, at most 9
equivalence-final           6,849 of 6,849 compare points proved
handoff                     VIEWS PASS
=========================== ================================================

The hand-off notes give a mean arrival of ``clk`` at the registers of
242.9 ps at SS and 154.5 ps at FF, against 241.4 and 152.4 ps in release
1.0 (``ring_clk``: 65.9 and 44.2 ps, against 67.1 and 43.4). The view check
found every east arc within its budget; the least to spare is 11.1 ps on
``grant_data[3]`` at SS and 7.7 ps on ``head_data[24]`` at FF.

Register-file clock pins
------------------------

``make macro-clocks`` on this run's final layout (extracted wires, against
release 1.0's final layout; run from the development checkout with
``MACRO_DB`` naming this run's database): 65 of 88 pins within 10 ps of
their 1.0 arrival at SS and FF, the worst 20.4 ps late at SS; the analysis is
in the record "clock port stage".

At the 88 gate enables the flow reads a worst setup slack of +91.8 ps and a
worst hold slack of +74.2 ps on the routed wires (``scripts/gate_enable_slack.tcl``
by ``make layout-script`` on this run's database; 7e3f691: +120.9 and
+79.3 ps).

Crosstalk reading
-----------------

The layout tool's default reading with its crosstalk and stacked-input
factors (``make crosstalk-reading`` in the release checkout after the run)
gives -417.0 ps of setup slack at SS and a total of -1,951.7 ns, against
-367.3 ps in 7e3f691 and -408.3 ps in release 1.0. It is no crosstalk
analysis; sign-off times by the tables, which read +7.6 ps.
