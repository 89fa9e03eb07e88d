Release 1.3 sign-off
====================

This release run of release 1.3 comes from one ``make signoff
SIGNOFF_JOBS=8`` run from a clean clone of commit 8003adb, with ``build``
linked to an empty folder and ``HOME`` empty: synthesis, the layout flow to
GDS, the whole sign-off run with ``--record`` (8 jobs), and the own steps.

Release 1.3 registers only the varying bits of six words that release 1.2
held whole, which brings the synthesized cells and macros back to 62% of the
outline fixed at the RTL freeze (record "register trim"), and its ECO stage
aims setup repair 5 ps beyond the clock and repairs slew, load and fanout
with ``bist_mode`` free.

A first release run, of commit 4d156d9
-----------------------------------------

A clean-clone ``make signoff SIGNOFF_JOBS=8`` of 4d156d9 (the same RTL, the
ECO without the ``bist_mode`` repair) was stopped after sign-off's
electrical check failed; the 21 checks that had finished before it passed
(slack: setup +13.7 ps, hold +5.4 ps). The failure, the same in every mode::

   FAIL  electrical   16 of 19 items passed, 1589 s
           fail slew/func/SS: 13 pins over; worst _2181_/B1 0.4185 ns (at most 0.32), _2146_/A1 0.4185 ns (at most 0.32)

All 13 pins lie on the net of ``bist_mode``'s port buffer (BUFx2 at the south
pin, 12 loads up to 150 um away, about 40 fF of wire). The layout constraints
hold ``bist_mode`` at 0 by case analysis, so the flow's timing carried no slew
on that net and its repairs never saw it. Commit 8003adb lifts the case
analysis around the ECO stage's two ``repair_design`` calls; the first then
put one buffer on that net. ``signoff run --only electrical,slack`` on the
resulting layout (development checkout, whose final DEF and netlist equal
this run's byte for byte): electrical 19 of 19 passed, setup +13.7 ps, hold
+5.4 ps.

Sign-off
--------

::

   SIGNOFF PASS txsched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``figures: ... synth_cells=1.2093e+05 die_area_um2=49989 core_area_um2=49014
cell_area_um2=20033 wire_length_um=1.3519e+06 power_mw=251.15 period_ns=0.8333
setup_slack_ns=0.013732 hold_slack_ns=0.005405 timed_endpoints=1.5351e+05
exceptions=9 excepted_endpoints=456 max_delays_ns=1.2333``, written to
``runs/signoff.csv``.

===================================== ==========================================================
item                                  release 1.3 (release 1.2)
===================================== ==========================================================
setup, worst over func, shift, bist   +13.7 ps at SS, from ``g_bank[2].u_bank.u_conn_a1``'s
                                      read data to ``g_bank[2].u_bank.s4[12]`` (an estimate,
                                      typical-only macro view) (+15.0 ps)
hold, worst                           +5.4 ps at FF, ``ring_in_data[3]`` to
                                      ``u_ring.u_node.in_data[3]`` (+2.4 ps)
power on the sustained workload       251.15 mW with the locked 98 mW macro estimate (256.5);
                                      Liberty power 153.15 mW: register files 89.65, flops
                                      34.70, clock tree 11.12, clock gates 0.58, logic 17.09
                                      (``scripts/power_split.py``)
static IR drop                        1.06% VDD, 1.05% VSS (0.99%, 1.05%)
electrical                            19 of 19 items
rtl check                             104 of 74,415 compare points on 20,000 random cycles
                                      only (184 of 81,988)
mutants                               27 of 30 and 15 of 20 caught (26 and 14); survivors 3,
                                      8, 30, 90, 93, 97, 108, 109; 22 and 102 set aside by rule
                                      and redrawn
synthesized cells                     120,970 by synthesis, 120,926 in sign-off's size check
                                      (128,346 and 128,302)
DRC                                   on 103 of the die's 513 windows, passed
===================================== ==========================================================

Own steps
---------

The run ended ``signoff: sign-off run and every own step passed``:

* ``check-layout``: every item passed; utilization 62.0% (cells 18,593 um2,
  macros 11,798 um2, core 49,014 um2), aspect 1.400, register-file clock
  gates at most 4.48 um from their pins, 22,445 scan flops in 24 chains of
  935 or 936 flops;
* ``check-gate-depth``: 88 of 88 gates one buffer stage above their register,
  all at 4 stages;
* ``check-utilization`` 65.41% routed (61.5% to 70%), ``check-slvt`` 13.50%;
* ``check-scan`` and ``scan-shift``: 24 chains, spread 0.11%, one lockup latch
  (the ``ring_clk`` flops lead chain 2), ``SCAN SHIFT PASS``;
* ``xcheck`` and ``reset-check``: ``XCHECK PASS``, ``RESET PASS``;
* ``check-latency``: credit to grant 7 cycles;
* ``equivalence-final``: 6,849 of 6,849 compare points proved, 46 s, 3.4 GB;
* ``handoff``: ``VIEWS PASS``; east budgets fit with the mean arrival at SS
  218.3 ps (least to spare 26.2 ps, ``credit_valid[3]``) and at FF 138.3 ps
  (22.0 ps, ``head_data[16]``).

Beside the run
--------------

On the development checkout, whose final DEF, netlist and database equal
this run's:

* register-file clock pins against their release 1.0 arrivals
  (``make macro-clocks`` on the final database, extracted wires): 80 of 88
  within 10 ps at SS and FF, all within -12.3 to +11.9 ps (release 1.2: 69
  of 88, up to +23.0 ps). The clock-tree stage made 12 moves of a macro's
  gate pair to another branch; the ECO stage changed 39 gates' cells, 12 of
  them to ICGx5 (26 in release 1.2);
* hand-off mean arrival at the registers (``make handoff``): ``clk`` 218.3 ps
  at SS and 138.3 ps at FF (release 1.2: 235.7 and 147.5; 1.0: 241.4 and
  152.4), ``ring_clk`` 95.8 and 65.6 ps (77.3 and 53.7); ``clk`` pin
  capacitance 11.21 fF in the SS model (10.98);
* the layout tool's own crosstalk reading (``make crosstalk-reading``
  script, 4 threads): -376.3 ps worst setup slack at SS, -1,352.8 ns TNS
  (release 1.2: -405.9 ps, -1,818.9 ns). Crosstalk is not analysed.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 4810179 (documents after 8003adb
only), with ``HOME`` empty and ``build`` linked to an empty folder, passed in
about 59 minutes: every project check passed or was rejected as expected on
its bad input, the floorplan check among them with no open-list row, the
routed-slack check read +6.23 ps and hold +5.91 ps, and both equivalence
proofs passed. Its final DEF equals this release run's byte for byte.
