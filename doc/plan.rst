=====================
txsched specification
=====================

``txsched`` schedules the transmit side of one 800 Gb/s pipe of the SmartNIC.
Every core cycle it can grant one packet of one of 2,048 TCP connections to
the transmit packet engine. The choice is made on three levels: four 200 Gb/s
ports share the cycles by fixed slots, 256 queue groups (64 per port) share
their port by deficit round robin (DRR), and the connections of a group are
shaped by their own token buckets and take turns in the group by packets.
The block is built flat in ASAP7 at 1.2 GHz, with 44 two-port register-file
macros and memory BIST. The chip carries two instances, one per
transmit pipe.

The ports, data words and registers are given in the *txsched interface*.

Units
=====

================================ ================= ===========================================================================================
unit                             module            contents
================================ ================= ===========================================================================================
enqueue and active-list manager  ``txsched_enq``   doorbell intake and refusal, 2,048 listed bits, appends, removals
shaper bank (``BANKS`` of them)  ``txsched_bank``  4 connection macros, head evaluation V2 to V5, write arbitration, update queues, forwarding
queue-group DRR and port arbiter ``txsched_arb``   slot order, DRR and readiness, 12 group macros, bank pick, group writeback, appends
rate-update unit                 ``txsched_rate``  rate updates, scrubber, shared refresh multiplier, connection-word reads
credit tracker and grant output  ``txsched_grant`` east registers, credit counters, grant register, head-length intake
register ring                    ``txsched_ring``  ring node, clock crossing, register bus master
memory BIST                      ``txsched_bist``  controller, one collar per macro, per-macro results
================================ ================= ===========================================================================================

``BANKS`` is the sizing parameter, 8 as planned and 4 as the accepted
minimum. The block is built with 4 (see Size). A connection's bank is the low bits of its number, so only 4 and 8
are legal. Every macro, clock gate and synchronizer sits behind a wrapper
(``txsched_sram_conn``, ``txsched_sram_group``, ``txsched_clock_gate``,
``txsched_sync``, ``txsched_reset_sync``), and only the wrappers instantiate
kit cells.

Scheduling
==========

Ports
-----

Cycle t belongs to port ``ORDER[t mod 4]`` with ``ORDER = 0, 2, 1, 3``. A port
therefore gets one slot every four cycles. That is 300 M grants per second,
against the 297.6 M that 200 Gb/s of 84-byte wire packets needs. A port can
never use more than its line rate, so slots are not lent between ports.

A port's slot starts a visit of the port's current queue group. The visit
reads the group word, reads the head connection of the group's list in every
bank, evaluates each head, and picks one eligible head by round robin among
the banks. A grant is issued only if the port has credit. Credit is checked at
the pick, not at the start of the visit, so the evaluation is speculative and
a new credit reaches the next pick of its port.

Queue groups
------------

Each port runs DRR over its 64 groups. A group takes part when it is active
(some bank list of it is not empty) and ready (it is not asleep).

1. DRR selects the next group that is active and ready, in increasing group
   number from the port's current group, wrapping within the port.
2. When a group is newly selected and its deficit is 0 or less, its quantum
   is added. A group whose deficit is still positive gets nothing.
3. The current group keeps its port's slots while its deficit is positive and
   its latest completed visit found an eligible head. A port without credit
   keeps its group, because its heads stay eligible. The selection for a
   visit is made at V0, while the previous visit of the port is at V4, so a
   newly selected group always gets a second visit if its deficit after the
   quantum is positive.
4. A grant subtracts its length from the group deficit. Because of the early
   selection, the deficit can overshoot by up to two packets. The overshoot
   stays as a negative deficit, which keeps long-run shares exact. A 16-bit
   deficit holds two packets of 16383 bytes below 0, and it saturates at
   -32768.

The group quantum is ``GROUP_QUANTUM`` times 64 bytes. Set it to at least the
longest packet of the group. With a smaller quantum a selected group still
gets one visit, so its deficit sinks at every round until it saturates, and
DRR no longer holds its byte share.

A visit makes progress when it finds an eligible or deficit-short head,
removes a head, or meets an update that reached one of its heads. Any other
visit is fruitless. The group counts its fruitless visits in a row, and a
visit with progress clears the count. A wake event restarts the count, so the
first fruitless visit after it counts 1. When the count reaches the group's
connection count, the group sleeps at the end of that visit (V6), unless a
wake event named it while the visit ran or the visit took an append. A
sleeping group wakes on any of these:

* an append to the group;
* a doorbell, head-length update or rate update that names the group;
* a toggle of bit k of the cycle counter ``now``, if some head was short of
  tokens.

