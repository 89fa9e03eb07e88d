===============
Pacing accuracy
===============

Every connection is shaped by a token bucket held in fixed point. Tokens are
unsigned 16.18 bytes, the rate is 6.18 bytes per ``clk`` cycle and time is a
24-bit cycle number. At 1.2 GHz one step of the rate field (2^-18 bytes per
cycle) is 36,621 b/s. The refresh ``tokens' = min(burst, tokens + rate *
(now - last))`` is exact integer arithmetic, so the only rounding in pacing is
the conversion of a rate in bit/s into the 6.18 field. That conversion rounds
to nearest, which puts a setting at most half a step off, 0.18% at 10 Mb/s and
less at every higher rate.

The requirements ask that rates from 10 Mb/s to 200 Gb/s pace within 1% of
their setting. You check this with the program ``pacing_accuracy``, which runs
the bit-exact model against a double-precision reference.

Reference model
===============

The model is written from the specification, independently of the RTL. It has
three files.

================================ =================================================================
file                             contents
================================ =================================================================
``model/txsched_token_pkg.sv``   package ``txsched_token_pkg``, the bit-exact token arithmetic
``model/txsched_model_pkg.sv``   package ``txsched_model_pkg``, the transaction-level model
``model/pacing_accuracy.sv``     top module ``pacing_accuracy``, the accuracy check
================================ =================================================================

The token package has pure functions only, so a testbench can call them
directly. Its names do not clash with ``txsched_pkg``, and you can import both
into one scope.

=================================================== ===================================================================
function                                            result
=================================================== ===================================================================
``burst_of(code)``                                  burst in 16.18 bytes, ``min((code + 1) * 4096, 2^16 - 2^-18)``
``refill(tokens, rate, code, last, now)``           ``tokens'``, with ``now - last`` taken modulo 2^24
``refresh(bucket, now)``                            the bucket with ``tokens'`` and ``last = now``
``enough(tokens, length)``                          whether the tokens cover a packet of ``length`` bytes
``debit(tokens, length)``                           tokens after a grant
``init_bucket(rate, code, now)``                    the bucket after an init rate update (full burst)
``rate_update(bucket, rate, code, now)``            refresh at the old rate and burst, new rate and code, clip to the new burst
``wait_exponent(tokens, length, rate)``             the wait exponent of a token-short head, 31 for none
``rate_from_bps(bps)``                              the 6.18 field for a rate in bit/s, rounded to nearest
``bps_of_rate(rate)``                               the rate in bit/s of a 6.18 field
=================================================== ===================================================================

The class ``txsched_model`` models the scheduler one visit per port slot. It
has the slot order, the DRR of each port over its 64 groups with readiness,
sleep and timed wake, the bank lists with head handling and removal, the
doorbell and head-length rules, the refusal counters and the credit counters.
You feed it data words as they appear at the ports (``doorbell``,
``rate_update_word``, ``head_update``, ``add_credit``) and call ``step`` once
per cycle, which returns the grant of that cycle, if any. Group quanta are 0
after ``reset``, so write them first with ``write_group_quantum``.

The model is not cycle-accurate. It applies every input at once and picks each
group with current information, so it has no pipeline, no merges and no
one-visit-early selection. Compare it with the RTL by rates and end states,
not cycle by cycle. Inputs that break the protocol (an init of a listed
connection, a credit count above 65535) are counted in ``protocol_errors``.

Method
======

The check follows the method of *A Study of the Effects of Fixed-Point
Arithmetic on Hybrid Simulation Accuracy*. As in its section 4, the
fixed-point computation runs beside a floating-point computation of the same
system over a long run, and the average and the largest error are reported.
As in its section 5.3, the number of fraction bits is what sets the error,
and a run with too few must show it.

For each setting and packet length, one backlogged connection is run through
two buckets:

* the fixed-point model, with the rate field as programmed and every
  operation taken from ``txsched_token_pkg``;
* a reference in double precision, with the exact setting as its rate.

