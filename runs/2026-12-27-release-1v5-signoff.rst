Release 1.5 sign-off
====================

This release run of release 1.5 comes from one ``make signoff
SIGNOFF_JOBS=8`` run from a clean clone of commit f77442b, with ``build``
linked to an empty folder and ``HOME`` empty: synthesis, the layout flow to
GDS, the whole sign-off run with ``--record`` (8 jobs), and the own steps. It
started at 10:04 and ended at 11:09 on 2026-12-27, beside a clean-checkout CI
run of the same commit.

Release 1.5 lets head-length updates of other bank rows pass one whose row
queue is full, keeps a read in each row's update stage while the update ahead
waits for its write slot, and marks the doorbell in the enqueue unit's pin
register at a grant (record "row stage").

A first release run, of commit 39911af
--------------------------------------

A clean-clone ``make signoff SIGNOFF_JOBS=8`` of 39911af (the same RTL and
flow) ended ``SIGNOFF FAIL``: every check passed but the mutant check, 24 of
30 over all modules against a bar of 26, and every own step passed. Commits
98e9ec0 and 7e002a0 add the step ``rate_idle`` and move ``one_bank_busy`` to
bank 2, which catches mutant 28. The layout is the same: the final DEFs of
both runs and of the development checkout are equal byte for byte.

Sign-off
--------

::

   SIGNOFF OPEN txsched (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check caught 25 of 30 over all modules (bar 26; 2 others proved
equivalent) and 14 of 20 in control logic (bar 14). Its failing item stands
in ``signoff/pending`` as the tool row ``txsched:mutants:all``; the five
survivors over all modules change nothing that an output shows
(``tb/README.rst``, Release 1.5 mutants).

The figures, written to ``runs/signoff.csv``: ``synth_cells=1.2336e+05
die_area_um2=49989 core_area_um2=49014 cell_area_um2=20185
wire_length_um=1.366e+06 power_mw=251 period_ns=0.8333
setup_slack_ns=0.001228 hold_slack_ns=0.004037 timed_endpoints=1.5016e+05
exceptions=9 excepted_endpoints=456 max_delays_ns=1.2333``. The bench
figures: grants per cycle 1, ``sustained_updates`` and ``sustained_turns`` 1,
``single_connection`` 16.083 cycles, ``skew`` 0.987, ``skew_rows`` 0.989,
``one_bank`` 0.988, ``one_bank_busy`` 0.99, BIST 2,568 cycles, credit to
grant 7 cycles, pacing 0.3316%.

===================================== ==========================================================
item                                  release 1.5 (release 1.4)
===================================== ==========================================================
setup, worst over func, shift, bist   +1.2 ps at SS, from the port ``credit_count[14]`` to
                                      ``u_grant.credit_in_count[14]`` (+7.6 ps)
hold, worst                           +4.0 ps at FF, ``ring_in_data[8]`` to
                                      ``u_ring.u_node.in_data[8]`` (+4.3 ps)
power on the sustained workload       251.00 mW with the locked 98 mW macro estimate (251.26);
                                      Liberty power 153.00 mW: register files 89.61, flops
                                      33.44, clock tree 11.28, clock gates 0.55, logic 18.11
                                      (``scripts/power_split.py``)
static IR drop                        1.02% VDD, 1.19% VSS (1.09%, 1.05%)
electrical                            19 of 19 items
rtl check                             72 of 72,778 compare points on 20,000 random cycles
                                      only (72 of 74,308)
mutants                               25 of 30 and 14 of 20 caught (26 and 14); survivors 2,
                                      3, 8, 22, 31, 90, 93, 98, 108, 109, 110
coverage                              98.9% of lines, 97.9% of branches
synthesized cells                     123,406 by synthesis, 123,362 in sign-off's
                                      ``synth_cells`` (121,990 and 121,946)
DRC                                   on 103 of the die's 513 windows, passed
===================================== ==========================================================

Own steps
---------

The run ended ``signoff: sign-off run and every own step passed`` (the
sign-off command exits 0 on SIGNOFF OPEN):

* ``check-layout``: every item passed; utilization 62.4% (cells 18,808 um2,
  macros 11,798 um2, core 49,014 um2), aspect 1.400, register-file clock
  gates at most 4.50 um from their pins;
* ``check-gate-depth``: 88 of 88 gates one buffer stage above their
  register (80 at 5 stages, 8 at 6);
* ``check-utilization`` 65.72% routed (61.5% to 70%), ``check-slvt`` 13.64%;
* ``check-scan`` and ``scan-shift``: 21,888 scan flops in 24 chains of 912
  flops, one lockup latch (the ``ring_clk`` flops lead chain 21), ``SCAN
  SHIFT PASS``;
* ``xcheck`` and ``reset-check``: ``XCHECK PASS``, ``RESET PASS``;
* ``check-latency``: credit to grant 7 cycles;
* ``equivalence-final``: 6,849 of 6,849 compare points proved, 55 s, 3.3 GB;
* ``handoff``: ``VIEWS PASS``; east budgets fit with the mean arrival at SS
  238.6 ps (least to spare 0.1 ps, ``credit_count[4]``) and at FF 148.3 ps
  (30.9 ps, ``credit_count[0]``); ``ring_clk`` 65.7 ps at SS and 42.8 ps at
  FF; ``clk`` pin capacitance 2.61 fF in the SS model, with the tree's root
  buffer beside the pin.

Beside the run
--------------

On the same layout in the development checkout (final DEF equal to the
release run's):

* register-file clock pins against their release 1.0 final arrivals (``make
  macro-clocks`` on the final database, extracted wires): 86 of 88 within
  10 ps at SS and FF, all within -9.7 to +14.4 ps (release 1.4: 71 of 88,
  -13.8 to +18.7 ps, from the same command on its layout). The ECO stage
  changed 31 gates' cells, 3 of them to ICGx5;
* the layout tool's own crosstalk reading (``make crosstalk-reading``):
  -336.1 ps worst setup slack at SS, -1,469.8 ns TNS (release 1.4: -456.1
  ps, -1,679.3 ns). Crosstalk is not analysed;
* the bench at 8 banks (the top's ``BANKS`` set to 8 in a copy of the
  sources, the four-state simulator, ``+banks=8``): ``sustained_updates``
  and ``sustained_turns`` 1.000, ``single_connection`` 16.083 cycles,
  ``owed_many``, ``owed_merge``, ``doorbell_before_grant`` and ``rate_idle``
  pass, ``one_bank`` 0.448, ``skew`` 0.408 and ``skew_rows`` 0.420 with
  ``head_ready`` never low (``skew_rows`` fails its 0.95 as in every
  release), and ``one_bank_busy`` 0.353 with ``head_ready`` low in 279 of
  12,000 cycles, which fails its 1%.

After the release run
---------------------

CI (``.ci/run`` with ``HOME`` empty) passed on clean clones of f77442b, beside
the release run (69 min), and of e0271d1, which adds only records and
documents (61 min). Both reached the same final DEF as the release run, byte
for byte, and both passed ``make mutants`` on the tool row in
``signoff/pending`` (SIGNOFF OPEN, exit 0).
