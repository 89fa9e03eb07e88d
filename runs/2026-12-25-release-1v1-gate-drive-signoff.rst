Release 1.1 sign-off with a stronger gate where a pin stays late
================================================================

This release run of release 1.1 comes from one ``make signoff`` run from a
clean clone of commit e6a8d3e, with ``build`` linked to an empty folder:
synthesis, the layout flow to GDS, the whole sign-off run with ``--record``
(4 jobs), and the own steps. It differs from the release run of 9178983
(``runs/2026-12-25-release-1v1-gate-depth-signoff.rst``) by the ECO stage
alone. There, each register-file clock gate already took the threshold
flavour whose pin arrival on the routed wires comes nearest release 1.0's;
now a gate that stays more than 9 ps from that arrival in every flavour of
its ICGx4 cell is also measured as an ICGx5 (one site wider, the next
drive) in each flavour, and takes the ICGx5 where that brings its pin
nearer. A widened gate keeps the edge that faces its macro and grows away
from it, so it stays wholly on the macro's pin side; the cells it then
overlaps are legalized again, and the nets of both are routed again.

The reason was the one pin that missed release 1.1's 10 ps aim in the
9178983 run: ``u_arb.u_group_q1``'s ``rclk``, 10.1 ps late at FF on the
final layout, its gate already SLVT and on its register's branch, whose
register arrives 10 ps later than in 1.0. On that run's final database, the
same gate as an SLVT ICGx5 read +4.3 ps at SS and +9.4 ps at FF on the same
wires, against +7.1 and +10.1 as an ICGx4 (a trial by ``make layout-script``
in the development checkout; the double-width ICGx6p67DC and ICGx8DC read
-8.1 to -10.3 ps at SS and were not taken up).

