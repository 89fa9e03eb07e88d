Update path without the doorbell hold
=====================================

Release 1.3 (commit 8003adb) held a head-length update in the grant unit's
queue while an older doorbell of its connection was still in the doorbell
intake, and that queue is first in, first out. Each connection-macro row had
one queue of 4 updates of both kinds, taken while every row had room for two,
and a connection that owed 14 doorbells set its balance UNKNOWN at the next
update. Four bench steps were written against release 1.3
(``tb/README.rst``); three of them fail there:

======================== ======================================================
step                     release 1.3, 4 banks
======================== ======================================================
``single_connection``    one grant every 20.083 cycles with the doorbell 2 and
                         the update 3 cycles after each grant (16 promised)
``one_bank``             0.721 grants per cycle, ``head_ready`` low in 150 of
                         4,000 cycles
``owed_many``            ``grant of connection 1599 (1159 bytes) with no packet
                         queued``, 25 grants for 24 packets on every connection
``sustained_updates``    1.000 grants per cycle; the expected 0.955 was not
                         reproduced
======================== ======================================================

Cause and fix
-------------

The hold kept a connection's updates in arrival order, because a doorbell
applied after a later update and grant of its connection in PENDING would
become a new head, an extra grant. Commit f8e85ab drops the hold and marks a
doorbell as overtaken when its connection is granted while the doorbell is
still in the block: in the enqueue unit in the cycle after the pick, and in
the bank's doorbell queue, incoming doorbell or update stage at V5. Such a
doorbell reached the pins before the grant, so the engine knew its packet,
and it is discarded in PENDING and EMPTY and dropped when its connection has
left its list. Each row now queues head-length updates (1 entry at 4 banks)
and doorbells (3 entries) apart, reads head-length updates first, and each
unit sends its oldest update when the queue of its kind in that row has
room. An update merged into a visit at V2 now counts as read, so the visit
grants the new head at once. A VALID connection that owes 14 doorbells is
not eligible until one arrives.

Two forms of the marking were tried before. Marking the doorbells that a
head-length update passed, in the enqueue unit and in the row queue, gave an
extra grant in the 8-bank skew run: a doorbell that waited in a starved row
queue was passed by three updates and arrived in EMPTY after its own packet's
grant (``grant of connection 536 (349 bytes) with no packet queued``).
Marking at the grant with the registered pick (a cycle late in the enqueue
unit) missed doorbells that left the intake in that cycle, and the 8-bank
``skew_rows`` step gave ``grant of connection 688 (218 bytes) with no packet
queued``. The enqueue unit now marks with the arbiter's pick register, and
the bank marks what it holds or takes in at V5.

Queues of 2 head-length updates and 4 doorbells per row put the floorplan's
cell area at 63.2% of the outline (synthesis 124,633 cells, 23,138
registers, 29,063.3 um2), over the 62.5% that the layout check allows, so
that run was stopped at global routing. At 4 banks the queues are now 1 and
3 entries, and the 8-bank build keeps 4 and 4, where ``head_ready`` stayed
low in 109 of 4,000 cycles of ``one_bank`` with 2 head-length entries.

Figures
-------

======================================= ================= =================
figure                                  release 1.3       f8e85ab
======================================= ================= =================
``sustained_updates``, grants per cycle 1.000             1.000
``single_connection``, worst period     20.083 cycles     16.083 cycles
``one_bank``, 4 banks                   0.721             0.988 (3,952 in
                                                          3,953 cycles left
                                                          by 47 deficit-short
                                                          visits)
``one_bank``, 8 banks                   0.415, head_ready 0.433, head_ready
                                        low 2,339 of      low 14 of 4,000
                                        4,000
``owed_many``                           25 grants for 24  24 for 24
synthesized cells, registers            120,970, 22,449   121,990, 22,402
synthesized area                        28,514.8 um2      28,624.8 um2
floorplan utilization                   62.0%             62.2%
flow, final layout                      setup +6.23 ps,   setup +4.78 ps,
                                        hold +5.91 ps     hold +5.24 ps
sign-off electrical and slack           19 of 19,         19 of 19,
                                        +13.7 / +5.4 ps   +7.6 / +4.3 ps
======================================= ================= =================

The last two rows come from the development checkout (``make final`` at 8
threads, then ``signoff run --only electrical,slack``). The bench figures of
f8e85ab are those of the final bench (commit 7ebc259); all twelve sign-off
runs pass at 4 banks. At 8 banks ``skew_rows`` still fails its 0.95 bound
(0.398), as in every release, while ``head_ready`` stays high in ``skew``
and ``skew_rows``.
