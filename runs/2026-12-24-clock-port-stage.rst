Clock port stage and the register-file clock pins
=================================================

Two items of release 1.1 were left open by the first release run (commit
7e3f691): the hand-off's mean arrival of ``clk`` at the registers did not
stay at its release 1.0 figure, and 19 of the 88 register-file clock pins
stayed more than 10 ps from their 1.0 arrival. This record covers what was
read and tried on both, at 8 threads on the full-size design unless a line
says otherwise. The release run of the result is
``runs/2026-12-24-release-1v1-port-stage-signoff.rst``.

Mean clock arrival
------------------

The hand-off's views time the layout from an ideal ``clk`` port: the views'
constraints have no driving cell, as the chip drives the port. Sign-off and
the flow time it with a BUFx4 driving each input port. The two readings of
the mean arrival at the registers were, at SS and FF:

=========================== ================ ================= ===============
layout                      hand-off (ideal  sign-off's        port to root
                            port)            ``clock_arrival`` wire
                                             (driven port)
=========================== ================ ================= ===============
release 1.0 (d321f6c)       241.4, 152.4 ps  255.1, 160.0 ps   3.6 um
release 1.1 (7e3f691)       222.4, 141.8 ps  259.9, 156.5 ps   91.3 um
=========================== ================ ================= ===============

The cause is the wire from the port to the root buffer. With tree cells
120 um apart, the tree builder placed the ``clk`` root BUFx24 83 um from the
port, where release 1.0 had it beside the port, and built the tree below it
one level shorter. From an ideal port the 91 um wire costs little, and the
shorter tree reads 19.0 ps earlier at SS. A BUFx4 driving that wire and the
BUFx24's input is about 27 ps slower at SS than one driving a cell beside the
port (the BUFx24 row of the table below: +26.5 ps ideal, -0.4 ps driven),
which hid the shorter tree in the driven reading. The hand-off's
``clk`` pin capacitance showed the same: 12.28 fF at SS, against 2.70 fF in
release 1.0. Sourcing the kit's resistance settings before the views'
extraction changed nothing, and sign-off's own SPEF of the same layout moved
the ideal-port mean by 3.7 ps, so the extraction was not the cause.

The clock-tree stage now puts a buffer at the port in front of the builder's
root (``flow/cts.tcl``, ``add_port_stage``), which brings back the 1.0
structure, a root cell beside the port, and the insertion of the missing
level. The cell was read by a scratch script on the 7e3f691 final layout
with placement parasitics, one cell at a time (mean change of the
hand-off's reading at SS and FF):

==================== ==================== ======================
port cell            hand-off reading     driven reading
==================== ==================== ======================
BUFx24 (LVT)         +26.5, +15.4 ps      -0.4, +7.0 ps
BUFx16f (LVT)        +22.9, +12.7 ps      -4.1, +4.3 ps
BUFx12f (LVT)        +21.8, +11.7 ps      not read
==================== ==================== ======================

A full flow with the BUFx12f (LVT) at the port (the flow of commit 41012d8
with the LVT cell in its place) gave a hand-off mean of 246.6 and 155.9 ps, 5.2 and
3.5 ps after release 1.0. On that layout, a scratch script with placement
parasitics read the cells that could stand there: the smaller LVT buffers
read later (BUFx10 +7.2 ps, BUFx8 +12.8 ps, BUFx6f +7.9 ps at SS), and the BUFx12f in SLVT
read 3.3 and 0.8 ps earlier than in LVT, so the flow takes the BUFx12f in
SLVT (commit 41012d8). The release run of that commit reads 242.9 ps at SS
and 154.5 ps at FF in the hand-off (1.5 and 2.1 ps after release 1.0;
``ring_clk`` 65.9 and 44.2 ps against 67.1 and 43.4), and its ``clk`` pin
capacitance is 2.49 fF at SS.

Register-file clock pins
------------------------

``make macro-clocks`` on the final layout of the release run (extracted
wires, against release 1.0's final layout) puts 65 of 88 pins within 10 ps
of their 1.0 arrival at SS and FF; the worst is 20.4 ps late at SS. Of the
23 others, 21 are late (16 at SS, 9 at FF, some at both) and 2 are 10.4 and
10.8 ps early at SS. On 7e3f691 the same count was 69 of 88, the worst
19.7 ps; the port stage moved the FF mean of the pins from -3.4 to +2.6 ps
and the SS mean from +3.8 to +2.9 ps.

The late pins follow their registers. For the 21 late pins, the pin's
arrival less its register's changed by -2.1 ps at SS and -0.9 ps at FF on
average from release 1.0, while the registers themselves arrive 13.6 ps
(SS) and 10.7 ps (FF) later than the same registers in release 1.0. Across
all 88 pins the registers moved by -13.5 to +30.3 ps at SS: the tree builder
balanced this placement differently (its own skew figure 17.1 ps, against
25.8 ps in release 1.0), and a pin on its register's branch keeps the
register's change.

Two ways to bring the late pins nearer were tried at the clock-tree stage and
not kept:

* Another register's branch: each pin beyond 10 ps was hung in turn on the
  leaf-buffer input nets of the registers that exchange data with its macro
  (the fan-in of its inputs and fan-out of its outputs, leaf buffers within
  60 um), in each flavour, on the 7e3f691 clock-tree database by a scratch
  script, up to three nets a pin in order of predicted arrival. The 38
  pins had 0 to 5 such nets in reach (3 on the median), and 32 stayed beyond
  10 ps.
* A net one level up the tree for a late pin, or the register's leaf net for
  an early one, chosen per gate with its flavour by the clock-tree stage
  (a variant of ``flow/cts.tcl``; 12 gates moved up). After the stage's
  repairs 28 pins were beyond 10 ps, against 22 at the same stage of the
  release run: a gate on a higher net hangs on a long branch, and the trial,
  with every candidate gate moved at once, misjudged it; one group macro's
  pins went from +12.6 to -23.7 ps at SS.

The 10 ps aim is therefore not met. Sign-off's slack, which includes every
path through the macros, is positive in all three modes (release run).
