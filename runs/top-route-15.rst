==========================================================================
top-route-15: the top of the current RTL on the signed-off partition
==========================================================================

The first top of the RTL of commit f8ae53e on (design review F13 and
F14), built from an empty top build folder on the partition of
bank-route-6 build f (SIGNOFF PASS in A0 and B0), started at commit
b4f7787 (its ECO stage reads eco.tcl of 63bb165 and the top's ECO settings
of 2c169cd, unchanged since):

    make LEVEL=l1d_top gds

with 4 threads for every stage and 12 for detailed routing and the ECO
(the top's own ROUTE_THREADS, commit 56c30f2; top-route-14 ran 8). Two
starts before this one were stopped: the first at 11 minutes, when
ROUTE_THREADS given on the command line reached the partition's make and
restarted its detailed routing under its running sign-off (nothing of the
partition was overwritten; its route stamp was put back), the second in
its tree stage, when the partition's views changed with build f.

What the ECO stage does new at the top (commit 2c169cd):

- eco_clock_early 35 ps: each port register clocked more than 35 ps
  before the port registers' mean at SS names the nearest clock gate
  above it, which gets a clock buffer; this replaces top-route-7's list
  of seven gate copies by name, which a new tree does not keep;
- eco_pin_out_load 4 fF and eco_pin_in_any: every partition output whose
  net at the top takes more than the 4 fF of the partition's sign-off, and
  every partition input whose edge is over 40 ps, gets a buffer at the pin,
  so that the partition's sign-off covers its side of each boundary net
  (issue 26, part 3).

Stages
======

From the flow's stage reports (SS with derate and uncertainty)::

    1_synth           5,606.3 um2 of top logic (the partitions as black
                      boxes)
    4_place           setup -6.81 ps (top-route-14: +4.00 ps)
    5_1_scan          4 top chains of 2,051 and 2,052 flops (4,499,
                      3,416, 4,372 and 4,913 um)
    5_2_cts           tree 537.9 to 595.7 ps, mean 564.3 ps, skew 57.7 ps
                      on the stage's wire model; setup -70.40 ps, hold
                      +6.33 ps after the stage's repair (top-route-14:
                      -79.77 ps, +7.25 ps); the trunk's balance added no
                      delay cell (top registers 563.2 ps, partition
                      registers 559.6 ps)
    5_3_global_route  0 overflow; setup -2.21 ps (TNS -5.09 ps), hold
                      +4.18 ps; 2 pins over 150 ps on the global routes
                      (_24522_/A at 198.5 ps) (top-route-14: -19.83 ps,
                      19 pins)

    5_4_route         0 violations after its iterations, 3,990 s on 12
                      threads (top-route-14: 5,874 s on 8)
    5_5_eco pass 1    before: hold -35.57 ps, setup -81.84 ps (extracted;
                      top-route-14: -37.17 ps, -94.90 ps); clock early:
                      2,125 port registers, mean 523.7 ps, 25 more than
                      35 ps early, none behind a clock gate, so no clock
                      buffer; 2,394 partition pins buffered (1,289
                      outputs over 4 fF, 863 inputs over 40 ps, 59
                      outputs within 60 ps of setup, 183 inputs for
                      hold); setup +14.11 ps after repair by resizing,
                      -24.64 ps after 22 drivers sized for slew (the new
                      pin buffers' nets are not yet extracted); 266 hold
                      buffers; 5,167 nets cut (top-route-14: 1,397)

Stage times: global placement 560 s, placement 89 s, tree 1,424 s, global
routing 4,194 s, detailed routing 3,990 s, ECO pass 1 edit about 4
minutes.

The ECO's routing of pass 1 began with 21,984 violations after its first
iteration (top-route-14's first pass routed 1,397 cut nets in 10 to 15
minutes): the pin buffers stand at the partitions' pins, and the 5,167 cut
nets are routed again where the partitions' pins crowd. It ended with 0
violations after 23 iterations, in about 55 minutes::

    5_5_eco pass 1    after routing: hold +1.54 ps, setup -185.94 ps (TNS
                      -6,437.6 ps, 143 endpoints), top-route-14: +3.42 ps,
                      -24.98 ps

A timing session on pass 1's database and extraction
(``make run-script LEVEL=l1d_top``) gives the worst path as a fill data
chain into u_bank0, fill_data[160]_reg to u_bank0/fill_data[160]: among
its eleven repeaters, wire40049 (BUFx6f) drives 44.9 fF and the next one,
wire40048, takes 205.9 ps; the chain ends in its pin buffer eco_pin_151.
The nets that the pass cut around the new pin buffers came back longer on
the crowded tracks beside the partitions' pins, the hazard that the top's
ECO settings record for top-route-8 and top-route-9. Buffering every
partition pin by load after detailed routing therefore costs setup that
the pass itself cannot see, and the boundary repair belongs before
detailed routing (at global routing, where every net is routed from
scratch) or on the nets that the flat electrical report names; that is
for the next build.

Pass 2's edit read setup -185.94 ps and hold +6.02 ps on pass 1's wires
and brought setup to -11.23 ps by resizing on the old wires; its
legalization then stopped the stage::

    [ERROR DPL-0033] detailed placement checks failed.

on 18 cells it lists, among them eco_pin_994 to eco_pin_1687 (pin buffers
of the first pass) and repeaters resized in place (place37686, wire40302,
wire43118 and others): the cells that the pass widens beside the
partitions' pins find no legal site among the first pass's pin buffers.
The stage ended there (make: error in eco-stage), so top-route-15 has no
final database. The stages up to detailed routing stand in the build
folder (5_4_route.odb); the ECO stage starts again from them.
