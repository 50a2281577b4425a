==========================================================================
top-route-12: repair on global-route parasitics at the top
==========================================================================

The slow pins of the top (293 over 150 ps at SS on top-route-10 and
top-route-11) stayed after three post-route attempts (top-route-8, -9,
-10), so this run moves their repair ahead of detailed routing, as
section 3 of the closure issue asks. Trials first, each from the same
inputs in a folder of its own, judged at global route; then the run.

Cause, read on top-route-7's global routes
==========================================

Trial t10_res of top-route-11's record (top-route-7's tree database routed
globally again with the flow's options) has 178 pins over 150 ps on its
global-route parasitics. Their nets, with the global router's guides
against the half-perimeter (scratch script grslew.tcl, 118 nets):

* About 20 nets of 40 to 60 um half-perimeter between x 268 and 330 um at
  y 128 to 136 um, each driven by a BUFx2 or BUFx3 placement buffer, have
  guides of 200 to 320 um (4 to 5.3 times). net27536 (place27536 at x 327
  um to three OAI21 at x 267 to 303 um, all at y 128 um) climbs to y 180 um
  on M3, M5 and M7 and comes back: the horizontal layers between y 128
  and 177 um over x 265 to 327 um are full. Those are the worst pins, 256
  to 395 ps.
* Most of the rest are nets of 57 to 94 um half-perimeter behind LVT BUFx3
  placement buffers (70 of the 118 nets), routed on M2 to M4, where a BUFx3
  at SS reaches 150 ps on about 75 um of wire.

Trials
======

