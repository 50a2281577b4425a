==================
Longbill-L1D runs
==================

Each run that decided something is listed below, with the stage that it
reached and its figures at SS with OCV and uncertainty. Timing before the
clock tree uses ideal clocks and parasitics estimated from placement. A short
record of each run follows the table, in a file of its own.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Commit
   * - bank-place-1
     - l1d_bank
     - detailed placement
     - -3.6
     - -20.6
     - not timed
     - not routed
     - not run
     - die 167.56 x 113.40 um, 55.8% placed
     - 702e93c (RTL), ff9d317 (flow)
   * - bank-place-2
     - l1d_bank
     - detailed placement
     - -2.6
     - -13.6
     - not timed
     - not routed
     - not run
     - die 167.72 x 113.40 um, 56% placed
     - 49f6e35
   * - top-place-1
     - l1d_top
     - detailed placement
     - -1.4
     - -2.4
     - not timed
     - not routed
     - not run
     - die 704.75 x 224.91 um, 54% placed
     - 49f6e35
   * - bank-route-1
     - l1d_bank
     - GDS and full sign-off
     - -31.4
     - -1,517
     - +5.9 (FF)
     - 0
     - 0 (router and deck)
     - die 167.72 x 113.40 um, 58.0%
     - the commit that adds this record
   * - bank-route-2
     - l1d_bank
     - GDS and full sign-off
     - +10.4
     - 0
     - -1.8 (FF, 5 endpoints)
     - 0
     - 0 (router and deck)
     - die 167.72 x 113.40 um, 57.9%
     - the commit that adds this record
   * - bank-route-3
     - l1d_bank
     - GDS and full sign-off (PASS)
     - +9.9
     - 0
     - +6.0 (FF)
     - 0
     - 0 (router and deck)
     - die 167.72 x 113.40 um, 58.4%
     - the commit that adds this record
   * - top-route-1
     - l1d_top
     - GDS and full sign-off
     - -557.8
     - -310,900 (func, SS)
     - -395.5 (SS)
     - 0
     - 15 (router), 77 (deck)
     - die 704.75 x 224.91 um, 54.9%
     - the commit that adds this record
   * - top-route-2
     - l1d_top
     - GDS and full sign-off
     - -561.5
     - -229,700 (func, SS)
     - -406.6 (SS)
     - 0
     - 0 (router and deck)
     - die 704.75 x 224.91 um, 54.9%
     - the commit that adds this record
   * - top-route-3
     - l1d_top
     - GDS (hold ECO stopped, DRT-1231); sign-off FAIL, 24 passed (run in the next session)
     - -239.2 (sign-off -520.0)
     - -21,594
     - -50.9 (sign-off -104.7, FF)
     - 0
     - 0 (router)
     - 54.73% utilization, 44,748 cells
     - c8e7ebb to the commit that adds its record
   * - bank-route-4
     - l1d_bank
     - GDS and full sign-off (make signoff from an empty build folder): SIGNOFF PASS, 27 passed
     - +9.9
     - 0
     - +6.0 (FF)
     - 0
     - 0 (router and deck)
     - views identical to bank-route-3's (MD5)
     - bc879d7 (built), 387344d (signed off); record runs/top-route-4.rst
   * - top-route-4
     - l1d_top
     - GDS and full sign-off (make signoff from an empty build folder): SIGNOFF OPEN, 26 passed
     - -262.3 (sign-off -555.0)
     - -25,071
     - -26.6 (sign-off -80.8, FF)
     - 0
     - 0 (router and deck)
     - 54.77% utilization, 45,585 cells
     - 29ad990 (built), 387344d (signed off)
   * - bank-route-5
     - l1d_bank
     - GDS and full sign-off, rebuilt on a new machine: SIGNOFF PASS, 28 passed
     - +9.9
     - 0
     - +6.0 (FF)
     - 0
     - 0 (router and deck)
     - views identical to bank-route-3's (MD5)
     - 45e0504 (built), 0eef0c2 (signed off); record runs/top-route-5.rst
   * - top-route-5
     - l1d_top
     - GDS without the hold ECO (stopped); sign-off of the timing group: OPEN (slack, electrical)
     - -295.1 (sign-off -295.1)
     - -142,966
     - -50.4 (sign-off -50.4, FF)
     - 0
     - 0 (router)
     - 55% utilization
     - 64e9b70 (to routing), 1c22e8d (final views, sign-off)
   * - top-gr-6
     - l1d_top
     - global route (replay offers registered)
     - -167.4
     - -29,915
     - -33.8 (FF)
     - 0
     - not routed
     - not counted
     - bf4faf4 (allocator), 9b2fa02 (tree stage); record runs/top-gr-7.rst
   * - top-gr-7
     - l1d_top
     - global route (replay offers registered, return select from the grants)
     - -110.7
     - -8,449
     - -62.5 (FF)
     - 0
     - not routed
     - 27,146 synthesized cells
     - bf4faf4, 9b2fa02; record runs/top-gr-7.rst
   * - bank-b0-1
     - l1d_bank (B0)
     - timing ECO from bank-route-5's routed database, GDS and full sign-off: SIGNOFF PASS, 29 passed
     - +7.8
     - 0
     - +3.9 (FF, 10 ps uncertainty)
     - 0
     - 0 (router and deck)
     - 296 added or resized (1.03%), 33 moved (0.11%)
     - bcbb3ff and the commit that adds its record; record runs/bank-b0-1.rst
   * - top-b0-1
     - l1d_top (B0)
     - timing ECO from top-route-5's routed database on the B0 partition's views, stopped in the first round's detailed routing
     - -424.4 (edit, scan_en free)
     - not timed
     - -9.1 (FF, edit, old wires)
     - 0
     - 4,285 (router, 5th iteration)
     - 1,120 added, 1,921 resized (6.73%), 483 moved (1.07%)
     - 5d42ecc; record runs/top-b0-1.rst
   * - top-route-6a
     - l1d_top
     - global route (resistance-aware layer assignment, repeaters every 100 um); detailed routing stopped after minutes for the slew found at global route
     - -4.9
     - -9
     - -20.5 (FF)
     - 0
     - not routed
     - 55% utilization; 437 pins over 150 ps at SS on the global routes
     - fa5a061; record runs/top-route-6.rst
   * - top-route-6
     - l1d_top
     - global route; detailed routing stopped after 16 iterations (453 violations, not converging)
     - -29.6
     - -342
     - -20.2 (FF)
     - 0
     - 453 (router, 16th iteration)
     - 55% utilization; 166 pins over 150 ps at SS on the global routes
     - 421d2e7; record runs/top-route-6.rst
   * - top-route-7
     - l1d_top
     - GDS, sign-off (SIGNOFF FAIL)
     - -87.2 (sign-off); -51.4 (flow)
     - -1,197 (flow)
     - -43.9 (sign-off)
     - 0
     - 0 (router); drc group PASS
     - die 704.8 x 225.0 um
     - 779b573; sign-off setup is -51.4 in func, -87.2 in capture (rst_n)
   * - top-route-8
     - l1d_top
     - top-route-7's routing, timing ECO, GDS, sign-off (SIGNOFF FAIL)
     - -60.3 (sign-off, equal to the flow)
     - -510 (flow)
     - +2.3 (sign-off)
     - 0
     - 0 (router); drc group PASS
     - 262 pins over 150 ps; port skew 38.6 ps (passes); record runs/top-route-8.rst
     - f71c7a6 (flow), 60511b2 (sign-off)
   * - top-route-9
     - l1d_top
     - top-route-7's routing, ECO with slow nets on M5 to M7, GDS
     - -274.0 (flow)
     - -7,097 (flow)
     - +0.8 (flow, FF)
     - 0
     - 0 (router)
     - 501 pins over 150 ps; rerouted nets 1.5 to 5 times longer; record runs/top-route-9.rst
     - 85efee6 with eco_upper 1 (not kept)
   * - top-route-10
     - l1d_top
     - top-route-7's routing, in-place ECO, GDS, sign-off (SIGNOFF FAIL: record; slack and electrical open)
     - func met; -10.0 in capture (sign-off, rst_n)
     - 0 (flow)
     - met (sign-off)
     - 0
     - 0 (router); drc group PASS
     - 293 pins over 150 ps; flat setup -36.2; record runs/top-route-10.rst
     - 85efee6
   * - top-route-11
     - l1d_top
     - top-route-7's routing, in-place ECO reading parasitics first, GDS, timing sign-off
     - every setup item met (sign-off); +3.8 (flow)
     - 0 (flow)
     - -0.8 (sign-off, FF, capture and shift: rst_n into the synchronizer)
     - 0
     - 0 (router)
     - 293 pins over 150 ps; scan-sim passes; record runs/top-route-11.rst
     - 190d4cb
   * - top-b0-2
     - l1d_top
     - B0 ECO on top-route-10: round 1 routed clean, round 2 edit stopped (GRT-0116)
     - -10.3 (round 1 edit, old wires)
     - not read
     - +3.0 (FF, round 1 edit, old wires)
     - 3 (upper-layer route of round 2)
     - 0 (router, round 1)
     - 1,050 of 48,696 instances added or resized (2.16%), 162 moved (0.33%); record runs/top-b0-2.rst
     - 85efee6
   * - top-route-11b
     - l1d_top
     - top-route-7's routing, ECO with the hold chain's step from the buffer's FF delay, GDS, timing sign-off
     - +3.5 (sign-off, every setup item met)
     - 0 (flow)
     - +5.8 (sign-off, FF; every hold item met)
     - 0
     - 0 (router)
     - 293 pins over 150 ps; port skew 38.5; record runs/top-route-11b.rst
     - 9f2067f
   * - top-b0-3
     - l1d_top
     - B0 round 2 on top-b0-2's first round (top-route-10), upper-layer route allowed to overflow; routed, GDS
     - -56.6 (flow, B0 rules)
     - -1,207.5 (flow)
     - -3.6 (flow, B0 rules)
     - 3 left to detailed routing
     - 0 (router)
     - 1,267 lines over 100 ps; record runs/top-b0-3.rst
     - 2532645
   * - top-route-12
     - l1d_top
     - top-route-7's tree, global route with repair on its own routes (3 sessions), routing, ECO, GDS, timing sign-off
     - -6.4 in capture at SS (sign-off, rst_n); func and shift met; +2.6 (flow)
     - -10.3 (sign-off, capture)
     - +8.3 (flow); every hold item met (sign-off)
     - 0
     - 0 (router)
     - 12 pins over 150 ps (from 293); flat setup -44.8; insertion 608.6, 113.1 across levels; scan-sim passes; record runs/top-route-12.rst
     - baea614
   * - top-route-12b
     - l1d_top
     - top-route-12's routing, ECO with slow drivers sized and a 15 ps setup margin, GDS, full sign-off
     - +10.0 (sign-off, func and capture at SS)
     - 0
     - +8.5 at FF (sign-off, every mode)
     - 0
     - 0 (sign-off drc and router)
     - SIGNOFF PASS (29 passed); no pin over 150 ps; flat setup -32.3; insertion 608.6, 113.0 across levels; scan-sim passes; record runs/top-route-12b.rst
     - 32dfe5b
   * - top-b0-4
     - l1d_top
     - B0 ECO on top-route-12b (two rounds), GDS, full sign-off of l1d_top_b0
     - -4.4 at SS (sign-off, 1 endpoint)
     - -4.4
     - +3.8 at FF with 10 ps of uncertainty (sign-off)
     - 0
     - 0 (sign-off drc and router)
     - SIGNOFF OPEN (28 passed; slack, electrical open); 275 pins over 100 ps at SS; 1.35% changed, 0.17% moved; scan-sim-b0 passes; record runs/top-b0-4.rst
     - 32dfe5b
   * - top-b0-5
     - l1d_top
     - trial: a third B0 round on top-b0-4's final database, timing sign-off only; not adopted
     - +0.5 at SS (sign-off)
     - 0
     - +3.8 at FF with 10 ps of uncertainty (sign-off)
     - 0
     - 0 (router)
     - 214 pins over 100 ps at SS; record runs/top-b0-5.rst
     - 32dfe5b
   * - bank-pinbuf-1
     - l1d_bank
     - trial: the partition with a buffer at each port, to GDS, timing sign-off, flat timing with top-route-12b; not adopted
     - +8.3 (flow), slack met at sign-off
     - 0
     - +7.5 (flow)
     - 0
     - 0 (router)
     - flat setup -63.4 against -28.3 with its model on the same top: the model's gap stays; record runs/bank-pinbuf-1.rst
     - dd66c37 (with four settings lines not committed)
   * - top-b0-6
     - l1d_top
     - B0 ECO on top-route-12b in four rounds (rounds 1 and 2 are top-b0-4's), GDS, full sign-off of l1d_top_b0
     - +10.0 at SS (sign-off)
     - 0
     - +3.4 at FF with 10 ps of uncertainty (sign-off)
     - 0
     - 0 (sign-off drc and router)
     - SIGNOFF PASS (30 passed; a first run failed only on two stale pending rows); 1.64% changed, 0.17% moved; no pin over 100 ps; flat setup -30.8, flat hold -3.0 at FF; insertion 593.9, 89.9 across levels; scan-sim-b0 passes; record runs/top-b0-6.rst
     - a5402cc
   * - top-pin-1
     - l1d_top
     - trial: buffers at the partitions' pins, with the views before their derated margins; A0 ECO in two passes on top-route-12's routing, and B0 rounds 3 and 4 on top-b0-6's rounds 1 and 2; not adopted
     - +4.6 A0, +4.3 B0 (flow)
     - 0
     - +10.2 A0, +3.4 B0 (flow)
     - 0
     - 0 (router)
     - flat setup -16.4 A0 and -16.9 B0 (all inside u_bank0), flat hold met (+4.0, +3.2 at FF): the rest is the model's underated check margins; record runs/top-pin-1.rst
     - 794a473 (views as before)
   * - top-route-13
     - l1d_top
     - ECO stage in three passes on top-route-12's routing, on the partition's views with derated check margins, with buffers at the partitions' pins; GDS, full sign-off of l1d_top
     - +13.3 at SS (sign-off)
     - 0
     - +10.3 at FF (sign-off)
     - 0
     - 0 (sign-off drc and router)
     - SIGNOFF PASS (29 passed); 313 partition pins buffered; flat setup -2.7 on one top port path (top-route-12b: -32.3 on 115), flat hold +9.2 at FF; insertion 607.8, 113.8 across levels; scan-sim passes; record runs/top-route-13.rst
     - 794a473 (passes 1 and 2), baf30c9 (pass 3)
   * - top-b0-7
     - l1d_top
     - B0 ECO on top-route-13 in four rounds, the partition's pins buffered in round 3; stopped in round 3's routing when the machine was shut down
     - -30.0 at SS before round 3 (flow)
     - not routed
     - +4.3 at FF with 10 ps of uncertainty before round 3 (flow)
     - not routed
     - not routed
     - no figures after round 3's edit; build folder lost; record runs/top-b0-7.rst
     - 14c98f8
   * - top-route-14
     - l1d_bank, l1d_top
     - both levels' A0 and the partition's B0 built again from an empty build folder (the machine was replaced); GDS, full sign-off of l1d_bank, l1d_bank_b0 and l1d_top
     - +15.1 at SS (sign-off)
     - 0
     - +10.0 at FF (sign-off)
     - 0
     - 0 (sign-off drc and router)
     - partition SIGNOFF PASS in A0 (28 passed) and B0 (29 passed) with bank-route-5's and bank-b0-1's figures; top SIGNOFF PASS (29 passed); flat setup -4.4 on one top port path, flat hold +9.2 at FF; insertion 607.8, 125.5 across levels; scan-sim passes; record runs/top-route-14.rst
     - 98d43c7
   * - bank-route-6
     - l1d_bank
     - six builds of the mended RTL (a to f); full sign-off of d and e: SIGNOFF FAIL (a clock pin over 60 ps at TT; d also the die); f (e's routing, ECO with the clock load move): SIGNOFF PASS in A0 (28 passed) and B0 (29 passed, three rounds); scan shift, reset on gates, shares, B0 counts and hand-offs pass
     - a -46.5, b -45.2, c -33.1, d +14.4, f +7.3 at SS (sign-off; B0 +13.1)
     - f 0
     - a -18.6, b +0.3, c -1.5, d +7.7, f +5.5 at FF (sign-off; B0 +4.9 with 10 ps of uncertainty)
     - 0
     - f: 0 (router and sign-off drc, A0 and B0)
     - f: 167.72 x 113.40 um (19,019.9 um2), 58.2% utilization, tree skew 36.0 ps, port skew 19.5 ps, 80.8 mW; record runs/bank-route-6.rst
     - f8ae53e to 2f73ee8
   * - top-route-15
     - l1d_top
     - the top of the mended RTL on bank-route-6 f: global and detailed routing, ECO pass 1 routed (2,394 partition pins buffered); pass 2 stopped in legalization (DPL-0033); no final database, not signed off
     - global route -2.2; after ECO pass 1 -185.9 (extracted)
     - global route -5.1; after ECO pass 1 -6,437.6
     - global route +4.2; after ECO pass 1 +1.5
     - 0
     - detailed routing 0 violations; ECO pass 1 0
     - flat probe on the tree database: setup -4.2 on the l2_req_ready path, insertion to 636.3 on estimates; record runs/top-route-15.rst
     - b4f7787 (ECO settings 2c169cd)
   * - top-route-16
     - l1d_top
     - the top of the RTL of a588b35 on bank-route-6 f, partition pins buffered before global routing (2,475): global and detailed routing, three ECO passes, final database and GDS; full sign-off (SIGNOFF PASS), flat timing fails setup by 13.6 ps on one port budget path
     - global route -12.4; final +4.2; +3.7 at SS (sign-off)
     - global route -40.7; final 0
     - global route +12.4; final +10.0; +9.1 at FF (sign-off)
     - 0
     - detailed routing 0 violations; ECO passes 0; sign-off clean
     - record runs/top-route-16.rst
     - a588b35 (RTL), 41ca529 (flow)
   * - top-b0-8
     - l1d_top
     - B0 ECO on top-route-16 in four rounds, final database and GDS; 8 pins on 3 nets over 100 ps at SS, so not signed off
     - +6.2 at SS (flow, B0 rules)
     - 0
     - +3.4 at FF with 10 ps of uncertainty (flow)
     - 0
     - detailed routing 0 violations after round 4 (round 1 left one short, cleared in round 2)
     - record runs/top-b0-8.rst
     - 936f276
   * - top-route-17
     - l1d_top
     - the ECO stage of top-route-16 again, with one clock buffer in front of seven of u_l2_req's count registers (useful skew for the l2_req_ready port budget), final database and GDS; full sign-off (SIGNOFF PASS) and flat timing of both levels met
     - final +15.1; +15.1 at SS (sign-off); flat +5.6
     - final 0
     - final +10.0; +9.1 at FF (sign-off); flat +5.5
     - 0
     - ECO passes 0 violations (one DRT-0206 net routed anew); sign-off clean
     - record runs/top-route-17.rst
     - a588b35 (RTL), 41ca529 (flow to detailed routing), 2f543c4 (ECO settings), 14bc3f1 (sign-off)
   * - top-b0-9
     - l1d_top
     - B0 ECO on top-route-17 in six rounds (round 6 by hand with the stage's commands), final database and GDS; full sign-off (SIGNOFF PASS) and flat timing of both B0 levels met
     - +8.3 at SS (flow, B0 rules); +8.3 at SS (sign-off); flat +5.8
     - 0
     - +3.6 at FF with 10 ps of uncertainty (flow); +3.6 at FF (sign-off); flat +3.6
     - 0
     - detailed routing 0 violations after rounds 2 to 6 (round 1, ended at its 20th iteration, left 4, routed anew in round 2); sign-off clean
     - record runs/top-b0-9.rst
     - 14bc3f1 to 16b3d2f (B0 edit and settings), 98216f9 (sign-off)
   * - clean-1
     - l1d_bank, l1d_top
     - both levels from an empty build folder with the targets that make signoff calls: the partition to GDS, views, B0 and both sign-offs (SIGNOFF PASS, 28 and 29 passed) with its own checks; the top to GDS with shares and B0 counts; every figure equal to bank-route-6 build f's, top-route-16's and top-route-17's
     - partition +7.3 at SS (sign-off), B0 +13.1; top final +15.10 (flow)
     - 0
     - partition +5.5 at FF (sign-off), B0 +4.9; top final +10.01 (flow)
     - 0
     - detailed routing 0 violations at both levels; partition sign-off clean
     - record runs/clean-1.rst
     - 1ddff96
