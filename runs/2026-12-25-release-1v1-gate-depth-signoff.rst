Release 1.1 sign-off with gates on nearby branches at their own depth
=====================================================================

This release run of release 1.1 comes from one ``make signoff`` run from a
clean clone of commit 9178983, with ``build`` linked to an empty folder:
synthesis, the layout flow to GDS, the whole sign-off run with ``--record``
(4 jobs), and the own steps. It differs from the release run of 3649d4c
(``runs/2026-12-24-release-1v1-port-stage-signoff.rst``) by the clock-tree
stage alone: after each gate has its flavour, the gate pairs of macros whose
pins stay more than 5 ps from their 1.0 arrival are tried on nearby tree
nets that the ``clk`` port drives through buffers alone, as many stages deep
as the gate's own net (record "gate branches", last section, where the same
stage ran as a scratch run). Commits after 9178983 hold documents, run
records, a picture and ``runs/signoff.csv``, and one (9677682) adds a check
of the gates' places on the tree to CI and to the own steps (below); the
flow is unchanged.

Flow
----

Synthesis gave 117,722 cells with 23,655 registers, as in 3649d4c, and the
placement equals that of the 3649d4c release run byte for byte. In the
flow's own reading (SS setup, FF hold):

=============== ============ =========== ==================== ===========
stage           setup WNS    hold WNS    router violations    area
=============== ============ =========== ==================== ===========
placed          +16.3 ps                                      65%
clock tree      +0.4 ps      -0.8 ps
global route    -28.3 ps     +5.5 ps
routed          +7.9 ps      +3.2 ps     0
ECO             +5.9 ps      +5.7 ps     0
final           +5.9 ps      +5.7 ps     0                    66%
=============== ============ =========== ==================== ===========

The clock-tree stage moved 9 macros' gate pairs to another branch in 120
trials; after its repairs 6 pins were more than 10 ps from their 1.0
arrival (placement parasitics), the worst 12.3 ps, against 22 and 19.9 ps in
the 3649d4c release run. The ECO stage gave 24 of the 88 gates another
flavour. Global routing read 428 gcell edges over the adjusted capacity, all
with free tracks. Synthesis to GDS took 13 minutes (08:57 to 09:10 on
2026-12-25); the sign-off part ended at 12:09.

The final DEF and netlist of this run equal, byte for byte, those of the
development checkout's flow run of the same commit and those of the scratch
run in the record "gate branches" (4 threads). The check that commit
9677682 adds after this run (``scripts/check_gate_depth.tcl``, run by
``make layout-script`` on this run's final database) passed on it: each of
the 88 gates takes its clock from a net that the ``clk`` port drives through
buffers alone, one buffer stage above its register's clock pin (76 at five
stages, 12 at six), none behind a clock gate; the scratch run's count had
read the same.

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

Equivalence (6 of 6) and the gate-level bench (24 of 24), which failed on
the trial of commit 53cf16a, pass.

Figures
-------

::

   figures: bench_grants_per_cycle=1 bench_bist_cycles=2568
   bench_pacing_worst_error_percent=0.3316 bench_credit_to_grant_cycles=7
   bench_skew_grants_per_cycle=0.296 synth_cells=1.1768e+05 die_area_um2=49989
   core_area_um2=49014 cell_area_um2=20191 wire_length_um=1.3497e+06
   power_mw=255.42 period_ns=0.8333 setup_slack_ns=0.010286
   hold_slack_ns=0.004426 timed_endpoints=1.5622e+05 exceptions=9
   excepted_endpoints=648 max_delays_ns=6.2333

* Setup +10.3 ps at SS and hold +4.4 ps at FF, in func, shift and bist
  (3649d4c: +7.6 and +2.0 ps; release 1.0: +9.3 and +6.1 ps). The worst
  setup path is the input ``credit_count[2]`` to
  ``u_grant.credit_in_count[2]``, the worst hold path the input
  ``ring_in_data[3]`` to ``u_ring.u_node.in_data[3]``; neither touches a
  macro.
