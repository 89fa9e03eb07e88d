Register-file clock gates
=========================

Release 1.1 puts a clock gate on each of the 88 register-file clock pins
(RTL commit c170cf5, from sign-off's power report of release 1.0). This
record covers the flow runs that built and closed the gated layout, on the
full-size design at 8 threads, and sign-off's power, slack and electrical
checks on the layout of commit c03e1ae (``signoff run ... --only power`` and
``--only slack,clocks,electrical``, each with its own ``--out``; the clocks
check of that run was stopped unfinished when the release run started). The
release run rebuilt the same layout, DEF for DEF, and its record has every
check.

Bench
-----

All 12 of sign-off's bench runs pass in Verilator on the gated RTL, with
the wrapper's gate assertion active from the first reset. On a copy of the
bank whose read-gate superset leaves out pending side reads, the workload run
stops at 312 ns on "read clock gate closed under a read" (``make -f
tools/sim.mk gate-assertion-negative``).

Sign-off's mutant check on the locked bench (``make mutants``, commit
c03e1ae): 27 of 30 caught (90%, bar 85%) and 16 of 20 in control logic (80%,
bar 70%). The two new survivors, 8 and 96, lie in the gating logic and are
argued in ``tb/README.rst``.

Flow
----

Synthesis gave 117,722 cells (117,636 in release 1.0). The 88 gates stand
fixed beside their pins from the floorplan on, farthest 4.48 um from the
pin (``make check-floorplan``).

The first layout hung the gates on their registers' leaf-buffer input nets
with the tree builder's own spacing between tree cells, and every gate came
out SLVT (the fastest flavour), since each pin was later than in 1.0. Its
core tree had 7 to 8 levels against 6 to 7 in release 1.0, a latency of
289 to 304 ps against 254 to 280, and a mean arrival at the registers of
292.5 ps against 257.0 at the same stage; the ring clock's tree also grew a
level. A placed-database run of the tree builder alone, with each setting
once, read:

============================== ============= ========= ==============
tree setting                   latency (ps)  levels    mean arrival
============================== ============= ========= ==============
builder's own                  289 - 304     8         not read
no BUFx8                       268 - 286     7         not read
tree cells 80 um apart         268 - 289     7         not read
no BUFx8, 80 um                290 - 308     8         288.3
no BUFx8, 120 um               268 - 286     7         266.8
120 um                         267 - 284     6         264.6
160 um, 200 um                 289 - 304     8         287.7
============================== ============= ========= ==============

The flow takes tree cells 120 um apart. Stage by stage, at SS (setup) and
FF (hold) in the flow's own reading:

=============== ============================= =============================
stage           first layout (builder's own)  120 um (commit c03e1ae)
=============== ============================= =============================
placed          +16.3 ps                      +16.3 ps
clock tree      -13.4 ps, hold +3.1 ps        +0.2 ps, hold -6.0 ps
global route    -38.4 ps, hold +6.0 ps        -14.9 ps, hold +6.6 ps
routed          -15.0 ps, hold +4.6 ps        +1.7 ps, hold +4.7 ps
ECO             +3.0 ps, hold +6.2 ps         +1.4 ps, hold +4.7 ps
final           +3.0 ps, hold +6.2 ps         +1.1 ps, hold +4.7 ps
=============== ============================= =============================

Both routed with 0 router violations, at 66% utilization. The ECO stage of
commit c03e1ae also gives each gate again the flavour whose routed arrival
comes nearest release 1.0's final layout: 31 of 88 gates changed, which moves
no wire. The clock-tree stage chose 80 SLVT and 8 LVT gates, and the final
layout has 49 SLVT and 39 LVT gates; SLVT is 10.9% of the cells.

Register-file clock pins
------------------------

``make macro-clocks`` tabulates each pin's latest arrival and slew at SS and
earliest at FF, with its register's, against a table of release 1.0 (commit
d321f6c) read the same way. After the clock tree (estimated wires), against
1.0's clock-tree database:

============================== ================ ================
figure                         SS               FF
============================== ================ ================
arrival, change against 1.0    -5.8 to +29.9    -7.2 to +13.3
pins beyond 10 ps              38 of 88         6 of 88
pin less its register, change  -22.7 to +3.1    -10.5 to +3.8
slew at the pins               54.6 to 64.5     28.2 to 31.5
mean arrival at registers      269.5 (1.0 257)  161.7
============================== ================ ================

