==========================================================================
top-route-16: the top on the mended L2 request link, pins buffered early
==========================================================================

The top of the RTL of commit a588b35 (l2_req_valid gated with the L2
request queue's region reset register, issue 32) on the partition of
bank-route-6 build f (SIGNOFF PASS in A0 and B0), in the top's build
folder of top-route-15, whose stages it replaced:

    make LEVEL=l1d_top gds

with 4 threads for every stage and 12 for detailed routing and the ECO.
Every stage read the flow of commit 41ca529 (the commits after 78c5627
change only the top's routing and ECO settings, which the stages before
global routing do not read).

What changed against top-route-15 (commits 5e0310f and 41ca529):

- the partition pins are buffered in the global routing stage, ahead of its
  first route, instead of in the ECO's first pass: every partition output
  whose top net takes more than 4 fF gets a BUFx4f at the pin, and every
  partition input over 30 ps on the placement estimate a BUFx6f that
  drives it alone (the top's route_settings.tcl). The ECO's
  eco_pin_out_load and eco_pin_in_any are off; it buffers pins by slack
  alone, as on top-route-14;
- the first start held the buffers dont_touch, and the stage's
  repair_design stopped 15 minutes in (RSZ-3006, ODB-1211 on
  boundary_in_458/A); the buffers are no longer held, and global routing
  started again from the tree database.

Stages
======

From the flow's stage reports (SS with derate and uncertainty)::

    1_synth           5,606.9 um2 of top logic, 27,175 cells (the
                      partitions as black boxes)
    4_place           setup +18.30 ps (top-route-15: -6.81 ps)
    5_2_cts           tree 538.0 to 601.2 ps, mean 566.1 ps, skew 63.2 ps
                      on the stage's wire model; setup -71.92 ps, hold
                      +8.53 ps after the stage's repair (top-route-15:
                      -70.40 ps, +6.33 ps)
    5_3_global_route  2,475 partition pins buffered before the first route
                      (1,354 outputs over 4 fF, 1,121 inputs over 30 ps,
                      28 outputs that already drove one cell beside the
                      pin); the router stopped in repair_design with
                      GRT-0183 after 43,000 of 53,550 drivers, and the
                      second session repaired from the saved database
                      (576 buffers for slew, 198 cells resized, 888 hold
                      buffers at a 15 ps margin, no boundary buffer
                      removed); 0 overflow; setup -12.40 ps (TNS
                      -40.66 ps), hold +12.41 ps; 5 pins over 150 ps
                      on the global routes, all on one net (_16108_,
                      NAND2x2 with 5 loads over 40 um, 253.1 ps)

The worst setup path at global route is a fill data chain into u_bank0
(fill_data[40]_reg to u_bank0/fill_data[40], fifteen repeaters, the last
one boundary_in_183 at the pin).

After global routing::

    5_4_route         0 violations, 2,755 s on 12 threads (top-route-15:
                      3,990 s)
    5_5_eco pass 1    before: hold -35.43 ps, setup -162.52 ps
                      (extracted, with the capture-mode overlay);
                      17 partition pins buffered (1 output within 60 ps of
                      setup, 16 inputs for hold), 194 hold buffers, 2 slow
                      nets cut by a repeater (_16108_ and net40684), 68
                      threshold-voltage swaps, 29 cells to a new width;
                      setup +4.31 ps on the old wires; 459 nets cut
                      (top-route-15: 5,167); after routing: hold +1.98 ps,
                      setup +8.78 ps
    5_5_eco pass 2    before: hold +6.03 ps, setup +4.17 ps; 9 hold
                      buffers, 6 swaps, 18 nets cut; after routing: hold
                      +6.25 ps, setup +8.78 ps
    5_5_eco pass 3    threshold-voltage swaps alone: 1 swap, no net cut
    6_final           setup +4.17 ps (l2_req_ready to
                      u_l2_req.count[4]_reg, a port budget path), hold
                      +10.01 ps; tree 450.1 to 535.0 ps, mean 497.4 ps,
                      skew 85.0 ps; GDS 0 errors

Setup read 150 ps worse on the extracted wires than at global route before
the ECO's first pass, and the pass's resizing on the old wires took it to
+4.3 ps; the ECO's routing of 459 cut nets left +8.8 ps. The setup margin
of the ECO (15 ps) is not reached: the worst path is the L2 ready port
into the L2 request queue's counters, which resizing does not move further.

Stage times: global placement 532 s, placement 103 s, tree 1,590 s, global
routing 5,318 s in two sessions, detailed routing 2,755 s, ECO sessions
151, 142 and 139 s with about 10 minutes of routing each, fill and final
views 214 s, GDS 47 s.

Checks on the final database
============================

``make check-shares LEVEL=l1d_top`` on 6_final.odb::

    ok   slvt: 6027 of 53569 cells, 11.25%, limit 28%
    ok   hold: 4758 buffers, 346.9 of 8013.6 um2, 4.33%, limit under 8%
    ok   utilization: 85810.3 of 154508.7 um2, 55.54%, window none
    CHECK PASS: shares and utilization met on build/l1d_top/6_final.odb

``make check-b0 LEVEL=l1d_top`` on 6_final.odb and the flow's SPEF: no
hold miss at 10 ps of uncertainty, 2,275 pins over 100 ps at SS (196 at
TT, 132 at FF), 651 of 53,569 instances to touch (1.22%, limit 5%,
CHECK PASS).

A flat probe, not the sign-off check: ``make check-flat FLAT_MODES=func``
with the top's netlist and SPEF from the flow's final stage (6_final.v and
6_final.spef for both corners, in place of sign-off's netlist and
extraction of each corner) and the partition's sign-off netlist and SPEF
(bank-route-6 build f)::

    FLAT func SS setup wns_ps=-13.6 tns_ps=-35.3 violations=5
    FLAT func SS hold wns_ps=21.8 tns_ps=0.0 violations=0
    FLAT func SS electrical max_slew_limit_ps=150.0 slew=0 capacitance=0 fanout=0
    FLAT func FF hold wns_ps=5.5 tns_ps=0.0 violations=0
    FLAT func FF electrical max_slew_limit_ps=150.0 slew=0 capacitance=0 fanout=0

The flow's SPEF of the top equals the one that sign-off extracts from the
same database at SS and FF, but for 4 bytes of its header date (compared
with a timing-only sign-off run, ``signoff run --only
corners,parasitics,slack,electrical,clocks``, which is not a sign-off).
No net of either level, the boundary nets with both sides present among
them, is over 150 ps or its capacitance or fanout limit at SS or FF on the
flow's extraction. The five setup misses are all l2_req_ready into
u_l2_req.count (-13.6 ps to count[4]_reg), the port budget path whose
reference the flat session takes over the partitions' registers too (the
flow reads +4.17 ps). Capture and shift mode, sign-off's extraction, and
B0's 100 ps limit were not run.

