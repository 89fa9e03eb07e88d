=========================
txsched integration notes
=========================

``txsched`` is a flat hard block that schedules one 800 Gb/s transmit pipe,
so the chip places two instances, one per pipe. Each instance sits between
the host queue manager and the congestion-control engine on its west side and
the transmit packet engine on its east side, with the register ring, scan and
BIST on its south side. The ports and their protocols are in the *txsched
interface*, and the function in the *txsched specification*. These notes give
what you need to place, connect, clock, test and power the block.

Outline and pins
================

The die is 264.114 x 189.27 um (49,988 um2), with the core inset by 1.08 um
on every side. Signals use M1 to M7, and the supply grid uses M8 and M9 only.

======= ========================================================= ====================
edge    pins                                                      position
======= ========================================================= ====================
west    ``db_*``, ``cc_*``                                        middle 120 um
east    ``credit_*``, ``credit_init``, ``grant_*``, ``head_*``    fixed order
south   ``clk``, ``ring_clk``, resets, ``ring_*``, ``scan_*``,    middle 90 um
        ``bist_*``
======= ========================================================= ====================

The east pins stand in a fixed order from north to south, so that the packet
engine can be laid out before the block is final. ``flow/east_pins.txt`` is
the planned order, and ``make handoff`` writes the order as routed, with each
pin's direction, layer and position along the edge, and fails if the two
differ.

Clocks
======

=============== ================ ================ =================================================================
clock           func and bist    shift            relation
=============== ================ ================ =================================================================
``clk``         1.2 GHz          200 MHz          core clock of the transmit pipe
``ring_clk``    250 MHz          200 MHz          asynchronous to ``clk``, except in shift (one source, in phase)
=============== ================ ================ =================================================================

Both clocks enter on the south edge. The block has no generated or divided
clock, and every crossing between the two clocks is inside the ring unit. The
setup uncertainty is 25 ps and the hold uncertainty 8 ps. The port budgets
count from the mean arrival of each clock at the block's port registers, so
you must balance the chip's clock to that mean arrival, on both sides of each
interface. The mean arrivals that ``build/handoff/NOTES.txt`` gives are those
of the delivered layout: in release 1.5, 238.6 ps at SS and 148.3 ps at FF for
``clk`` (241.4 and 152.4 ps in release 1.0, 240.7 and 152.2 ps in 1.1, 235.7
and 147.5 ps in 1.2, 218.3 and 138.3 ps in 1.3, 228.5 and 144.9 ps in 1.4),
and 65.7 and 42.8 ps for ``ring_clk`` (67.1 and 43.4 ps in 1.0, 65.8 and 44.0
ps in 1.1, 77.3 and 53.7 ps in 1.2, 95.8 and 65.6 ps in 1.3, 63.3 and 42.3 ps
in 1.4). Balance the chip's clock to the figures of the release you take. The
``clk`` port drives the tree's root buffer directly, where release 1.1 had a
BUFx12f beside the port. In release 1.5 the root buffer stands at the south
edge beside the pin, and the pin capacitance in the SS model is 2.61 fF
(11.67 fF in 1.4 and 11.21 fF in 1.3, where the root buffer stood 77 um into
the die, 10.98 fF in 1.2, 2.49 fF in 1.1, 2.70 fF in 1.0). The
register-file clock pins are inside the block and appear in none of the
hand-off Liberty models, so those models keep their pins and arcs.

Port budgets
============

================================ ============ ================ ==================
ports                            edge         budget outside   clock
================================ ============ ================ ==================
``db_*``                         west         375 ps           ``clk``
``cc_*``                         west         335 ps           ``clk``
``credit_*``, ``credit_init``    east         540 ps           ``clk``
``grant_*``                      east         540 ps           ``clk``
``head_*``                       east         415 ps           ``clk``
``ring_*``                       south        50% of period    ``ring_clk``
``scan_*``, ``bist_*``           south        50% of period    ``clk``
================================ ============ ================ ==================

Each budget is the time that the logic outside the block may take, for inputs
and outputs alike. The block meets its part with inputs driven by
``BUFx4_ASAP7_75t_R`` and outputs loaded with 10 fF. The 540 ps on the east
side is 65% of the period, because the packet engine arbitrates on grants
combinationally. Every east port has its own register beside its pin, with no
logic between pin and register.

Resets
======

======================== ================================== ===========================================
reset                    minimum length                     while asserted
======================== ================================== ===========================================
``rst_n``                48 ``clk`` cycles (40 ns)          core ports not ready, no grant, ``credit_init`` high
``ring_rst_n``           4 ``ring_clk`` cycles (16 ns)      ring node idle, ``ring_out_valid`` low, core keeps running
======================== ================================== ===========================================

Drive both from the chip's reset controller. Either can be asserted at any
time, without regard to its clock, alone or overlapping the other in any way,
and each is released through a synchronizer inside the block. After ``rst_n``
the block clears its group flags, which takes about 66 cycles, and then raises
``credit_ready`` and lowers ``credit_init`` in the same cycle.

The credit procedure after every core reset is:

1. While ``credit_init`` is high, the block holds no credit, and the engine
   must count no credit as given.
2. When ``credit_init`` falls, the engine returns all of its free credits for
   every port, as credits transferred from that cycle on.
3. A grant issued before the reset stays valid to the engine, which drops its
   head-length update.

Software must then write ``GROUP_QUANTUM`` of every group in use, since every
group quantum is 0 after reset, and send an init rate update for every
connection before its first doorbell.

Packet engine
=============

