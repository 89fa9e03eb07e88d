=========================
txsched integration notes
=========================

``txsched`` is a flat hard block, one per 800 Gb/s transmit pipe, so the chip
places two instances. Each instance sits between the host queue manager and
the congestion-control engine on its west side and the transmit packet engine
on its east side, with the register ring, scan and BIST on its south side.
The ports and their protocols are in the *txsched interface*, and the
function in the *txsched specification*. This note lists what you need to
place and connect the block.

Clocks
======

=============== ================ ================ ===================================
clock           func and bist    shift            relation
=============== ================ ================ ===================================
``clk``         1.2 GHz          200 MHz          core clock of the transmit pipe
``ring_clk``    250 MHz          200 MHz          asynchronous to ``clk``
=============== ================ ================ ===================================

Both clocks enter on the south edge. The block has no generated or divided
clock, and every crossing between the two clocks is inside the ring unit.
The setup uncertainty is 25 ps and the hold uncertainty 8 ps. The port budgets
below count from the mean arrival of the clock at the block's port registers,
so the chip must balance its clock to that mean on both sides of each
interface.

Resets
======

Drive ``rst_n`` and ``ring_rst_n`` from the chip's reset controller. Both
may be asserted at any time, without regard to their clocks, and each is
released through a synchronizer inside the block. Hold ``rst_n`` for at least
48 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles. The
two can be used alone or together in any overlap. After ``rst_n`` the block
needs about 66 cycles before its core ports become ready, and the packet
engine must follow ``credit_init`` as the interface describes.

After every core reset, software must:

1. write ``GROUP_QUANTUM`` of every group in use and, if wanted,
   ``LIST_QUANTUM``;
2. send an init rate update for every connection before its first doorbell.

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

Each budget holds for inputs and outputs alike. Inputs are assumed driven by
``BUFx4_ASAP7_75t_R`` and outputs to load 10 fF. ``bist_mode`` and
``scan_en`` are static in the modes that do not use them. The 540 ps on the
east side is 65% of the period, because the packet engine arbitrates on grants
combinationally. Every east port has its own register beside its pin inside
the block.

Pins
====

The east pins stand in a fixed order from north to south, which the floorplan
stage writes with each pin's position. The packet engine's team takes that
order as delivered. West pins lie in the middle 120 um of the west edge, and
the south pins in the middle 90 um of the south edge.

``scan_out`` is tied to 0 in the RTL and driven by the 24 chains stitched in
layout. ``scan_en`` is also the test enable of every clock gate, so hold it
low in functional and BIST mode.

Packet engine
=============

The engine takes every grant, because ``grant_valid`` has no ready. It sends
one head-length update per grant, answers a grant of an empty queue with an
empty update and a returned credit, keeps at most 65535 credits outstanding per
port, and returns all of its free credits again after ``credit_init`` falls.
The interface lists these rules in full, and the block does not check them.

Power
=====

The block's grid uses M8 and M9 only, as a mesh, and signals route on M1 to M7.
Connect the chip grid to the block's M9 straps. The block keeps its own static
IR drop within 3% per rail at the SS corner, measured from those straps. The
drop of the chip grid down to the straps adds to it and belongs to the chip's
budget.

Hand-off views
==============

The build delivers these views of the signed-off layout, all from one
sign-off run:

============================= ==================================================
view                          use
============================= ==================================================
GDS                           chip assembly
LEF                           placement and routing at the chip level
Liberty                       chip timing, one per corner
gate netlist                  chip simulation and equivalence
SPEF                          parasitics of the block for flat chip timing
SDC                           the block's constraints by mode
east pin order                packet engine placement
============================= ==================================================

Figures that rest on the register-file models are estimates, because the kit
gives those macros typical timing only. The Liberty views inherit that.
