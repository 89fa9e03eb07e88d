First placement at full size
============================

The complete RTL (8 banks, 32 connection macros, 12 group macros, BIST and
ring) was synthesized at SS with LVT, RVT and SLVT cells and placed on the
first-cut floorplan: banks 0 to 3 along the north edge, 4 to 7 along the
south edge, the group macros west of the centre, west and east pins by
prefix, ring, scan and BIST pins in the middle of the south edge. The core
was sized from the synthesized area for 62% utilization at 1.4:1, which gave
264.98 x 189.27 um. Synthesis to placement takes about two minutes on 8
threads (``make place``).

Results
-------

Synthesis reported 126,790 cells, 22,034 of them registers, and estimated
the clock missed by 272 ps. Placement (commit a2358d2) ended at:

::

   Design area 32928 um^2 66% utilization.
   worst slack max -511.23
   tns max -2713539.54
   [INFO GRT-9010] 4161 gcell edges exceed the adjusted capacity by 4312 tracks; all have free tracks.

Worst placed paths by class (``make timing``):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - failing
     - WNS (ps)
     - worst path
   * - macro inputs
     - 6,015
     - 5,678
     - -511
     - append unit in the arbiter to the write mask of a connection macro in bank 3
   * - other
     - 11,991
     - 8,482
     - -493
     - slot counter to the pick's connection register
   * - V4
     - 546
     - 404
     - -298
     - reduced rows to the 50-bit margin
   * - V3
     - 776
     - 679
     - -288
     - elapsed time into the partial-product rows
   * - V2
     - 969
     - 187
     - -251
     - cycle counter to the elapsed-time register
   * - west interface
     - 62
     - 16
     - -139
     - ``running`` through the ready gate to ``db_ready``
   * - V5
     - 8
     - 4
     - -54
     - merge flag to the write-busy register
   * - east interface
     - 52
     - 0
     - 30
     - grant register to ``grant_data``
   * - ring crossing
     - 94
     - 0
     - 557
     -

The run before it, on the RTL as it stood in the morning, ended at -652 ps.
Between the two runs the arbiter and banks were still being edited, so the
difference has no single cause.

Diagnosis and next fixes
------------------------

* The append units sit in the arbiter at the centre and write the appended
  word and the link straight into the banks' macros at both die edges. Those
  writes need a register stage in the bank next to its macros; the write has
  second claim with fixed timing, so one more cycle of latency is allowed.
* The pick path from the slot counter to the picked connection crosses the
  one-cycle round robin and the credit check. The connection number can be
  taken from the bank's registered head one cycle later, at V6.
* V3 and V4 each carry a 50-bit carry chain. The reduction needs one more row
  level in V3 and a prefix adder split over V4 and V5.
* ``db_ready`` is an AND of the registered readiness with the synchronized
  reset. It must come from one flip-flop.

Not run
-------

Clock tree, routing, hold, scan stitching and sign-off timing were not run.
A first proof of the synthesized netlist against the RTL was stopped
unfinished after 1,740 s, on the netlist synthesized flat. With the units
synthesized apart, the proof of commit 66ada3d's netlist ended equivalent in
about 6 minutes in a clean-checkout CI run.