A first form of the change, with an aim of 8 ps, widened 11 gates, and the
detailed placement check then failed: the gates are locked where the
floorplan's query put them, so a widened gate overlapped a locked
neighbour. The second form, with an aim of 9 ps, unlocked the cells that a
widened gate overlaps; check-layout then failed one gate
(``u_group_t1``'s ``wclk`` gate, "across side", 4.43 um), which had grown
towards its macro, since a mirrored cell widens to the left. A first
version of the step that grows the gate away from its macro read the
gate's box after the trial swaps and stopped the stage with its own error.
The form in e6a8d3e passed the flow, the layout check and the gate-depth
check in the development checkout, and a partial sign-off there (slack,
clocks, electrical, equivalence, LVS, structure, power, IR drop, macros,
parasitics) passed, before this run.

Flow
----

Synthesis, placement, the clock tree and routing are those of 9178983: the
floorplan, placed, clock-tree and routed databases of this run equal those
of the 9178983 release run byte for byte. In the
flow's own reading (SS setup, FF hold):

=============== ============ =========== ==================== ===========
stage           setup WNS    hold WNS    router violations    area
=============== ============ =========== ==================== ===========
clock tree      +0.4 ps      -0.8 ps
global route    -28.3 ps     +5.5 ps
routed          +7.9 ps      +3.2 ps     0
ECO             +5.6 ps      +5.7 ps     0
final           +5.6 ps      +5.7 ps     0                    66%
=============== ============ =========== ==================== ===========

The ECO stage gave 29 of the 88 gates another cell, 5 of them an ICGx5
(``g_bank[0]``'s ``g_rows23.u_conn_b3`` ``rclk`` and ``g_bank[1]``'s
``g_rows23.u_conn_b3`` ``rclk``, ``u_group_q1``'s ``rclk`` and ``wclk``,
``u_group_t1``'s ``wclk``; SLVT for three, RVT for two), and routed 180 nets
again. Synthesis to GDS took 13 minutes (15:07 to 15:20 on 2026-12-25); the
sign-off part ended at 17:53 and the own steps at about 18:04.

The final DEF, netlist and database of this run equal, byte for byte, those
of the development checkout's flow run of the same commit (8 threads); the
GDS files differ in their header's date alone.

Verdicts
--------

::

   PASS  lock, size, design, placement, structure, grid, equiv, crossings,
         lvs, bench, macros, coverage, electrical, parasitics, slack (63 of
         63), corners, power, ir, routing, gatesim (24 of 24), drc, mutants,
         exceptions, constrained, clocks, sdc, rtl, goals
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
   core_area_um2=49014 cell_area_um2=20191 wire_length_um=1.3497e+06
   power_mw=255.42 period_ns=0.8333 setup_slack_ns=0.010048
   hold_slack_ns=0.004426 timed_endpoints=1.5622e+05 exceptions=9
   excepted_endpoints=648 max_delays_ns=6.2333

* Setup +10.0 ps at SS and hold +4.4 ps at FF, in func, shift and bist
  (9178983: +10.3 and +4.4 ps). The worst setup path is the input
  ``credit_count[2]`` to ``u_grant.credit_in_count[2]``, the worst hold path
  the input ``ring_in_data[3]`` to ``u_ring.u_node.in_data[3]``, as in
  9178983; neither touches a macro.
* Through the register files (sign-off's endpoint table, func; bist reads
  the same): the worst setup path at SS runs from
  ``g_bank[3].u_bank.u_eval.margin_low[25]`` to
  ``u_arb.u_group_q2.u_macro/wdata_in[18]`` with +11.9 ps, the worst hold
  path at FF from ``u_arb.g_append[0].u_append.write_t[17]`` to
  ``u_arb.u_group_t0.u_macro/wdata_in[17]`` with +12.1 ps (9178983: +11.8
  and +12.1 ps). Into ``u_group_q1``, whose gates are now ICGx5, the least
  setup slack is +27.9 ps (``wdata_in[40]``). The worst setup path that a
  macro launches has +38.9 ps (``u_arb.u_group_h1.u_macro``'s
  ``rdata_out[7]`` to a bank 1 connection macro's ``raddr_in[0]``). All
  paths through the macros are estimates, as their timing views are typical
  only.
* Sign-off's mean clock arrival at the registers (``clock_arrival``, driven
  port): 253.9 ps at SS and 159.8 ps at FF, as in 9178983 (release 1.0:
  255.1 and 160.0 ps). Clock skew 39.1 ps, clock power 12.4 mW.
* Power 255.4 mW at the sustained workload (9178983: 255.4 mW; release 1.0
  455.7 mW); static drop 1.11% on VDD and 1.05% on VSS. Both are estimates,
  as the register files' power is what Liberty states and sign-off adds the
  locked 98 mW macro estimate. Split of the Liberty power
  (``scripts/power_split.py`` on sign-off's ``power/instances.tsv``):
  register files 91.09 mW, flops and latches 36.08, clock tree 11.77, clock
  gates 0.58, logic 17.90, in all 157.42 mW, the same to 0.01 mW as 9178983.
* Mutants: 27 of 30 caught and 16 of 20 in control logic (2 others proved
  equivalent in each); survivors 3, 8, 21 and 92, 96, 104, 110, as in
  9178983.
* The rtl check notes that 76 of 79,586 compare points rest on 20,000
  random cycles (25,643 of 25,719 registers' next states proved); the
  project's proof of the routed netlist covers every point. DRC ran 258
  rules on 103 of the die's 513 sampled windows, with 0 violations.

Own steps
---------

All passed, each after the sign-off run in the same ``make signoff``, which
ended "sign-off run and every own step passed":

=========================== ================================================
step                        result
=========================== ================================================
check-layout                0 failed; the 88 register-file clock gates on
                            their pin sides, farthest 4.49 um from the pin
check-gate-depth            88 of 88 gates one buffer stage above their
                            register, behind no other clock gate (76 at 5
                            stages, 12 at 6)
check-utilization           65.73% routed, within 61.5% to 70.0%
check-slvt                  9.26% of the standard cells (12,630 of
                            136,353), at most 35%
check-scan, scan-shift      24 chains of 985 to 986 flops, every chain
                            shifts end to end
xcheck                      0 unknown data bits after release
reset-check                 RESET PASS (4 seeds)
check-latency               credit to grant 7 cycles, at most 9
equivalence-final           6,849 of 6,849 compare points proved
handoff                     VIEWS PASS
=========================== ================================================

The hand-off notes give a mean arrival of ``clk`` at the registers of
240.7 ps at SS and 152.2 ps at FF, against 241.4 and 152.4 ps in release
1.0 (``ring_clk``: 65.8 and 44.0 ps), as in 9178983. The view check found
every east arc within its budget; the least to spare is 8.1 ps on
``credit_valid[1]`` at SS and 16.2 ps on ``head_data[17]`` at FF.

``doc/figures/routed.png`` is this run's final layout, drawn by
``make build/flow/final.png`` (``scripts/picture.tcl``) in the release
checkout after the run; nothing was rebuilt for it.

Register-file clock pins
------------------------

``make macro-clocks`` on the final layout (extracted wires, against release
1.0's final layout; run in the development checkout on its flow run of
e6a8d3e, whose final database this run's equals): all 88 pins within 10 ps
of their 1.0 arrival at SS and FF. The changes against 1.0 run from -8.3 to
+8.3 ps at SS and from -8.4 to +9.9 ps at FF; the latest is
``u_group_q1``'s ``rclk`` at +9.9 ps at FF (+5.1 at SS), 0.5 ps later than
the ECO stage's reading before its repairs and routing, and 0.1 ps inside
the aim. In 9178983 87 of 88 lay within 10 ps, that pin at +10.1 ps.

The clock-tree stage is that of 9178983, and its own report, on placement
estimates, still reads 6 pins (3 macros) beyond 10 ps, the worst 12.3 ps:
the aim is met on the final layout's extracted wires, not in that stage's
estimate.

========================= ============== ============== ==============
pin slew (ps)             release 1.0    9178983        this run
========================= ============== ============== ==============
SS, largest               72.4           77.3           77.3
SS, mean of 88            59.7           61.2           60.8
FF, largest               40.6           34.2           34.2
FF, mean of 88            32.6           30.2           30.0
========================= ============== ============== ==============

At the 88 gate enables the flow reads a worst setup slack of +77.7 ps and a
worst hold slack of +84.6 ps on the routed wires
(``scripts/gate_enable_slack.tcl`` by ``make layout-script`` on the
development flow run's final database; 9178983: +77.5 and +84.6 ps).

Crosstalk reading
-----------------

The layout tool's default reading with its crosstalk and stacked-input
factors (``make crosstalk-reading`` on the development flow run's final
database) gives -394.3 ps of setup slack at SS and a total of -1,706.0 ns,
against -393.9 ps and -1,706.4 ns on 9178983. It is no crosstalk analysis;
sign-off times by the tables.