TT slews after the clock tree are 37.4 to 43.1 ps (``make macro-clocks-tt``).
On the final layouts (extracted wires), 1.1 against 1.0:

============================== ================ ================
figure                         SS               FF
============================== ================ ================
arrival, change against 1.0    -8.2 to +19.7    -12.6 to +10.6
pins beyond 10 ps              16 of 88         5 of 88
pin less its register, change  -21.7 to +13.9   -10.1 to +6.2
slew at the pins (1.1)         54.6 to 65.4     27.9 to 32.3
slew at the pins (1.0)         40.6 to 72.4     24.3 to 40.6
============================== ================ ================

The mean arrival of ``clk`` at the registers on the final layouts, SS,
extracted, read by one script for both: 251.9 ps in 1.0 and 254.8 ps in 1.1;
``ring_clk`` 93.1 and 92.8 ps. The hand-off's own notes read otherwise: 222.4
ps against 241.4 ps at SS (release record). 19 of the 88 pins stay more than 10 ps from their 1.0 arrival at SS
or FF on the final layout, up to +19.7 ps at SS; the 16 late ones already
have the fastest flavour of the gate's footprint. That part of the plan's
target is not met.

Timing through the macros
-------------------------

Sign-off's slack on the layout of commit c03e1ae passed 63 of 63 items: the
worst setup is +15.0 ps at SS and the worst hold +4.3 ps at FF, in func and
bist (shift +306.3 ps setup). The worst paths through the macros, func mode:

* setup at SS, +15.0 ps: ``g_bank[1].u_bank.op[22]`` to the read address of
  ``g_bank[1].u_bank.u_conn_b0.u_macro``, clocked through its read gate;
* setup at SS, +18.4 ps, macro-launched: ``g_bank[2].u_bank.u_conn_b0.u_macro``
  read data to ``g_bank[2].u_bank.ev_gone``;
* setup at SS, +22.3 ps: bank 1's ``margin_low[25]`` to the write data of
  ``u_arb.u_group_q0.u_macro``;
* hold at FF, +7.2 ps: ``u_arb.g_append[0].u_append.write_t[7]`` to the write
  data of ``u_arb.u_group_t0.u_macro``.

At the 88 gate enables the flow reads a worst setup slack of +120.9 ps and a
worst hold slack of +79.3 ps on the routed wires, SS and FF
(``scripts/gate_enable_slack.tcl`` by ``make layout-script``); none of the
gate enables is among sign-off's worst paths.

Release 1.0 read +27 ps on macro-launched setup and +12 ps on hold into the
macro pins; the block's worst setup was +9.3 ps and hold +6.1 ps.

Power
-----

Sign-off's power on the sustained workload: 255.85 mW on the first layout
and 255.48 mW on the layout of commit c03e1ae, against 455.7 mW in release
1.0. Split by kind of cell from sign-off's per-instance table
(``scripts/power_split.py``), Liberty power only, to which sign-off adds the
locked 98 mW estimate of the macros in both releases:

==================== ============= =============
kind                 1.0 (mW)      1.1 (mW)
==================== ============= =============
register files       290.45        91.08
flops and latches    36.12         36.07
clock tree           13.64         11.69
clock gates          0.01          0.60
logic                17.50         18.04
all                  357.73        157.48
==================== ============= =============

Register clock gating was measured and not taken up. On the first layout's
table, the BIST collars' 176 flops draw 0.26 mW, the BIST controller's 114
flops 0.17 mW, the banks' update queues (1,400 flops) 2.11 mW and the
arbiter's append queues (3,160 flops) 4.63 mW, clock pins, data and leakage
together. Gating the collars, the controller and the update queues could
save at most 2.5 mW, under 1% of the total, and would put gated branches into
the tree that the builder balances coarsely.

Crosstalk reading
-----------------

The layout tool's default reading with its crosstalk factors (``make
crosstalk-reading``) gives -367.3 ps of setup slack at SS and a total of
-1,923 ns on the layout of commit c03e1ae, against -408.3 ps and -1,553 ns on
release 1.0. It is no crosstalk analysis; sign-off times by the tables.
