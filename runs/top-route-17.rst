==========================================================================
top-route-17: the top's ECO with useful skew at the L2 request count
==========================================================================

The ECO stage of top-route-16 again, on the same routed database
(build/l1d_top/5_4_route.odb of top-route-16: RTL of commit a588b35, flow
of 41ca529 up to detailed routing), with one change of the top's ECO
settings (commit 2f543c4):

    make LEVEL=l1d_top gds

with 12 threads for the ECO and its routing. Only the ECO stage's stamp
changed; the stages up to detailed routing were not run again.

Why
===

``make check-flat`` on top-route-16's sign-off data failed setup by
13.6 ps at SS in func and capture, on l2_req_ready into
u_l2_req.count[4]_reg (count[2], [7], [6] and [5]: -9.3 to -1.5 ps),
which the top's sign-off read at +3.7 ps: the port budgets count from the
mean clock arrival at the registers, and the flat session takes that mean
over the partitions' registers too, which are clocked 20 to 24 ps after
the top's, so its reference lies 15.3 ps later. A flat probe on the same
data (SS, func) gave each count register's worst setup in and out:

    register   in (from l2_req_ready)   out
    count[0]       +0.8 ps             +34.3 ps
    count[1]       +4.4 ps             +20.7 ps
    count[2]       -9.3 ps             +30.2 ps
    count[3]       +0.8 ps             +64.5 ps
    count[4]      -13.6 ps             +35.2 ps
    count[5]       -1.5 ps             +69.7 ps
    count[6]       -2.2 ps             +31.2 ps
    count[7]       -8.7 ps             +45.9 ps

The count registers hang on a leaf of their own (clock_leaf_119, BUFx8,
9 loads), and their paths out end at the L2 request's address and sector
registers. Every one of them but count[1] gets one BUFx2 (RVT) in front of
its clock pin in the ECO's first pass (eco_clock_delay, the mechanism that
already delays the early port registers' clock gates): about 28 ps at SS
and 11.5 ps at FF, taken from the paths out and given to the paths in.

ECO and final stage
===================

From the ECO's reports (5_5_eco*.txt; extracted wires, the capture-mode
overlay) and the final stage::

    5_5_eco pass 1    before: hold -35.43 ps, setup -162.52 ps (as on
                      top-route-16); 7 clock buffers at the count
                      registers and 8 at the return ports' clock gates
                      (eco_clock_early), 17 partition pins buffered, 194
                      hold buffers, 16 drivers sized for slew and 2
                      repeaters, 73 threshold-voltage swaps, 29 cells to a
                      new width; setup +15.02 ps on the old wires; 469 nets
                      cut; routing left bank_ret_data[527] broken
                      (DRT-0206) and the stage routed it anew in a second
                      try; after routing: hold +1.98 ps, setup +12.22 ps
                      (top-route-16: +1.98 ps, +8.78 ps)
    5_5_eco pass 2    9 hold buffers, 1 driver sized, 7 swaps, 18 nets
                      cut; after routing: hold +6.25 ps, setup +14.34 ps
    5_5_eco pass 3    threshold-voltage swaps alone: 2 swaps, no net cut
    6_final           setup +15.10 ps, hold +10.01 ps (top-route-16:
                      +4.17 ps, +10.01 ps); tree 450.1 to 535.0 ps, mean
                      497.4 ps, skew 85.0 ps; GDS 0 errors

The ECO now reaches its 15 ps setup margin. ECO sessions 112, 92 and 90 s,
with about 15 to 25 minutes of routing each; 1 h 0 min for the stage,
the final views and the GDS.

Sign-off
========