::

    trial  change (from top-route-7's inputs)          result
    t4     global routing holds back 10% of M4 to M7   setup -25.41 ps, hold -4.76 ps,
           (25% of M2-M3), tree database as t10_res    249 slow pins (t10_res: -23.23,
                                                       +1.27, 178): worse, dropped
    v2     repair_wire_length 60 um (from 100)         setup at placement -21.07 ps
           from global placement                       (top-route-7 +6.87), after the
                                                       tree -112.96 ps, TNS -31,331 ps
                                                       (-89.50, -15,354): the fill
                                                       data's chain to u_bank0 doubled
                                                       its BUFx3 repeaters; stopped at
                                                       global route, dropped
    v1     v2 with routability-driven global           placement -11.08 ps, tree
           placement, target congestion 0.90           -144.78 ps (TNS -48,037); the
                                                       placer inflated 2% of the
                                                       congested tiles' area, its
                                                       measure went from 0.99 to
                                                       0.96: stopped, dropped
    t3     repair on global-route parasitics outside   repair_design went through
           the incremental router, then a global       26,000 of 50,629 drivers in 11.5
           route from scratch (global_route_repair 2)  minutes and 44,000 in 30, adding
                                                       862 buffers, then stopped with
                                                       GRT-0183 (heap underflow in 3D
                                                       maze routing) on net48757, a
                                                       net of its own

(setup and hold in ps from each trial's report on its global routes; slow
pins over 150 ps at SS on the same parasitics.)

GRT-0183 is a known fault of this router build (OpenROAD issues 10156 and
10273; fixed after the installed 26Q2 by recovering the edge instead of
stopping). The stage now catches it: a repair step that stops on it is
taken again after a global route from scratch, the cells already added
staying (flow/scripts/global_route.tcl). Any other error, or a fourth
stop, still ends the stage.

The run
=======

Global routing with repair (global_route_repair 2) from top-route-7's tree
database: ``make LEVEL=l1d_top THREADS=4 -o partition-views -o
build/l1d_top/5_2_cts.odb build/l1d_top/5_3_global_route.odb`` (the stages
up to the tree are top-route-7's; their stamps predate later comment
changes, which is why the tree database is marked up to date), then
``make gds`` on from there, detailed routing and ECO at 8 threads.

A first attempt caught GRT-0183 and routed again inside the same session;
that route stopped with GRT-0171 (invalid gcell index), so a stopped
session now saves its database and make starts a new one from it
(flow/backend.mk, GR_TRIES). The stage took three sessions, 4,917 s in
all::

    session 1  global route 1,130,944 um, 0 overflow; repair_design
               stopped with GRT-0183 at 44,000 of 50,629 drivers, 862
               buffers added so far
    session 2  global route from the saved database, 1,135,768 um;
               repair_design stopped with GRT-0183 at 46,000 drivers, 377
               buffers added
    session 3  global route 1,131,280 um; repair_design finished: 91 slew
               violations found, 147 buffers in 89 nets, 5 resized;
               setup repair: 163 endpoints, 238 resized (200 threshold-
               voltage swaps), 1 buffer; hold repair: 3 buffers; on the
               first routes setup +21.46 ps, hold +14.56 ps; detailed
               placement; global route from scratch 1,133,287 um, 0
               overflow

    5_3_global_route  setup -23.47 ps (TNS -76.08 ps), hold +9.91 ps;
                      no pin over the slew or capacitance limit on the
                      global-route parasitics (report
                      5_3_global_route_electrical.txt lists none);
                      85,403 um2 of cells

against top-route-7's global route without repair (trial t10_res): setup
-23.23 ps (TNS -174.8 ps), hold +1.27 ps and 178 pins over 150 ps. The
worst setup path is still the fill data's chain of BUFx3 repeaters into
u_bank0 (fill_data[227]_reg, launched at 572.9 ps).

Detailed routing, ECO and final views (``make gds``, commit baea614's
flow; 8 threads for routing and ECO, 4 for the rest)::

    5_4_route  26,345 violations after the first iteration, then 7,433,
               6,218, 922, 404, 321, 256, 145, 75, 69, 45, 5, 4, 4, 1, 1
               and 0 (2,926 s; top-route-7: 2,474 s); 1,033,263 um,
               650,484 vias
    5_5_eco    before (extracted): hold -42.45 ps, setup -65.85 ps
               setup repair in place: 66 threshold-voltage swaps, 8 cells
               to a new width; setup +5.27 ps on the old wires
               7 clock buffers ahead of the return ports' gate copies,
               312 hold endpoints, 318 hold buffers (five ahead of
               u_reset_sync.stage1_n_reg/D, at -42.45 ps); 631 cut nets;
               eco_route try 2 (DRT-1231 on lsu_ret1_data[6]_reg/SE in
               try 1), 0 violations
               after: hold +5.37 ps, setup +2.59 ps
    6_final    setup +2.59 ps (TNS 0), hold +8.27 ps; tree 463.6 to 533.7
               ps at SS, mean 503.1 ps, skew 70.1 ps; 85,427 um2 of
               cells; GDS 0 errors
               12 pins over 150 ps at SS (top-route-11: 293), worst 169.8
               ps at place38266/A:
                 8 are SE pins of the L2 request slots' clock-gate copies
                 (u_l2_req.g_bank[0,2].g_slot[0,1].u_gate.u_icg_copy_2/3),
                 151.4 to 159.5 ps, on the scan_en tree: repair at global
                 route runs with scan_en held at 0 by case analysis
                 (hold_repair_shift 0), and repair passes by a net that
                 case analysis holds, so that tree was last repaired at
                 placement;
                 4 are repeater inputs (place38266, place29767, wire40515,
                 place33057; 157.3 to 169.8 ps), nets whose routed wire
                 came out slower than the 30% margin of the repair at
                 global route covers (not traced further).

Sign-off and the project's checks
=================================

``signoff run signoff/l1d_top.toml --only timing -j 8`` from the main
checkout at commit baea614 with bank-route-5's run linked as
build/signoff/l1d_bank (folder build/signoff/l1d_top)::

    slack       FAIL  53 of 54 items pass: every hold item (func, capture
                      and shift at SS, TT and FF) and every setup item but
                      setup/capture/SS, -6.4 ps, rst_n to
                      g_bank_rst[3].u_rst.u_reg/D (2 of 18,717 endpoints,
                      10.3 ps in all)
    electrical  OPEN  slew: 12 pins over 150 ps at SS, 6 at TT, 7 at FF;
                      worst place38266/A 169.8 ps (SS), wire40515/A 161.2
                      ps (TT), 164.7 ps (FF)
    clocks      PASS  port skew 39.5 ps (limit 47.15 ps); clock skew 70.1 ps
    parasitics, corners, constrained, exceptions, sdc  PASS

The run ends SIGNOFF FAIL, not OPEN: while it ran, signoff/pending had no
row for the top's slack (commit 9f2067f had removed it after
top-route-11b); the row is back, with this run's figure.

``make scan-sim LEVEL=l1d_top`` on a copy of this database's netlist: SCAN
PASS, 20 chains, 18,218 bits compared, none wrong.

``make check-flat`` and ``make check-insertion`` on this sign-off's
netlist and parasitics with bank-route-5's::

    flat setup  -44.8 ps at SS in func (118 endpoints, TNS -2,031.9 ps)
                and capture (120), all into u_bank0 (top-route-10: -36.2
                ps); the other partitions +11.2 ps inside; shift met
    flat hold   met in every mode: +25.7 ps at SS, +1.4 ps at FF
    insertion   partitions 539.5 to 608.6 ps (629 sinks over 590 ps),
                top registers 495.5 to 570.4 ps; skew 113.1 ps across
                levels (limit 100 ps), 63.3 to 63.4 ps inside each
                partition (limit 80 ps), 74.9 ps among the top's
                registers (top-route-10: up to 595.8 ps, 98.6 ps across)

The partitions are clocked about 10 ps later than in top-route-10: the
global route from scratch after the repair took the partition trunk's
nets on other tracks (not traced further). Those two project checks are
worse here than on top-route-10, the slow pins and the sign-off's setup
better.

Not run on this database: the full sign-off (drc, lvs, power, ir,
levels and the rest), ``make signoff --record``, the B0 stage.
