==========================================================================
clean-1: both levels again from an empty build folder
==========================================================================

The steps of ``make signoff`` run one level at a time on a new machine
whose build folder started empty, at commit 1ddff96 (RTL of a588b35;
the flow of the signed-off runs; the reset bench's front of 6afd25e),
so that what a clean checkout makes can be compared with the signed-off
runs. Each step is the target that ``make signoff`` calls, with the
default threads (4, and 8 for the partition's routing, 12 for the top's):

    make LEVEL=l1d_bank gds abstract
    make LEVEL=l1d_bank b0 b0-abstract          beside the top's A0
    make LEVEL=l1d_top gds
    signoff run signoff/l1d_bank.toml -j 3 --out build/signoff/l1d_bank --record
    signoff run signoff/l1d_bank_b0.toml -D build=build -j 3 \
        --out build/signoff/l1d_bank_b0 --record
    make LEVEL=l1d_bank scan-sim, scan-sim-b0, check-shares, check-b0
    make reset-sim, reset-sim-gates, reset-sim-gates-b0

Why
===

``make signoff`` from a clean checkout of 2685a4b ended in failure on two
machines elsewhere, with four-state-reset (``make reset-sim``) as its
failing step and placement's timing summary in its output
(u_lines.lines[1176]_reg/D, -4.24 ps). Commit 6afd25e mends the RTL
reset simulation's front and runs it in CI; the placement lines are the
partition's placement stage, on estimated wires with ideal clocks, and
commit 1ddff96 heads them so.

Partition
=========

Stage figures (the flow's reports, SS with derate and uncertainty, hold
at FF), equal to bank-route-6 build f's::

    1_synth           9,095.5 um2 of cells
    4_place           setup -4.24 ps (wire estimate, ideal clocks)
    5_2_cts           tree 189.8 to 217.9 ps, skew 28.0 ps
    5_3_global_route  setup +15.84 ps, hold -0.16 ps
    5_5_eco           after: hold +5.51 ps, setup +7.31 ps
    6_final           setup +7.31 ps, hold +5.51 ps; tree 193.3 to
                      229.3 ps, mean 209.8 ps, skew 36.0 ps
    B0                round 1: 2 cells added, 275 resized (22 moved);
                      round 2: 1 added, 11 resized (1 moved); round 3:
                      none; final setup +13.11 ps, hold +4.88 ps

A0 took 44 minutes to GDS and views, B0 27 minutes.

Sign-off and own checks
=======================

    SIGNOFF PASS l1d_bank: 28 passed (25 min at -j 3); setup +7.3 ps,
    hold +5.5 ps, 80.8 mW, cell area 4,260.2 um2
    SIGNOFF PASS l1d_bank_b0: 29 passed (26 min at -j 3); setup
    +13.1 ps, hold +4.9 ps with 10 ps of uncertainty

Both runs wrote their figures to runs/signoff.csv (--record), and the
file came out unchanged: every recorded figure equals bank-route-6 build
f's.

    scan-sim l1d_bank, scan-sim-b0       SCAN PASS, 4 chains, 1,026 bits,
                                         none wrong
    check-shares l1d_bank                CHECK PASS: SLVT 4.76%, hold
                                         buffers 3.47%, 58.21% utilized
    check-b0 l1d_bank                    CHECK PASS: 261 of 27,923
                                         (0.93%)
    reset-sim                            RESET PASS at both levels
    reset-sim-gates, reset-sim-gates-b0  RESET PASS (control outputs
                                         known from edge 1, load
                                         answered at 18)

Top
===

``make LEVEL=l1d_top gds`` on the partition above, 3 h 24 min (global
placement 396 s, tree 1,163 s, global routing 4,276 s in two sessions,
detailed routing 2,144 s at 12 threads, ECO 118, 96 and 106 s with their
routing, final views 186 s, GDS 38 s). Every stage figure equals
top-route-16's up to detailed routing and top-route-17's from the ECO on::

    4_place           setup +18.30 ps
    5_2_cts           tree 538.0 to 601.2 ps, mean 566.1 ps, skew 63.2 ps
    5_3_global_route  2,475 partition pins buffered; GRT-0183 in the first
                      session, repair finished in the second; setup
                      -12.40 ps (TNS -40.66 ps), hold +12.41 ps
    5_4_route         0 violations
    5_5_eco pass 1    before: hold -35.43 ps, setup -162.52 ps; routing
                      left bank_ret_data[527] broken (DRT-0206), routed
                      anew in a second try; after: hold +1.98 ps, setup
                      +12.22 ps
    5_5_eco pass 2    after: hold +6.25 ps, setup +14.34 ps
    5_5_eco pass 3    after: setup +15.10 ps
    6_final           setup +15.10 ps, hold +10.01 ps; tree 450.1 to
                      535.0 ps, mean 497.4 ps, skew 85.0 ps

On 6_final.odb: ``make check-shares LEVEL=l1d_top`` CHECK PASS (SLVT
6,034 of 53,576 cells, 11.26%; hold buffers 4.33%); ``make check-b0
LEVEL=l1d_top`` CHECK PASS (650 of 53,576, 1.21%).

``signoff run signoff/l1d_top.toml -j 14 --out build/signoff/l1d_top
--record`` started on this build at 19:31 (UTC) and had not ended when
the session stopped at 20:50, so it gave no verdict. By then 20 groups
had passed and none had failed, among them slack (54 of 54 items),
corners (14 of 14), electrical (19 of 19), DRC, LVS, equivalence, gate
simulation and grid; three were not applicable (rebuilt, frozen,
antenna). The groups after grid did not run, and runs/signoff.csv was not
written by it.

Not run in this record: the top's B0 (``make LEVEL=l1d_top b0``, about
three to four hours in top-b0-9's six rounds), its sign-off, and the
steps of ``make signoff`` that read the top's sign-off data (scan shift,
flat timing, insertion and four-state reset on the top's gate netlists,
A0 and B0). ``make signoff`` has not run here as one command.