``signoff run signoff/l1d_top.toml -j 12 --record`` on the final database
(commit 14bc3f1, 1 h 35 min, beside the B0 edit of top-b0-9)::

    SIGNOFF PASS l1d_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Its figures (runs/signoff.csv)::

    setup   +15.1 ps at SS in func and capture, fill_data[32]_reg to
            u_bank0 (TT +119.2 ps, FF +173.0 ps)
    hold    +9.1 ps at FF, lsu_req2_pc[5] to u_ingress2.entry_pc[37]_reg;
            +25.6 ps at SS, +15.1 ps at TT
    shift   setup +5,915.9 ps at SS
    clocks  port skew 44.7 ps at SS (limit 47.15 ps; 0 of 2,059 port
            registers over); clock slew 45.1 ps at TT (limit 60 ps)
    slew    0 pins over 150 ps at SS, TT or FF; worst 144.9 ps at SS on
            u_prefetch.u_art.g_entry[3].u_gate_identity.u_icg_copy_7/SE
    power   374.1 mW on test=workload at TT
    ir      VDD 1.11% (7.79 mV), VSS 0.99% (6.9 mV)
    drc     258 rules, no marker outside the classes that stock blocks
            break; lvs 0 shorts, 0 of 55,939 nets open
    size    53,576 placed cells, 8,014.0 um2 of cells, 55.54% utilization

Checks on sign-off's data
=========================

``make check-flat`` with sign-off's netlists and extraction of both levels
and the partition of bank-route-6 build f::

    FLAT func SS setup wns_ps=5.6 tns_ps=0.0 violations=0
    FLAT func SS hold wns_ps=21.8 tns_ps=0.0 violations=0
    FLAT func FF hold wns_ps=5.5 tns_ps=0.0 violations=0
    FLAT capture SS setup wns_ps=5.6 tns_ps=0.0 violations=0
    FLAT capture SS hold wns_ps=21.8 tns_ps=0.0 violations=0
    FLAT capture FF hold wns_ps=5.5 tns_ps=0.0 violations=0
    FLAT shift SS setup wns_ps=5899.3 tns_ps=0.0 violations=0
    FLAT shift SS hold wns_ps=21.8 tns_ps=0.0 violations=0
    FLAT shift FF hold wns_ps=5.5 tns_ps=0.0 violations=0
    (electrical: max_slew_limit_ps=150.0 slew=0 capacitance=0 fanout=0
    in every mode at SS and FF)
    CHECK PASS: flat timing met (all six sessions)

The worst flat setup path is now u_bank3/ret_data[6]_reg to
lsu_ret1_data[6]_reg (+5.6 ps), then l2_req_ready to
u_l2_req.count[1]_reg (+5.7 ps, the one count register without a clock
buffer) and to u_l2_req.last[1]_reg (+7.0 ps). Setup inside each
partition +7.3 ps, hold inside +5.5 ps at FF.

``make check-insertion`` on the same data: 481.1 to 580.2 ps, 99.1 ps
across levels, 42.7 ps inside each partition, 92.8 ps among the top's
registers, CHECK PASS (the count registers lie inside the top's range).

``make check-shares LEVEL=l1d_top`` on 6_final.odb: SLVT 6,034 of 53,576
cells (11.26%), hold buffers 4,758 (346.9 of 8,014.0 um2, 4.33%),
utilization 55.54%, CHECK PASS. ``make check-b0 LEVEL=l1d_top``: no hold
miss at 10 ps of uncertainty, 2,272 pins over 100 ps at SS, 650 of 53,576
instances to touch (1.21%), CHECK PASS.

Four-state reset on the gate netlists (``make reset-sim-gates-top``, on
sign-off's netlists of the top and the partition): RESET PASS, 11 control
outputs known from edge 4, rst_n high at cycle 6, the load accepted at 11
and answered at 32.

Scan shift (``make scan-sim LEVEL=l1d_top``, on the flow's final netlists
of both levels, 12 minutes): SCAN PASS, 20 chains, 18,042 bits compared,
none wrong.

Hand-off (``make handoff LEVEL=l1d_top``, about 15 minutes, the top's
timing views written one corner a session): 11 files and MANIFEST in
build/handoff/l1d_top, signoff_summary.txt "verdict PASS".

B0
==

top-b0-9 makes the top's B0 on this database (runs/top-b0-9.rst).
