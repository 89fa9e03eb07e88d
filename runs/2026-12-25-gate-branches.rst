Register-file clock gates on nearby tree nets
=============================================

The release runs of release 1.1 left 23 of the 88 register-file clock pins
more than 10 ps from their release 1.0 arrival on the final layout (record
"clock port stage"). This record covers what was read and tried on that at
the clock-tree stage, and a fault in the routed stages' reading of the port
budgets that the trial runs showed. Every run is at 8 threads on the
full-size design; the scratch runs start from the placement of the release
run of 3649d4c (``3_place.odb``, the same flow up to placement as the
commits below) and run the stage scripts in turn through
``make layout-script``, in a folder of their own. The release run of the
result failed sign-off and the change was taken back (last section).

What the late pins have in common
---------------------------------

A scratch script read, on the clock-tree databases of release 1.0 and of the
3649d4c release run (placement parasitics), each macro clock pin's driver,
the arrival and slew at its input, the net it hangs on, and that net's other
sinks. Release 1.1's tree has its leaf-buffer input nets one level up from
1.0's (nets ``clknet_5_*`` in place of ``clknet_6_*``): fewer, larger nets,
whose far ends lie 40 to 65 um from their driver. A gate at such an end sees
a slew of 80 to 120 ps at SS, against 27 to 85 ps for the 1.0 macro buffers,
and an input arrival up to 23 ps after the net's driver. The two bank 0
connection macros ``u_conn_a0`` and ``u_conn_a1``, 18 ps late at SS, read
117 ps of slew on a net whose driver stands 45 to 55 um away.

Other nets within 40 um predicted better arrivals for 16 of the 22 pins that
were more than 10 ps off at this stage, and within 60 um (nets of any level
of the tree) for 20. The prediction takes the other net's arrival at its
nearest buffer input, less the gate's present input arrival, and adds it to
the pin's arrival.

Trials at the clock-tree stage
------------------------------

======================================== =========== ============ =========================
variant of ``flow/cts.tcl``              pins beyond worst after  stage's slack after
                                         10 ps after repairs (ps) repairs, setup/hold (ps)
                                         repairs
======================================== =========== ============ =========================
3649d4c (release run): nearest register  22          19.9         -0.2 / -5.8
all gates beyond 6 ps moved at once,     21          25.1 before  not read
4 rounds of candidates, each flavour                 repairs
macro pairs in turn, 3 nets within       6           12.2         +0.51 / +0.39
60 um, then each flavour (11e27b1)
the same, 2 passes, 5 nets within 80 um  6           12.1         -0.20 / -4.12
======================================== =========== ============ =========================

Moving every gate at once missed its predictions: one gate went from 6.1 to
25.1 ps and the group macro ``u_group_q1`` from 10.8 to 20.9 ps, while
others came within 5 ps. One move at a time showed why. Hung on a candidate
net, the gate of ``u_group_q3`` moved its pin 7.4 ps earlier at SS where
12.2 ps was predicted, because its wire slowed the net it joined: the net's
own buffer input read 4.7 ps later. Many gates on one candidate net slow it
further, and every sink with them.

The variant of commit 11e27b1 takes the macros whose pins are more than 5 ps from their
1.0 arrival, worst first. The macro's two gates, which stand side by side,
are hung together on each of the three nets within 60 um that predict the
1.0 arrivals best, and then each flavour is tried on the best of them. Each
trial is measured on all 88 pins (placement parasitics), and a macro keeps
the net and flavour that lower the sum over the pins of the squared excess
over 5 ps. Nine macros moved, in 126 trials; the whole clock-tree stage took
3.6 minutes. A second pass with more and farther candidates (293 trials)
changed nothing that survived the stage's repairs.

Flow on, from that variant (scratch run, the flow of commit 11e27b1)
--------------------------------------------------------------------

================ ===================== ===============================
stage            setup / hold (ps)     note
================ ===================== ===============================
clock tree       +0.51 / +0.39         estimated wires
global route     -3.08 / +5.64         598 gcell edges over the
                                       adjusted capacity, all with
                                       free tracks
detailed route   +2.55 / +4.07         0 router violations
repair round     +2.66 / +5.85         22 gates change flavour; pins
                                       within 11.7 ps of 1.0's final
                                       arrivals; 0 router violations
final            -8.23 / +5.85         see below
================ ===================== ===============================

``make macro-clocks`` on that final layout (extracted wires, against 1.0's
final layout) put 79 of 88 pins within 10 ps of their 1.0 arrival, all 9
others late by at most 11.7 ps (``u_group_q1`` +11.7 ps at FF, bank 0's
``g_rows23`` connection macros 10.1 to 10.6 ps at FF, two others 10.2 and
10.3 ps at SS). The release run of 3649d4c had 65 of 88, the worst 20.4 ps.

Port budgets and when the constraints are read
----------------------------------------------

