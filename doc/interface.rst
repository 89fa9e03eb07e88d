=================
txsched interface
=================

The transmit pacing scheduler ``txsched`` serves one 800 Gb/s transmit pipe.
It holds 2,048 connections in 256 queue groups on four 200 Gb/s ports, and it
issues at most one transmit grant per core cycle to the transmit packet engine.
The host queue manager announces each new packet with a doorbell, the
congestion-control engine sets each connection's rate, and the packet engine
returns credits and, after every grant, the length of the connection's next
packet. This document gives everything you can see at the ports and the
registers. The scheduling rules behind the grants are in the *txsched
specification*.

Clocks and handshakes
=====================

Every port except the ring and the test ports belongs to ``clk``. The ring
ports belong to ``ring_clk``, which is asynchronous to ``clk`` outside scan
shift.

A valid/ready port transfers a word on a rising edge of its clock at which
both valid and ready are high. ``credit_valid`` has one bit per port and a
single ``credit_ready`` for all four. ``grant_valid`` has no ready, because
the engine takes every grant. The ring carries valid only.

The east ports (``credit_*``, ``credit_init``, ``grant_*``, ``head_*``) each
have their own register beside the pin, with no logic between pin and
register. The other outputs are driven from flip-flops, and the ready outputs
also from the static ``bist_mode``.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz (5 ns in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 250 MHz (5 ns in scan shift)
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring node reset, active low, asserted asynchronously
   * - ``db_valid``
     - in
     - 1
     - clk
     - doorbell valid
   * - ``db_ready``
     - out
     - 1
     - clk
     - doorbell ready
   * - ``db_data``
     - in
     - 64
     - clk
     - doorbell word
   * - ``cc_valid``
     - in
     - 1
     - clk
     - rate update valid
   * - ``cc_ready``
     - out
     - 1
     - clk
     - rate update ready
   * - ``cc_data``
     - in
     - 48
     - clk
     - rate update word
   * - ``credit_valid``
     - in
     - 4
     - clk
     - credit valid, bit p for port p
   * - ``credit_ready``
     - out
     - 1
     - clk
     - credit ready, common to the four ports
   * - ``credit_count``
     - in
     - 32
     - clk
     - credits returned, 8 bits per port
   * - ``credit_init``
     - out
     - 1
     - clk
     - high while the block holds no credit (reset and flag clear)
   * - ``grant_valid``
     - out
     - 1
     - clk
     - one grant in this cycle
   * - ``grant_data``
     - out
     - 48
     - clk
     - grant word
   * - ``head_valid``
     - in
     - 1
     - clk
     - head-length update valid
   * - ``head_ready``
     - out
     - 1
     - clk
     - head-length update ready
   * - ``head_data``
     - in
     - 48
     - clk
     - head-length update word
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring word valid, from the previous node
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - ring word valid, to the next node
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - ring word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable (0 in functional and BIST mode)
   * - ``scan_in``
     - in
     - 24
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     -
     - scan chain outputs (0 in RTL, driven by the chains stitched in layout)
   * - ``bist_mode``
     - in
     - 1
     - static
     - memory BIST mode, changed only while ``rst_n`` is low
   * - ``bist_start``
     - in
     - 1
     - clk
     - starts a BIST session
   * - ``bist_done``
     - out
     - 1
     - clk
     - BIST session finished
   * - ``bist_fail``
     - out
     - 1
     - clk
     - at least one macro failed in the session

Connection and group numbers
============================

A connection number ``C[10:0]`` names one of 2,048 connections and a group
number ``G[7:0]`` one of 256 queue groups. The two top bits of each name the
port, so port p owns connections ``512p`` to ``512p + 511`` and groups
``64p`` to ``64p + 63``. A connection may only be placed in a group of its own
port (``G[7:6] == C[10:9]``).

The low bits of the connection number select its shaper bank: ``C[2:0]`` with
8 banks and ``C[1:0]`` with 4. You need this only to aim traffic at one bank.

Data words
==========

Reserved bits must be sent as 0 and are ignored by the block. Outputs drive
reserved bits to 0.

Doorbell
--------

One doorbell announces one new packet in a connection's transmit queue.

======= ============= ====================================================
bits    field         meaning
======= ============= ====================================================
10:0    connection    connection number
18:11   group         queue group of the connection
32:19   length        packet length in bytes, 1 to 16383
63:33   reserved
======= ============= ====================================================

A doorbell whose group is on another port than its connection, or whose length
is 0, is refused. It is accepted at the port like any other doorbell, then
dropped and counted in ``DB_REFUSED``.

Rate update
-----------

======= ============= ====================================================
bits    field         meaning
======= ============= ====================================================
10:0    connection    connection number
18:11   group         the connection's group, used only to wake that group
42:19   rate          pacing rate in bytes per clk cycle, unsigned 6.18
46:43   burst code    bucket size, see below
47      init          1 resets the connection, see below
======= ============= ====================================================

A rate update with a burst code below 3, or with its group on another port
than its connection, is refused, dropped and counted in ``CC_REFUSED``.

The rate field holds ``round(R / 8 / 1.2e9 * 2^18)`` for a rate of R bit/s.
For example, 10 Mb/s is 273 and 200 Gb/s is 5461333. The largest field
value is just under 64 bytes per cycle.

Burst code b gives a bucket of ``(b + 1) * 4096`` bytes, except code 15, which
gives ``2^16 - 2^-18`` bytes (the largest token value). Because codes 0 to 2
are refused, every bucket holds at least 16384 bytes and so more than the
longest packet.

An update with ``init`` set fills the bucket (tokens equal the burst), sets
the last-update time to the current cycle, clears the connection deficit and
sets the state to IDLE. You must send an init update for a
connection before its first doorbell after power-up and after every core
reset, because reset does not clear the connection memories. Send it only to a
connection that is not listed: before its first doorbell, or after a read of
its ``CONN_WORD`` has shown state IDLE and no doorbell has been sent since.

The first doorbell can follow the init update at once, in the same cycle or
any cycle after it. The block holds the doorbells of every connection until
the init update has been written, which takes a few cycles and longer while
the rate unit is busy, so ``db_ready`` can fall after an init update. While
init updates arrive back to back, doorbells wait until they stop.

An update without ``init`` first brings the tokens up to date at the old rate
and burst, then sets the new rate and burst code, and clips the tokens to the
new burst.

Credits
-------

``credit_count[8p+7:8p]`` carries the credits returned for port p. On a
transfer, every port whose ``credit_valid`` bit is high adds its field to the
port's credit counter. A field may be 0. One credit allows one grant. Each
counter is 16 bits wide, and the engine must never give a port more than
65535 outstanding credits.

Grant
-----

======= ============= ====================================================
bits    field         meaning
======= ============= ====================================================
10:0    connection    granted connection
18:11   group         the connection's group
32:19   length        length of the granted packet in bytes
34:33   port          port of the grant (equal to connection[10:9])
47:35   reserved
======= ============= ====================================================

``grant_valid`` is high for one cycle per grant. Each grant consumes one
credit of its port. The length is the one that the block last learned for the
connection's head packet, by doorbell or head-length update.

Head-length update
------------------

The engine sends exactly one head-length update after each grant, for the
granted connection.

======= ============= ====================================================
bits    field         meaning
======= ============= ====================================================
10:0    connection    connection number, as in the grant
18:11   group         group, as in the grant
32:19   length        length of the new head packet in bytes (ignored when empty)
33      empty         1 if the connection's queue is now empty
47:34   reserved
======= ============= ====================================================

An update for a connection that is not listed is dropped and counted in
``HEAD_STALE``. After a core reset no connection is listed until its first
doorbell.

Normal operation
================

The host, the congestion-control engine and the packet engine keep these
rules. The block relies on them and does not check them.

1. The host makes a packet visible to the engine before it sends the packet's
   doorbell, and sends exactly one doorbell per packet.
2. A connection keeps its group, and every word that names the connection
   names that group, while the connection has packets queued.
3. The engine takes every grant. For a grant whose connection has a packet
   queued, it sends that connection's head packet. It then removes the packet
   from the queue and sends a head-length update with the length of the next
   packet, or with ``empty`` set.
4. For a grant whose connection has no packet queued (see the last order in
   `Doorbells, grants and head-length updates`_), the engine sends no packet,
   returns the credit and sends a head-length update with ``empty`` set.
5. The engine returns a credit of port p for every buffer that it frees on
   port p. While ``credit_init`` is high, the block holds no credit. After
   ``credit_init`` falls, the engine returns all of its free credits again,
   and it drops the head-length updates of grants issued before
   ``credit_init`` rose.

A connection is scheduled from its first doorbell until the engine reports
its queue empty. Every grant names a connection whose bucket holds at least
the packet's length at the grant's evaluation time, whose connection deficit
covers the packet, and whose port has a credit. The evaluation time of a
grant is 5 cycles before ``grant_valid`` rises. Tokens are exact: a bucket
of constant rate r and burst B that held T tokens after its last grant holds
``min(B, T + r * n)`` after n cycles, in 16.18 bytes, without rounding.

A newly appended connection has a connection deficit of 0, so its first visit
finds it deficit-short, adds ``LIST_QUANTUM`` and rotates. It can be granted
from the next visit of its group that reaches it.

Throughput is one grant per cycle while every visit finds an eligible head in
its group and its port has credit.

One connection cannot be granted again until the engine's head-length update
for its last grant has come in and a visit has found it. With its update 1 to 3
cycles after each grant, one connection is granted once every 16 cycles, and
with 4 or 5 cycles once every 16 or 20, depending on when its doorbell comes,
so a single connection reaches 200 Gb/s only with packets of about 335 bytes
or more. A port reaches its rate with short
packets only when several of its connections are backlogged.

Latencies
---------

========================================== ======== ==========================
path                                        cycles   condition
========================================== ======== ==========================
credit on the pins to ``grant_valid``        7 max   eligible head waiting
evaluation time to ``grant_valid``           5       every grant
port slot period                             4       every port
========================================== ======== ==========================

Cycles count from the cycle in which a word is on the pins. A credit
transferred in cycle 0 gives a grant in cycle 7 at the latest, against the
limit of 9 in the requirements. A head-length update may arrive in the cycle
after its grant.

Where requests meet
===================

Requests from different ports can name the same connection, group or memory
word in the same cycle or within a few cycles. This section gives the result
of every such meeting. Where it says that the order is free, every order gives
the same result at the ports.

Doorbells, grants and head-length updates
-----------------------------------------

The block keeps one length state per connection, and the doorbell and
head-length rules in the specification (section Doorbell and head-length
rules) decide
each meeting. The table lists the orders in which the three events for one
connection can meet. No packet is stranded in any order, and every packet is
granted once in every order but the last, where the doorbell balance reaches
its limit (below).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - order at the block
     - result
   * - doorbell while an older packet is head, then grant, then update
     - the doorbell is discarded, and the update after the grant names the packet
   * - grant, doorbell, update with the new length
     - the update sets the head, the held doorbell is replaced
   * - grant, doorbell, update with ``empty``
     - the held doorbell's length becomes the head, the connection stays listed
   * - grant, update with the new length, doorbell
     - the doorbell is discarded, the update already named the packet
   * - grant, update with ``empty``, doorbell before the removal
     - the doorbell's length becomes the head, the removal is cancelled
   * - grant, update with ``empty``, removal, doorbell
     - the doorbell appends the connection again
   * - doorbell in the same cycle as the removal
     - the connection stays or is appended again, exactly once
   * - doorbell and head-length update in the same cycle
     - order free
   * - update naming the packet, grant, then its doorbell
     - the doorbell is discarded, the packet is granted once
   * - the same, after doorbells of the connection ran ahead of its grants
     - the doorbell may be taken as a new packet, so one extra grant with that
       length may follow, which the engine answers by rule 4 when its queue is
       empty

The last two orders arise only when a doorbell is delayed past the grant of
its own packet, which needs the engine to have named the packet first. The
block counts, per connection, the packets it knows whose doorbells have not
come in, and takes each late doorbell as the oldest one owed. A connection
that owes 14 doorbells is not granted again until one of them arrives, and a
connection that owes a doorbell stays listed after the engine reports its
queue empty, until the doorbell arrives. A doorbell transferred before the
cycle in which its connection's grant is on ``grant_valid`` is never taken as
a new packet, because the engine knew its packet at that grant.

The balance has one limit. It is exact only while no doorbell has arrived
ahead of the packets that the block knows. Once one has, and until the
connection leaves its list, the block cannot tell a late doorbell from a new
packet, and each late doorbell can be taken as a new packet and give one extra
grant, in this listing or the next. While the engine still has packets of the
connection queued, the grants after it can carry the length of the packet
before the engine's head until the queue is empty. The *txsched
specification* (section Doorbell and head-length orders) works through the
cases.

The block relies on rule 1 here. A doorbell that is refused, or one that the
host never sends, leaves the connection owing it, and the next doorbell of the
connection is then taken as the late one and its packet is lost.

Rate update and visit
---------------------

A rate update for a connection that a visit is evaluating is merged into the
visit's write. Tokens are brought up to date at the old rate, either by the
visit or by the rate unit, and the new rate and burst apply from that
refresh. No token is lost or gained: the bucket is exact at the old rate up to
the refresh time and at the new rate after it. The refresh time lies no
earlier than 2 cycles before the update is accepted. The rate unit holds one
update and works on one at a time, so the new rate is in place before the
update after the next one is accepted.

Rate updates are applied in the order of acceptance.

Doorbell to a group under visit
-------------------------------

A doorbell that appends a connection to a group that its port is visiting is
linked into the bank's list behind the head that the visit holds, or becomes
the head if the list was empty. The connection is evaluated from the group's
next visit on, never in the visit that is running, and the append is never
lost. An append to a group that no visit holds goes to the tail of the bank's
list, and the group is not selected until the append is written.

Register access and traffic
---------------------------

Register accesses never stop traffic. A read of ``CONN_WORD`` returns the
connection's word as of one cycle between the access's arrival in the core
and its answer, including writes still queued. A read made while a connection
is being appended can show the length of its next doorbell in place of its
head's. A write of ``GROUP_QUANTUM`` takes effect at the group's next quantum
addition, and a write of
``LIST_QUANTUM`` at the next deficit-short head. ``GROUP_QUANTUM`` accesses
wait for a cycle in which the port's group macro row is free of visits and
appends, and ``CONN_WORD`` reads wait for the rate unit and a free read slot
of the bank row. Traffic can delay their answers, but never loses them.

Credits around reset
--------------------

``credit_ready`` is low and ``credit_init`` is high from the first rising
edge of ``clk`` after ``rst_n`` falls until the flag clear after reset ends.
``credit_init`` falls in the same cycle in which ``credit_ready`` first rises.
Credits offered while ``credit_ready`` is low are not taken. The engine must
not count a credit as given unless it was transferred after ``credit_init``
fell. A credit and a grant of the same port in one cycle are both counted,
in either order. A grant issued before reset is still valid to the engine,
which drops its head-length update (rule 5).

BIST entry and exit
-------------------

``bist_mode`` may change only while ``rst_n`` is low. While it is high, no
functional port is ready, no grant is issued and ``credit_init`` stays high.
Entering and leaving BIST both pass through a core reset, so no list,
credit or group flag survives either way. Connection words hold test
patterns after a session, and every connection needs an init rate update
before its first doorbell.

Resets
======

======================== ========================================= ===========================
reset                    minimum length                            while asserted
======================== ========================================= ===========================
``rst_n``                48 clk cycles (40 ns)                     core ports not ready, no grant, ``credit_init`` high, ring answers every register access with an error
``ring_rst_n``           4 ring_clk cycles (16 ns)                 ring node idle, ``ring_out_valid`` low, core keeps running
both                     both lengths, in any overlap              as above
======================== ========================================= ===========================

A reset takes effect at the first rising edge of its clock after it is
asserted. A credit or head-length transfer on that edge is lost, which
``credit_init`` covers for credits. After ``rst_n`` is released, the core
takes two cycles to leave reset and then clears its group flags for 64 cycles.
The core ports become ready in the cycle after the clear, about 66 cycles
after the release. During the clear, ring accesses to core registers are
answered with an error.

A ring reset cuts a packet that the node is sending, a response included,
after any word. After ``ring_rst_n`` is released, the ring node takes words
again from the third rising edge of ``ring_clk``. Words on ``ring_in`` in the
two cycles before are dropped. A register request that the core had already taken when
the ring was reset completes in the core, and its answer is dropped. A
request that had not yet crossed is lost. A request in between may or may not
take effect, and gets no answer in either case.

``rst_n`` must be at least 48 clk cycles long even though the core needs
fewer, because the ring side of the register crossing must see the core reset
through its synchronizer.

Register ring
=============

The ring is a chain of nodes, each forwarding every word that it does not
consume. Words are 32 bits with a valid bit, and a packet is a run of
consecutive valid words. A word that is not the second word of a write request
or a response is a header.

Header word
-----------

======= ============= ====================================================
bits    field         meaning
======= ============= ====================================================
23:0    address       word address in the addressed node
25:24   reserved
27:26   kind          0 read request, 1 write request, 2 response OK, 3 response error
31:28   hops          nodes still to pass before the addressed one
======= ============= ====================================================

==================== ===== ========================================
packet               words contents
==================== ===== ========================================
read request         1     header
write request        2     header, write data
response             2     header (hops 0, request's address), read data or 0
==================== ===== ========================================

Node behaviour
--------------

The node registers every input word and every output word, so a forwarded
word leaves two ``ring_clk`` cycles after it arrives. A request with hops
other than 0 is forwarded with hops reduced by one. A request with hops 0 is
consumed, write data included, and answered by a response of kind 2 (OK) or 3
(error) with hops 0 and the request's address. The data word is the read data
for a successful read, and 0 otherwise. Responses are forwarded unchanged.

The node inserts a response only where it has two free output cycles: it
forwards nothing in the current cycle and ``ring_in_valid`` is low. It never
splits a packet that it forwards, and under a gapless stream the response
waits.

These requests are answered with an error:

* an access that the register map does not allow, see below;
* any register access, ``ID`` and ``STATUS`` included, while the core is in
  reset or clearing its flags, and for up to 4 ``ring_clk`` cycles after the
  flag clear ends, because the node learns that the core is ready through a two-stage synchronizer;
* a write request whose data word does not follow its header at once;
* a request that reaches the node while its previous request is not answered
  yet. The node holds one such error at a time. A request that arrives while
  it waits gets no response, unless it is a one-word request arriving in the
  cycle in which the held error is sent. The request's error then takes its
  place.

The ring master must therefore have at most one request outstanding per node.
A register access runs in the core clock domain. Its round trip takes a few
``ring_clk`` cycles for the crossing, plus the time the core unit needs, which
for ``CONN_WORD`` depends on traffic.

Registers
=========

Addresses are word addresses. A read of an address that is not listed, and a
write to a read-only register or to an address that is not listed, is
answered with an error. In BIST mode, only ``ID``, ``STATUS`` and the BIST
results answer, and every other access is answered with an error.

.. list-table::
   :header-rows: 1
   :widths: 16 18 7 12 47

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000000
     - ``ID``
     - RO
     - 0x7C5D0001
     - block identifier
   * - 0x000001
     - ``STATUS``
     - RO
     -
     - [0] core ready (flag clear done), [1] ``bist_mode``, [2] ``bist_done``, [3] ``bist_fail``
   * - 0x000002
     - ``DB_REFUSED``
     - RO
     - 0
     - refused doorbells, 32 bits, wrapping
   * - 0x000003
     - ``CC_REFUSED``
     - RO
     - 0
     - refused rate updates, 32 bits, wrapping
   * - 0x000004
     - ``HEAD_STALE``
     - RO
     - 0
     - dropped head-length updates, 32 bits, wrapping
   * - 0x000005
     - ``LIST_QUANTUM``
     - RW
     - 16383
     - [13:0] connection quantum in bytes, 1 or more, added to a deficit-short head
   * - 0x000010
     - ``BIST_FAIL_LO``
     - RO
     - 0
     - bit i set if macro i failed, macros 0 to 31
   * - 0x000011
     - ``BIST_FAIL_HI``
     - RO
     - 0
     - [11:0] macros 32 to 43
   * - 0x000012
     - ``BIST_DONE``
     - RO
     - 0
     - [0] session finished
   * - 0x000100 + G
     - ``GROUP_QUANTUM``
     - RW
     - 0
     - [7:0] quantum of group G in units of 64 bytes
   * - 0x010000 + 4C + k
     - ``CONN_WORD``
     - RO
     -
     - connection C, k = 0 column A [31:0], 1 column A [63:32], 2 column B [31:0], 3 column B [63:32]

The connection word layout is given in the specification (section
Connection state). Unused bits of every register read as 0, and write data
above a register's width is ignored.

The flag clear after every core reset sets every group quantum to 0. You must
write ``GROUP_QUANTUM`` of every group in use after each core reset, before
its first doorbell. With a quantum of 0 a group gets a single visit each time
DRR selects it, and its deficit only falls.

Macro numbers
-------------

======================== ==============================================
macros                   number
======================== ==============================================
connection, 8 banks      4 * bank + 2 * row + column (A = 0, B = 1)
connection, 4 banks      8 * bank + 2 * row + column
group                    32 + 3 * port + column (H = 0, T = 1, Q = 2)
======================== ==============================================

Memory BIST
===========

Set ``bist_mode`` while ``rst_n`` is low and release the reset. A rise of
``bist_start`` (low in one cycle, high in the next) in BIST mode starts a
session over all 44 macros in parallel. A level held through the reset does
not start one, so ``bist_start`` must be low for at least 3 cycles after
``rst_n`` rises before it rises. The session runs March C- (10 operations per word) over
128 words with a solid and then a checkerboard background, 2,560 access
cycles, and ``bist_done`` rises about 2,570 cycles after ``bist_start``. The
64-word group macros skip the upper half of the addresses.

``bist_done`` rises at the end of the session and stays high, and ``bist_fail``
rises with it if any macro failed. A rise of ``bist_start`` after the session
has ended clears both and starts another. A rise while a session runs is
ignored. The per-macro results stay readable over the ring in every mode until
the next core reset, which clears them and ends a running session.
