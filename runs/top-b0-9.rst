==========================================================================
top-b0-9: the top's B0 on top-route-17 in six rounds
==========================================================================

The top's B0 ECO from the A0 database of top-route-17 (SIGNOFF PASS in
A0, flat timing of both levels met), with the B0 partition's views and
GDS (the B0 of bank-route-6 build f):

    make LEVEL=l1d_top b0

started at commit 14bc3f1 with five rounds, 4 threads for the edits and
12 for routing, beside top-route-17's A0 sign-off and checks. What
changed against top-b0-8 (on top-route-16):

- round 1's detailed routing ends at its 20th iteration
  (b0_route_end_iter), and the nets of the violations left are routed
  anew in round 2 (the rule of commit 5e1c7c4);
- a fifth round (commit 14bc3f1), and round 4's setup room read as -30 ps
  (commit d9569d5, written while round 3 routed: the room is read only by
  rounds 4 and 5, so rounds 1 to 3 ran as that commit gives them).

Rounds 1 to 5
=============

From 6_1_b0_edit_N.txt (every mode with the B0 rules: 10 ps of hold
uncertainty, 100 ps of transition; the capture mode's timed reset from the
ECO overlay) and the routing logs::

    round 1  before: setup +14.29 ps at SS, hold +5.01 ps at FF; 2,272
             pins over 100 ps at SS, 132 at FF
             220 nets slow in their wires, 223 routed again on M5 and
             above; 575 drivers sized, 76 moved; 3 cells added;
             edited: setup -5.38 ps on the old wires; 1,525 nets cut
    routing  14,816 violations after the first pass, 4 left at the 20th
             iteration (Metal Spacing on M6 against VDD and VSS near
             (315, 132) um, where top-b0-8 left its short), 1 h 23 min
             beside the A0 sign-off (top-b0-8: 3 h 10 min)
    round 2  before: setup -5.65 ps, hold +3.42 ps; 349 pins over 100 ps
             at SS; 94 nets slow in their wires, 97 routed again on M5
             and above, 75 drivers sized; 168 nets cut, and the 4 nets of
             round 1's violations routed anew
    routing  4,687 violations, 0 after 4 iterations (19 minutes)
    round 3  before: setup -64.76 ps, hold +3.53 ps; 314 pins over 100 ps
             at SS; 101 repeaters, 1 partition pin buffered, 30 swaps;
             edited: setup +10.73 ps (old wires); 214 nets cut
    routing  4,768 violations, 0 after 4 iterations (12 minutes)
    round 4  before: setup -45.13 ps, hold +3.57 ps; 27 pins over 100 ps
             at SS, 14 at FF; 26 repeaters (no net left for its setup
             room), 7 drivers sized, 24 swaps; edited: setup +1.55 ps,
             no pin within 2 ps of the limit (old wires); 67 nets cut
    routing  0 violations (22 minutes)
    round 5  before: setup -21.87 ps, hold +3.56 ps; 0 pins over 100 ps
             at SS or FF; 3 swaps; setup repair found nothing
    routing  0 violations
    6_final  setup +10.19 ps at SS in the functional mode, hold +3.56 ps
             (B0 rules); tree 450.4 to 535.3 ps at SS, mean 498.0 ps,
             skew 84.9 ps; GDS 0 errors

No pin is over 100 ps after round 5, where top-b0-8 left 8 on 3 nets.
The setup left at -21.87 ps is one path that only the capture mode times
(the ECO overlay): rst_n through sixteen buffers to
g_region_rst[7].u_rst.u_reg (-21.3 ps on round 4's wires in a probe
session; the next endpoint +10.2 ps). Round 4's setup repair had widened
four of its buffers on round 3's wires (place32092, wire51859 and
b0_slew_3_15 from BUFx6f to BUFx12f, place32087 from BUFx2 to BUFx6f),
which reached +1.55 ps there; the cells moved, their nets were routed
again, and came back longer (place32092 59.2 ps, b0_slew_3_15 50.5 ps,
place32090 60.1 ps). Round 5's resizing found nothing more.

Round 6
=======

A sixth round (commit 16b3d2f) routes every net of 40 um or more on the
paths under +5 ps again on M5 and above, keeping its cells and places,
and repairs setup by threshold-voltage swaps alone. It was run by hand on
this build folder with the commands that the B0 stage runs for a round,
since the stage itself starts again from round 1 when its settings
change; rounds 1 to 5 read no setting that commit 16b3d2f changed, so a
build of that commit runs them as they ran here. With B=build/l1d_top_b0
and M="make run-script LEVEL=l1d_top LEVEL_BUILD=$B
BUILD_ROOT=$B/partitions THREADS=12"::

    EXTRACT_DB=$B/6_2_b0_route_5.odb EXTRACT_SPEF=$B/6_2_b0_route_5.spef \
      $M SCRIPT=flow/scripts/extract.tcl
    B0_ROUND=6 B0_INPUT=$B/6_2_b0_route_5.odb B0_INPUT_SPEF=$B/6_2_b0_route_5.spef \
      B0_MODE_SDC=constraints/l1d_top_func.sdc B0_SDC=constraints/l1d_top_b0.sdc \
      B0_OVERLAY_SDC=constraints/l1d_top_eco_test.sdc $M SCRIPT=flow/scripts/b0_edit.tcl
    B0_ROUND=6 B0_DESTROY=$B/6_2_b0_destroy.txt $M SCRIPT=flow/scripts/b0_route.tcl