The final stage read -8.23 ps of setup at the credit input counters
(``u_grant.credit_in_count``) where the repair round, on the same wires, had
read +2.66 ps. The constraints take their port budgets from the register
nearest the mean clock arrival, which reading the constraints picks from the
arrivals present at that moment, here with both corners loaded; the routed
stages read them before extracting the wires. A scratch script that read the
final layout, extracted it and then read the constraints gave +2.74 ps of
setup and +5.67 ps of hold; reading them before extraction and once more
after gave the same +2.74 ps. Commit 846a78f made the routed stages read them
again after each extraction. On the layout of the 3649d4c release run,
however, the repair round's closing report read that way gave -11.03 ps of
setup (CI's routed-slack check failed on it), against +1.49 ps read as before
and +7.6 ps in sign-off, which reads one corner at a time. Neither reading
reproduces sign-off's, so commit 5e1188f takes the change back, and the
flow's slack at the ports stays an estimate beside sign-off's.

Release run of the trial, and why it was taken back
---------------------------------------------------

One ``make signoff`` from a clean checkout of commit 53cf16a (the trial, the
constraints read after extraction, and a comment) rebuilt the flow as in the
scratch run: clock-tree stage 6 pins beyond 10 ps (worst 12.2 ps), repair
round and final stage +2.74 ps of setup and +5.67 ps of hold, 0 router
violations, 79 of 88 pins within 10 ps of their 1.0 final arrival (worst
11.7 ps). Sign-off then failed three checks and the run was stopped before
its end (22 checks had passed, among them slack, corners, electrical,
crossings, routing, power and ir):

::

   FAIL  equiv        4 of 6 items passed
           fail registers: 2 of 23744 registers' next states differ from the synthesised netlist:
             g_bank[1].u_bank.g_rows23.u_conn_a3.u_rgate.g_x4.u_cell, ...u_wgate.g_x4.u_cell
           fail macros: 2 of 6400 macro inputs differ from the synthesised netlist:
             g_bank[1].u_bank.g_rows23.u_conn_a3.u_macro/rclk, .../wclk
   FAIL  rtl          4 of 6 items passed  (the same four points against the RTL)
   FAIL  gatesim      19 of 24 items passed
           fail final/test=bist, test=rate, test=lists, test=drr, test=random,seed=2

A script that counted, on the final layout, the buffer stages from the
``clk`` port to each gate's input net and to its register's clock pin found
the causes. The candidates had been chosen by arrival alone, from every clock
buffer in reach. The two gates of ``g_bank[1].u_bank.g_rows23.u_conn_a3``
were hung on ``clknet_0_u_enq__02588_``, the output tree of one of the
enqueue unit's clock gates: that macro's clock stops whenever that gate is
closed, which the equivalence checks show. The two gates of
``g_bank[2].u_bank.u_conn_a0`` were hung on a net one stage deeper than their
register's leaf-buffer input net. On release 1.0's construction, which the
3649d4c release run keeps, every one of the 88 gates takes its clock one
stage above its register's clock pin. The bench on the final netlist runs
without cell delays, so a macro clock at another depth than the registers
that exchange data with it can take or give data a cycle off; which of the
two faults made which bench run fail was not isolated.

Commit f1816bb takes the clock-tree stage and the repair round back to those
of 3649d4c, so that the flow again builds the layout that was signed off; it
kept the second reading of the constraints in the closing reports of the
routed stages only, and commit 5e1188f takes that back too (previous
section). A variant that takes only nets at the depth of the
gate's own net, driven through buffers alone from the ``clk`` port, ran as a
scratch run on the same placement (below); no release run of it was made.

Candidates at the gate's own depth, ungated (scratch run)
---------------------------------------------------------

The variant is the clock-tree stage of commit 53cf16a with one filter: a
candidate net must reach the ``clk`` port through buffers alone, and its
number of buffer stages from the port must equal that of the gate's own net.
It ran at 4 threads (the flow runs at 8, so its figures are not those a
release run would give), from the same placement, through the stages of
commit f1816bb after the clock tree, whose closing reports read the
constraints again after extraction.

* Clock-tree stage: 9 macros moved in 120 trials; after the stage's repairs
  6 pins beyond 10 ps of their 1.0 arrival, the worst 11.9 ps.
* Repair round and final stage: setup +5.90 ps, hold +5.67 ps, 0 router
  violations.
* ``make macro-clocks`` on the final layout: 87 of 88 pins within 10 ps of
  their 1.0 final arrival; ``u_group_q1``'s ``rclk`` 10.1 ps late at FF.
* The stage count script: every gate's input net one stage above its
  register's clock pin (76 at five stages, 12 at six), none on a gated net.
* ``signoff run --only equiv,gatesim`` on that layout, with a copy of the
  configuration that names its files: equiv 6 of 6 and gatesim 24 of 24
  passed. The other checks were not run on it.


Commit 9178983 takes this variant into the flow at 8 threads. Its release
run (record "release 1.1 sign-off with gates on nearby branches at their own
depth") built a final layout equal to this scratch run's byte for byte and
ended SIGNOFF PASS.
