Register trim for the 62% outline
=================================

Release 1.2 (commit 5534fa9) passed sign-off, but the own layout check's
utilization item failed: the synthesized cells and macros filled 64.7% of the
outline fixed at the RTL freeze for 62% (19,936.5 um2 of cells after the scan
swap, 11,797.6 um2 of macros, core 261.954 x 187.110 um). The locked die
area (49,900 to 50,100 um2) holds the outline, so the cells had to shrink by
at least 1,100 um2.

Diagnosis
---------

Synthesis keeps every register under its source name (register policy
``keep``), as sign-off's rtl check needs. A scratch synthesis of the same RTL
with the register policy left free (not part of the flow) lists the registers
that are constant or equal to another register from reset on: of 24,472
registers it removed 2,099 and merged 966, for 28,273.3 um2 against
29,710.7 um2. The largest groups:

========================================== ============ ===========================================
registers                                  flops        why
========================================== ============ ===========================================
group words and masks of the append units  about 1,240  25 of 384 bits per port vary
V6 write word of each bank                 about 470    the length and the link vary, the rest is
                                                        fixed by whether an append merged
V7 group word of the arbiter               39           25 of 64 bits vary
queue and stage locations of each row      (not found)  the row bits equal the row's own number
fraction bits of burst less length         68           all equal the burst's saturation
V3 head length in the token evaluation     56           equal to the bank's own V3 head length
========================================== ============ ===========================================

The row bits of the update locations do not show in that list (no reset
loads them) but follow from the queue's construction. The copies of
``v3_elapsed`` and ``s2_row_hot`` and the partial-product constants of the
token evaluation were left as they are: the copies are there for fan-out,
and the constants of the carry-save rows would need the tree written anew.

Fix and figures
---------------

Commit c936bb5 registers only the varying bits in each of the six places and
builds the words from them; the ports see the same values in every cycle.

======================================= ================= ================= =================
figure                                  release 1.2       first three       c936bb5
                                        (5534fa9)         groups only
======================================= ================= ================= =================
synthesized area                        29,710.7 um2      28,741.1 um2      28,514.8 um2
registers                               24,472            22,733            22,449
cells                                   128,346           122,407           120,970
synthesis estimate against 833 ps       60 ps short       61 ps short       43 ps short
cells at the floorplan (scan flops)     19,936.5 um2      about 18,840 um2  18,593.1 um2
utilization item (62% +- 0.5%)          64.7%             about 62.5%       62.0%
======================================= ================= ================= =================

The first three groups alone (append words, V6 word, V7 word; scratch
synthesis) would have left the item at its upper bound, so the other three
followed.

Same behaviour at the ports
---------------------------

``scripts/compare_ports.sh`` builds the bench on two trees, each with a
copy of the bench that writes every output port, both resets and the doorbell
and head-length valids once per ``clk`` cycle, and compares the traces.
Run on the release 1.2 checkout against c936bb5:

* 4 banks, the twelve sign-off runs with their steps and seven more
  (random seeds 3 to 6, order, skew and rate at seed 2): every trace equal,
  2,883 to 190,565 cycles each (a scratch form of the same trace);
* 8 banks (top's ``BANKS`` changed by hand), the twelve sign-off runs: every
  trace equal, the skew runs at 0.417 and 0.438 grants per cycle on both
  trees (the README's earlier 0.440 came from a bench built before the last
  release 1.2 change);
* the script itself, 4 banks, six runs: ``compare_ports: 0 of 6 runs
  failed``.

It fails on bad inputs. Against a tree whose V6 link always takes the head's
next pointer, three of four runs fail on the bench (``compare_ports: 3 of 4
runs failed``). Against a tree whose update queues take updates only while
every row holds one or none (in place of two or fewer), the workload, random
and lists runs still pass but their traces differ from line 1,648 to 2,219
on, and the skew run fails its bound (``compare_ports: 4 of 4 runs
failed``).

Layout
------

The flow from synthesis to GDS at 8 threads on c936bb5:

* placement: worst slack +19.6 ps (release 1.2: -10.3 ps), 5,558 gcell
  edges over the adjusted capacity, none over the real one;
* clock tree +1.6 ps, detailed route +5.7 ps setup and +5.9 ps hold;
* the ECO stage: the register-file clock gates' new cells cost 18 ps on
  ``g_bank[2].u_bank.s4[12]`` (-12.5 ps), setup repair brought it to
  +0.4 ps on global routes, and it read -2.2 ps once routed again. CI's
  routed-slack check (0 ps) refuses that. Sign-off's slack on this layout
  (``--only slack``): setup +5.5 ps, hold +5.4 ps, 63 of 63 items passed.

Commit a6cd916 has the ECO's setup repair aim 5 ps beyond the clock. The ECO
then ends at +6.2 ps setup and +5.9 ps hold on extracted wires, with no
router violations. On that layout: ``make check-layout`` passes every item
(utilization 62.0%, clock gates at most 4.48 um from their pins, 24 chains of
935 or 936 flops), ``make check-utilization`` reads 65.41% routed (allowed
61.5% to 70%), ``make check-slvt`` 13.50%.

Sign-off's mutant check on c936bb5 (``--only lock,design,bench,coverage,
mutants``): 27 of 30 and 15 of 20 caught; survivors 3, 8 and 30, and 90, 93,
97, 108 and 109, all argued in ``tb/README.rst``; 22 and 102 set aside by
rule and redrawn.
