==========================================================================
top-route-9: slow nets routed again on the upper layers in the ECO
==========================================================================

top-route-7's database to detailed routing (same stamps, ``make gds
LEVEL=l1d_top -o build/l1d_top/5_4_route.odb -o partition-views``), with
the ECO stage changed as below, then fill, final views and GDS, at 8
threads. The database was not kept: the ECO settings of this run are
switched off again in flow/l1d_top/eco_settings.tcl (``eco_upper 0``), and
the code stays in flow/scripts/eco.tcl behind that switch.

What top-route-8 showed
=======================

A scratch session measured each routed net's wire against its pins'
half-perimeter on top-route-7's detailed routing (5_4_route.odb) and on
top-route-8's final database::

                          ratio of wire to     nets over    nets over
                          half-perimeter       2 times      3 times
    top-route-7, routed   1.14                 408          25
    top-route-8, final    1.16                 613          275

top-route-8's slow pins lie on nets that its ECO had cut. Example:
eco_slew_136 stands 35 um west of its driver place28306 (BUFx3, LVT), and
the net between them came back from the ECO's detailed routing with 177 um
of wire (M2 18, M3 88, M4 32, M5 38 um; 31.2 fF in the SPEF), going up to
60 um north of both cells and back. The nets over three times their
half-perimeter lie between x = 250 and 325 um and y = 110 and 140 um, in
the rows just north of u_bank1 where the partitions' north-edge pins are.
Horizontal wire use in the 5 um rows above the partitions, summed over the
die's width on top-route-7's routing, is 38 / 49 / 55% of the M2 / M4 / M6
tracks at y = 115 to 120 um, against 17 / 15 / 18% at y = 140 to 145 um.
So the main detailed routing found short tracks for these nets, and the
ECO's routing of the same connections, among the finished wires, did not.

Change tried
============

eco.tcl, behind ``eco_upper``, as the B0 stage mends its slow nets:

- nets of 40 um or more of wire on the paths within 10 ps of setup (after
  the in-place setup repair), and nets whose loads see an edge 25 ps
  slower than the driver gives, lose their wires and are routed globally
  on their own on M5 to M7 with their old topology;
- every other net over 140 ps gets the first larger driver of its family
  that brings it under, or goes up too.

The repeaters of top-route-8 were switched off (``eco_slew_split 0``).
The wire holder of top-route-8 moved into flow/scripts/keep_wires.tcl,
shared with the B0 stage.

Result
======

::

    5_5_eco  before: hold -48.27 ps, setup -79.28 ps (as top-route-8)
             setup repair: 160 threshold-voltage swaps, 12 new widths;
             setup +5.02 ps on the old wires
             upper layers: 362 nets of 40 um or more on 53 paths within
             10 ps of setup, 240 nets slow in their wires, 2 whose driver
             no size mended; 24 drivers sized; 604 nets in all, routed
             globally on M5 to M7 (3.6 / 4.2 / 1.6% of those layers)
             421 hold buffers, 7 clock buffers; 706 cut nets; the
             incremental global route took 324 more, whose wires were put
             back
             eco_route try 2 (DRT-1231 on u_ingress2.entry_addr[16]_reg/SE
             again), after: hold +0.76 ps, setup -273.99 ps
    6_final  setup -273.99 ps (TNS -7,097), hold +0.76 ps; tree 465.9 to
             541.9 ps, skew 76.0 ps; 501 pins over 150 ps at SS, worst
             452.1 ps; GDS 0 errors

The fill data's chain into u_bank0 is the worst path again, now
fill_data[154]_reg to u_bank0/fill_data[154] through eight LVT BUFx3. Its
nets, routed again on the upper layers, came back longer than top-route-7's
routing had them::

    net        top-route-7   top-route-9   half-perimeter (um)
    net29597   62.5          89.2          59.8
    net29596   74.7          103.1         62.5
    net29595   71.7          124.4         56.5
    net29594   76.2          132.7         58.3
    net29593   44.0          94.5          40.3
    net29592   54.9          282.4         53.1

Reading: every net that the ECO routes again, whether cut by repeaters
(top-route-8) or held to the upper layers (this run), came back longer
than the main routing had it, and the long ones lie in the crowded rows
above the partitions. A post-route ECO at the top can therefore only swap
cells in place and add the few buffers that hold needs; the slow nets
must be mended before detailed routing (section 3 of the closure issue).
The next run (top-route-10) keeps the ECO to that.
