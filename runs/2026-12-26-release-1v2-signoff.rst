Release 1.2 sign-off
====================

This release run of release 1.2 comes from one ``make signoff
SIGNOFF_JOBS=8`` run from a clean clone of commit 5534fa9, with ``build``
linked to an empty folder: synthesis, the layout flow to GDS, the whole
sign-off run with ``--record`` (8 jobs), and the own steps.

Release 1.2 mends six rules of the interface and the specification that
release 1.1 broke at its ports. Each has a bench step that fails on the 1.1
RTL (``tb/README.rst``, "Steps taken on with +also"):

=================================== ================================================ ==================
fault on release 1.1                mend                                             bench step
=================================== ================================================ ==================
a second owed late doorbell taken   the balance counts up to 14 owed doorbells       ``owed_doorbells``
as a new packet
a rate update applied from the      a bank takes no side read while a side write     ``rate_refresh``
connection's last refresh           waits
0.30 grants per cycle with all      an update queue and stage per connection-macro   ``skew_rows``
traffic in one bank                 row
``bist_start`` held through a       the pin register resets high                     ``bist_held``
reset starts a session
init leaves column B's spare bit    the init writes it                               ``init_word``
(8 banks)
updates of unlisted connections     judged by the listed bit as they enter           ``head_stale``
not counted after a reset
=================================== ================================================ ==================

Shift mode now times ``clk`` and ``ring_clk`` as one source in phase, CI
proves the final netlist, and the hand-off SDC carries the derates.

Development runs
----------------

The first form of the update stages had a head-length queue and a doorbell
queue in each row, head-length updates first. With the top built at 8 banks
the skew run then failed on an extra grant: a doorbell that waited in the
doorbell intake reached the bank after a later head-length update and grant
of its connection, and with the balance UNKNOWN made it HELD. A head-length
update is now held while an older doorbell of its connection is still in the
intake, and the bank keeps each connection's updates in arrival order.

Those queues of each kind put placed utilization at 70.07% in a
clean-checkout CI run of 28abc26, and CI's utilization check (61.5% to 70%)
failed. One queue of 4 entries per row in arrival order gave
the same 4-bank throughput (skew 0.987) and 67.5% placed, 68.7% routed.

A release run of commit 938e682 was stopped after its gate-level bench
passed, because ``make mutants`` on the same RTL caught 13 of 20 control
mutants (bar 14): a removal of a connection whose doorbell sat at the second
place of bank 0's row 3 queue went ahead (mutant 101), and the V3 merge of
bank 2's row 1 never counted an owed doorbell (102). The order run now
removes a connection in every row of every bank with doorbells of listed
neighbours queued just ahead of its own, which a copy of the bank with
mutant 101 fails; mutant 102 lies in a merge that an update of the visited
port's row cannot reach, since its read is blocked in that port's V1 cycle.

The clock-tree stage's buffer at the ``clk`` port, which release 1.1 added
to make up for a tree a level shorter than 1.0's, put the hand-off's mean
``clk`` arrival 12.0 ps (SS) and 6.0 ps (FF) after release 1.0's on the
final design (development run of 84e66fd with the buffer); without it the
arrival lies 5.7 and 4.9 ps before. The stage now leaves the port to drive
the root.

Flow
----

In the flow's own reading (SS setup, FF hold):

=============== ============ =========== ==================== ===========
stage           setup WNS    hold WNS    router violations    utilization
=============== ============ =========== ==================== ===========
placed          -10.3 ps                                      67%
clock tree      +0.1 ps      +3.7 ps                          68%
global route    +0.1 ps      +3.3 ps
routed          +0.7 ps      +4.4 ps     0
ECO             +1.3 ps      +4.4 ps     0                    69%
=============== ============ =========== ==================== ===========

Synthesis gave 128,346 cells (117,722 in release 1.1). The ECO stage gave 26
of the 88 register-file clock gates an ICGx5, and the clock-tree stage made
13 moves of a macro's gate pair to a nearby branch; on the final layout 69 of
88 register-file clock pins lie within 10 ps of their 1.0 arrivals, the
latest +23.0 ps at SS (``make macro-clocks`` on the development run).
Synthesis to GDS took 7 minutes (11:53 to 12:00); the sign-off part ended at
about 13:09 and the own steps at 13:17.

The final DEF and netlist of this run equal, byte for byte, those of the
development checkout's flow run of the same RTL, flow and constraints
(8 threads).

Verdicts
--------

::

   PASS  lock, size, design, placement, structure, grid, bench, coverage,
         equiv, crossings, lvs, macros, power, parasitics, electrical, slack
         (63 of 63), corners, gatesim (24 of 24), ir, drc, mutants, rtl,
         exceptions, constrained, clocks, sdc, routing, goals
   N/A   frozen, antenna, rebuilt, levels, faults
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txsched: 28 passed

Own steps: check-gate-depth, check-utilization (68.66%), check-slvt (12.71%),
check-scan, scan-shift, xcheck, reset-check, check-latency (7 cycles),
equivalence-final (6,849 of 6,849) and handoff (VIEWS PASS, derates in every
mode's SDC) passed. check-layout failed on one item:

::

   FAIL  utilization: 64.7% (cells 19937 um2, macros 11798 um2, core 49014 um2)

Its other items passed, the register-file clock gates' places among them
(farthest 4.50 um from its pin).

Figures
-------

================================= ===================== =====================
figure                            release 1.1           release 1.2
================================= ===================== =====================
setup at SS, all modes            +10.0 ps              +15.0 ps
hold at FF, all modes             +4.4 ps               +2.4 ps
power, sign-off's ``power_mw``    255.4 mW              256.5 mW
register files, Liberty           91.1 mW               89.6 mW
IR drop, VDD and VSS              1.11%, 1.05%          0.99%, 1.05%
hand-off mean ``clk`` arrival     240.7, 152.2 ps       235.7, 147.5 ps
mutants, all and control          27 of 30, 16 of 20    26 of 30, 14 of 20
skew, skew_rows grants per cycle  0.296, 0.304          0.987, 0.988
================================= ===================== =====================

The worst setup path ends at ``g_bank[1]``'s row 2 read address
(``op[2][18]`` to ``raddr_in[2]``, an estimate on the typical-only macro
view), and the worst hold path starts at ``ring_in_data[24]``. Sign-off's rtl
check left 184 of 81,988 compare points on random cycles. The layout tool's
own reading with its crosstalk factors gives -405.9 ps of setup slack at SS
(``scripts/crosstalk_reading.tcl`` on the development run's final database,
which equals this run's).

What was not run or not met
---------------------------

The final layout check's utilization item fails (above): the outline was
fixed at the RTL freeze for 62%, and release 1.2's RTL fills 64.7% of it. The
outline was kept, and the item stands in ``signoff/pending``; a release run
with that row in place was not made. At 8 banks, which the bench reaches only
with the top's ``BANKS`` changed by hand, one bank holding every backlogged
connection gives 0.417 and 0.440 grants per cycle in the two skew runs, so
head-length updates there do not keep pace with the grants. The clean-checkout
CI run of 007f762 stopped on the floorplan check's same item; its remaining
steps were run by hand in that checkout with the row in place and passed.
