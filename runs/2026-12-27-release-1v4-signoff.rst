Release 1.4 sign-off
====================

This release run of release 1.4 comes from one ``make signoff
SIGNOFF_JOBS=8`` run from a clean clone of commit b7055f9, with ``build``
linked to an empty folder and ``HOME`` empty: synthesis, the layout flow to
GDS, the whole sign-off run with ``--record`` (8 jobs), and the own steps. It
started at 02:02 and ended at 03:08 on 2026-12-27.

Release 1.4 lets head-length updates pass older doorbells of their
connection, queues head-length updates and doorbells apart in each
connection-macro row, lets an update merged at V2 grant, and holds a
connection that owes 14 doorbells (record "update path").

A first release run, of commit 24a2de9
-----------------------------------------

A clean-clone ``make signoff SIGNOFF_JOBS=8`` of 24a2de9 (the same RTL and
flow) was stopped after its sign-off run ended. Every check passed but power
and IR drop, which stopped with an error::

   ERROR power        0 of 1 items passed, 698 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,also=sustained_updates, ...

The sign-off configuration names the bench run ``test=workload`` as the
power workload, and that run had taken on the step ``sustained_updates``.
Commit 3de515a moves the step behind the ``drr`` run, so that the workload
run stands alone again, and b7055f9 holds the bench notes to match. The
layout is the same: both runs' final DEFs are equal byte for byte.

Sign-off
--------

::

   SIGNOFF PASS txsched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``figures: ... synth_cells=1.2195e+05 die_area_um2=49989
core_area_um2=49014 cell_area_um2=20097 wire_length_um=1.3824e+06
power_mw=251.26 period_ns=0.8333 setup_slack_ns=0.007597
hold_slack_ns=0.004349 timed_endpoints=1.5322e+05 exceptions=9
excepted_endpoints=456 max_delays_ns=1.2333``, written to
``runs/signoff.csv``. The bench figures of the run: grants per cycle 1,
``sustained_updates`` 1, ``single_connection`` 16.083 cycles, ``skew``
0.987, ``skew_rows`` 0.988, ``one_bank`` 0.988, BIST 2,568 cycles, credit to
grant 7 cycles, pacing 0.3316%.

===================================== ==========================================================
item                                  release 1.4 (release 1.3)
===================================== ==========================================================
setup, worst over func, shift, bist   +7.6 ps at SS, from ``g_bank[2].u_bank.u_conn_b0``'s
                                      read data to ``g_bank[2].u_bank.ev_gone`` (an estimate,
                                      typical-only macro view) (+13.7 ps)
hold, worst                           +4.3 ps at FF, ``ring_in_data[31]`` to
                                      ``u_ring.u_node.in_data[31]`` (+5.4 ps)
power on the sustained workload       251.26 mW with the locked 98 mW macro estimate (251.15);
                                      Liberty power 153.26 mW: register files 89.67, flops
                                      34.39, clock tree 11.49, clock gates 0.58, logic 17.13
                                      (``scripts/power_split.py``)
static IR drop                        1.09% VDD, 1.05% VSS (1.06%, 1.05%)
electrical                            19 of 19 items
rtl check                             72 of 74,308 compare points on 20,000 random cycles
                                      only (104 of 74,415)
mutants                               26 of 30 and 14 of 20 caught (27 and 15); survivors 3,
                                      8, 22, 30, 90, 93, 97, 107, 108, 109
synthesized cells                     121,990 by synthesis, 121,946 in sign-off's
                                      ``synth_cells`` (120,970 and 120,926)
DRC                                   on 103 of the die's 513 windows, passed
===================================== ==========================================================

Own steps
---------

The run ended ``signoff: sign-off run and every own step passed``:

* ``check-layout``: every item passed; utilization 62.2% (cells 18,700 um2,
  macros 11,798 um2, core 49,014 um2), aspect 1.400, register-file clock
  gates at most 4.50 um from their pins;
* ``check-gate-depth``: 88 of 88 gates one buffer stage above their
  register (78 at 4 stages, 10 at 5);