The engine takes every grant, because ``grant_valid`` has no ready. It sends
one head-length update per grant, answers a grant of an empty queue with an
empty update and a returned credit, keeps at most 65535 credits outstanding per
port, and follows the credit procedure above. The block does not check these
rules.

The block counts, per connection, whether the doorbell of every packet it
knows has arrived, so a doorbell that comes after the grant of its own packet
gives no second grant. This balance has one limit, which the interface states
(section Doorbells, grants and head-length updates): after a connection's
doorbells have run ahead of its grants, and until it leaves its list, each
doorbell that reaches the block after its own packet's grant can give an
extra grant of that connection. The engine must answer such a grant as a
grant of an empty queue when its queue is empty. A connection that owes 14
doorbells is not granted until one of them arrives, so the host must not hold
a doorbell back until a later packet of its connection is granted. A
doorbell that the host never sends leaves the connection owing it, and the
packet of its next doorbell is lost, so the host must send every doorbell
exactly once.

Memory BIST
===========

A BIST session tests all 44 register files in parallel:

1. Hold ``rst_n`` low, set ``bist_mode`` to 1, and release ``rst_n``.
2. Hold ``bist_start`` low for at least 3 cycles after ``rst_n`` rises, then
   raise it.
3. Wait for ``bist_done``, about 2,570 ``clk`` cycles later. ``bist_fail`` is
   valid with it.
4. Read ``BIST_FAIL_LO`` and ``BIST_FAIL_HI`` over the ring for the failing
   macros, if any.
5. Assert ``rst_n``, set ``bist_mode`` to 0, and release ``rst_n``. The flag
   clear after the reset removes the test patterns from the group state, and
   every connection needs an init rate update again, since the connection
   words hold test patterns.

No functional port is ready and no grant is issued in BIST mode.

Scan
====

The block has 24 scan chains of 912 flops, chain k running from
``scan_in[k]`` to ``scan_out[k]``. The 225 ``ring_clk`` flops lead one chain
(chain 21 in releases 1.5 and 1.4, chain 2 in 1.3: the chains are cut by place),
followed by a lockup latch and then ``clk`` flops. In shift mode ``scan_en``
is 1 and both clocks run at 200 MHz. Drive ``clk`` and ``ring_clk`` from one
source, in phase, while shifting. The kit's scan flop has an inverted
output, so a chain may return its input inverted. The final layout lists each
chain with its flops in order and its inversion in ``build/flow/scan_chains.txt``. ``scan_en`` is also the test
enable of every clock gate, so hold it low in functional and BIST mode.

Power
=====

Connect the chip grid to the block's M9 straps, which run every 7.2 um. The
block keeps its own static IR drop within 3% per rail at the SS corner,
measured from those straps, and the drop of the chip grid down to the straps
belongs to the chip's budget.

==================================== =================== ========================
figure                               value               run
==================================== =================== ========================
power at the sustained workload      255.4 mW            release 1.1 sign-off run
static drop, VDD                     1.11% (of 3%)       release 1.1 sign-off run
static drop, VSS                     1.05% (of 3%)       release 1.1 sign-off run
==================================== =================== ========================

Release 1.0 drew 455.7 mW at the same workload. Each register file's read and
write clocks now pass through a clock gate of its own, so the register files'
power follows their enabled cycles, and a macro clock pin runs only in a
cycle in which its port may be used (every cycle in shift mode, where
``scan_en`` opens every gate). The figure holds the locked estimate of 98 mW
for the macros, as in release 1.0.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` from the routed
database, and ``make signoff`` builds them in the same run as the verdict.

============================= ==================================================
view                          use
============================= ==================================================
GDS                           chip assembly
LEF                           placement and routing at the chip level
Liberty, SS and FF            chip timing, setup and hold, functional mode
gate netlist                  chip simulation and equivalence, no supply pins
SPEF, one per corner          parasitics of the block for flat chip timing
SDC, one per mode             the block's clocks, port budgets and sign-off derates
east pin order                packet engine placement
============================= ==================================================

A check run by ``make handoff`` compares the views: the same ports with the
same directions and widths in the LEF, Liberty, netlist and SDC, every east
pin on the east edge, and the Liberty model's grant outputs, credit inputs
and head-length inputs within their budgets.

The Liberty models carry no timing derates. Apply the block's 0.95 early and
1.05 late derates in chip timing, or the models read about 5% fast. The SDC
of each mode sets them, with 0.90 and 1.10 on the register files. The
models give no clock insertion either, so the budgets above hold from the
mean arrival that ``build/handoff/NOTES.txt`` gives for each corner.

Not analysed
============

Crosstalk is not analysed. Sign-off times by the Liberty tables on extracted
wires with coupling capacitance taken to ground. The layout tool's default
reading adds its own crosstalk and stacked-input factors, and on the routed
layout of release 1.1 it reads a worst setup slack of -394.3 ps at SS and a
total of -1,706 ns, where the tables alone read +5.6 ps in the flow (``make
crosstalk-reading``; release 1.0 read -408.3 ps and -1,553 ns). The worst
paths run through hold delay cells with slow edges into the register files.
Treat the block's setup margin as unproven against crosstalk, and run your own
analysis of it in the chip.

The register files have a typical timing view only. The block's timing at SS
and FF therefore rests on that view for every path through a macro, with 10%
derates in place of 5%, and its slack on those paths is an estimate. No port
arc of the Liberty models reaches a register file. Their one arc that rests on
the macros is the minimum period of ``clk``, which is an estimate.
