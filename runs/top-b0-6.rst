==========================================================================
top-b0-6: the top's B0 on top-route-12b in four rounds
==========================================================================

The top's B0 ECO from the signed-off A0 database of top-route-12b, with the
B0 partition's views (bank-b0-1's database), by the B0 edit of commit
a5402cc: rounds 1 and 2 as before, and two more (flow/l1d_top/
b0_settings.tcl). Worktree of commit dd66c37 with a5402cc's edit script,
settings and sign-off configuration, 6 threads for every session
(``THREADS=6 ROUTE_THREADS=6``, as top-b0-4).

Rounds 1 and 2 are top-b0-4's databases: commit a5402cc leaves their
behaviour as it was (every new step is gated to the rounds that
b0_settings.tcl names), so they were not run again. Rounds 3 and 4 ran
the stage's own commands (extraction of round 2's routing, edit, detailed
routing, extraction) by hand in that order, and the finishing stage and
GDS by ``make b0 LEVEL=l1d_top B0_ROUNDS="1 2 3 4" -o
build/l1d_top/6_final.odb -o build/l1d_top_b0/6_2_b0_route_4.odb``. A
``make b0`` from a clean checkout runs all four rounds; that was not done.

Why rounds 3 and 4
==================

top-b0-4 signed off with 275 pins over 100 ps at SS on 81 nets and setup
-4.4 ps on one endpoint. Its slow nets, read from its final database:

- placement repeaters (BUFx5, BUFx6f) of 9 to 12 loads over 50 to 70 um,
  routed on the upper layers in both rounds, whose far loads see 140 to
  190 ps (net30985: 100 ps at its BUFx6f, 188 ps 50 um east);
- partitions' outputs that reach their one load 25 to 75 um away and are
  slow at the pin itself (u_bank1/fetch_tag[20]: 130 ps into 19.7 fF);
- clock_tap_net_286, a BUFx16f driving five tree buffers over 250 um:
  53 ps at the driver, 116 ps at the far load.

Sizing and upper layers do not mend these; a repeater does. The setup miss
came from routing round 2's edits (+0.12 ps in the flow before it).