The same data in ``make check-insertion`` (SS, func)::

    INSERTION u_bank0 sinks=4986  srams=8  max_ps=576.7 min_ps=534.0 mean_ps=553.2 skew_ps=42.7
    INSERTION u_bank2 sinks=4986  srams=8  max_ps=580.2 min_ps=537.6 mean_ps=556.8 skew_ps=42.7
    INSERTION top     sinks=8210  srams=4  max_ps=573.9 min_ps=481.1 mean_ps=533.2 skew_ps=92.8
    INSERTION all     sinks=28154 srams=36 max_ps=580.2 min_ps=481.1 mean_ps=548.5 skew_ps=99.1
    CHECK PASS: clock insertion met

against 590 ps, 80 ps inside a partition and 100 ps across levels, with
0.9 ps to spare across levels (top-route-14: 607.8 ps, 125.5 ps). The
partitions' mean arrival lies 20 to 24 ps after the top registers'.

Sign-off
========

``signoff run signoff/l1d_top.toml -j 10 --record`` on the final database
(about 2 h 10 min) first read SIGNOFF FAIL with 28 groups passed and one
failed: levels ("build/signoff/l1d_bank/report.json says PASS, but
changed since: rtl/l1d_l2_req.sv"). The partition's bench is the top's,
so its sign-off's inputs hold every RTL file, and its reports of
bank-route-6 build f predated commit a588b35. Both partition sign-offs
were run again on the same layout (``signoff run signoff/l1d_bank.toml``
and ``signoff/l1d_bank_b0.toml -D build=build``, -j 4 each, at commit
336b434): SIGNOFF PASS (28 passed) and SIGNOFF PASS l1d_bank_b0 (29
passed), every recorded figure as before. The top's sign-off then ran
again in full (-j 12, commit 336b434):

    SIGNOFF PASS l1d_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Its figures, the same in both runs (runs/signoff.csv)::

    setup   +3.7 ps at SS in func and capture, l2_req_ready to
            u_l2_req.count[4]_reg/D (TT +108.2 ps, FF +161.6 ps)
    output  +45.5 ps at SS, g_region_rst[6].u_rst.u_reg to l2_req_valid
    hold    +9.1 ps at FF, lsu_req3_op[0] to u_ingress3.head_load_reg/D;
            +25.6 ps at SS, +15.1 ps at TT
    shift   setup +5,917.1 ps at SS, scan_in[18] to u_bank3/scan_in[2]
    clocks  port skew 44.7 ps at SS (limit 47.15 ps; 0 of 2,059 port
            registers over), 26.7 ps at TT, 18.5 ps at FF; clock slew
            45.1 ps at TT (limit 60 ps)
    slew    0 pins over 150 ps at SS, TT or FF; worst 144.9 ps at SS on
            u_prefetch.u_art.g_entry[3].u_gate_identity.u_icg_copy_7/SE
    power   374.0 mW on test=workload at TT
    ir      VDD 1.11% (7.79 mV), VSS 0.99% (6.9 mV)
    drc     258 rules on 327 of 1,633 windows, no marker outside the
            classes that stock blocks break; lvs 0 shorts, 0 of 55,932
            nets open
    size    25,479 cells (limit 57,000), 59,408 endpoints timed

Checks on sign-off's data
=========================

``make check-flat`` with sign-off's netlists and extraction of both levels
(536 s)::

    FLAT func SS setup wns_ps=-13.6 tns_ps=-35.3 violations=5
    FLAT func SS hold wns_ps=21.8 tns_ps=0.0 violations=0
    FLAT func SS electrical max_slew_limit_ps=150.0 slew=0 capacitance=0 fanout=0
    FLAT func FF hold wns_ps=5.5 tns_ps=0.0 violations=0
    FLAT func FF electrical max_slew_limit_ps=150.0 slew=0 capacitance=0 fanout=0
    FLAT capture SS setup wns_ps=-13.6 tns_ps=-37.9 violations=6
    FLAT capture SS hold wns_ps=21.8 tns_ps=0.0 violations=0
    FLAT capture FF hold wns_ps=5.5 tns_ps=0.0 violations=0
    FLAT shift SS setup wns_ps=5898.0 tns_ps=0.0 violations=0
    FLAT shift SS hold wns_ps=21.8 tns_ps=0.0 violations=0
    FLAT shift FF hold wns_ps=5.5 tns_ps=0.0 violations=0
    (electrical: 0 violators in every mode at SS and FF)
    CHECK FAIL: 1 checks failed in flat timing (func SS, capture SS)

Setup inside each partition is +7.3 ps and hold inside +5.5 ps at FF. The
setup misses are those of the probe, l2_req_ready into u_l2_req.count: the
flat reference (549.2 ps at the chosen register, late) lies behind the
top's own, since the partitions' registers, clocked 20 to 24 ps after the
top's, count in its mean. The path leaves the east-edge pin (x 704.7 um)
through wire8381, wire44898 and rebuffer42640 (BUFx12f, 96 ps) to the
queue's logic at x 547 to 555 um.

``make check-insertion`` on the same data (146 s): the probe's figures,
481.1 to 580.2 ps, 99.1 ps across levels, 42.7 ps inside each partition,
92.8 ps among the top's registers, CHECK PASS.

Scan shift (tests/scan/run_scan_sim.py as ``make scan-sim LEVEL=l1d_top``
runs it, on the flow's final netlists of both levels, 1,486 s): SCAN PASS,
20 chains, 28,118 flip-flops, 18,042 bits compared, none wrong.

Four-state reset on the gate netlists (``make reset-sim-gates-top``, on
sign-off's netlists of the top and the partition, 44 s): RESET PASS, 11
control outputs known from edge 4, rst_n high at cycle 6, the load
accepted at 11 and answered at 32 (the same on the flow's final netlist of
the top).

Hand-off (``make handoff LEVEL=l1d_top``, 1,030 s, the top's timing
views written one corner a session): 11 files and MANIFEST in
build/handoff/l1d_top, signoff_summary.txt "verdict PASS".
