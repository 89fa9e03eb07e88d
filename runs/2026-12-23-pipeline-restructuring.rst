Pipeline restructuring
======================

The four-bank placement (see the four-bank record) missed the clock by 428
ps. Its worst paths were the append writes from the arbiter into far bank
macros, the 50-bit adds of V4, the read-modify-write of V2 and the west
ready outputs. The RTL was restructured in one step (commit 156e7f9) and the
append unit rewritten at constant offsets (commit after it):

* every connection macro write is claimed a cycle ahead into a write
  register per row, so the macro write pins come from registers; the visit
  writeback reaches the pins at V6 and the second write at V7, and reads
  forward both;
* appends and merges are registered inside each bank;
* each bank keeps its own slot counter and copy of ``now``;
* V4 adds the low halves and both versions of the high halves, and V5
  selects on the stored carry;
* the pick and every bank's head fields are registered at V5, and the grant
  fields are selected at V6, so the grant latency is unchanged (7 cycles);
* ``db_ready`` and ``cc_ready`` come from one register each, and the west
  inputs are registered at the pins;
* bank update queues hold 14 entries instead of 6, which the workload run
  showed too few at one grant per cycle.

Results
-------

Synthesis now gives 115,744 cells, 23,607 of them registers (from 96,637
and 16,622): the write registers per row and the deeper queues cost about
7,000 registers. Placement and clock tree ran on the flow of the work tree
at that time (scan chains stitched by location after global placement):

::

   scan: 24 chains of 983 to 984 flops, ring_clk flops lead chain 21 behind a lockup latch
   Design area 31789 um^2 65% utilization.
   worst slack max -260.96
   [INFO CTS-0901]  Latency 271.3 - 286.5 ps, skew 15.3 ps, largest slew at a register 50.9 ps
   worst slack max -152.74      (after the tree and its repair)
   worst slack min -28.35

=============== ============ ============
class           before (ps)  after (ps)
=============== ============ ============
macro inputs    -427.8       -222.4
other           -413.1       -260.6 (scan_out; -236 otherwise)
V2              -334.7       -223.8
V4              -294.9       -261.0
V3              -199.3       -158.1
west            -140.3       +107.8
V1               -60.5         +3.9
east             +36.0         -6.5
=============== ============ ============

The bench passed all 12 runs on this RTL (sign-off lock, design and bench),
with 1.0 grants per cycle on the workload. The scan_out paths have since been left
untimed outside shift mode, because they carry only the chains' last
registers there.

Still missing at placement: V4 (three carry-save levels and a 25-bit add in
one cycle), the V5 path from the eligible bits through the pick to the group
macro write data, the group macro read data to the bank read address, and
V2's read-row select. Each needs another register stage or forwarding, which
was not done in this session.
