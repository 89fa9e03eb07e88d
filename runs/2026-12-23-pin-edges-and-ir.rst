Register-file pin edges and IR drop
===================================

The first routed layout left 3,048 router violations, and sign-off found 91
LVS shorts (one joining VDD and VSS) and a static drop of 3.21% on VDD and
4.12% on VSS. Both came from the register files' edges.

Pin edges
---------

The 128x64 register file's pins are 24 x 24 nm M4 squares at x 0 to 0.024
um of its pin edge. Its M4 supply rails start at 0.048 um and its M4
obstruction at 0.1 um. Whether a macro was clean depended only on where the
M5 tracks (x = 12 + 48k nm) crossed its pin column, not on the channels. The
19 clean macros had no track inside the pin column. At the others the router
put its access via in the pin or on the next track inward, and the via's M4
pad (23 nm either side) reached the rail ends:

::

   violation type: Corner Spacing   srcs: net:g_bank\[2\].u_bank._03250_ net:VDD
   bbox = (25.7000, 1.4640) - (25.7170, 1.4880) on Layer M4

A second kind showed once the first was gone: M4 from the pin to a via on
the inward track, shorted to the rails. South ports placed under the south
band's macros ran their wires along the die edge beneath them.

Fixes, in the floorplan and power-grid scripts:

* each macro moves up to 7 sites (0.38 um at most) away from its
  back-to-back partner, so that its pin column lies midway between two M5
  tracks;
* M5 is kept clear from 48 to 200 nm inside each macro's pin edge, which
  stops the inward access and keeps power via stacks off the pins' wires;
* south ports are kept out from under the south band's macros;
* detailed routing ends with a second pass and a finishing step.

Drop
----

Every via stack from M9 to a macro's rails had a single V5 cut (11.8 ohm),
because the generated M5 to M6 rule allows only one. That cut cost about
7.5 mV at a group macro and its 96 nm M4 rails about 11 mV. Group macros
facing east also had no stack under the strap at their back edge, which lay
in the neighbour's 1 um grid halo. The macro grid now has no halo and fixed
VIA56 arrays of eight cuts at a 98 nm pitch, which keeps V6 and V8 at their
45 and 57 nm spacing. The core grid's stacks take the same pitch.

Runs
----

Each run ran floorplan to detailed route with the flow files then in the
work tree. Timing moved with other changes made beside these runs.

=== =============================================== ================== ===============
run change                                          violations (route  drop VDD / VSS
                                                    / ECO)             (estimate)
=== =============================================== ================== ===============
0   first routed layout                             3,064 / 3,048      2.78% / 3.56%
1   pin alignment, no halo, fixed vias              759 / not run      1.25% / 1.57%
2   + stacks off the pin edges, south ports moved,  510 / 935
    second routing pass
3   + permanent M5 keep-out                         0 / 0              1.60% / 1.57%
=== =============================================== ================== ===============

The estimates are the layout tool's own drop analysis with every macro at
6.6 mW and no cell power, which read 0.4 to 0.6 points under sign-off on the
first layout. Sign-off's ``ir,lvs,routing`` on run 3: lvs 7 of 7, routing 6
of 6 and ir 2 of 2 passed, with 1.85% on VDD and 1.82% on VSS.

Not checked here: sign-off's drc, which had not run on any layout before.
