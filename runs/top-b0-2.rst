==========================================================================
top-b0-2: the top's B0 stage on top-route-10
==========================================================================

``make b0 LEVEL=l1d_top -o b0-partition-views ROUTE_THREADS=8 THREADS=8``
in a worktree of commit 85efee6 whose build folder held top-route-10's
final files, with the partition's B0 views of bank-b0-1 linked under
build/l1d_top_b0/partitions (``make b0-abstract LEVEL=l1d_bank`` had
written them; the partition's B0 rebuilt with this edit script gives the
same DEF). After the run the
header comment of flow/scripts/keep_wires.tcl was corrected; its code is
the run's.

Two starts on top-route-8 came first. The one with the edit of commit
60511b2 left 5,864 nets without wires after its edit, 109 of them clock
nets of the prefetcher's gated branches, against 3,158 nets cut or sent
to the upper layers; 3,668 of the 5,864 touch no new or resized cell. It was
stopped in its first routing. The edit now keeps every uncut net's wires
over the end of the incremental global route (flow/scripts/keep_wires.tcl,
as the A0 ECO does). The second start, with that change, found no wires to
put back, and was stopped in its first routing when top-route-10 became
the better A0 database. The nets left without wires beyond the cut ones
therefore lose them inside the edits, before the global route ends (the
resizer's tried and undone moves are the likely place; not traced); they
are routed again with the rest. On top-route-10 the edit also found none
to put back.

Round 1 edit
============

From 6_1_b0_edit_1.txt, with every mode's paths timed in one session
(scan_en and test_mode free, the capture reset's overlay read) under the
B0 rules (10 ps of hold uncertainty, 100 ps of transition)::

    before   setup -11.98 ps at SS (rst_n to g_bank_rst[3], the capture
             miss of top-route-10), +161.07 ps at FF
             hold -1.80 ps at SS, -3.31 ps at FF
             5,053 pins over 100 ps at SS, 676 at FF
    edits    614 nets slow in their wires, and 38 whose driver no size of
             its family mends, routed globally again on M5 to M7 (652)
             1,020 drivers resized (566 buffers, 262 scan flops, 99
             inverters, 93 others), 30 cells added by the hold repair
    after    setup -10.25 ps at SS, +161.06 ps at FF; hold +6.97 ps at SS,
             +3.04 ps at FF; 1,807 pins within 2 ps of 100 ps or over at SS
             and 724 at FF, on the old wires
    cut      2,559 nets around the new and resized cells

Scope against the start's 48,696 placed instances: 1,050 added or resized
(2.16%, limit 5%) and 162 moved (0.33%, limit 1%).

Round 1 routing
===============

Detailed routing of the first round at 8 threads, with the partition's
other runs and two sign-offs sharing the machine: 29,384 violations after
the first iteration, then 3,373, 2,084, 859, 664, 565, 492, 460, 415, 375,
346, 345, 243, 197, 130, 18, 18, 15, 13, 13, 13 and 0 after the 22nd (2 hours 20 minutes,
peak 13.0 GB). Extraction of the routed round followed.

Round 2
=======

The second round's edit stopped at its end: the global route of the 459
nets that it held to M5 to M7 finished with 3 overflows (1 on M5, 2 on
M7) and the router's GRT-0116 error ended the session, so the round's
report file was left empty. Its transition reports, written before the
stop, count 1,119 pins within 2 ps of 100 ps or over at SS and 489 at FF
after its edits on the first round's wires (1,807 and 724 after the first
round's edits).

There is no B0 database of the top, so the top's B0 sign-off, flat timing
and hand-off views of B0 were not run. The upper-layer route of the second
round needs room to overflow and settle (more congestion iterations, or
the overflowing nets given back their lower layers), and the ECO would
better start from an A0 top with fewer slow nets: 5,053 pins over 100 ps
at SS on top-route-10.
