==========================================================================
top-route-10: the ECO cuts only the hold and clock buffers' nets
==========================================================================

top-route-7's database to detailed routing (same stamps, ``make gds
LEVEL=l1d_top -o build/l1d_top/5_4_route.odb -o partition-views``), then
the ECO stage of commit 85efee6 (flow/scripts/eco.tcl with
flow/l1d_top/eco_settings.tcl: ``eco_slew_split 0``, ``eco_upper 0``),
fill, final views and GDS, at 8 threads; 34.5 minutes from the stage's
extraction to the GDS.

Why
===

top-route-8 (repeaters on the slow nets) and top-route-9 (slow and long
nets routed again on M5 to M7) both lost setup in their ECO routing: every
net that the ECO routes again among the finished wires came back longer
than the main routing had it (runs/top-route-9.rst). This run keeps the
ECO to the edits that hold and port skew need, and repairs setup in place.

Flow
====

::

    5_5_eco  before (extracted, functional + capture reset): hold -48.27 ps,
             setup -79.28 ps
             setup repair (resizing only, 9,493 clock-network cells held):
             144 threshold-voltage swaps in place, 4 cells to a new width;
             setup +5.02 ps on the old wires
             7 clock buffers ahead of the return ports' clock-gate copies
             421 hold buffers beside their pins (u_reset_sync.stage1_n_reg/D
             a chain of four)
             690 cut nets; the incremental global route took 289 more,
             whose wires were put back
             eco_route try 1 stopped with DRT-1231 on
             u_ingress2.entry_addr[16]_reg/SE (as in top-route-7 to 9);
             try 2 with that instance's nets unrouted: 0 violations
             after: hold +1.42 ps, setup +5.02 ps
    6_final  setup +5.02 ps (TNS 0), hold +1.42 ps; tree 465.1 to 537.5 ps
             at SS, mean 503.6 ps, skew 72.4 ps; 293 pins over 150 ps at SS
             (report_check_types), worst 358.7 ps at _32429_/B; GDS 0 errors

Slow pins
=========

Of the 293 pins, 169 sit on nets driven by placement buffers (BUFx2 and
BUFx3, LVT) and 23 on the partitions' outputs. The worst are in the
prefetcher: six nets driven by place27528 to place27543 and place28056 to
place28066, each with a half-perimeter of 58 to 64 um, carry 223 to 267 um
of wire, and their global-route guides in top-route-7's
5_3_global_route.odb already total 252 to 291 um (M7 91 to 150 um on some).
The detour is made in global routing, around x = 250 to 330 um and y = 115
to 145 um, west of the prefetcher's densest rows (700 to 950 cells in a
25 x 10 um bin at x = 325 to 450 um, against 100 to 300 elsewhere above the
partitions). The ECO leaves these nets alone; they need a repair before
detailed routing, or placement that keeps them out of that window.

Two scratch global routes of top-route-7's tree database (5_2_cts.odb, 4
threads, the stage's script with its options swapped) tell where the
detour comes from. With the stage's own options (``-resistance_aware``)
the route repeats top-route-7's: setup -23.23 ps, hold +1.27 ps, and 178
pins over 150 ps on the global-route estimate (against 293 after detailed
routing). Without resistance-aware layer assignment the same six nets get
the same 252 to 292 um of guides, setup reads -114.65 ps and 356 pins are
over. The detour is in the two-dimensional route, not in layer
assignment. (The guide totals sum every guide box, the boxes at layer
changes too, so they run a little above the wire that follows them.)

Sign-off
========

``signoff run signoff/l1d_top.toml`` on this database, from a worktree of
commit 85efee6 whose build folder held top-route-10's final files, with
build/signoff/l1d_bank standing for bank-route-5's own sign-off of the same
partition GDS (folder so_top10)::

    slack       OPEN  53 of 54 items pass: setup in func at SS, TT and FF,
                      and every hold item (func, capture and shift) pass;
                      setup/capture/SS -10.04 ps, rst_n to
                      g_bank_rst[3].u_rst.u_reg/D (2 of 18,717 endpoints,
                      17.5 ps in all)
    electrical  OPEN  10 of 19 items pass: slew 293 pins over 150 ps at SS,
                      142 at TT, 97 at FF, worst _32429_/B 358.7 ps
    corners, parasitics, drc, lvs, crossings, power, grid PASS

The capture-mode miss is the ECO's, not the layout's: the ECO session read
its constraints before the parasitics, so the capture reset's budget,
which counts from the mean clock arrival, was placed on unannotated
clocks. A scratch session on this database reads the path at -11.98 ps
with the parasitics read first (as sign-off and the B0 stage read them)
and at -2.91 ps with the constraints first. eco.tcl now reads the
parasitics first (top-route-11).

Flat timing and insertion
=========================

``make check-flat`` and ``make check-insertion`` in the same worktree, on
this sign-off's netlist and parasitics and bank-route-5's (folder
so10build/flat_dev)::

    flat, func and capture, SS   setup -36.2 ps (139 and 141 endpoints,
                                 2,818 and 2,850 ps in all), all into
                                 u_bank0's fill_buffer registers; hold
                                 +3.2 ps
    flat, every mode, FF         hold +2.5 ps
    flat, shift, SS              setup and hold met
    insertion, func, SS          497.2 to 595.8 ps against 590 ps (389
                                 sinks over, all in the partitions);
                                 partition means 549.3 to 549.9 ps, skew
                                 63.3 ps in each; top registers 497.2 to
                                 574.2 ps, mean 540.1 ps, skew 77.1 ps;
                                 skew across levels 98.6 ps (limit 100 ps)

Top-route-5 read setup -327.2 ps flat and insertion up to 730.4 ps with
183.0 ps across levels. The flat setup miss is on the fill data's path
from fill_data[233]_reg (clocked at 525.4 ps) through ten placement
buffers and three of the partition's own hold buffers to
u_bank0/fill_buffer[233]_reg (clocked at 477.9 ps): the partition's timing
model lets the top's setup pass at +5.0 ps where the flat path misses by
36.2 ps.
