=====================================================================
top-route-3: the top's own clock tree, clock strip, history SRAM row
=====================================================================

The top was rebuilt from synthesis on the views of bank-route-3 (rebuilt
from its tree stage in the same session with identical views: the MD5 of
its LEF and three Liberty views matched before and after). Flow at commits
c8e7ebb to the commit that adds this record; see "Constraints" below for
the one input that differs.

Diagnosis of top-route-2's tree
===============================

A script of the session read every clock sink of top-route-2 at SS with its
clock path (placement parasitics after the tree, extracted ones after
routing)::

    after the tree   534 to 697 ps, mean 595; 15 to 21 stages a register
    routed           514 to 971 ps, mean 635
    latest routed    pf_tag[66]_reg and its neighbours, 971 ps: behind the
                     ICGx1 gate u_prefetch.g_slot[1] and its own subtree,
                     274 ps later than after the tree

The tree builder put the 88 clock gates on a macro tree of their own, built
a subtree under each gate and delayed the 1,064 free registers to match with
delay buffers at the root. 3,637 of the 8,061 sinks lie in one 88 um column
at the centre.

The project's own register tree
===============================

flow/scripts/top_clock_tree.tcl (plan, section 8): leaf clusters of at most
20 registers and 25 um, each behind a BUFx8 or its own copy of its clock gate
(ICGx4); node buffers over at most 8 drivers; taps on a binary spine; delay
cells to balance taps, then node buffers. Tree experiments on top-route-2's
placed database (tree only, before repair, placement parasitics)::

    first cut (no reach limit, guessed delay step)   662 to 741 ps, mean 682
        a gate copy over 19 registers spread along a row: 47.8 fF, 203 ps
        of slew; the balance overshot (step 20 ps guessed, 28 ps measured)
    reach limits, measured step, port buffer         523 to 575 ps, mean 550
    same, after setup and hold repair                574 to 625 ps, mean 601

The 51 ps between the last two lines was the port buffer and its repeater:
placed at the southwest corner, where u_bank0 left no row, legalization
stacked them on the band and the port drove 118 um again. The top now keeps
a 6 um strip of rows west of u_bank0 for them (flow/l1d_top/settings.tcl,
clock_strip).

First attempt (history SRAMs as a 2 x 2 block)
===============================================

::

    4_place          setup -58.51 ps (scan_out[18]), TNS -671 ps
    5_2_cts          tree 526.2 to 580.6 ps, mean 559.7, skew 54.4
    5_3_global_route 0 overflow; setup -759.30 ps (TNS -107,777),
                     hold -152.31 ps (TNS -43,675)

Detailed routing was stopped after a minute. On global-route parasitics the
nets came out several times their placement estimate::

    net                         HPWL    wire cap, placed   global route
    _20693_ (2 pins)            25.0 um      4.33 fF          27.13 fF
    clock_node_1_net_141        35.0 um      7.58 fF          27.63 fF
    clock_tap_net_249          105.5 um     29.55 fF          59.00 fF
    net40320                    32.3 um      5.60 fF          28.72 fF

The guides of ``_20693_``, from (342.3, 149.4) to (320.3, 146.5), ran north
to y = 217.7 and back. The four history SRAMs stood in two columns at x 303.6
and 324.0, from y 119.9 to 208.2, and close M1 to M4: M2 and M4, the
horizontal layers below M6, had 15 um above the block and 4 um below it at
the die's centre, where the crossbar's horizontal wiring crosses. The
layers' overall use was low (M2 24.9%, M4 18.0%, M6 16.8%).

The SRAMs now stand in one row along the bottom of the top region, x 250.9
to 320.4, 42 um tall (flow/l1d_top/macros.tcl).

Second attempt (this run)
=========================

::

    4_place          setup -48.47 ps, TNS -4,128 ps
    5_2_cts          688 gate copies, 889 leaf drivers, node levels of 132
                     and 20 buffers, 4 taps, 5 spine buffers; 394 buffers on
                     enable nets (repair with scan_en and test_mode free);
                     3,615 hold buffers
                     tree 528.4 to 584.4 ps, mean 556.9, skew 56.0
                     setup -7.29 ps (TNS -17.7), hold +6.52 ps
    5_3_global_route 0 overflow (394 s); setup -229.67 ps (TNS -16,177),
                     hold -42.93 ps (TNS -17,853)

The worst setup paths at global route end on the enables of prefetch-slot
gate copies (u_prefetch.g_slot[2].u_gate.u_icg_copy_3/ENA): a gate copy is
clocked one leaf stage before its registers, and its enable comes from the
history pipeline's compare. The worst hold misses are input paths into the
request ingress (lsu_req2_addr[2] to u_ingress2.entry_addr[2]_reg, -42.9 ps
at FF). Detailed routing went ahead with both open, since another pass of
the whole top did not fit the session.

Constraints
===========

