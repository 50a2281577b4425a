==========================================================================
top-route-11: the ECO reads the parasitics before the constraints
==========================================================================

top-route-7's database to detailed routing (same stamps, ``make gds
LEVEL=l1d_top -o build/l1d_top/5_4_route.odb -o partition-views``), then
the ECO stage with flow/scripts/eco.tcl reading the extracted parasitics
ahead of the constraints, fill, final views and GDS, at 8 threads; 32
minutes from the stage's extraction to the GDS. The finishing stage was
then run once more with flow/scripts/finish.tcl reading the constraints
again after its extraction; it wrote the same database (6_final.odb
5d61f751..., 6_final.def d05144b4...) and a corrected report. After the run the
header comment of flow/scripts/keep_wires.tcl was corrected; its code is
the run's.

Why
===

top-route-10's sign-off missed setup in capture by 10.0 ps on rst_n to
g_bank_rst[3].u_rst.u_reg/D, which its ECO had read at +5.0 ps. The
capture reset's budget, like every port budget, counts from the mean clock
arrival (``at_mean_arrival``), and the ECO placed it before reading the
parasitics. A scratch session on top-route-10 reads the path at -11.98 ps
with the parasitics first and at -2.91 ps with the constraints first. The
final report had the same order, and read setup +5.02 ps where sign-off
read +0.63 ps (l2_req_ready to u_l2_req.read_select[3]_reg).

Flow
====

::

    5_5_eco  before (extracted, functional + capture reset): hold -44.37 ps,
             setup -88.35 ps
             setup repair (resizing only, 9,493 clock-network cells held):
             158 threshold-voltage swaps in place, 6 cells to a new width;
             setup +3.53 ps on the old wires
             7 clock buffers ahead of the return ports' clock-gate copies
             409 hold buffers beside their pins (400 endpoints)
             702 cut nets; the incremental global route took 309 more,
             whose wires were put back
             eco_route try 2 (DRT-1231 on u_ingress2.entry_addr[16]_reg/SE
             in try 1), 0 violations
    6_final  setup +3.84 ps (TNS 0), hold +5.46 ps (functional mode,
             constraints read after the extraction); tree 465.1 to 537.5
             ps at SS, skew 72.4 ps; 293 pins over 150 ps at SS; GDS 0
             errors

Sign-off
========

``signoff run signoff/l1d_top.toml --only timing`` on this database, from
a worktree of commit 190d4cb's flow whose build folder held top-route-11's
final files (folder so_top11), 56 minutes::

    slack       OPEN  52 of 54 items pass: every setup item (func, capture
                      and shift at SS, TT and FF) passes, the capture
                      reset's path to g_bank_rst[3] among them;
                      hold/capture/FF and hold/shift/FF -0.77 ps, rst_n to
                      u_reset_sync.stage1_n_reg/D (1 of 18,737 endpoints)
    electrical  OPEN  10 of 19 items pass: slew 293 pins over 150 ps at SS,
                      142 at TT, 97 at FF, worst _32429_/B 358.7 ps (as
                      top-route-10)
    parasitics, corners PASS
    clocks      PASS  15 of 15 items: port skew 38.5 ps at SS (limit
                      47.15 ps), lsu_ret1_data[7]_reg/CLK at 465.1 ps
                      against a mean of 503.6 ps
    sdc, constrained, exceptions PASS
    verdict     SIGNOFF PARTIAL (6 groups passed; slack and electrical
                      open; the rest not run with --only timing)

The hold miss: the setup repair swapped rst_n's input buffer input40002 to
SLVT (BUFx4f), which serves both the capture reset's setup path and the
synchronizer's hold path, and the ECO then put four BUFx2 in front of
u_reset_sync.stage1_n_reg/D for a -47.21 ps miss. Its window asks for
57.2 ps (the miss and its 10 ps margin) and counts 15 ps a buffer; at FF
each BUFx2 gives about 11.5 ps, so the chain gave 46 ps. A fifth link, or a
step taken from the buffer's own delay, mends it; not run here.

Not run on this database: the full sign-off, flat timing, insertion and
the B0 count. ``make scan-sim LEVEL=l1d_top`` on its netlist passes: 20
chains of 1,233 to 2,052 flops, 18,218 bits compared, none wrong (16.5 minutes).
