Four banks
==========

The block was synthesized at 4 banks with the same script and constraints as
at 8 (``make synth SYNTH_PARAMETERS=BANKS=4``, commit 16692a1), then
floorplanned and placed at that size (commit 212e3e9, 3 threads).

=================== ============ ============
figure              8 banks      4 banks
=================== ============ ============
cells               126,790      96,637
registers           22,034       16,622
cell area, scan     19,292 um2   14,714 um2
core                264.98 x     244.57 x
                    189.27 um    174.69 um
placed WNS          -511 ps      -428 ps
placed TNS          -2,714 ns    -2,044 ns
gcell edges over    4,161        7,453
adjusted capacity
=================== ============ ============

The bank units lose 27,000 cells and the arbiter 3,000. The sign-off flow
fits about 110,000 synthesized cells in one level on this machine, so only 4
banks can be signed off, and ``BANKS`` is set to 4.

::

   floorplan: cells 14713.6 um2, macros 11797.6 um2, core 244.57 x 174.69 um (647 rows)
   floorplan: 4 banks, 8 connection macros each
   Design area 27964 um^2 65% utilization.
   worst slack max -427.75
   [INFO GRT-9010] 7453 gcell edges exceed the adjusted capacity by 9190 tracks; all have free tracks.

Worst placed paths by class:

=============== ======== ========================================================================
class           WNS ps   worst path
=============== ======== ========================================================================
macro inputs    -427.8   append unit word register -> bank 1 column B macro wmask
other           -413.1   enqueue intake connection -> sorted listed bit
V2              -334.7   bank 2 macro read data -> same macro write data (read-modify-write)
V4              -294.9   carry-save rows -> 50-bit fill sum
V3              -199.3   elapsed time -> carry-save rows
west            -140.3   reset synchronizer -> cc_ready
V1               -60.5   group macro read data -> BIST collar compare
east             +36.0
=============== ======== ========================================================================

The same paths lead as at 8 banks, so the RTL changes planned for them
(registered append writes in the banks, split 50-bit adds, ready outputs from
one register each) apply unchanged.

At 4 banks the bench found three misses that 8 banks did not show. The BIST
run expects 8-bank macro numbers, although the interface gives ``8 * bank + 2
* row + column`` at 4 banks (the block reports 0x02020202, which is right). The
DRR run saw ``db_ready`` low for 2 cycles during its first burst of
doorbells, while bank update queues were full, and the workload run missed 80
grant slots instead of 21.