* ``check-utilization`` 65.54% routed (61.5% to 70%), ``check-slvt`` 13.22%;
* ``check-scan`` and ``scan-shift``: 22,398 scan flops in 24 chains of 933
  or 934 flops, spread 0.11%, one lockup latch (the ``ring_clk`` flops lead
  chain 21), ``SCAN SHIFT PASS``;
* ``xcheck`` and ``reset-check``: ``XCHECK PASS``, ``RESET PASS``;
* ``check-latency``: credit to grant 7 cycles;
* ``equivalence-final``: 6,849 of 6,849 compare points proved, 44 s, 3.3 GB;
* ``handoff``: ``VIEWS PASS``; east budgets fit with the mean arrival at SS
  228.5 ps (least to spare 11.4 ps, ``grant_data[13]``) and at FF 144.9 ps
  (8.6 ps, ``head_data[4]``); ``ring_clk`` 63.3 ps at SS and 42.3 ps at FF;
  ``clk`` pin capacitance 11.67 fF in the SS model.

The ``ring_clk`` arrival is 32.5 ps earlier than release 1.3's 95.8 ps. An
OpenSTA reading of the handed-off netlist and SS SPEF, with both clocks
propagated from ideal ports, gave a mean of 65.8 ps over 227 ``ring_clk``
registers and 235.6 ps over 22,263 ``clk`` registers, so the notes' figures
stand.

Beside the run
--------------

On the release run's own layout, copied to the development checkout:

* register-file clock pins against their release 1.0 arrivals (``make
  macro-clocks`` on the final database, extracted wires): 71 of 88 within
  10 ps at SS and FF, all within -13.8 to +18.7 ps (release 1.3: 80 of 88,
  -12.3 to +11.9 ps). The ECO stage changed 37 gates' cells, 18 of them to
  ICGx5 (12 in release 1.3);
* the layout tool's own crosstalk reading (``make crosstalk-reading``):
  -456.1 ps worst setup slack at SS, -1,679.3 ns TNS (release 1.3: -376.3 ps,
  -1,352.8 ns). Crosstalk is not analysed;
* the bench at 8 banks (the top's ``BANKS`` set to 8 in a copy of the
  sources, Verilator, ``+banks=8``): ``sustained_updates`` 1.000 grants per
  cycle with ``head_ready`` and ``db_ready`` never low,
  ``single_connection`` 16.083 cycles at the worst lag of 1 to 3 (20.041 with
  the update 5 cycles after the grant), ``owed_many`` 216 grants for 216
  packets, ``one_bank`` 0.433 with ``head_ready`` low in 14 of 4,000 cycles
  and ``db_ready`` in 2,241.

After the release run
---------------------

Commit 0d952f8 adds the bench step ``owed_merge`` to the ``lists`` run
(bench notes, Release 1.4 mutants). ``signoff run signoff/txsched.toml
--only lock,design,bench,coverage,mutants`` on commit 2fdbb23 passed: bench
16 of 16 items, the twelve runs 36.3 s together, coverage passed, and
mutants 26 of 30 and 14 of 20, with the same survivors as the release run.
Sign-off's gate-level check also runs the bench runs, on the synthesized and
the routed netlist. ``signoff run signoff/txsched.toml --only gatesim`` on
commit 87dedd8, with a copy of the release run's layout, passed 24 of 24
items in 612 s, the ``lists`` run with ``owed_merge`` among them from seeds
1 to 3 and all ones. The power workload, ``test=workload``, is unchanged.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 24a2de9, with ``HOME`` empty, passed
in about 55 minutes: every project check passed or was rejected as expected
on its bad input, the routed-slack check read +4.78 ps and hold +5.24 ps,
and both equivalence proofs passed. Its final DEF equals this release run's
byte for byte. ``.ci/run`` on a clean clone of commit 3c67359 (the release
commit's bench list, with this record) passed the same way in 51 minutes,
and on a clean clone of commit 87dedd8 (with ``owed_merge``) in 60 minutes,
with the same mutant figures and a final DEF equal to the release run's.