The stage's stamp (b0.sha) was then written for the committed files
(``make LEVEL=l1d_top build/l1d_top_b0/b0.sha``), round 6's database
touched after it, and the finishing stage and the GDS ran from ``make
LEVEL=l1d_top b0``.

    round 6  12 nets of the one path (45.7 to 109.4 um each:
             b0_slew_net_3_1553496 109.4 um, net51873 95.2 um, ...)
             for M5 and above; no cell changed
    routing  the 12 nets and their neighbours: 0 violations (9 minutes)
    6_final  setup +8.34 ps at SS in the functional mode, hold +3.56 ps
             (B0 rules); tree 452.1 to 537.0 ps at SS, mean 499.7 ps,
             skew 84.9 ps; GDS 0 errors

A probe session on the final database with the capture mode's SDC and
the B0 rules (SS only, the flow's extraction) no longer lists the rst_n
path among the five worst endpoints (worst +19.35 ps, u_l2_req.count[1]);
no pin over 100 ps at SS. The functional setup fell from +10.19 ps after
round 5 to +8.34 ps: the routing of round 6 moved neighbours and the
clock tree's wires too (mean insertion +1.7 ps).

Change lists (6_1_b0_changes_N.txt, rounds 1 to 6): 131 cells added, 661
resized, 57 swapped to another threshold voltage, 332 nets routed on the
upper layers; no clock cell among them, so the B0 configuration's
[frozen] table excepts none.

Checks
======

Scan shift on the B0 netlists of both levels with A0's chain lists (``make
scan-sim-b0 LEVEL=l1d_top``): SCAN PASS, 20 chains, 18,042 bits compared,
none wrong.

Four-state reset on the B0 sign-off netlists of the top and the partition
(``make reset-sim-gates-top-b0``): RESET PASS, 11 control outputs known
from edge 4, rst_n high at cycle 6, the load accepted at 11 and answered
at 32.

``make check-shares LEVEL=l1d_top SHARES_DB=build/l1d_top_b0/6_final.odb``:
SLVT 6,469 of 53,707 cells (12.04%), hold buffers 4,761 (347.1 of
8,039.7 um2, 4.32%), utilization 55.55%, CHECK PASS.

``make check-flat-b0`` with the B0 sign-off netlists and extraction of both
levels (the partition's B0 of bank-route-6 build f), each mode's SDC with
the B0 rules::

    FLAT func SS setup wns_ps=5.8 tns_ps=0.0 violations=0
    FLAT func SS hold wns_ps=14.2 tns_ps=0.0 violations=0
    FLAT func FF hold wns_ps=3.6 tns_ps=0.0 violations=0
    FLAT capture SS setup wns_ps=5.8 tns_ps=0.0 violations=0
    FLAT capture SS hold wns_ps=14.2 tns_ps=0.0 violations=0
    FLAT capture FF hold wns_ps=3.6 tns_ps=0.0 violations=0
    FLAT shift SS setup wns_ps=5899.7 tns_ps=0.0 violations=0
    FLAT shift SS hold wns_ps=14.2 tns_ps=0.0 violations=0
    FLAT shift FF hold wns_ps=3.6 tns_ps=0.0 violations=0
    (electrical: max_slew_limit_ps=100.0 slew=0 capacitance=0 fanout=0
    in every mode at SS and FF)
    CHECK PASS: flat timing met (all six sessions)

The worst flat setup path is fill_data[55]_reg to
u_bank0/fill_buffer[55]_reg (+5.8 ps), the worst hold at FF
u_prefetch.u_hist.stage2_word[52]_reg to stage2_word[63]_reg (+3.6 ps,
with 10 ps of uncertainty); hold inside the partitions +4.9 ps at FF.

``make check-insertion-b0``: 483.2 to 579.4 ps, 96.1 ps across levels,
42.2 ps inside each partition, 92.7 ps among the top's registers, CHECK
PASS.

Sign-off
========

``signoff run signoff/l1d_top_b0.toml -D build=build -j 12 --out
build/signoff/l1d_top_b0 --record`` (commit 98216f9, 1 h 21 min)::

    SIGNOFF PASS l1d_top_b0: 30 passed; not applicable: antenna,
    rebuilt, faults, record

Its figures (runs/signoff.csv)::

    setup   +8.3 ps at SS in func and capture, fill_data[119]_reg to
            u_bank0 (FF +174.2 ps)
    hold    +3.6 ps at FF with 10 ps of uncertainty,
            u_prefetch.u_hist.stage2_word[52]_reg to stage2_word[63]_reg;
            +20.3 ps at SS
    shift   setup +5,913.9 ps at SS
    slew    0 pins over 100 ps at SS, TT or FF; worst 98.6 ps at SS on
            _33221_/C
    clocks  port skew 45.0 ps at SS (limit 47.15 ps; 0 of 2,059 port
            registers over); clock slew 43.4 ps at TT (limit 60 ps)
    power   374.1 mW on test=workload at TT; ir VDD 1.11% (7.79 mV)
    changes 1.55% of instances changed, 0.18% moved (limits 5% and 1%)
    frozen  5 of 5 items passed: no change to logic, ports, pins, outline
            or clock tree against top-route-17

Not run
=======

The B0 hand-off of the top (``make handoff LEVEL=l1d_top REVISION=B0``),
``make check-b0`` on the B0 database, and a ``make LEVEL=l1d_top b0`` of
these commits from an empty build folder.
