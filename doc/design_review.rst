=============
Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Rows R1 to R11 come from that review and
rows S1 to S6 from a second reading of the corrected plan. Rows R12 to R15
come from the review of the release 1.1 plan for register-file clock gates
(Clocks in the specification). Every row is fixed in the specification, S4 in
part. Bench runs are named by their ``+test`` argument. A
run marked "not run yet" waits for the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - A group whose only connection is paced at 10 Mb/s is selected with a
       positive deficit. Every visit finds the head short of tokens, so no
       grant lowers the deficit, and the group holds its port for 1.44 M
       cycles while another group of the port has eligible heads.
     - The group keeps the port only while its latest completed visit found an
       eligible head. Otherwise DRR moves on and the group keeps its deficit.
       A port without credit keeps its group.
     - ``+test=drr``, slow and fast group on port 0
   * - R2
     - high
     - A connection's queue empties while it is listed, and its next doorbell
       goes to the held-doorbell table. The removal then clears the listed
       bit, no update ever resolves the entry, the packet is stranded and the
       table leaks until ``db_ready`` stays low.
     - A doorbell at state EMPTY makes the head VALID again. A doorbell queued
       at the removal's V5 turns the removal into a rotation, and one
       classified in the removal's cycle appends the connection again. The
       table itself is gone (S2).
     - ``+test=order``
   * - R3
     - high
     - With one connection per bank list, a head is held by a visit in every
       cycle while its group keeps the port. A rate update or scrub waiting
       for it never runs, ``cc_ready`` falls, and without credit the time
       field can wrap.
     - Updates of a held head are merged into the visit's writeback, which
       writes tokens refreshed at the old rate with the new rate. Every
       evaluated head is refreshed, picked or not.
     - ``+test=rate``
   * - R4
     - high
     - An append to the group under visit must write the old tail's next
       pointer and the appended word into one column-B macro in one cycle, and
       the next visit reads the new head a cycle early.
     - V5 writes only the link, in the word it writes anyway. The appended
       word takes the next write slot with second claim and is forwarded to
       V2.
     - ``+test=lists``
   * - R5
     - medium
     - At 4 banks the next pointer has 7 bits and column B needs 65 bits.
     - The burst code lives in column A. Column B needs 61 bits at 8 banks and
       62 at 4, with the 3-bit state.
     - Synthesis at ``BANKS`` = 4, once (not run yet)
   * - R6
     - high
     - Credits have no ready. Initial credits returned just after reset, while
       the counters are still in reset or clearing, are lost, and the port
       deadlocks. A mid-traffic reset loses every unused credit the same way.
     - Credits are valid/ready with one registered ``credit_ready``, low until
       the flag clear ends. ``credit_init`` covers the mid-traffic case (S5).
     - ``+test=reset``
   * - R7
     - medium
     - Leaving BIST leaves test patterns in the group flags, and the first
       append links into a garbage list. BIST entered mid-traffic lets visits
       grant from test data.
     - ``bist_mode`` changes only under ``rst_n``. While it is high no port is
       ready and no grant is issued. A core reset ends the session and the
       flag clear runs after it.
     - ``+test=bist``
   * - R8
     - high
     - V4 holds the whole reduction, a 48-bit add, saturation and the compare,
       about 990 ps at SLVT. A fifth stage is impossible, because V2 to V5 is
       a four-cycle loop.
     - Elapsed time and Booth recoding move into V2, the reduction with tokens
       and length into V3, the final add and sign into V4, and saturation for
       the writeback into V5.
     - Placed timing at SS of the bank pipeline, by stage (not run yet)
   * - R9
     - medium
     - The granted bank's new head address must travel from the center to the
       farthest bank within V5, but only one leg of the 245 um round trip was
       budgeted, about 950 ps at RVT.
     - Each bank prepares both next addresses, and the picked bit drives only
       the last select. The floorplan is budgeted on the round trip.
     - Placed timing of the pick-to-address path of the farthest bank (not
       run yet)
   * - R10
     - medium
     - At 8 banks, with every eligible head of all ports in one bank, column B
       of that bank row takes one write per cycle, and appends, rate updates
       and ring accesses to it get no slot while the skew lasts.
     - None needed. It is a stated limit of 8 banks: write priority is fixed,
       the other ports push back and nothing is lost. It does not arise at 4
       banks.
     - ``+test=skew``
   * - R11
     - medium
     - M7 straps over the macros break the rule of signals on M1 to M7 and
       power on M8 and M9, and take signal tracks over a quarter of the core.
     - Power straps on M8 and M9 only, at least two M9 straps per macro, via
       stacks to the macros' M4 rails.
     - Floorplan check in CI (layers), IR drop in the sign-off run (not run
       yet)
   * - R12
     - high
     - The x1 clock gate into one 25 fF register-file clock pin gives about
       190 ps of delay and 385 ps of slew at SS, past the macro's slew table
       and sign-off's slew limits, on all 88 pins; the flow's dont-use list
       keeps it from being resized.
     - The SRAM wrappers take the gate cell as a parameter
       (``txsched_clock_gate``); the macro gates are ICGx4, and the
       clock-tree stage picks each one's threshold flavour. The ECO stage
       may give a gate whose pin stays more than 9 ps from its 1.0 arrival
       the next drive, ICGx5 (5 of 88 in the e6a8d3e release run).
     - Slews of the 88 pins at TT, SS and FF after the clock tree
       (``make macro-clocks``, ``make macro-clocks-tt``); sign-off's
       electrical and clocks checks on the routed layout (runs record
       "register-file clock gates")
   * - R13
     - high
     - Left to the tree builder, each gated macro pin lands a gate delay
       after its registers: macro-launched setup goes from +27 to about
       -32 ps at SS and macro-input hold from +12 to about -17 ps at FF, and
       the 1.0 clock-tree script stops, as the macro pin's net no longer
       holds a register.
     - The 1.0 construction stays: the gates' clock pins are held off the
       tree builder, and each gate hangs on the input net of the leaf buffer
       of its nearest register, in the place of the 1.0 macro buffer, with
       the threshold flavour that brings its pin nearest its 1.0 arrival at
       SS and FF. Where a macro's pins stay more than 5 ps off, its two
       gates are tried together on nearby tree nets that the ``clk`` port
       drives through buffers alone, at the gate's own depth, and keep the
       net and flavour that bring all 88 pins nearest their 1.0 arrivals.
       On the routed wires, a gate whose pin stays more than 9 ps off in
       every flavour of its ICGx4 takes an ICGx5 where that is nearer.
       A buffer at the ``clk`` port in front of the builder's root keeps the
       1.0 insertion, so the hand-off's mean arrival stays.
     - The clock-tree stage writes each pin's arrival, its register's and
       the change against release 1.0 (``build/flow/macro_clocks_cts.txt``);
       sign-off's slack in all modes at both corners; sign-off's equivalence
       and gate-level bench, which fail a gate hung behind a clock gate or
       at another depth, and the project's check of that on the final
       layout (``make check-gate-depth``, seen failing on a gate hung on an
       enqueue clock gate's output by ``make gate-depth-negative``). Runs records "clock port stage" and "release 1.1
       sign-off with the port stage" (commit 3649d4c, gates on their
       registers' branches): 23 of 88 pins stayed more than 10 ps from their
       1.0 arrival on the final layout (up to +20.4 ps at SS), because their
       registers moved with the 1.1 tree. Runs record "gate branches": nets
       chosen by arrival alone brought 79 of 88 within 10 ps but failed
       sign-off's equivalence and gate-level bench (two gates behind an
       enqueue clock gate, two a stage deeper), and were taken back. Runs
       record "release 1.1 sign-off with gates on nearby branches at their
       own depth" (commit 9178983): 87 of 88 pins within 10 ps on the final
       layout, the 88th 10.1 ps late at FF. Runs record "release 1.1
       sign-off with a stronger gate where a pin stays late" (commit
       e6a8d3e): all 88 pins within 10 ps on the final layout's extracted
       wires, from -8.3 to +8.3 ps at SS and -8.4 to +9.9 ps at FF, the
       latest ``u_group_q1``'s ``rclk`` with 0.1 ps to spare; the
       clock-tree stage's own report, on placement estimates, still reads
       6 pins beyond 10 ps (up to 12.3 ps). Sign-off passes there,
       equivalence and the gate-level bench included, with +10.0 ps of
       setup and +4.4 ps of hold
   * - R14
     - medium
     - The late macro enable of 1.0 is the bank's side read (+37 ps at SS
       to ``ren_in``, through the update queue's issue logic). A gate samples
       its enable a gate delay earlier, so an exact side-read enable misses
       setup.
     - Read gates open from registered state: the visit row in every cycle,
       and a row that holds the next queued update or a pending side read.
       The group macros' read gates open in the port's V0 slot, for a
       startable append and for a ring read; their write gates, whose write
       enables are not registers in the arbiter, open for the flag clear, a
       V5 or V7 writeback, a held append write and a ring write.
     - SS setup at the 88 gate enables in func and bist (sign-off's slack);
       the wrapper's assertion (gate open whenever its port is enabled) on
       every bench run, seen failing on a design whose side-read gate misses
       pending reads (``make -f tools/sim.mk gate-assertion-negative``); the
       power run shows what the supersets cost
   * - R15
     - medium
     - Half the macros are mirrored, so their left edge is the back, next to
       the partner macro inside the halo; a gate placed on the left edge is
       illegal and legalizes far away.
     - Each gate is placed by query beside its own macro's clock pins on the
       pin side, outside the halo: in the pin's row beside the halo where a
       row reaches it, and otherwise (in the 8 um channels between group
       macro pairs, whose rows are cut) in the first rows above the halo,
       just past the pin-side edge. Gates are fixed from the floorplan on.
     - The floorplan check (``make check-floorplan`` in CI, ``make
       check-layout`` in ``make signoff``) asserts each gate's side and its
       distance to its pin (at most 5 um), and fails on a layout with one
       gate moved to the back of its macro (``make gates-negative``)
   * - S1
     - high
     - One port has 63 groups paced at 10 Mb/s and one 200 Gb/s connection
       whose head is PENDING after each grant. DRR visits all 63 slow groups
       between two visits of the fast one, which gets about 56 Gb/s.
     - Each group has a ready flag. A group sleeps after as many fruitless
       visits in a row as it has connections, and wakes on an append, an
       update naming it, or a timer derived from its heads' token wait.
     - ``+test=drr``, port 2
   * - S2
     - high
     - Slow connections with queued packets fill the held-doorbell table, and
       ``db_ready`` stays low for every port.
     - The table is removed. A doorbell that arrives while the head is
       PENDING is kept as state HELD in the connection word.
     - ``+test=drr``, ``db_ready`` watched while slow connections queue
   * - S3
     - high
     - A removal writes the tail's next pointer as a whole word read earlier,
       and erases a head-length update that the tail received meanwhile.
     - Every write is masked to the fields its writer changes, and updates of
       a held connection merge into the visit's writeback.
     - ``+test=random`` (lengths in the scoreboard), ``+test=order``
   * - S4
     - high
     - A doorbell that arrives after its packet's head-length update stays
       held and later causes a second grant of the packet.
     - A four-bit doorbell balance counts the doorbells owed by packets that
       updates have named, up to 14. An update that names a packet after a
       grant, with no doorbell beyond the known packets in, adds one owed
       doorbell, and each late doorbell is discarded as the oldest owed one.
       An EMPTY connection that owes one stays listed until it arrives. After
       a doorbell arrives ahead of the packets known the balance is unknown
       until the connection leaves its list, and an extra grant remains
       possible there.
     - ``make -f tools/sim.mk late-doorbell`` (no second grant);
       ``+test=order``, doorbell in every cycle around the update, with no
       extra grant, and its step ``owed_doorbells``, several late doorbells
       owed at once
   * - S5
     - high
     - A core reset in mid-traffic clears credits that the engine has already
       returned and will not send again, and its ports stall.
     - ``credit_init`` is high from reset until the flag clear ends. The
       engine then returns all its free credits again and drops updates of
       grants from before the reset.
     - ``+test=reset``
   * - S6
     - medium
     - A group with no eligible head is passed over but gains its quantum at
       every selection, and later holds its port for many quanta.
     - The quantum is added only when the deficit is 0 or less.
     - ``+test=drr``, port 3

The kit's behavioural models of both register files are single-ported and OR
each write into the old word, so a March test would fail on every macro. This
is not a fault of the plan. The project has its own two-port models behind the
SRAM wrappers, and ``+test=bist`` runs on them.