For a head short of tokens, the visit computes a wait exponent
``e = floor(log2(length - tokens')) - ceil(log2(rate))``, clipped to 0 to 23,
which is a lower bound of log2 of the cycles until the head is eligible. A
rate of 0 gives no exponent. The group keeps the smallest exponent of its
fruitless visits. k is the largest of 2, 5, 8, 11, 14, 17 and 20 that does not
exceed e, and 2 for e below 2. The wake therefore comes no later than about
the time the head becomes eligible, and the timer costs a slow group about one
visit per ``2^k`` cycles. A connection that is not the head of its bank list
is evaluated only when the list rotates to it.

Connections
-----------

Bank b keeps, for each group, a circular singly linked list of the group's
listed connections that live in bank b. The group word holds each bank's head
and tail pointer and a non-empty flag. With 2,048 connections over 256 groups
and 8 banks, a bank list holds one connection on average, so consecutive
visits of a group mostly meet the same connections.

A head is eligible when its state is VALID, its connection deficit is at
least its length and its refreshed tokens are at least its length. Tokens
refill lazily. At V2 of a visit the bank computes

``tokens' = min(burst, tokens + rate * (now - last))``

with tokens in unsigned 16.18 bytes, rate in 6.18 bytes per cycle, and
``now`` and ``last`` as 24-bit cycle numbers whose difference is taken modulo
2^24. The product is exact, and so is the refresh: refreshing at two times in
a row gives the same tokens as refreshing once at the later time.

Every grant rotates the bank list, so backlogged connections of one list
share it by packets. A head whose deficit is below its length gets
``LIST_QUANTUM`` added (saturating at 16383) and rotates. With the reset value of 16383 every head is served at least once
per round, whatever its length.

Head handling at V5
-------------------

At V5 every bank with a non-empty list handles its head as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - head
     - action
   * - eligible, picked, port has credit
     - grant, ``tokens = tokens' - length``, deficit reduced by the length, ``last = now``, state PENDING, rotate
   * - eligible, not picked or no credit
     - stays head, ``tokens = tokens'``, ``last = now``
   * - VALID, deficit short
     - deficit increased by ``LIST_QUANTUM`` (saturating), tokens and time refreshed, rotate
   * - VALID, tokens short
     - tokens and time refreshed, rotate
   * - PENDING or HELD
     - tokens and time refreshed, rotate
   * - EMPTY
     - removed from the list, state IDLE, balance EVEN, listed bit cleared
   * - EMPTY, doorbell owed
     - tokens and time refreshed, rotate
   * - IDLE
     - removed like EMPTY

Here ``now`` is the cycle number read at V2. A rotation sets the bank's head
to the old head's next and its tail to the old head, and writes only the group
word. A removal also writes the tail's next pointer, and clears the bank's
non-empty flag if the head was alone. A visit therefore writes at most one
connection word in each bank, and every head that a visit evaluates leaves it
with fresh tokens and time.

A background scrubber refreshes every connection, listed or not, so that
``now - last`` never wraps. It takes one connection every 256 cycles in
number order, a pass every 2^19 cycles. A scrub that is still waiting when the
next one falls due goes ahead of rate updates and ring reads, so a pass never
takes more than 2^20 cycles. A scrub dropped under the dirty rule is not
repeated, so a connection may wait two passes, 2^21 cycles, well inside the
2^24 of the time field.

Connection state
================

Each connection has two 64-bit words, A and B, at the same address in the
bank's two column macros. The state field is 3 bits.

============ ======== ===========================================
column A     bits     field
============ ======== ===========================================
tokens       33:0     unsigned 16.18 bytes
last         57:34    cycle of the last refresh
burst code   61:58    from the last rate update
balance      63:62    high half of the doorbell balance
============ ======== ===========================================

============ ================= ===========================================
column B     bits              field
============ ================= ===========================================
rate         23:0              6.18 bytes per cycle
length       37:24             head packet length in bytes
state        40:38             length state, see below
deficit      54:41             connection deficit in bytes, unsigned
next         60:55 (61:55)     next connection in the bank list, 6 bits at 8 banks (7 at 4)
spare        61 (none)         0
balance      63:62             low half of the doorbell balance, see below
============ ================= ===========================================

A pointer names one of the connections of one port in one bank, ``C[8:3]`` at
8 banks and ``C[8:2]`` at 4 banks.

===== ========= ==================================================================
code  state     meaning
===== ========= ==================================================================
0     IDLE      not listed
1     VALID     head length known, not granted
2     PENDING   head granted, head-length update awaited
3     EMPTY     queue empty, still listed, removed at its next visit
4     HELD      PENDING, and a doorbell arrived, whose length is kept
===== ========= ==================================================================

Codes 5 to 7 are not used.

The doorbell balance compares the doorbells that the bank has taken for a
listed connection with the packets it knows of (the head, or the held packet
in state HELD).

The balance is 4 bits, column A bits 63:62 above column B bits 63:62.

======== ========= ==================================================================
code     balance   meaning
======== ========= ==================================================================
0        UNKNOWN   doorbells may be ahead of the packets known, no doorbell is owed
1        EVEN      every known packet's doorbell is in, and no other
n + 1    OWED n    updates named n packets (1 to 14) whose doorbells have not come in
======== ========= ==================================================================

An init update and a removal set EVEN, and an append keeps it, so a connection
starts every time it is listed with its own doorbell counted.

Doorbell and head-length rules
------------------------------

A doorbell of length L for connection c is handled by c's listed bit and
state.

==================================== ====================================================
state of c                           doorbell
==================================== ====================================================
not listed                           append c to its group's list in its bank, VALID, length L, deficit 0, set listed bit
not listed, doorbell overtaken       dropped
IDLE, appended word not yet written  VALID, length L, balance UNKNOWN
OWED balance                         discard, the doorbell belongs to the oldest packet named without one, OWED n becomes OWED n - 1 (EVEN from OWED 1)
VALID                                discard, the update after the head's grant covers the new packet, balance EVEN becomes UNKNOWN
PENDING                              HELD, length L
PENDING, doorbell overtaken          discard, balance EVEN becomes UNKNOWN
HELD                                 discard, the held packet is the next head, balance EVEN becomes UNKNOWN
EMPTY                                VALID, length L, balance EVEN, c stays listed
EMPTY, doorbell overtaken            discard, balance EVEN becomes UNKNOWN
==================================== ====================================================

The OWED row comes first. It applies in states VALID, PENDING and EMPTY.

A doorbell is overtaken when it is transferred before the cycle in which its
connection's grant is on ``grant_valid``. It reached the pins before that
grant, so its packet was visible to the engine when the engine took the grant,
and the engine's updates after the grant account for it. Such a doorbell is
never taken as a new packet. A bank marks the doorbells that it holds or takes
in at V5 of the grant. The enqueue unit marks those that it holds in the next
cycle, when the arbiter's pick is registered, and in the cycle after that the
doorbell in its pin register, which was on the pins in the pick's cycle. A
doorbell transferred in the grant's cycle or later is not overtaken.

===================== ============================= ==========================
state of c            update with length L          update with ``empty``
===================== ============================= ==========================
PENDING               VALID, length L               EMPTY
HELD                  VALID, length L               VALID, held length
VALID                 VALID, length L               EMPTY
EMPTY                 VALID, length L               EMPTY
not listed            dropped, ``HEAD_STALE`` + 1   dropped, ``HEAD_STALE`` + 1
===================== ============================= ==========================

An update with a length in state PENDING adds one owed doorbell (EVEN becomes
OWED 1, OWED n becomes OWED n + 1), because no doorbell beyond the known
packets has come in, so the named packet's doorbell is still to come. Every
other update keeps the balance. A connection that owes 14 doorbells is not
eligible until one of them comes in, so the balance never passes OWED 14.

Whether a connection is listed is taken from its listed bit as the update
enters the block's head-length queue, because no reset writes the state in
the connection word. After a core reset no connection is listed until its
first doorbell.

The VALID rows of the update table need a second update without a grant,
which a correct engine never sends. They are defined so that the state stays
consistent.

Each row of connection macros in a bank has a queue of head-length updates, a
queue of doorbells and an update stage of its own. At 4 banks a row queues 1
head-length update and 3 doorbells, at 8 banks 4 of each. The stage reads a
queued update in each free read slot of its row, a head-length update ahead of
any queued doorbell and the doorbells in arrival order, and applies the
updates one at a time in the order read, each with a write in a free write
slot unless it changes nothing. An update read while the one ahead still waits
for its write slot keeps the word's state and balance in a waiting register,
kept current with every write to the word, and its entry stays at the head of
its queue until it moves into the update register. The stage therefore applies
an update in every free slot of its row, three in four cycles at 4 banks.

The grant unit holds up to 6 head-length updates and sends the oldest one
whose row has room in its queue, so updates of other rows pass one that waits.
A connection has one update at most in the grant unit, because it is not
granted again before its update has arrived. The enqueue unit sends its oldest
doorbell as soon as the doorbell queue of its row has room, so a full doorbell
queue holds back the doorbells behind it while that row is busy. Neither kind
waits for the other.
A head-length update can thus be applied before a doorbell of its connection
that reached the pins first. Both orders end in the same state, because until
the next grant the doorbell only confirms the head or, in EMPTY, becomes it,
and at the next grant it is overtaken.

Init and rate updates
---------------------

An init update writes all of column A (tokens equal to the burst, ``last``
equal to ``now``, the burst code), the rate, state IDLE, deficit 0, balance
EVEN and column B's spare bit. A rate
update without init reads the connection, refreshes its tokens at the old
rate, then writes tokens clipped to the new burst, ``last``, the new burst
code and the new rate. Both run through the bank's side port, described under
Hazards. A doorbell that follows an init update waits in the enqueue unit
until the init is written (Hazards, Init update and doorbell).

Group state
===========

The 12 group macros form four rows (row = port) by three columns, with the
word at ``G[5:0]``. A visit of port p reads and writes row p only. The bank
round-robin pointer, the DRR deficit and the sleep fields sit in column Q
beside the flags.

====== ============ ============ ===================================================
column 8 banks      4 banks      field
====== ============ ============ ===================================================
H      6b+5:6b      7b+6:7b      head pointer of bank b
T      6b+5:6b      7b+6:7b      tail pointer of bank b
Q      7:0          3:0          non-empty flag of bank b
Q      10:8         5:4          bank round-robin pointer, the bank searched first
Q      18:11        13:6         group quantum, 64-byte units
Q      34:19        29:14        group deficit, signed bytes, saturating at -32768
Q      44:35        39:30        connection count
Q      54:45        49:40        fruitless visit count
Q      59:55        54:50        wake exponent, 31 for none
Q      63:60        63:55        spare, 0
====== ============ ============ ===================================================

The flag clear after reset writes every word of the 12 group macros with 0,
except the wake exponent (31), so every quantum is 0 until it is written over
the ring. Besides the macros, arb holds per group the active and ready flags,
the timer class (k = 2 + 3 x class, or none), the value of bit k at sleep, and
a flag that a wake event named the group since its last V6.

Visit pipeline
==============

=========== ============ ==========================================================
stage       unit         work
=========== ============ ==========================================================
V0          arb          slot's port, DRR selects group G
V1          arb          group macros of row ``port`` read at G, previous visit's writeback forwarded
V2          banks        connection macros read at each head pointer, ``now - last``, rate Booth-recoded
V3          banks        13 partial products of rate times elapsed and the tokens, reduced to five rows
V4          banks        three carry-save levels each for refill and margin, low halves added, high halves for either carry
V5          arb, banks   high halves selected, credit check, round-robin pick, pointer update, saturated tokens, writeback claimed, pick registered
V6          all          writeback on the macro pins, fruitless count and sleep decided, grant register loaded
V7          all          removal link or appended word on the macro pins, group count, fruitless count and sleep written
=========== ============ ==========================================================

The next visit of the same port starts V0 four cycles later, so its V1 meets
this visit's V5 and its V2 follows. V2 to V5 is thus a loop of four cycles,
and no stage can be added to it. Three forwards close the loop:

* the group word written at V5 is forwarded into the next visit's V1 data,
  and the counts decided at V6 into its V2 copy of the word;
* each bank's new head pointer is forwarded into its V2 read address;
* a connection word claimed at V5, which reaches the pins at V6, and a
  removal link or appended word claimed at V6, which reaches them at V7, are
  forwarded into a V2 read of the same connection.

Every connection macro write is claimed one cycle before it reaches the pins,
and the pins are driven straight from a write register per row. Every read
therefore applies, in order, the write of the cycle before, the write on the
pins and the writes claimed in its own cycle.

Each bank prepares both possible next read addresses during V5 (the head
stays, or it rotates to its next), through the forward and BIST selects. The
picked bit from the center drives only the last select before the macro
address pins, because the round trip from the farthest bank to the pick and
back takes most of a cycle.

Write ports
===========

Every write to a macro uses the bit mask and writes only the fields that its
writer changes. A connection macro row takes one write per cycle. The claims
of a cycle are granted in this order, and the granted write is registered
and reaches the pins in the next cycle:

1. visit writeback (claimed at V5, on the pins at V6);
2. the visit's second write, a removal's link or a merged append's word
   (claimed at V6, on the pins at V7);
3. link and word of an append that runs alone, which the bank registers from
   the arbiter a cycle before it claims;
4. doorbell and head-length updates, from the row's update stage;
5. side writes of the rate unit (rate, init, scrub).

The arbiter grants an append write only into a row that neither claim 1 nor
claim 2 can take in the bank's claim cycle: the row of the port whose V5
follows, and the row of the port at V5 if that bank's head may be removed or
takes a merged append. The bank reports the first from a register (its head
at V5 is neither VALID, PENDING nor HELD), so the grant never waits on a
decision of the same cycle.

At 8 banks the row is ``C[10]``, and the slot order alternates it every
cycle, so each row of every bank has a free read and write slot every other
cycle. At 4 banks the row is ``C[10:9]``, and three cycles in four are free.
Lower claimants queue per bank and push back on their ports when full.
Nothing is dropped.

Group macro rows take the flag clear first, then the visit writeback at V5,
the fruitless count, wake exponent and connection count decided at V6 and
written from registers at V7, an append that runs alone, and last
``GROUP_QUANTUM`` writes from the ring. The V7 write falls in the port's
third slot phase, in which no append starts and no visit reads the row. A
group put to sleep at V6 leaves the ready flags at V7, and the candidates of
that cycle already leave it out.

Hazards
=======

Each hazard below names the requests that meet and the rule that settles it.
The outcome seen at the ports is listed in the *txsched interface*, section Where
requests meet.

Group word between visits
-------------------------

A visit's V1 read of the group word happens in the cycle in which the previous
visit of the same port writes it back. The written word is forwarded into V1.
A visit of another port uses another row and never meets it.

Bank list of one
----------------

With one connection in a bank list, the next visit reads at V2 the word that
this visit claims at V5, while that write is on the pins. The bank forwards
the written fields into the read data. The same holds for every read, visit,
update or side read, of a word with writes claimed but not yet in the macro:
reads return the latest data.

Append to the group under visit
-------------------------------

An append links the new connection into its bank's list (a pointer write into
a listed connection) and writes the appended word (VALID, length, deficit 0,
next). arb queues up to 8 appends per port. If the oldest one's group has a
visit at V4, the append is merged into that visit:

* the bank's head takes the new connection as its next pointer in its V5
  writeback, the word written anyway. The new connection therefore stands
  right behind the head, which is the tail after a rotation;
* the appended word, whose next is the head's old next, is claimed in the
  cycle after V5 with second priority, reaches the pins at V7, and is
  forwarded to the next visit's V2;
* the tail, the count and the non-empty flag go into the visit's group
  writeback. An EMPTY head in the same bank rotates instead of being removed,
  and leaves at its next visit.

Otherwise appends run alone once no visit of the port holds their group. Up
to four of one group, in different banks, start together. They read the group
word, write tail, head, flags and count in one masked write, and send each
bank the link into the old tail and the appended word (whose next is the old
head), in free slots of the bank row. The group word is registered in the
append unit a cycle before it is requested. The group stays out of DRR
selection until every write is granted, and is then set active and woken.
A visit of the group reads its connections at least three cycles later, after
the writes have reached the macros. Two such batches of different groups can
be in flight per port.

Updates that meet a visit
-------------------------

A bank considers a connection held from its V2 read to its V5 writeback. An
update that reaches a held connection at V2 to V4 is merged into that
writeback, and one that reaches it at V5 waits a cycle and then applies to the
written word:

* a doorbell or head-length update changes the state and length that the
  visit writes, by the rules above. A removal then becomes a rotation with
  the new VALID length, and the listed bit stays set;
* a rate update is written together with the visit's refreshed tokens, which
  were refreshed at the old rate;
* a scrub of a held connection is dropped, because the visit refreshes it.

Because every writer masks its fields, a write never restores a stale copy of
another writer's field. In particular, a removal's link write to the tail
touches only the tail's next pointer and cannot erase a head-length update of
the tail.

Doorbell and removal
--------------------

The removal of connection c is decided at V5, and the bank reports it to the
enqueue unit, which clears c's listed bit. A doorbell for c that sits in the
bank's doorbell queue at V5, or enters it in that cycle, turns the removal
into a rotation with the doorbell's length, and no removal is reported. A
doorbell that the enqueue unit classifies in the same cycle as a reported
removal of c is taken as one for an unlisted connection and appends c again,
unless it is overtaken, when it is dropped because its packet was granted.
Either way the packet is scheduled once.

Doorbell and head-length orders
-------------------------------

Doorbells come from the host and head-length updates from the engine, in any
order. The host makes a packet visible to the engine before it sends the
doorbell. Take packets p1 and p2 of one connection, p1 granted, and doorbell
D2 for p2.

============================================ ======================================
order                                        state after each event
============================================ ======================================
D2 before the grant of p1                    VALID(p1), D2 discarded, the next update names p2
D2 in the block at the grant of p1           PENDING, D2 overtaken and discarded, the next update names p2
grant, D2, update(p2)                        PENDING, HELD(p2), VALID(p2)
grant, D2, update(empty)                     PENDING, HELD(p2), VALID(p2)
grant, update(p2), D2                        PENDING, VALID(p2), D2 discarded
grant, update(empty), D2                     PENDING, EMPTY, VALID(p2)
grant, update(empty), removal, D2            PENDING, EMPTY, IDLE, appended VALID(p2)
============================================ ======================================

In every order p2 becomes head exactly once, so it is granted once, and it is
never stranded. The update(empty) in the third row was computed before p2
became visible to the engine, and the held length recovers p2. The fourth row
is the case where the doorbell arrives after its packet's update: VALID
discards it, so it causes no second grant. No sequence numbers are needed for
these orders. An update can reach the connection word before a doorbell that
came in first (see Doorbell and head-length rules), and then the rows with
the two swapped apply, with the same result.

D2 can also arrive after p2 itself was granted, when the update after p1
named p2 first. The update found p1 PENDING with an EVEN balance, so it left
p2 VALID with the balance OWED 1, and the grant of p2 keeps it. D2 is then
discarded in PENDING or EMPTY and makes the balance EVEN, and the update after
p2's grant decides the head alone. If that update names p3 before D2 arrives,
the balance becomes OWED 2, and D2 and then D3 each take one off, so every
late doorbell is recognized. A VALID connection that owes 14 is not
eligible, so no update can find OWED 14 in PENDING, and the next late
doorbell lets it go on. An EMPTY connection that owes a doorbell
rotates instead of being removed, so that the late doorbell cannot append it
again. It is removed at the first visit after the doorbell.

The balance is exact while the bank has taken no doorbell beyond the packets
it knows. A doorbell taken in VALID or HELD makes it UNKNOWN, because the
count of doorbells ahead is not stored, and it stays UNKNOWN until the
connection leaves the list, or an EMPTY connection is made VALID by a doorbell.
With an UNKNOWN balance the block cannot tell a late doorbell from a new
packet, so a doorbell transferred in or after the cycle of its own packet's
grant still gives one extra grant of that packet, which the engine answers by
sending nothing, returning the credit and sending update(empty). One
transferred before that cycle is overtaken and discarded. This needs a
connection whose doorbells ran ahead of its grants and later fell behind them
by more than the engine's update and a visit.

The balance can only be wrong toward UNKNOWN, which costs at most an extra
grant. It is never OWED for a doorbell that is not owed, because such a
doorbell would be discarded and its packet stranded. A doorbell that the
enqueue unit sends for a connection whose appended word is not yet written
finds state IDLE and sets the balance UNKNOWN for that reason.

Rate updates and the scrubber
-----------------------------

The rate unit reads and writes a bank only through the bank's side port. It
runs one operation at a time (rate update, scrub or ``CONN_WORD`` read), each
a side read, a five-cycle refresh with one shared multiplier, and a side
write. An init update skips the read. A side write has one of three kinds.

======= ==============================================================
kind    fields written
======= ==============================================================
RATE    A.tokens, A.last, A.burst, B.rate
SCRUB   A.tokens, A.last
INIT    all of A, B.rate, B.state (IDLE), B.deficit (0), B.spare (0), balance (EVEN)
======= ==============================================================

A side write is dirty when, after its side read, a visit read the connection
at V2 or a write changed its tokens or time (a visit writeback or another side
write). Links, appended words and state updates leave it clean, because they
touch no field that the side write carries. A bank takes no side read while a
side write waits in it, so the last side read before a RATE or SCRUB write is
that write's own. A side write to a connection other than the bank's last side
read counts as dirty. A dirty SCRUB is dropped. A
dirty RATE writes only ``B.rate`` and ``A.burst``, because the visit's tokens
and time are newer than the rate unit's. A side write whose connection is at
V5 is merged into that writeback in the same reduced form, and one whose
connection is at V2 to V4 waits for that V5. INIT always writes in full.

If the side read meets a visit that then grants, the reduced RATE makes the
new rate apply from that visit's V2, up to 4 cycles before the side read. In every case, tokens are exact at the
old rate up to one refresh and at the new rate after it. The tokens of a dirty
RATE are not clipped to a smaller new burst at once, but every later
evaluation clips them through ``min(burst, ...)``.

Init update and doorbell
------------------------

An init update skips the side read, so its write cannot tell that a doorbell
appended the connection after the update was accepted. Its state IDLE would
then sit in a listed connection, the next visit would remove it, and the
packet would never be granted. This happens when the side port is busy (a
scrub, a ``CONN_WORD`` read, or a bank side write that waits) and the
doorbell follows the init within a few cycles.

The enqueue unit therefore keeps every doorbell in its intake register while
``init_hold`` is high, and the doorbell neither moves to the append stage nor
reaches a bank. The rate unit raises ``init_hold`` from its own registers one
cycle after an init update is in its pin register, held, in its write step,
or in a bank's side write register, and lowers it one cycle after that
bank's ``side_wr_ready`` rises again. It watches each bank separately, so two
inits in flight in different banks both hold. A doorbell taken in the same
cycle as the init update reaches the intake in the cycle in which
``init_hold`` rises. Refused doorbells still leave the intake at once, because
the refusal count advances in every cycle that one is there.

Doorbells of all connections are held, not only those of the initialized
one, because init updates are rare and a compare of connection numbers would
sit on the intake stall path. With a free side port the hold lasts five
cycles. Init updates can be accepted every third cycle, so a stream of them
keeps ``init_hold`` high until it ends. Doorbells arriving meanwhile fill the
skid entries, and ``db_ready`` falls when they are full.

Burst and length
----------------

A head longer than its bucket could never become eligible. Burst codes 0 to
2 are refused, so every bucket holds at least 16384 bytes, which is more than
the longest packet (16383 bytes).

Fast connection among slow groups
---------------------------------

Take one port with 63 groups each holding a connection paced at 10 Mb/s and
one group with a 200 Gb/s connection whose head is PENDING after each grant
until the engine's update arrives. Without readiness, DRR would visit all 63
slow groups before it returned to the fast one, which would then get one
packet per 64 visits, that is 256 cycles: about 56 Gb/s with 1500-byte
packets. With the sleep rule each slow group sleeps after one fruitless visit
and wakes about every 2^17 cycles (e = 19 for a 1500-byte packet at 10 Mb/s).
The fast group sleeps while its head is PENDING and wakes with the
head-length update. It then waits its turn among the ready groups. When a
timer bit wakes many slow groups at once, the wait is about 8 cycles for each
of them (about 500 cycles with 63), which a 16384-byte bucket covers at
200 Gb/s.

Deficit of an idle group
------------------------

A group is passed over while it has no eligible head. If it gained its quantum
at every selection, it would collect quanta while idle and later hold the port
for a long burst. The quantum is therefore added only when the deficit is 0
or less, so a group is never more than one quantum ahead.

Held doorbells
--------------

The HELD state in the connection word replaces a table of held doorbells. A
doorbell is never refused for lack of space, and slow connections with queued
packets take no shared resource. Doorbells leave the enqueue unit in order, so
one that waits for the doorbell queue of its bank row (4 entries, which drain
into the row's free slots after its head-length updates) holds back the
doorbells behind it for that time. ``db_ready``
falls only while the core is in reset or clearing, in BIST mode, or while the
doorbell pipeline is stalled in this way or by a full append queue.

Credits around reset
--------------------

A core reset in mid-traffic clears the credit counters, so credits that the
engine returned before it would be lost, and the engine would never send them
again. ``credit_init`` tells the engine that the block holds no credit. It is
high from the first clock edge of the reset until the flag clear ends, and
``credit_ready`` rises in the cycle it falls. The engine then returns all of
its free credits again, and it drops the head-length updates of grants issued
before the reset.

Skew into one bank
------------------

If every eligible head of all four ports lies in one bank, each grant brings
that bank a head-length update and, in steady traffic, a doorbell, both in the
row of the granted connection. Each row applies its own updates on its own
slots, head-length updates first. At 4 banks a row serves one port, whose
visits take one read and one write slot in four cycles, so a row applies up
to three updates in four cycles against the two of its port's grant, and the
bank keeps one grant per cycle while its visits find eligible heads. At 8 banks a row serves two ports and
the visits take every other cycle, which leaves one free read slot for each
grant of the row's ports. The head-length update of every grant fits, and
each row queues up to 4 of them. Doorbells, appends and rate updates to that
bank row take the slots left over and wait until the traffic spreads again,
and their ports push back. Nothing is lost.

Clocks
======

============= ============ ========================== ===============================
clock         port         period                     domain
============= ============ ========================== ===============================
core          ``clk``      0.8333 ns (func, bist)     everything but the ring node
                           5 ns (shift)
ring          ``ring_clk`` 4 ns (func, bist)          ring node
                           5 ns (shift)
============= ============ ========================== ===============================

The two clocks are asynchronous, except in scan shift, where they come from
one source in phase. Register accesses cross between them by a request and
acknowledge handshake, with the data held stable while the synchronized
request or acknowledge travels. Only ``txsched_sync`` instances
receive a signal from the other domain.

The core clock has one tree. Clock gates (``txsched_clock_gate``) switch off
the 32 slices of listed bits while none of their bits changes. The setup uncertainty
is 25 ps and the hold uncertainty 8 ps.

Each register-file clock pin, ``rclk`` and ``wclk`` of all 44 macros, has a
clock gate of its own in its SRAM wrapper, 88 in all, with ``scan_en`` on the
test enable, so that shift mode clocks every macro. The wrapper takes the
gate cell as a parameter: the macro gates are ICGx4, since the x1 gate that
the listed bits use gives about 385 ps of slew into one 25 fF pin at SS. A
gate samples its enable one gate delay before the macro pin, so every gate
enable comes from registers:

* A write gate takes the write enable as the macro samples it, after the BIST
  collar's select. In the banks that is a register. The arbiter's group write
  enables are not registers, so those gates take a registered superset: the
  flag clear, the port's V5 or V7 writeback, a held append write and a ring
  write.
* A bank's read gates open for the visit row in every cycle, for a row whose
  update queues hold an update, and for the row of a pending side read. The
  exact read enables pass through the update stages' issue logic and come too
  late. A group macro's read gate opens in its port's V0 slot, for an append
  that may start, and for a ring read.
* In BIST mode the gates take the collar's registered BIST enables.

An assertion in each wrapper checks, in every simulation from the first
reset on, that no gate is closed in a cycle in which its port is enabled.

The layout builds one tree for each clock from LVT buffers under a BUFx24
root, with tree cells up to 120 um apart. Clock wires are estimated on M5, and
the tree builder bounds skew to 30 ps. The ``clk`` port drives the tree's
root buffer. The port budgets count from the hand-off's mean arrival at the
registers (East edge), which the integration notes give for each release:
in release 1.5 it lies 2.8 ps before release 1.0's at SS. The register-file clock gates are kept off the tree builder: each
stands beside its macro's clock pin from the floorplan on (Floorplan), and
after the tree is built it hangs on the input net of the leaf buffer of the
register nearest the pin, where release 1.0 put a copy of that leaf buffer.
The clock-tree stage then gives each gate the threshold flavour (SLVT, LVT or
RVT) that brings its pin's arrival nearest the pin's 1.0 arrival at SS and FF.
The 1.1 tree is balanced differently from 1.0's, so some registers, and the
pins on their branches, arrive over 10 ps from their 1.0 arrival. Where a
macro's pins stay more than 5 ps off, worst macro first, the stage hangs the
macro's two gates together on each of the three nearby tree nets (within
60 um) that predict the 1.0 arrivals best, and then tries each flavour; a
trial is measured on all 88 pins, and the macro keeps the net and flavour
that bring the pins nearest their 1.0 arrivals. A candidate net must be
driven from the ``clk`` port through buffers alone, as many stages deep as
the gate's own net, so that every gate stays off the enqueue unit's clock
gates and one stage above its registers' clock pins. The stage writes each
pin's arrival against its register and against release 1.0; the ECO stage
chooses the flavour again on the routed wires, and where a pin stays more
than 9 ps from its 1.0 arrival in every flavour of the ICGx4, it gives the
gate the next drive, an ICGx5 one site wider, if that brings the pin nearer.
A widened gate keeps the edge that faces its macro, so it stays on the pin
side; the cells it overlaps are placed again. Setup and hold
are repaired at the SS and FF corners. Hold repair may use the HB delay cells,
because every register-file input needs about 50 ps of hold. The layout
constraints leave ``scan_en`` free, so that it gets a buffer tree and the
shift paths get hold repair. Sign-off's modes hold it by case analysis.

Resets
======

Both resets are active low, asserted asynchronously and released through a
reset synchronizer in their own domain. Every other flip-flop resets
synchronously or not at all, so each can become a scan flip-flop. A reset
acts at the first rising edge of its clock after assertion.

Core reset alone
----------------

While ``rst_n`` is low, no core port is ready, ``grant_valid`` is low and
``credit_init`` is high. The ring node keeps forwarding and answers core
register accesses with an error. After release, arb writes all 64 words of
the 12 group macros in parallel, in 64 cycles, which clears the flags,
pointers, counts, deficits and quanta. Only then do the core ports become ready.
Every port's current group resets to 63, so the first DRR selection searches
from group 0. Connection macros are not
cleared, which is why every connection needs an init update before use.

``rst_n`` must last at least 48 clk cycles (40 ns). The core alone needs only
one clock edge, because every flip-flop with a reset takes it at every edge
while the synchronizer output is low. The register crossing needs more. The
core's readiness falls at the first edge, the ring side sees it after up to
three ``ring_clk`` edges, drops a request that it has in flight at the next
edge, and the core sees the request fall two ``clk`` edges later. That is
under 20 ns, and 40 ns (10 ``ring_clk`` cycles) keeps the core in reset until
the old request is gone, so the core never serves it after the reset. A
request in flight is answered with an error.

Ring reset alone
----------------

While ``ring_rst_n`` is low, the ring node is idle and drives no valid word,
and pending responses are dropped. The core keeps running. A request that the
core side had already taken completes on the register bus, and its answer is
dropped when the core sees the request fall. After the reset, a new request
waits until the core side is idle, so an old answer is never taken for a new
request. The node takes words again from the third ``ring_clk`` edge after
release. ``ring_rst_n`` must last at least 4 ``ring_clk`` cycles (16 ns). One
edge resets the node, and the rest is margin for the release through its
synchronizer.

Both resets
-----------

The two resets may overlap in any way, each for at least its own minimum
length. After both are released, core register accesses are answered with an
error until the flag clear ends. Every control flip-flop takes its reset at
every edge while the reset is low, and data flip-flops without reset are
qualified by a valid flag that has one, so the block leaves reset in the same
state from any start state. The handshake synchronizers are the exception.
They are never reset, and the handshake waits until both of its sides are
idle before it starts a new request.

Modes
=====

======= ============ =============== =========================================================
mode    ``scan_en``  ``bist_mode``   clocks and behaviour
======= ============ =============== =========================================================
func    0            0               clk 1.2 GHz, ring_clk 250 MHz
shift   1            any             both clocks 200 MHz, scan chains shift
bist    0            1               clk 1.2 GHz, BIST sessions, no port ready, no grant
======= ============ =============== =========================================================

``bist_mode`` changes only while ``rst_n`` is low. A core reset ends a BIST
session, and the flag clear after it removes the test patterns from the group
state. The BIST multiplexers are the one added gate level on the macros'
inputs, and nothing is added on their read data. The clock gates take
``scan_en`` as their test enable.

Scan
====

Every flip-flop except the four reset synchronizer stages is a scan
flip-flop. After a first global placement, the layout stitches them into 24
chains, chain k running from ``scan_in[k]`` to ``scan_out[k]``. The chains
are cut from one Hilbert curve over the die, so each covers a compact region,
and their lengths differ by one flop at most (912 each at 4 banks). The
225 ``ring_clk`` flops are too few for a chain of their own. They lead one
chain and are followed by a lockup latch (DLLx1, transparent while
``ring_clk`` is low) and then ``clk`` flops. No chain ends on the first stage
of a ``txsched_sync`` synchronizer. The kit's scan flop has only an inverted
output, so a chain returns its input inverted when it holds an odd number of
inverting stages. The final layout lists each chain with its inversion in
``build/flow/scan_chains.txt``. In shift mode ``scan_en`` is 1 and both
clocks run at 200 MHz. Outside shift mode ``scan_out`` is not timed, because
it carries only the last register of each chain.

Register ring
=============

The ring node runs on ``ring_clk``. It registers every ring word on the way in
and on the way out, so it forwards a word two cycles after it arrives and
knows two cycles ahead when its output is free for a response. A consumed
request is handed to the core over a four-phase handshake: the ring side
raises a request with the address and data held stable, the core side takes
it as a register bus access, raises busy and then answer with the read data
held stable, and the ring side drops its request when it has the answer. Four
two-stage synchronizers carry request, busy, answer and the core's readiness.
They are never reset, so each side sees the other's state right after its own
reset ends. The core unit that owns an address answers on the register bus,
and the top decodes the address ranges. The core's readiness is a flip-flop,
high once the flag clear has finished, in BIST mode too.

Floorplan (first cut)
=====================

The outline is a rectangle of 1.4 to 1 at 62% utilization, 261.954 x 187.11 um
of core (derived below), fixed at RTL freeze from the synthesized area. Every cycle,
all bank heads converge on the pick at the center, so the farthest bank sets
the floorplan.

* The first half of the banks stands along the north edge and the second
  half along the south edge. At 4 banks, banks 0 and 1 are north and 2 and 3
  south, each over half the width. A bank's eight macros stand upright as
  back-to-back pairs in the order B0 A0, A1 B1, B2 A2, A3 B3. Bank logic lies
  between the macros and the center and reaches the pins through the
  channels between the pairs.
* The pick and the DRR lie at the center, with the 12 group macros just west
  of it in two rows (ports 0 and 1 above, 2 and 3 below), each row three
  back-to-back pairs. Every bank is then about the same distance from the
  pick.
* The enqueue and rate units lie on the west side, by their pins. Credit,
  grant and head-length registers lie in a thin strip on the east edge, each
  beside its pin.
* The ring node, the BIST controller, the scan ports, clocks and resets sit at
  the middle of the south edge, between banks 2 and 3.
* East pins stand in a fixed order, north to south: credits, credit ready and
  init, grant, head-length update. The floorplan stage writes that order with
  each pin's position, for the packet engine's team.
* Each register-file clock gate stands beside its own macro's clock pins, on
  the pin side and outside the halo, within 5 um of the pin: in the pin's
  row beside the halo where a row reaches it, and otherwise (in the channels
  between the group macro pairs, whose rows are cut) in the first rows above
  the halo, just past the pin-side edge.
* Signals route on M2 to M7, with the cells' pins on M1, and the rows are
  filled with decap and filler cells before detailed routing. Power straps lie on M8 and M9 only, as a mesh,
  with at least two M9 straps over each macro and via stacks down to the
  macros' M4 rails and the cells' rails.

Size, outline and budgets
=========================

Figures that rest on the kit's register-file models are estimates, because
the models give typical timing only (218 ps clock to read data, 50 ps setup),
which is derated by 10%. Gate figures below are read from the kit's SS
Liberty at 20 ps input slew and 2.9 fF load, and wire figures from its RC
table. They are estimates too.

Outline
-------

The outline was fixed at RTL freeze (commit 40deb2b) from the synthesized
area after the scan flops are swapped in. Utilization counts cells and macros
over the core.

================================ =============== ==========================
item                             area (um2)      basis
================================ =============== ==========================
cells, 117,284 synthesized       18,581          scan flops included
32 macros 128x64                 8,990           8.36 x 33.6 um each
12 macros 64x64                  2,810           8.36 x 28.0 um each
total                            30,379
core at 62%                      49,013          261.954 x 187.11 um at 1.4:1
die                              49,988          264.114 x 189.27 um
================================ =============== ==========================

The core is 693 rows of 4,851 sites, with a 1.08 um margin to the die on
every side. Taps, the clock tree, repair and hold cells bring the routed
utilization to about 66%. The first estimate, before the first synthesis,
was 80,000 cells in 10,500 um2 and a core of 224 x 160 um.

East edge, 290 ps
-----------------

The engine arbitrates on grants combinationally, so the east ports have 540 ps
outside the block (65% of the period), counted from the mean clock arrival at
the port registers. That leaves 833 - 540 = 293 ps inside, and 268 ps after
the 25 ps setup uncertainty.

================================= ============ ============
path item                         input (ps)   output (ps)
================================= ============ ============
clock to output, LVT flip-flop                 71
wire to or from the pin, 20 um    20           20
output buffer into 10 fF                       50
setup, flip-flop                  16
OCV, 5%                           2            7
total                             38           148
margin against 268 ps             230          120
================================= ============ ============

The margin covers the clock skew of the port registers against the mean
arrival. Any logic on these paths would eat it, so each east port has a
register beside its pin and nothing else. Credits are needed at the pick in
the center, so they take a second cycle to get there.

The pick registers the picked bank with every bank's head pointer and
length at V5, and the grant fields are selected from them at V6 on their way
to the east grant register. The grant therefore leaves in the same cycle as
if the fields were formed at V5, and the credit-to-grant figures below hold.

West edge
---------

The west ports have 375 ps (doorbells) and 335 ps (rate updates) outside the
block, which leaves 433 and 473 ps inside after the uncertainty. Every west
input goes into a register beside its pin before any logic, and ``db_ready``
and ``cc_ready`` each come straight from one flip-flop, computed a cycle
ahead. Behind the doorbell pin register, three skid entries and the intake
register hold the doorbells, so ``db_ready`` can stay high through a single
cycle of stall. The rate unit holds one update, so ``cc_ready`` is low while
an update is in the pin register or held, and in the cycle after a transfer.

V2 to V4
--------

A stage has 833 - 25 = 808 ps after the setup uncertainty. Setup (16 ps) and
5% OCV (about 35 ps) come off every stage. A stage that starts at a flip-flop
also spends 71 ps in clock to output, which leaves about 690 ps, or about 21
levels of LVT gates at 32 ps. V2 starts at the macro instead, which gives its
data 240 ps after the clock.

========= ======================================================= ========== ==========
stage     path                                                    total      margin
========= ======================================================= ========== ==========
V2        macro 240, wire 40, three forward selects 100,           731        77
          24-bit subtract 290
V3        flop 71, Booth select 70, three full-adder levels 270    462        346
V4        flop 71, three full-adder levels 270, 25-bit carry tree  612        196
          220
========= ======================================================= ========== ==========

Totals include setup and OCV, and margins are against 808 ps, all in ps. The
placed full-adder cells of the kit take 110 to 150 ps a level rather than 90,
which the margins of V3 and V4 must cover. V2 leaves its margin for the
distance from the macros to the bank logic, about 40 um, and takes ``now``
from a register in the bank. The read row is selected by one-hot registers,
one copy per 16 bits of the word. The Booth recoding of the rate runs beside
the subtraction, and elapsed is held in three copies so that no register
drives more than five digit selects. The three adds of V4 (refill, margin
and the negated margin for the wait exponent) run side by side, each split
into a low half and two high halves, so V5 adds only a select on the
registered carry before the eligibility decision. The compare with the burst
and the saturated tokens end at the write registers, so they have all of
V5.

V5 round trip
-------------

The farthest bank's eligible bit goes to the pick at the center and its picked
bit comes back to the same bank's address pins in one cycle. At the corners of
the outline that is about 122 um each way, 245 um in all. A buffered wire on
M4 to M7 takes about 0.8 ps per um with LVT repeaters every 60 um.

================================== ==========
path item                          ps
================================== ==========
clock to output, eligible bit      71
wire to the center, 122 um         100
pick, credit and pointer           190
wire back, 122 um                  100
last select before the pins        35
macro address setup (50 + 10%)     55
OCV, 5%                            28
uncertainty                        25
total                              604
margin against 833 ps              229
================================== ==========

Everything else on the address path (forward select, BIST select, both
candidate addresses) is computed during V5 beside the round trip, so only the
last select lies on it. The write data of the visit depends on the picked bit
too, but it ends at the write register and reaches the pins at V6.

Credit to grant
---------------

Cycles count from the cycle in which the credit is on the pins, with an
eligible head waiting and no contention.

======= =====================================================================
cycle   event
======= =====================================================================
0       credit on the pins, taken into the east input register
1       counter updated, non-zero flag (``credit_avail``) registered
2 to 5  the port's next V5 uses the flag and picks the head
3 to 6  pick register (``pick_valid``)
4 to 7  east grant register, ``grant_valid`` on the pins
======= =====================================================================

The grant follows within 7 cycles, against the limit of 9. The flag is
registered from the counter value after every reported pick, and a port picks
at most once in four cycles, so the flag never allows a grant without credit.

IR drop
-------

The grid is held to 3% of 0.63 V per rail, 18.9 mV, at the SS corner. The
macros draw an estimated 98 mW (32 x 2.5 mW and 12 x 1.5 mW), and the cells'
share comes from the workload's activity. Two M9 straps over each macro drop
about 2 mV of the allowance.

Power
-----

Sign-off's power check runs the sustained workload on the final netlist and
adds the locked estimate of 98 mW for the macros (2.5 mW each connection
macro, 1.5 mW each group macro) to each instance's Liberty power. In release
1.0 the register files' Liberty power was 290 mW, almost all internal power
on ``rclk`` and ``wclk``, which the kit's model charges on every edge whatever
the enables; a cycle reads one row of each bank (two of its eight macros) and
one port's three group macros, and writes about as few. With a gate on each
clock pin (Clocks) the register files draw what their enabled cycles and the
gates' supersets cost: sign-off reads 255.5 mW in all against 455.7 mW, and
91.1 mW of Liberty power in the register files against 290.5 mW (runs record
"register-file clock gates"). Register clock gating was measured there and
not taken up: the BIST collars, the BIST controller and the banks' update
queues together draw under 2.6 mW.

Size
====

The count of cells per unit at the first synthesis sets ``BANKS``. Both
settings were synthesized in full with the same script and constraints
(commit 16692a1, slow corner, before scan and layout repair).

======================= ================ ================
unit                    cells, 8 banks   cells, 4 banks
======================= ================ ================
``txsched_bank`` (all)  74,410           47,441
``txsched_arb``         34,480           31,351
``txsched_enq``          9,679            9,950
``txsched_rate``         4,824            4,528
``txsched_grant``        1,592            1,557
``txsched_ring``           997              997
``txsched_bist``           429              430
top level                  379              383
total                   126,790           96,637
registers               22,034           16,622
======================= ================ ================

``BANKS`` is set to 4. It comes nearest the planned 80,000 cells, and the
sign-off flow fits about 110,000 synthesized cells in one level on this
machine, which 8 banks exceed. The block keeps its function, 2,048
connections and 44 macros at 4 banks, so the planned size is corrected to
about 97,000 cells. The arbiter shrinks little with the bank count because
its group macros, DRR state and append units serve all four ports whatever
the banks.

RTL freeze
==========

The RTL is frozen at commit 40deb2b. The last changes before it each came
from a report or a failing test:

* V4's carry-save levels, the group pick's lowest-candidate search, the
  banks' least wait and the wake timer bit were shortened after placed
  timing at SS missed the clock in those paths (commit edc71c3, runs record
  "timing closure").
* The doorbell balance in column B was added after the late-doorbell run
  gave a second grant of one packet (commit 40deb2b, design review row S4).

From this commit on, an RTL change needs a reason from a report, a review
finding or a failing test, and the outline above stays as it is. Two changes
followed, each from a failing test, with the outline kept:

* Doorbells wait in the enqueue unit while an init update is on its way to
  a bank (Hazards, Init update and doorbell). The reset test's doorbells,
  sent a few cycles after their connections' init updates, were stranded
  on seven of eight seeds when a scrub delayed the init write.
* The wait exponent's ceiling of log2 of the rate is taken with a logical
  not of the power-of-two flag. The bitwise not widened to the cast's five
  bits first, so the ceiling came out 2 too small, the exponent 2 too large,
  and the pacing run's timed wakes came up to 134 cycles late.

Release 1.1 changes the RTL once more, from sign-off's power report of
release 1.0: of 455.7 mW on the sustained workload, 290 mW lay in the 44
register files, almost all of it internal power on ``rclk`` and ``wclk``,
which every macro took on every edge whether its port was enabled or not.
Each macro clock pin now has a clock gate in its SRAM wrapper (Clocks). The
outline, pins, macro placement, power grid and scan architecture stay.

Release 1.2 changes the RTL from failing tests, each a rule of the interface
or this specification that release 1.1 broke at the ports: the doorbell
balance counts up to 14 owed doorbells, a bank takes no side read while a
side write waits, the ``bist_start`` pin register resets high, an init update
writes column B's spare bit, a head-length update is judged by its
connection's listed bit, and each connection-macro row has an update stage of
its own, so that one bank keeps one grant per cycle at 4 banks. The outline,
pins, macro placement, power grid and scan architecture stay.

Release 1.3 changes the RTL from the floorplan check, which holds the
synthesized cells and macros to 62% of the outline above: release 1.2's
update stages had brought them to 64.7% (19,936.5 um2 of cells). Six words
that were registered whole now register only their varying bits: the group
words and masks of each port's append unit, each bank's V6 write word, the
arbiter's V7 group word, the fraction bits of the burst-less-length sum
(all equal to the burst's saturation), the row bits of the update queues'
and stages' locations (each row's own number), and the V3 head length,
which the token evaluation now takes from the bank's V3 register. The ports
see the same values in every cycle. Cells come to 18,593.1 um2 and
utilization to 62.0%; the outline stays.

Release 1.4 changes the RTL from failing tests: head-length updates no
longer wait for older doorbells of their connection, which overtaken
doorbells make safe (Doorbell and head-length rules), each row queues the
two kinds apart with head-length updates first, an update merged at V2 lets
the visit grant at once, and a connection that owes 14 doorbells waits for
one. The outline, pins, macro placement, power grid and scan architecture
stay.

Release 1.5 changes the RTL from failing tests once more: the grant unit
holds 6 head-length updates and lets those of other rows pass one whose row
queue is full, a row's update stage keeps a read that arrives while the update
ahead waits for its write slot, and the enqueue unit also marks the doorbell
that reaches its pin register in the grant's cycle. To keep the cells at 62%
of the outline, each bank's side-read data register, which the rate unit
copied in the next cycle, is gone: the rate unit registers the word from the
bank's read data, and the stage no longer keeps the stored head length, which
no update writes back. The outline, pins, macro placement, power grid and scan
architecture stay.
