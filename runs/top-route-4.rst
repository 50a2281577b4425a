==========================================================================
top-route-4: make signoff from an empty build folder, both levels
==========================================================================

The first run of ``make signoff`` end to end: a fresh checkout, an empty
build folder (a link to a folder outside the checkout), default thread
counts (4 for the stages, 8 for detailed routing and the ECO, 8 cores for
each sign-off run).

Attempts
========

1. At commit bc879d7 the partition was built from synthesis to its views;
   the top then synthesized the partition again, with the partition's
   settings and constraints: LEVEL_DIR, SETTINGS and SDC were exported by
   the parent make and taken by the top's sub-make through ``?=``. The run
   was stopped at the top's global routing. Fixed in commit 29ad990: every
   sub-make of make signoff runs with those variables unset, and
   signoff-levels stops when the top's synthesis report names another
   module (that run's top fails it).
2. At commit 29ad990, the same build folder with the top's folder removed:
   the partition's stamps matched, so it was not built again, and the top
   was built from synthesis to GDS.
3. The checkout was brought to 387344d while the top's ECO ran (the commits
   in between change only the pending list, the records, the B0 script and
   release.mk, none of them an input of a stage). The make, which had read
   release.mk at 29ad990, was stopped three minutes into the partition's
   sign-off run and started once more, so that its sign-off runs pass
   ``--record``: both levels were up to date, and every sign-off step ran
   at 387344d.

The partition
=============

Built from an empty folder, its abstract LEF and its three Liberty views
have the same MD5 sums as bank-route-3's (cb3fd947..., 10616e6e...,
ae8f471b..., 86c1af5c...): the partition's build repeats exactly at these
thread counts. Its GDS file differs from bank-route-3's in its bytes; the two
were not compared shape by shape.

Stage times (s): synth 16, floorplan 6, pdn 6, global_place 194, place 52,
scan_stitch 8, cts 91, global_route 567, detail_route 694, finish 51,
stream_gds 5, abstracts 20 to 23 each.

The top
=======