Both start full (burst code 3, 16,384 bytes) and are visited on their port's
slots, every 4 cycles. The head-length update is assumed to arrive before the
next visit, and credit never runs out. A head is granted at the first visit at
which its tokens cover the packet. Neither model steps cycle by cycle. Each
jumps from grant to grant by computing how many visits the bucket needs, and
the fixed-point model then checks that the visit before the jump was still
short. Because the refresh is exact, the jump gives the same tokens as a
refresh at every visit.

Measurement starts at the first grant that had to wait for tokens, so the
initial full bucket is left out. A setting above one packet per slot never
waits, and is measured after its first 100,000 grants. Each run then measures
5,000 packets. The rate is taken over windows of 1,000 packets, starting every
100 packets (41 windows). The error of a window is the difference between its
rate and the target, divided by the target. The target is the setting, or one
packet per slot (``length / 4`` bytes per cycle) where that is lower. At 64
bytes the slot bound is 153.6 Gb/s, so the 199.99 and 200 Gb/s settings are
held to that bound.

A setting passes when the worst window error is within 1% for both the model
and the reference. The reference must pass as well, because a failing
reference would point to the method rather than the arithmetic.

Settings
--------

The settings cover each decade from 10 Mb/s to 200 Gb/s, both ends, and a few
values that fall between steps of the rate field: 10, 13.7, 100 and 777.7 Mb/s,
1, 2.5, 10, 33.3, 100, 150, 199.99 and 200 Gb/s. Each is run with 1500-byte
and 64-byte packets.

Arithmetic checks
-----------------

Before the sweep, the program checks the token package on cases that the
sweep does not reach: both ends of the burst codes, the conversion of 10 Mb/s
(273) and 200 Gb/s (5,461,333), a refill across the wrap of ``now``, a refill
held at the burst, a rate update that refreshes at the old rate and one that
clips to a smaller burst. It also draws 20,000 random token-short heads and
checks that each is still short ``2^e - 1`` cycles later, where ``e`` is its
wait exponent, so the timed wake can never come late.

Fast connection among slow groups
---------------------------------

The program also runs one port through ``txsched_model``: 63 groups with one
connection each at 10 Mb/s and one group with a connection at 200 Gb/s, all
with 1500-byte packets, burst code 3 and a group quantum of 24 (1,536 bytes).
The engine answers each grant 8 cycles later with a head-length update and
returns the credit. The run lasts 2,000,000 cycles, and the fast connection's
rate is measured from cycle 200,000, after the initial bursts. It must be
within 1% of 200 Gb/s.

Running the check
=================

``make pacing`` builds the program with Verilator and runs it. ``make
pacing-negative`` runs it with ``+fraction_bits=12`` and succeeds only if the
check fails. The simulator runs the same program, and the targets that use it
are in ``tools/``. A run takes about 4 seconds in either.

The program prints the arithmetic checks, one line per setting and length,
and the progress of the mixed port. Its last line is ``PACING PASS`` or
``PACING FAIL``, and it exits non-zero on failure.

================== ======== =================================================================
plusarg            default  effect
================== ======== =================================================================
``+fraction_bits`` 18       truncates every rate to this many fraction bits before it is programmed
================== ======== =================================================================

With ``+fraction_bits=12`` the conversion truncates to a step of 2.34 Mb/s.
This is the deliberately wrong conversion that shows the check can fail.

Results
=======

The results below come from a run on 2026-12-23 of::

   verilator --binary --timing -j 2 --top-module pacing_accuracy --Mdir build/model/verilator \
       -o pacing_accuracy model/txsched_token_pkg.sv model/txsched_model_pkg.sv model/pacing_accuracy.sv
   build/model/verilator/pacing_accuracy

The simulator gave the same output line for line. Errors are in percent of the
target, and "model against reference" is the largest difference between the
two in one window.