Placement to global routing of this run read the scan_out budget at 200 ps
outside in func and capture (commit c8e7ebb). The early sign-off in CI
failed on it: the limits hold scan_out to 430 ps outside in those modes. The
SDC is back at 430 ps (next commit); the ECO, fill, final reports and the
sign-off run read that SDC. A rebuild from the committed files differs from
this run in the repair of the scan_out paths.

Detailed routing, ECO and final stage
=====================================

Detailed routing converged to 0 violations (8 threads, about 2 hours beside
other runs). The hold ECO stage, on the session's own extraction of the
routed database::

    before: hold -50.90 ps, setup -239.17 ps
    370 endpoints in the window, 7 without setup room, none deeper

Its detailed routing of the cut nets stopped with DRT-1231 (u_config.
count_high[62]_reg/SE without an access point), as on a copy of
bank-route-2 before. The database of the ECO was not written. Fill, final
views and GDS were then made from the routed database
(``make ECO=0 ... gds``, with ``-o`` on the routed database and the
partition views, so that the SDC change above did not restart the level)::

    6_final   setup -239.17 ps (TNS -21,594), hold -50.90 ps (TNS -21,076),
              flow session on the extracted SPEF at SS and FF
              clock at SS: insertion 475.4 to 590.1 ps, mean 527.9 ps,
              skew 114.7 ps (top-route-2: 514.0 to 971.1, mean 635.0,
              skew 457.1)
              slew: pins over 150 ps remain, worst 597 ps at _31930_/A1
    6_final.gds  the four partitions merged, 0 errors

Sign-off and the project's own scripts on top-route-3
=====================================================

Run in the following session on a copy of the build folder, from a checkout
of the commit that adds this record (0991762), with ``signoff run
signoff/l1d_top.toml -j 6 --record``::

    SIGNOFF FAIL l1d_top (not signed off): 24 passed; failed: macros,
    levels; open: slack, clocks, electrical

    setup/capture/SS   -520.0 ps, rst_n to u_config.count_high[47]_reg/D,
                       2,173 of 18,414 endpoints
    setup/func/SS      -517.5 ps, u_bank0/ret_valid to
                       u_return.g_port[3].u_gate.u_icg_copy_1/ENA,
                       1,916 of 18,415 endpoints
    output_setup/SS    -338.1 ps, u_bank3/scan_out[3] to scan_out[19],
                       12 of 1,141 endpoints (func and capture)
    hold/func/FF       -104.7 ps, scan_in[5] to u_bank0/scan_in[1],
                       1,013 of 18,413 endpoints (the routed database
                       without the hold ECO)
    port_skew/SS       55.9 ps against 47.2 ps (capture), 52.5 ps (func)
    slew               2,437 pins over 150 ps at SS, worst 597.4 ps
                       (_31930_/A1)
    port_buffers       16 input ports reach logic without a buffer
                       (lsu_req0_op[1], lsu_req1_addr[2] and more)
    macros             the pending row of the stale partition LEF has
                       nothing under it any more (row removed)
    levels             l1d_bank: no sign-off run of the partition's own
                       in that copy's build folder (its run was made in
                       the original folder)
    IR drop            0.61%; power 47.7 mW, about the top's cells alone:
                       top-route-4, signed off beside its partition's run,
                       read 371.0 mW, which less four times the
                       partition's 80.9 mW is 47.6 mW, and 1.11% of drop.
                       That copy held no sign-off folder of the partition;
                       that this left the partitions' power out is
                       inferred, not traced

The project's scripts on the same databases (same copy)::

    make scan-sim LEVEL=l1d_top   SCAN PASS: 20 chains through the top,
                                  the partitions' chains included,
                                  0 bits wrong
    make check-b0 LEVEL=l1d_top   CHECK FAIL: 4,304 of 44,748 instances,
                                  9.62%, against 5%; hold at FF in func
                                  -109.7 ps on 1,059 endpoints

The first check-b0 run read 0 hold endpoints with ideal clocks: the script
looked for the stock tree's net names only. It now finds the top's own
tree too (commit "B0 count: a clock tree is also one that drives register
clock pins through buffers"); the figure above is from the fixed script.

::

    make check-flat       CHECK FAIL: setup -524.0 ps at SS in func (4,126
                          endpoints), -596.7 ps in capture (4,386); shift
                          setup met (+5,660 ps); hold -37.2 ps at SS (102
                          endpoints) and -96.6 ps at FF (1,069) in every
                          mode. Inside the partitions, setup down to
                          -332.0 ps (u_bank3) and hold down to -96.6 ps
                          (u_bank2) at FF: their paths from and to the top
                          see the top's tree.
    make check-insertion  CHECK FAIL: insertion 508.9 to 730.3 ps against
                          590 ps (22,566 sinks over), skew 221.3 ps across
                          levels against 100 ps; inside each partition
                          63.2 to 63.4 ps (limit 80 ps). Partition means
                          656.6 to 684.4 ps, top mean 566.2 ps: the
                          partitions' pins are reached about 90 ps later
                          than the 177 ps of insertion inside them needs.

Both read the partition's sign-off parasitics of bank-route-3 and the top's
from this sign-off run.