Trials on the way (each from top-b0-4's round 2)
================================================

Trial 1, round 3 only (a repeater a sixth of the way out behind a slow
driver and halfway otherwise, drivers sized to any width, setup repaired
to 10 ps): 6_final read setup -3.92 ps and 43 pins over 100 ps at SS on 11
nets. The setup path ran through a repeater whose net the edit had timed
without wires; the slow nets were ten-load nets behind a repeater near the
driver, and nets whose drivers had been sized to a new width and routed
anew on the lower layers (net30968: 126 ps).

Trial 2, as the final round 3 but with every net cut for slew routed
again on M5 and above: after round 3, setup -39.1 ps and 142 pins over
100 ps at SS (repeaters' local nets of ten loads on M5 came back with 115
ps at their drivers). Stopped during round 4's routing; the upper-layer
routing of cut nets was dropped.

Edit and routing
================

From 6_1_b0_edit_3.txt and 6_1_b0_edit_4.txt (every mode with the B0
rules)::

    round 3  before: setup -4.40 ps at SS, hold +3.76 ps at FF; 275 pins
             over 100 ps at SS, 74 at FF
             87 repeaters (net30985's eleven loads behind a BUFx10 among
             them; each partition output behind a BUFx6f a sixth of the
             way out); 10 drivers swapped to a faster threshold for slew;
             setup repaired to +10.34 ps by swaps on the old wires;
             clock_tap_net_286 routed again on M6 and M7
             87 cells added, 17 swapped in place in all, 174 nets cut
    routing  2,597 violations after the first pass, then 309, 211, 46,
             21, 14, 14 and 0 (20 minutes)
    round 4  before: setup -19.49 ps at SS, hold +3.81 ps at FF; 2 pins
             over 100 ps at SS, 0 at FF (17 within 2 ps of the limit)
             clock_tap_286 from BUFx16f to BUFx24 in place, its five
             loads from BUFx12f to BUFx12; 8 repeaters on nets with at
             least 25 ps of setup slack; setup repaired to +10.09 ps (7
             swaps, 2 cells to a larger width); 24 hold buffers
             32 cells added, 8 resized (none moved), 7 swapped, 75 nets
             cut
    routing  437 violations after the first pass, then 30, 15, 1, 1 and
             0 (15 minutes)
    6_final  setup +10.00 ps, hold +3.37 ps (B0 rules, functional mode);
             no pin over 100 ps; tree 470.9 to 545.8 ps at SS, mean 506.0
             ps, skew 74.9 ps; GDS 0 errors

Rounds 3 and 4 took about an hour from round 2's database to GDS.

Sign-off
========

First run: ``signoff run signoff/l1d_top_b0.toml -D build=build -j 6
--out build/signoff/l1d_top_b0 --record`` in the worktree, with the B0
partition's run (on the GDS merged here) linked as
build/signoff/l1d_bank_b0. Its groups, as printed::

    PASS   lock, size, structure, design, equiv, bench, coverage, rtl,
           gatesim, frozen (clock_tree: frozen.except allows 6 changes),
           mutants, lvs, crossings, placement, power, grid, drc, ir,
           parasitics, corners, macros
    N/A    rebuilt, antenna
    FAIL   slack, 54 of 55 items: the 55th is "nothing fails under the
           pending row l1d_top_b0:slack:*: remove the row"
    FAIL   electrical, 19 of 20 items: the same for
           l1d_top_b0:electrical:*

From its timing reports (worst slack of each mode and corner)::

    setup   +10.0 ps at SS in func and capture, +114.7 ps at
            TT, +169.6 ps at FF; shift +6,006.5 ps at SS
    hold    +19.2 ps at SS, +11.6 ps at TT, +3.4 ps at FF, in every mode,
            with 10 ps of uncertainty
    slew    no pin over 100 ps in any mode at SS, TT or FF

The pending list, read when the run starts, still held top-b0-4's two
rows; the command fails a row under which nothing fails. The run was
stopped with clocks, levels, goals and the record still to go, the rows
were removed, and a second run was started at 17:44 UTC with ``-j 8``.
Second run, the same command with ``-j 8`` and the two rows removed (4,706
s): **SIGNOFF PASS l1d_top_b0: 30 passed**; not applicable: antenna,
rebuilt, faults, record (18 figures written to runs/signoff.csv). Its
figures::

    slack       every item met: setup_slack_ns 0.009999 (+10.0 ps at SS),
                hold_slack_ns 0.003367 (+3.4 ps at FF, 10 ps of
                uncertainty); 59,555 endpoints timed
    electrical  every item met: no pin over 100 ps at SS, TT or FF
    frozen      logic, ports, pins, outline and clock tree unchanged but
                for the six listed clock buffers
    goals       b0_changed_pct 1.64 (limit 5), b0_moved_pct 0.17 (limit 1)
    levels      build/signoff/l1d_bank_b0/report.json says PASS
    drc, lvs, ir, power, clocks, crossings, equiv, gatesim and the rest
                pass; power 371.2 mW, cell area 7,652.2 um2, wire 1.03 m

Against top-b0-4: setup from -4.4 to +10.0 ps, hold from +3.8 to +3.4 ps,
slow pins at SS from 275 to 0, changed from 1.35% to 1.64%.

Hand-off
========

``make handoff REVISION=B0 LEVEL=l1d_top`` on this database (each mode's
SDC with the B0 rules appended; summary: PASS). Its MANIFEST::

    build/handoff/l1d_top_b0
    108ba38c7fa9bdadbe2c720ee8bbbfe5b5c45c0ea9ba56194a75404c6b3e408b  l1d_top.gds
    ce351248d1f3706b64388acc6d06b50fd763bb94885328c5e05538f14544a44e  l1d_top.lef
    f70be0abfad9a2f4b0a0d7b5e7952361920e936a37b1943f7e947fdd0bb4e616  l1d_top.spef
    8406813adcc43b802d1c54379550efbe58a297a01d45fe0c36f707975e546b52  l1d_top.v
    abec3e1b1545ba745f1fee49c45867bb9e7503c75191a51f6d67c2631a6651da  l1d_top_capture.sdc
    4574f2c265befe93d3719c32a13f7452dcc82f77360eeb43a3dd4cfca01e2e30  l1d_top_ff.lib
    2b1696ed895cdb369218c1fd02925122a3ad32cbf6467631273ee77a2aa1142b  l1d_top_func.sdc
    424ae765c7dc16ac5da28c08f62a9c7061a0cd58571a574bad22b334bd806d0b  l1d_top_shift.sdc
    02fca3a62311ed7a1b1fa9fcb2227165a8915b320948b1002708a845bbb4b4f3  l1d_top_ss.lib
    9e65af6a66a48813bc27d5171ce8017957dc922dc16883c95ee9901116b139c8  l1d_top_tt.lib
    4f67012f7e247c495c086044f22a3783ac65f3bd7c68909aef45af179ce0a832  signoff_summary.txt

The project's checks on B0
==========================

``make scan-sim-b0 LEVEL=l1d_top`` (the B0 netlists of the top and of the
partition, A0's chain lists): SCAN PASS, 20 chains, none wrong.

``make check-flat-b0`` and ``make check-insertion-b0`` (each mode's SDC
with the B0 rules, this run's sign-off netlist and parasitics with the B0
partition's)::

    flat setup  -30.8 ps at SS in func and capture (90 endpoints, TNS
                -1,112.6 ps), 82 of them inside u_bank0 (fill data);
                shift met (top-b0-4: -32.7 ps)
    flat hold   +19.2 ps at SS; -3.0 ps at FF on 2 endpoints inside
                u_bank3 (to u_bank3/b1_entry[3]_reg, 10 ps of
                uncertainty), as top-b0-4
    insertion   partitions 540.2 to 593.9 ps (6 sinks over 590 ps), top
                registers 504.0 to 582.9 ps; 89.9 ps across levels (limit
                100 ps), 49.0 ps inside each partition

Both stay open for the reasons of A0 (runs/top-route-12b.rst and
runs/bank-pinbuf-1.rst): the partition's model is optimistic at its
boundary, and the partitions' clock pins are reached 330 to 360 ps after
the root.