::

    4_place           setup -194.72 ps (scan_out[19], the partition chain
                      end of u_bank3 to the west edge), TNS -640 ps
    5_1_scan          20 chains
    5_2_cts           726 gate copies of 88 clock gates, 924 leaf drivers,
                      node levels of 133 and 21 buffers, 4 taps, 5 spine
                      buffers; 3,687 hold buffers
                      tree 511.6 to 562.5 ps, mean 535.6, skew 50.9
                      setup +1.29 ps, hold +5.23 ps
    5_3_global_route  0 overflow; setup -253.19 ps (TNS -20,127),
                      hold -43.95 ps (TNS -16,114); layer use M2 25.4%,
                      M3 18.5%, M4 18.4%, M5 9.4%, M6 15.9%, M7 2.6%
    5_4_route         0 violations after 23 iterations, 3,262 s;
                      1,106,145 um of wire
    5_5_eco           before: hold -36.81 ps, setup -261.66 ps (the
                      session's own extraction, SS and FF); 1,097 buffers,
                      1,344 cut nets; 4 endpoints without setup room
                      (head_bank[1]_reg/D at -26.5 ps and
                      head_bank[0]_reg/D at -23.0 ps among them)
                      detailed routing stopped twice with DRT-1231, on
                      u_prefetch.u_art.g_line[3].g_stage[2].tag[0]_reg/SE
                      and u_prefetch.u_art.entry_region[286]_reg/SE; the
                      stage routed those instances' nets anew and its third
                      try ended with 0 violations
                      after: hold -26.59 ps, setup -262.27 ps
    6_final           setup -262.27 ps (TNS -25,071), hold -26.59 ps
                      (TNS -1,903); clock at SS: insertion 504.1 to
                      629.1 ps, mean 552.2, skew 125.0; pins over 150 ps of
                      slew, worst 670.4 ps (u_prefetch.u_hist.
                      stage2_word[105]_reg/SI)
    6_final.gds       the four partitions merged, 0 errors

Stage times (s): synth 12, floorplan 6, pdn 9, global_place 384, place 113,
scan_stitch 10, cts 356, global_route 494, detail_route 3,262, eco 84 for
the edit and about 30 minutes for its three routing tries, finish 149,
stream_gds 34.

Sign-off
========

make signoff ran both sign-off runs with ``-j 8 --record``::

    signoff-l1d_bank   632 s  SIGNOFF PASS l1d_bank: 27 passed; not
                              applicable: frozen, antenna, rebuilt, levels,
                              goals, faults, record
                              setup +9.9 ps, hold +6.0 ps, IR drop 0.52%,
                              power 80.9 mW (as bank-route-3)
    signoff-l1d_top   4824 s  SIGNOFF OPEN l1d_top (not signed off): 26
                              passed; open: slack, clocks, electrical

The top's open items, each under its row of signoff/pending::

    setup/capture/SS   -555.0 ps, rst_n to u_fill.beat_valid_reg/D,
                       2,216 of 18,452 endpoints
    setup/func/SS      -526.8 ps, u_bank0/ret_port[0] to
                       u_return.g_port[2].u_gate.u_icg_copy_9/ENA,
                       1,923 of 18,453 endpoints
    setup/func/FF      -38.4 ps, u_bank0/replay_port[1] to
                       req_entry[2]_reg/D, 4 endpoints
    output_setup/SS    -361.1 ps, u_bank3/scan_out[3] to scan_out[19],
                       10 of 1,141 endpoints
    hold/SS            -68.8 ps, scan_in[7] to u_bank0/scan_in[3],
                       5 endpoints (every mode)
    hold/FF            -80.8 ps, scan_in[5] to u_bank0/scan_in[1],
                       469 endpoints (every mode)
    port_skew/SS       73.4 ps in capture (evict_dropped[0]_reg/CLK),
                       49.6 ps in func, against 47.2 ps
    slew               2,408 pins over 150 ps at SS (worst 670.4 ps,
                       u_prefetch.u_hist.stage2_word[105]_reg/SI),
                       1,152 at TT, 945 at FF
    port_buffers       22 input ports reach logic without a buffer

Passed among the rest: lvs, drc, routing (0 router violations), grid, ir
(1.11% of the supply, 7.8 mV), macros (the partition's views), levels (the
partition's own sign-off run judged its GDS), crossings, gatesim, equiv,
bench, coverage, mutants, sdc, exceptions. Power 371.0 mW with the four
partitions. Clock latency 552.2 ps mean.

Against top-route-3's sign-off, the hold ECO took hold at FF from
-104.7 ps on 1,013 endpoints to -80.8 ps on 469, and at SS from -86.2 ps
on 115 endpoints to -68.8 ps on 5 (top-route-3 had no ECO). The misses
left start at the scan_in ports and end on the partitions' scan_in pins.
The ECO's own session read the worst hold at -36.8 ps before its edits and
-26.6 ps after, where sign-off reads -80.8 ps: the difference between the
two sessions is not traced yet. Setup is 35 ps worse than top-route-3's
(-520.0 to -555.0 ps at SS).

The project's scripts, as make signoff ran them (summary.txt)::

    scan-sim-l1d_bank     pass    95 s   SCAN PASS, 4 chains
    scan-sim-l1d_top      pass  1020 s   SCAN PASS, 20 chains through the
                                         top with the partitions' chains
    shares-l1d_bank       pass     4 s   4.49% SLVT, 5.77% hold buffers,
                                         58.41% utilization
    shares-l1d_top        pass    19 s   3.80% SLVT, 3.94% hold buffers,
                                         54.77% utilization
    b0-l1d_bank           pass   257 s   256 of 28,871 instances, 0.89%
    b0-l1d_top            FAIL   615 s   3,742 of 45,585 instances, 8.21%,
                                         against 5%; hold with 10 ps of
                                         uncertainty -73.8 ps at SS (6
                                         endpoints), -85.8 ps at FF (526);
                                         12,073 pins over 100 ps at SS
    flat-timing           FAIL   345 s   setup -535.8 ps at SS in func
                                         (4,874 endpoints), -602.4 ps in
                                         capture (5,163); shift setup met;
                                         hold -29.1 ps at SS (3 endpoints),
                                         -45.0 ps at FF (424), every mode
    clock-insertion       FAIL    96 s   539.6 to 716.6 ps against 590 ps
                                         (23,118 sinks over); skew 177.0 ps
                                         across levels against 100 ps; 63.4
                                         ps inside each partition; partition
                                         means 651.0 to 670.8 ps, top mean
                                         591.9 ps
    four-state-reset      pass    49 s   RESET PASS at both levels

The hold-buffer share of the top counted only repair_timing's buffers;
with the ECO's 1,097 (check-shares fixed at 6dab510, run on this build
folder) it is 4,784 buffers, 5.11% of the cell area, under the 8% limit.

What the figures say
====================

- The partitions' registers are clocked about 60 to 80 ps after the top's
  (flat at SS with derate), although the tree stage balanced them at 535.1
  and 545.6 ps with its own model of 177 ps inside a partition: the model
  misses the derated, routed insertion. Every register is also over the
  590 ps of R8; the root's eight repeaters from the southwest corner to the
  spine take about 285 ps.
- A trial on top-route-3's tree database with 12% of M2 to M5 held back in
  global routing instead of 25% read setup -144.8 ps at global route
  against -229.7 ps, but its detailed routing still had 4,150 violations
  after ten iterations (253 with 25%) and was stopped. In that trial's
  global route the means of the four taps' registers spread from 569 to
  614 ps, against 554 to 558 ps after the tree (a script of the session,
  not in the repository): the tree's upper nets grow unevenly in routing,
  and the worst path there had 145 ps of skew between its two registers.
- A trial of slew repair in the ECO stage on top-route-3's routed database
  took the pins over 150 ps at SS from 2,325 to 1,646; it is in the flow
  since commit 5638f39 and has not run in a full pass.

Hand-off views
==============

``make handoff LEVEL=l1d_top`` in the same checkout (387344d) and build
folder, after make signoff: the abstract views took 92, 74 and 70 s (SS, TT,
FF), each in a session of its own. The views are of a top that is not
signed off. Its manifest (SHA-256)::

    bdd8b9fef2cae309f4046acb0a8c263620f64b28355b16ff260a522c68a01134  l1d_top.gds
    ce351248d1f3706b64388acc6d06b50fd763bb94885328c5e05538f14544a44e  l1d_top.lef
    f8542c419867edb9b217c803e61303e833e0a32be3b3aaeceed3e14a4af222c2  l1d_top.spef
    0225a37b6ba2311060ef16eb38208e6d75082c659d985752d59ca28976970809  l1d_top.v
    10967555f81c57072fecc66d6c38d1cedd90be4500ac9c08d3d7ba5a44da892c  l1d_top_capture.sdc
    19b876f545380f86457f03edf0fa9fb9c6db0f433e903a0d4b92efb8ac993c14  l1d_top_ff.lib
    a8697bf3e7801611ac39d422749ac477a4e04d93d727cbfeba684e5080463a47  l1d_top_func.sdc
    e9b14a75205171a7e4868120616816dc9345174dddaf31ca2f11056f5b5968d5  l1d_top_shift.sdc
    db5a42155273d91ced4bd3a9eb76a771ea4a483cddc40b81424f051c1edb2776  l1d_top_ss.lib
    7c593b3c328308d14c1b3701a16b135420fb67c2ea8ee7c42620ac74ffa3a0dd  l1d_top_tt.lib
