First routed layout and sign-off
================================

The four-bank RTL of commit 156e7f9, with the append unit's rewrite after
it, went through the whole flow of commit 70ca875 on 8 threads (``make gds``,
about 15 minutes from synthesis to GDS) and then through one full sign-off
run (``signoff run signoff/txsched.toml -j 3``) on that layout.

Flow
----

::

   scan: 24 chains of 983 to 984 flops, ring_clk flops lead chain 21 behind a lockup latch
   Design area 31788 um^2 65% utilization.            (placed)
   worst slack max -255.12
   [INFO CTS-0901]  Latency 271.3 - 286.5 ps, skew 15.3 ps, largest slew at a register 50.9 ps
   route: 3064 router violations
   worst slack max -198.89    worst slack min -13.05   (detailed route, extracted)
   eco: 3048 router violations
   worst slack max -201.31    worst slack min -8.00    (final)
   gds: wrote build/flow/final.gds with 284 cell masters, top txsched

=================== ========== ========== ========== ==========
stage               setup ps   hold ps    violations area um2
=================== ========== ========== ========== ==========
placement           -255                             31,788
clock tree          -153       -28                   33,365
detailed route      -199       -13        3,064      34,110
ECO and final       -201       -8         3,048
=================== ========== ========== ========== ==========

Router violations
-----------------

Of the 3,064 violations, 2,526 lie on M4, in the macro bands along the north
and south edges. 131 each sit at four connection macros, where signal wires
leave the macro pins 24 nm from the ends of the macro's own M4 supply rails,
while the end-of-line rule asks for 40 nm. The rest are spacing faults where
pins of two macros face one channel. Five rounds of the router did not lower
the count. The cure lies in the macro abstract (a keep-out at the rail ends)
or in wider channels at the pin edges, and was not tried in this session.

Sign-off
--------

Excerpt of the run's report. The run had not ended when the session closed
(gate-level simulation, mutants, routing, DRC and the remaining
checks were still to come), so those items have no verdict here:

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   FAIL  structure    6 of 7 items passed
           fail unread_input: 45 unread inputs not listed under [[allow]] what = "unread_input"
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0
   FAIL  lvs          6 of 7 items passed
           fail shorts: 91 shorts: VDD to VSS to g_bank[0].u_bank._03290_ ...
   PASS  macros       11 of 11 items passed
   FAIL  crossings    2 of 4 items passed
           fail unlisted/func: 98 crossings with no [[crossing]] entry
   PASS  power        4 of 4 items passed
   PASS  coverage     (lines and branches above 90%; only the stale pending row failed)
   PASS  bench        16 of 16 items passed
   FAIL  electrical   15 of 19 items passed
           fail slew/func/SS: 1 pins over; worst hold96384/Y 0.3493 ns (at most 0.32)
           fail port_buffers: 5 ports meet logic with no buffer or pad between
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        61 of 63 items passed
           fail setup/func/SS: -0.031463 ns (at least 0), u_arb.candidates[61]$_SDFF_PP0_/QN
                to u_arb.u_group_q3.u_macro/raddr_in[1]; 18 of 51696 endpoints miss
   PASS  corners      14 of 14 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.2124 % (at most 3), 22.5 mV at u_arb.u_group_t2.u_macro
           fail drop/VSS: 4.1214 % (at most 3), 28.9 mV at u_arb.u_group_h3.u_macro

Sign-off's own extraction and timing give -31 ps of setup at SS, against
-201 ps in the flow's report: the flow's layout constraints leave
``scan_en`` free, which is more pessimistic than the modes' case analysis.
Hold is met in every mode. The unread inputs are the reserved bits of the
doorbell and head-length words, and the crossings are the ring's handshake
and the two resets; both lists were written into the configuration after the
run and have not been run again. The shorts are the router's shorts at the
macro pins above, one of them joining VDD and VSS through signal wires.