==============  =======  =============  ============  ================  =========  =========  =======================  ======
setting (Mb/s)  packet   target (Mb/s)  model (Mb/s)  reference (Mb/s)  average    worst      model against reference  result
==============  =======  =============  ============  ================  =========  =========  =======================  ======
10              1500     10.000         9.998         10.000            0.0244     0.0244     0.0244                   PASS
10              64       10.000         9.998         10.000            0.0244     0.0244     0.0244                   PASS
13.7            1500     13.700         13.696        13.700            0.0271     0.0271     0.0271                   PASS
13.7            64       13.700         13.696        13.700            0.0271     0.0271     0.0271                   PASS
100             1500     100.000        100.012       100.000           0.0122     0.0122     0.0122                   PASS
100             64       100.000        100.012       100.000           0.0122     0.0122     0.0122                   PASS
777.7           1500     777.700        777.686       777.700           0.0019     0.0019     0.0019                   PASS
777.7           64       777.700        777.686       777.700           0.0019     0.0023     0.0025                   PASS
1,000           1500     1,000.000      1,000.012     1,000.000         0.0012     0.0012     0.0012                   PASS
1,000           64       1,000.000      1,000.013     1,000.000         0.0012     0.0013     0.0013                   PASS
2,500           1500     2,500.000      2,500.012     2,500.000         0.0005     0.0006     0.0006                   PASS
2,500           64       2,500.000      2,500.016     2,500.000         0.0007     0.0016     0.0016                   PASS
10,000          1500     10,000.000     10,000.011    10,000.000        0.0001     0.0003     0.0003                   PASS
10,000          64       10,000.000     10,000.000    10,000.000        0.0000     0.0000     0.0000                   PASS
33,300          1500     33,300.000     33,299.972    33,299.972        0.0002     0.0008     0.0000                   PASS
33,300          64       33,300.000     33,300.091    33,300.091        0.0103     0.0133     0.0000                   PASS
100,000         1500     100,000.000    100,000.000   100,000.000       0.0000     0.0000     0.0000                   PASS
100,000         64       100,000.000    100,000.000   100,000.000       0.0000     0.0000     0.0000                   PASS
150,000         1500     150,000.000    150,000.000   150,000.000       0.0000     0.0000     0.0000                   PASS
150,000         64       150,000.000    150,000.000   150,000.000       0.0000     0.0000     0.0000                   PASS
199,990         1500     199,990.000    199,991.112   199,991.112       0.0010     0.0050     0.0000                   PASS
199,990         64       153,600.000    153,600.000   153,600.000       0.0000     0.0000     0.0000                   PASS
200,000         1500     200,000.000    200,000.000   200,000.000       0.0000     0.0000     0.0000                   PASS
200,000         64       153,600.000    153,600.000   153,600.000       0.0000     0.0000     0.0000                   PASS
==============  =======  =============  ============  ================  =========  =========  =======================  ======

The largest error, 0.0271% at 13.7 Mb/s, is the rounding of the rate field.
Above 10 Gb/s the model and the reference differ by less than one part in a
million, and what remains against the target is the 4-cycle visit grid inside
a window.

In the mixed port the fast connection reached 199,878 Mb/s (0.061% low), and
the run passed. The loss comes from the 63 slow connections, which start
together and become eligible in the same rounds. While they do, the fast
group gets one grant per DRR round, its bucket fills to the burst and the
excess is lost.

The run with ``+fraction_bits=12`` ended with ``PACING FAIL``, as it must. The
arithmetic checks and every setting from 777.7 Mb/s up still passed, and these
rows failed:

==============  =======  ============  ===========
setting (Mb/s)  packet   model (Mb/s)  worst error
==============  =======  ============  ===========
10              both     9.375         6.2500
13.7            both     11.719        14.4617
100             both     98.437        1.5625
==============  =======  ============  ===========

What the check leaves out
=========================

The check runs the model, not the RTL. The RTL is checked against the
specification by the testbench, which can take its expected token values from
``txsched_token_pkg``. The sweep assumes that the head-length update arrives before the
next visit. A later update, the connection deficit and the scrubber change
when a grant happens but add no rounding, and they are left to the mixed port
and the testbench. The mixed port shows the worst case of slow connections in
step with each other, and it is run at one engine latency only.
