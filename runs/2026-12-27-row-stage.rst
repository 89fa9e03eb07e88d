Row stage, update passing and the pin-register doorbell
=======================================================

Release 1.4 (RTL of commit f8e85ab) gave fewer than one grant per cycle in
two inputs at 4 banks and one extra grant in a third. Three bench steps were
written against it (``tb/README.rst``), and all three fail there. Each was
run alone in the four-state simulator on the 1.4 RTL with the bench of commit
edb5de7:

========================== ===================================================
step                       release 1.4, 4 banks
========================== ===================================================
``doorbell_before_grant``  ``grant of connection 94 (485 bytes) with no packet
                           queued`` in each of the 4 cases with the doorbell
                           taken 1 cycle before the grant's cycle; none with
                           2 to 6 cycles
``sustained_turns``        0.949 grants per cycle, ``head_ready`` low in 407
                           of 8,000 cycles
``one_bank_busy``          0.728 grants per cycle, ``head_ready`` low in 3,255
                           of 12,000 cycles
========================== ===================================================

Causes
------

The grant unit sent only its oldest head-length update, and only while that
update's row queue (1 entry at 4 banks) had room. When an engine sends each
update after its own delay, two updates of one bank row can arrive a cycle
apart: in ``sustained_turns`` because the port's DRR changes group at every
grant and the groups' bank pointers move together, so consecutive grants of a
port fall in one bank, and in ``one_bank_busy`` because every grant of a port
falls in one row. The second update then held every update behind it, and
``head_ready`` fell.

A row's update stage read an update in a free read slot and wrote it two
cycles later. At 4 banks a row is busy one cycle in four, so the update read
in the second free cycle met the busy cycle with its write, and the read of
the third free cycle was lost and repeated. A row applied two updates in four
cycles, the two of each grant of its port, and with every grant in one bank
any further write (an append, a rate update, a merged visit) put it behind.

The enqueue unit marked the doorbells that it held with the arbiter's pick,
which is registered one cycle before the grant's cycle. A doorbell taken in
the pick's cycle reached the pin register in the grant's cycle, when the pick
already named the next grant, so nothing marked it, and in PENDING it became
HELD and then a new head.

Fix
---

Commit 1f0abae lets the grant unit hold 6 updates and send the oldest one
whose row has room. Each row's stage keeps a read that arrives while the
update ahead waits for its write slot in a waiting register (state and
balance, kept current with every write to the word), and leaves its entry at
the head of its queue until it enters the stage. The stage now applies an
update in each of the three free slots of four. The enqueue unit compares its
pin register with the pick of the cycle before as well.

The area was the limit. The floorplan's cell area may be at most 62.5% of the
outline, and release 1.4 stood at 62.2%. Synthesis of the candidates (full
size, 4 banks):

================================================ ======== ========= ===========
design                                           cells    registers area (um2)
================================================ ======== ========= ===========
release 1.4                                      121,990  22,402    28,624.8
queues of 2 and 4, a waiting copy of the entry   128,617  23,870    29,592.2
waiting register, 4 updates in the grant unit    125,094  22,334    28,933.7
the same without the banks' side-read registers  122,889  21,822    28,676.0
the same with 6 updates (commit 1f0abae)         123,406  21,892    28,769.9
================================================ ======== ========= ===========

Each bank registered the side-read word, and the rate unit registered it
again in the next cycle, so the bank's copy (512 flip-flops over four banks)
could go without a change at the ports. The stage's stored head length, which
no update writes back, went too. With 4 updates in the grant unit, a run like
``one_bank_busy`` without its further connections gave 0.932 grants per cycle
with ``head_ready`` low in 811 of 12,000 cycles. With 6, ``one_bank_busy``
gives 0.990, and with 8 (not synthesized) the same with ``head_ready`` never
low.

Figures
-------

======================================= ================= ===================
figure                                  release 1.4       1f0abae
======================================= ================= ===================
``doorbell_before_grant``, 4 and 8      extra grant with  no grant in 24 cases
banks                                   the doorbell 1
                                        cycle before
``sustained_turns``, grants per cycle   0.949             1.000
``one_bank_busy``, 4 banks              0.728             0.990 (11,883 of
                                                          12,000; 106
                                                          deficit-short
                                                          visits)
``one_bank_busy``, 8 banks              0.354,            0.361,
                                        ``head_ready``    ``head_ready`` low
                                        low in 671 of     in 259 of 12,000
                                        12,000
``one_bank``, 8 banks                   ``head_ready``    ``head_ready`` never
                                        low in 14 of      low
                                        4,000
synthesized cells, registers            121,990, 22,402   123,406, 21,892
floorplan utilization                   62.2%             62.4% (cells
                                                          18,807.6 um2)
placed WNS                              +18.9 ps          +18.0 ps
flow, final layout                      setup +4.78 ps,   setup +5.58 ps,
                                        hold +5.24 ps     hold +4.54 ps
======================================= ================= ===================

Mutant check
------------

Sign-off's mutant check on the first bench of this change (commit 39911af)
caught 24 of 30 mutants over all modules, with mutant 28 (bank 2's waiting
state cleared while a read waits) among the survivors. The step
``one_bank_busy`` then moved to bank 2, which catches it, and the step
``rate_idle`` was added for mutant 3, bit 43 of the rate unit's word register
(commit 98e9ec0). A copy of the RTL with that bit inverted at the register's
output fails ``rate_idle``, but sign-off's mutant also inverts the bit in the
register's hold path, so the held bit alternates every cycle. The rate unit
now loads the register in the cycle of the bank's read data and reads it two
cycles later, so that mutant shows at no output; release 1.4 loaded it a cycle
later and its ``random`` run caught it. Two runs on commit 7e002a0, one with
``patience = 3``, caught 25 of 30 (bar 26) and 14 of 20 (bar 14). The
survivors and the reasons are in ``tb/README.rst`` (Release 1.5 mutants).

Not met
-------

The mutant check's bar over all modules: five of the 30 drawn mutants change
nothing that an output shows, and the check's proofs stop at 20 s of CPU, so
the item stands in ``signoff/pending`` as a tool row and the sign-off verdict
is SIGNOFF OPEN.

At 8 banks (the top's ``BANKS`` changed by hand), ``one_bank_busy`` still
finds ``head_ready`` low in 2.2% of the cycles, above the step's 1%, as
release 1.4 did (5.6%). There a row serves two ports and the visits take
every other cycle, and the rate updates, reads and appends of the step share
those slots with the updates.