* Through the register files (sign-off's endpoint table, func; bist reads
  the same): the worst setup path at SS runs from
  ``g_bank[3].u_bank.u_eval.margin_low[25]`` to
  ``u_arb.u_group_q2.u_macro/wdata_in[18]`` with +11.8 ps, that macro's
  ``wclk`` 8.1 ps earlier than in release 1.0 at SS; the worst hold path at
  FF runs from ``u_arb.g_append[0].u_append.write_t[17]`` to
  ``u_arb.u_group_t0.u_macro/wdata_in[17]`` with +12.1 ps. The worst setup
  path that a macro launches has +39.0 ps (``u_arb.u_group_h1.u_macro``'s
  ``rdata_out[7]`` to a bank 1 connection macro's ``raddr_in[0]``). In the
  3649d4c release run both worst paths of the block ended at group macros'
  write data: +7.6 ps setup into ``u_group_q1``, +2.0 ps hold into
  ``u_group_t0``. All paths through the macros are estimates, as their
  timing views are typical only.
* Sign-off's mean clock arrival at the registers (``clock_arrival``, driven
  port): 253.9 ps at SS and 159.8 ps at FF, against 255.1 and 160.0 ps in
  release 1.0 and 256.0 and 161.9 ps in 3649d4c. Clock skew 39.1 ps, clock
  power 12.4 mW.
* Power 255.4 mW at the sustained workload (255.5 mW in 3649d4c, 455.7 mW in
  release 1.0); static drop 1.11% on VDD and 1.05% on VSS. Both are
  estimates, as the register files' power is what Liberty states and
  sign-off adds the locked 98 mW macro estimate. Split of the Liberty power
  (``scripts/power_split.py`` on sign-off's ``power/instances.tsv``):
  register files 91.09 mW, flops and latches 36.08, clock tree 11.77, clock
  gates 0.58, logic 17.90, in all 157.42 mW (3649d4c: 91.09, 36.07, 11.72,
  0.60, 18.01, in all 157.48).
* Mutants: 27 of 30 caught and 16 of 20 in control logic (2 others proved
  equivalent in each); survivors 3, 8, 21 and 92, 96, 104, 110, as in
  3649d4c.
* The rtl check notes that 76 of 79,586 compare points rest on 20,000
  random cycles; the project's proof of the routed netlist covers every
  point. DRC ran the deck on 103 of the die's 513 sampled windows.

Own steps
---------

All passed, each after the sign-off run in the same ``make signoff``, which
ended "sign-off run and every own step passed" at 12:34:

=========================== ================================================
step                        result
=========================== ================================================
check-layout                0 failed; the 88 register-file clock gates on
                            their pin sides, farthest 4.48 um from the pin
check-utilization           65.73% routed, within 61.5% to 70.0%
check-slvt                  9.26% of the standard cells (12,630 of
                            136,350), at most 35%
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
1.0 and 242.9 and 154.5 ps in 3649d4c (``ring_clk``: 65.8 and 44.0 ps,
against 67.1 and 43.4). The view check found every east arc within its
budget; the least to spare is 8.7 ps on ``credit_valid[1]`` at SS and
16.2 ps on ``head_data[17]`` at FF.

``doc/figures/routed.png`` is this run's final layout, drawn by
``make build/flow/final.png`` (``scripts/picture.tcl``) in the release
checkout after the run; nothing was rebuilt for it.

Register-file clock pins
------------------------

``make macro-clocks`` on the final layout (extracted wires, against release
1.0's final layout; run from the development checkout on its flow run of
9178983, whose final database this run's equals): 87 of 88 pins within
10 ps of their 1.0 arrival at SS and FF. The 88th, ``u_arb.u_group_q1``'s
``rclk``, is 7.1 ps late at SS and 10.1 ps late at FF; its gate sits on its
register's branch (offset to ``g_append[1].u_append.write_h[4]`` within
0.3 ps), and that register arrives 10 ps later at FF than in 1.0. The
changes against 1.0 run from -9.3 to +9.6 ps at SS and from -8.4 to
+10.1 ps at FF. The 3649d4c release run had 65 of 88 within 10 ps, 21 pins
late by up to 20.4 ps and 2 early by up to 10.8 ps.

========================= ============== ============== ==============
pin slew (ps)             release 1.0    3649d4c        this run
========================= ============== ============== ==============
SS, largest               72.4           77.4           77.3
SS, mean of 88            59.7           60.0           61.2
FF, largest               40.6           34.2           34.2
FF, mean of 88            32.6           29.9           30.2
========================= ============== ============== ==============

At the 88 gate enables the flow reads a worst setup slack of +77.5 ps and a
worst hold slack of +84.6 ps on the routed wires
(``scripts/gate_enable_slack.tcl`` by ``make layout-script`` on the same
database; 3649d4c: +91.8 and +74.2 ps).

Crosstalk reading
-----------------

The layout tool's default reading with its crosstalk and stacked-input
factors (``scripts/crosstalk_reading.tcl`` by ``make layout-script`` on this
run's final database) gives -393.9 ps of setup slack at SS and a total of
-1,706.4 ns, against -417.0 ps and -1,951.7 ns on 3649d4c and -408.3 ps on
release 1.0. It is no crosstalk analysis; sign-off times by the tables.
