==========================================================================
top-b0-3: the top's B0 round 2 on top-route-10, with room to overflow
==========================================================================

top-b0-2's first round (edit, routing to 0 violations, extraction) stands
as it was; this run starts the second round from its routed database and
parasitics:

::

    make b0 LEVEL=l1d_top THREADS=3 ROUTE_THREADS=3 -o b0-partition-views \
      B0_ROUNDS=2 B0_START=build/l1d_top_b0/6_2_b0_route_1.odb \
      B0_START_SPEF=build/l1d_top_b0/6_2_b0_route_1.spef

in top-b0-2's worktree with this commit's flow/ and constraints/ copied
in. The one change to the B0 edit is that the upper-layer global route of
the slow nets may end with overflow (``global_route -allow_congestion
-congestion_iterations 50``), which detailed routing then clears; the
first round had no overflow there, so its result is the same under the
new script. The [frozen] start of the sign-off is still top-route-10's
final database.

Round 2 edit
============

From 6_1_b0_edit_2.txt (every mode, B0 rules, on the first round's
wires)::

    before   setup -28.66 ps at SS, +160.01 ps at FF; hold +14.25 ps at SS,
             -3.04 ps at FF; 1,369 pins over 100 ps at SS, 464 at FF
    edits    422 nets slow in their wires, 459 routed globally again on M5
             to M7; 218 drivers resized (37 beyond their family's largest
             cell), 33 cells added; 61 of the resized cells moved
    after    setup -31.67 ps at SS, hold +3.12 ps at FF, 1,119 pins within
             2 ps of 100 ps or over at SS and 489 at FF (old wires)
    cut      556 nets; none taken beyond them by the global route

Round 2 routing
===============

Detailed routing at 3 threads, sharing the machine with two global-route
runs and a sign-off: 19,933 violations after the first pass, then 1,740,
942, 458, 353, 334, 326, 302, 271, 191, 159, 159, 36, 30, 30, 29, 29, 23,
15, 10, 10, 1 (six times) and 0 (2 hours 2 minutes, peak 13.1 GB);
1,040,924 um of wire.

Final
=====

From 6_final_timing.txt (functional mode with the B0 rules, constraints
read after the extraction)::

    setup -56.61 ps at SS (TNS -1,207.5 ps; fill data to u_bank0)
    hold  -3.64 ps (TNS -5.57 ps)
    1,267 lines over 100 ps, worst 470.2 ps at _32439_/B, one of the
    prefetcher nets that global routing takes around the rows north of
    u_bank1 (top-route-12)
    tree 467.1 to 539.5 ps at SS, skew 72.4 ps; GDS 0 errors

The slow nets of A0 set B0's figure: at 100 ps they are about four times
as many as at 150 ps, and the B0 stage, which may not add repeaters in
the numbers that they need (5% scope), can only resize their drivers and
route some of them higher. B0 of the top belongs on an A0 database whose
slow nets are repaired before detailed routing.

Sign-off
========

``signoff run signoff/l1d_top_b0.toml -j 4`` in the same worktree, with
bank-b0-1's sign-off folder linked as build/signoff/l1d_bank_b0 (folder
so10build/signoff/l1d_top_b0, 93 minutes): SIGNOFF FAIL, 27 groups pass
(lock, size, structure, design, equiv, frozen, coverage, bench, rtl,
gatesim, placement, grid, mutants, lvs, parasitics, corners, macros,
crossings, drc, exceptions, clocks with port skew 40.5 ps, constrained,
sdc, power, ir 0.46%, routing, goals), antenna, rebuilt and faults not
applicable. Failed::

    slack       49 of 54: setup/func/SS and setup/capture/SS -56.6 ps
                (fill_data[39]_reg to u_bank0/fill_data[39]; 57 and 58
                endpoints); hold/func, capture and shift at FF -3.6 ps
                (scan_in[7] to u_bank0/scan_in[3], 5 endpoints)
    electrical  slew over 100 ps: 1,267 pins at SS, 765 at TT, 646 at FF,
                worst 470.2 ps at _32439_/B
    levels      l1d_bank: no run of its own has judged this GDS. The GDS
                merged here is the partition's B0 rebuilt in this worktree
                (same DEF as bank-b0-1, a different file); bank-b0-1's run
                judged the other. The configuration now names the B0
                partition's own report (macro report key); a run with
                --only levels after that change reads the same, as it
                must while the two files differ.
    record      runs/signoff.csv has no row for l1d_top_b0 (no --record)

goals pass: 2.61% of instances added or resized (limit 5%), 0.45% moved
(limit 1%); frozen passes on logic, ports, pins, outline and clock tree.
Power reads 48.6 mW, the top's cells alone, since levels found no judged
run of the partition (top-route-10's A0 sign-off with the partition's run:
371.3 mW).

Not run on this database: the flat timing, insertion, scan shift and
reset scripts on B0, and B0 hand-off views of the top.
