# Longbill-L1D

Longbill-L1D is the 64 KB sectored L1 data cache, with footprint prefetch, of
one GPU compute unit. Four load-store ports reach four line-interleaved banks
through a crossbar, each bank is a hardened partition (`l1d_bank`) with four
tag and four data SRAMs, and the top (`l1d_top`) holds the crossbar, the
active-region table, the history table in four SRAMs, the L2 request and fill
links and the configuration registers. It is built on the ASAP7 kit for
943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with 36 SRAMs in all.

![l1d_bank routed](doc/images/l1d_bank_route.png)

The partition routed (bank-route-6, build f, the current RTL): the four
data SRAMs stand upright, two at the west and east edges and two inside,
the tag SRAMs in the centre column, pins on the north edge. The routed
top (top-route-17, the current RTL) is in
`doc/images/l1d_top_route.png` and both placements in
`doc/images/*_place.png`. The pictures are made by `make picture LEVEL=...`
(`PICTURE_STAGE=route` for the routed database; flow/scripts/picture.tcl)
and scaled to 700 pixels with ImageMagick.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification as a datasheet: organization, pipeline, bank, crossbar, prefetch, reset, floorplan, clock, power, budgets |
| doc/interface.rst | every port of both levels, timing at the pins, ordering where requests meet |
| doc/design_review.rst | review findings, their fixes and the test or run that covers each |
| runs/runs.rst | the table of runs, with a record of each run that decided something |

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off,
and Yosys, OpenROAD, Verilator and the ASAP7 platform of OpenROAD-flow-scripts
as installed on the machine. `rumur` (Debian) is installed by `make model`
when it is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, l1d_bank through placement with its stage checks, l1d_top synthesis, early sign-off of each level, and every bad case seen to fail |
| `make place LEVEL=l1d_bank` | a level from synthesis to detailed placement (stages synth, floorplan, pdn, global_place, place) |
| `make gds LEVEL=...` | a level on to GDS: scan stitching, clock tree, global and detailed routing, fill and final views, GDS (the top merges the partitions' GDS) |
| `make abstract LEVEL=l1d_bank` | the partition's abstract LEF and a Liberty view for each corner, each in a session of its own, from the routed database (`ABSTRACT_STAGE=4_place` for an early top); a second session of each corner writes the inputs' setup and hold margins with the SDC's derates, which write_timing_model leaves out (flow/scripts/view_checks.tcl) |
| `make handoff LEVEL=...` | the hand-off views of a level in build/handoff/LEVEL: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, the summary of the level's sign-off run (it fails without that run's report), and a manifest of hashes |
| `make handoff LEVEL=... REVISION=B0` | the same views of revision B0 in build/handoff/LEVEL_b0, from the builds of `make b0` and `make b0-abstract`, each mode's SDC with the B0 rules appended; it fails where `make b0` has not run |
| `make signoff` | outside CI: both levels to GDS in A0 and B0, `signoff run` on all four configurations, then the project's own scripts below (the B0 variants too), with a summary in build/signoff/summary.txt; its steps one level at a time, and not the whole command, have run here from an empty build folder (run clean-1, below) |
| `make scan-sim LEVEL=...` | scan shift simulation of a level's final netlist through every chain (at the top, the partitions' chains too); `scan-sim-bad` cuts a link and must fail |
| `make check-shares LEVEL=...` | SLVT share of cells, hold-buffer share of cell area and utilization; `check-shares-bad` must fail |
| `make b0 LEVEL=...` | revision B0 by timing ECO from the level's routed A0 database: transition repair to 100 ps, hold with 10 ps of uncertainty, rerouting, final views and GDS in build/LEVEL_b0; the top times the partition's B0 views and merges its B0 GDS |
| `make b0-abstract LEVEL=l1d_bank` | the abstract LEF, clock table and Liberty at SS, TT and FF of the B0 partition in build/l1d_bank_b0/views, as `make abstract` writes A0's; it never starts the ECO |
| `make check-b0 LEVEL=...` | the B0 counts on a routed database (hold with 10 ps of uncertainty, transitions over 100 ps) against 5% of its instances; `check-b0-bad` must fail |
| `make check-flat` | flat timing of the whole hierarchy in sta from each level's final netlist and SPEF: setup at SS, hold at SS and FF, and the slew, capacitance and fanout violators of every net (the nets across the partition boundary included), every mode; `check-flat-bad` must fail |
| `make check-insertion` | clock insertion from the clk port to every register and SRAM clock pin, flat at SS with derate, and skew within each partition and across levels; `check-insertion-bad` must fail |
| `make check-flat-b0`, `make check-insertion-b0`, `make scan-sim-b0 LEVEL=...` | the same checks on revision B0: both levels' B0 sign-off netlists and parasitics, each mode's SDC with the B0 rules; the B0 netlists with A0's chain lists |
| `make reset-sim` | four-state Icarus simulation of both levels: no control output unknown after reset; `reset-sim-bad` drops a reset and must fail (both in `make ci`) |
| `make model` | the two Murphi models of the protocol and the pipeline (outside CI) |
| `signoff run signoff/l1d_bank.toml` | the full sign-off of a level |

Build results go to `build/`, which may be a link to a folder outside the
checkout. A stage is redone when the content of its inputs changes.

## Status

The RTL changed at commit f8ae53e, for two faults that bench tests show
(design review F13 and F14): a request or fill beat taken at the edge that
clears its logic on reset entry, and a waiting load starved by stores to its
sector. It changed again at commit a588b35, in the top's L2 request queue
alone: l2_req_valid is gated with the queue's region reset register, so
that no fetch is transferred while l2_fill_reset is high (test=reset_fetch
failed before it). The partition's layout is not affected.

The partition of the current RTL is signed off in both revisions
(bank-route-6, build f, commits 63bb165 to 2f73ee8; runs/bank-route-6.rst):
`signoff run signoff/l1d_bank.toml` reads SIGNOFF PASS (28 passed; setup
+7.3 ps at SS, hold +5.5 ps at FF, clock slew 40.7 ps, port skew 19.5 ps,
die 19,019.9 um2) and signoff/l1d_bank_b0.toml SIGNOFF PASS (29 passed;
setup +13.1 ps, hold +4.9 ps with 10 ps of uncertainty, worst pin 98.0 ps
against 100 ps; the frozen check finds no change to logic, ports, pins,
outline or clock tree; 3 cells added and 287 resized or swapped, 1.04%). Its own checks pass on both netlists: scan
shift, four-state reset on gates, shares, B0 counts; both hand-offs are
written.

The partition's bench is the top's, so the inputs of its sign-off hold
every RTL file of the design: after a588b35 its reports no longer matched
the RTL, and the top's sign-off failed its levels check on them. Both
partition sign-offs ran again on the current files (at commit 336b434,
same layout) and read SIGNOFF PASS with the figures above.

A build from an empty folder gives the same design (run clean-1,
runs/clean-1.rst, at commit 1ddff96, with the targets that `make signoff`
calls, one level at a time): the partition's A0 and B0 come out with
build f's stage figures, read SIGNOFF PASS in both sign-offs (28 and 29
passed) with every recorded figure unchanged in runs/signoff.csv, and pass
scan shift, shares, B0 counts and four-state reset on RTL and gates; the
top's A0 comes out with top-route-16's figures up to detailed routing and
top-route-17's after its ECO (final setup +15.10 ps, hold +10.01 ps), with
the same shares and B0 counts. The top's A0 sign-off on that build did
not end before the session stopped (20 groups passed, slack 54 of 54 and
DRC and LVS among them, none failed, no verdict); its B0 and the checks
that read the top's sign-off data did not run in clean-1.

The top of the current RTL is signed off in A0: top-route-17
(runs/top-route-17.rst; RTL of a588b35, the signed-off partition, the
stages up to detailed routing of top-route-16 with the flow of 41ca529,
and its ECO stage again with the ECO settings of commit 2f543c4) reads
SIGNOFF PASS in `signoff run signoff/l1d_top.toml` (29 passed, at commit
14bc3f1; setup +15.1 ps at SS, hold +9.1 ps at FF, no pin over 150 ps
(worst 144.9 ps at SS), port skew 44.7 ps against 47.15 ps, clock slew
45.1 ps at TT, DRC and LVS clean, 374.1 mW on the workload, 1.11% drop).
On its sign-off data the project's own checks give: flat timing of both
levels (`make check-flat`) met in every mode, setup +5.6 ps at SS, hold
+21.8 ps at SS and +5.5 ps at FF, no slew, capacitance or fanout violator
on any net at SS or FF, the boundary nets with both sides present
included (CHECK PASS); insertion 481.1 to 580.2 ps with 99.1 ps across
levels and 42.7 ps inside each partition (CHECK PASS); four-state reset on
the gate netlist of both levels, no control output unknown from edge 4;
shares (SLVT 11.26%, hold buffers 4.33%); B0 counts 1.21%; scan shift
through all 20 chains on the final netlists (18,042 bits, none wrong);
the hand-off (`make handoff LEVEL=l1d_top`, summary verdict PASS).
top-route-17's ECO gives seven of the
L2 request queue's count registers one clock buffer each (useful skew):
on top-route-16 (signed off too, 29 passed, setup +3.7 ps) flat timing
had failed setup by 13.6 ps on l2_req_ready into those registers, since
its port budget reference, the mean clock arrival over every register of
both levels, lies 15.3 ps after the top's own.

The top's B0 of the current RTL is signed off: top-b0-9
(runs/top-b0-9.rst; `make LEVEL=l1d_top b0` on top-route-17 in six
rounds, commits 14bc3f1 to 16b3d2f) reads SIGNOFF PASS in `signoff run
signoff/l1d_top_b0.toml` (30 passed, at commit 98216f9; setup +8.3 ps
at SS, hold +3.6 ps at FF with 10 ps of uncertainty, no pin over
100 ps (worst 98.6 ps), port skew 45.0 ps, the frozen check
finding no change to logic, ports, pins, outline or clock tree; 131 cells
added, 661 resized and 57 swapped). On its data the project's own checks
give: flat timing of both B0 levels met in every mode with the B0 rules
(setup +5.8 ps at SS, hold +14.2 ps at SS and +3.6 ps at FF, no net over
100 ps or its capacitance or fanout limit; CHECK PASS); insertion 483.2
to 579.4 ps, 96.1 ps across levels (CHECK PASS); scan shift through all
20 chains (18,042 bits, none wrong); four-state reset on the B0 gate
netlists of both levels; shares (SLVT 12.04%, hold buffers 4.32%). The
B0 hand-off of the top is not written.

top-route-16 buffers the partition pins that the partition's sign-off does
not cover (2,475 pins) before global routing. top-route-15, the first
build on the RTL of f8ae53e, buffered them in its ECO after detailed
routing, lost setup on the cut nets (-185.9 ps) and stopped in
legalization (DPL-0033); that ECO rule (eco_pin_out_load, eco_pin_in_any)
stays in flow/scripts/eco.tcl, switched off by the top's ECO settings
from commit 5e0310f, and ran at commit b4f7787 with the ECO settings of
2c169cd.

Only `SIGNOFF PASS` is signed off. The bench, coverage and mutant figures
are of the current RTL (commit a588b35 for the top, f0579d6 for the
partition), the model figures of the current model files, and the layout
figures of the runs named in each row.

RTL freeze: the RTL is frozen at commit ff9d317 (plan, section 12). From
freeze on, an RTL change needs a reason from a report, a review or a failing
test, and CI runs coverage with the bench and the mutants at both levels.
Three changes followed path reports, each reviewed and listed in
the design review (F2, F4, F5): a reset register beside each region of
the top, the replay offers registered before the grant, and the return
select taken from the top's own grants. Two followed failing tests (F13,
F14, commit f8ae53e): ready and ``l2_fill_reset`` gated with the region
reset registers (test=reset_entry), and a woken load answered from the data
that its fill wrote (test=store_starve), reviewed before layout. One
followed a failing test (commit a588b35): l2_req_valid gated with the L2
request queue's region reset register, so that no fetch is transferred
while l2_fill_reset is high (test=reset_fetch).

The table gives each target with its figure, all of the current RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput | at least 128 B/cycle | 128 B/cycle | ci, test=workload |
| Hit latency | at most 8 cycles | 7 cycles | ci, test=workload |
| Bench | every run passes | partition 11 of 11 runs, top 12 of 12 runs (reset_entry, reset_fetch, store_starve and replay_hit run in the lists of test=reset and test=stores) | runs fn_bank2 (commit f0579d6) and fn_top3 (commit a588b35) |
| Mutants, all modules / control | 85% / 70% | 100% / 95% at both levels; survivors partition 106, top 100, each argued equivalent in the design review (F11, F9) | runs fn_bank2 (commit f0579d6) and fn_top3 (commit a588b35) |
| Coverage, lines / branches | 90% / 90% | 100% / 100% at both levels (415 and 1,101 lines) | runs fn_bank2 (commit f0579d6) and fn_top3 (commit a588b35) |
| Protocol models | no error, every mutant caught; each model within five minutes | message model 18,409,657 states in 165 s, pipeline model 1,170,599 states in 79 s (4 threads); 12 of 12 model mutants caught | `make model` and `make -C model mutants` on the model files of the commit that cut the message model (issue 33) |
| Setup at SS, 943 ps, l1d_bank | WNS at least 0 | +7.3 ps at sign-off in every mode (B0: +13.1 ps) | bank-route-6, build f (full sign-off of A0 and B0) |
| Hold at FF, l1d_bank | at least 0 | +5.5 ps (B0, with 10 ps of uncertainty: +4.9 ps) | bank-route-6, build f |
| Setup / hold, l1d_top | at least 0 | every setup and hold item met in every mode and corner: setup +15.1 ps at SS, hold +9.1 ps at FF | top-route-17 (full sign-off, 14bc3f1) |
| Maximum transition, l1d_bank | 150 ps (B0: 100 ps) | no pin over at SS, TT or FF; worst 138.1 ps (B0: 98.0 ps) | bank-route-6, build f |
| Maximum transition, l1d_top | 150 ps | no pin over at SS, TT or FF, worst 144.9 ps at SS (electrical 19 of 19 items passed); flat over both levels, no net over at SS or FF | top-route-17 (full sign-off; `make check-flat`) |
| Clock latency, skew in l1d_bank | 180 ps budget, 80 ps | 209.8 ps mean from the port (flow, SS), 36.0 ps; port skew 19.5 ps, clock slew 40.7 ps at TT (sign-off) | bank-route-6, build f |
| Insertion across levels (R8) | 590 ps, skew 80 ps in a partition, 100 ps across levels | 481.1 to 580.2 ps flat at SS, 99.1 ps across levels, 42.7 ps inside each partition, 92.8 ps among the top's registers; partitions' mean 553.2 to 556.8 ps against the top's 533.2 ps | `make check-insertion` on top-route-17's sign-off data |
| Top tree | | flow: 450.1 to 535.0 ps, mean 497.4 ps, skew 85.0 ps; sign-off port skew 44.7 ps against 47.15 ps, clock slew 45.1 ps at TT | top-route-17 |
| IR drop, partition share | 1% | 0.52% (3.6 mV) | bank-route-6, build f |
| IR drop, top share | 2% | 1.11% (7.8 mV), with M7 straps every 2.7 um | top-route-17 (full sign-off) |
| SLVT share | at most 28% | 4.76% bank (1,328 of 27,923 cells), 11.26% top (6,034 of 53,576 cells) | `make check-shares`, bank-route-6 build f, top-route-17 |
| Hold buffers, share of cell area | under 10% bank, 8% top | 3.47% bank (2,021 buffers, 148.0 of 4,260.2 um2), 4.33% top (4,758 buffers, 346.9 of 8,014.0 um2) | `make check-shares`, bank-route-6 build f, top-route-17 |
| Partition utilization | 53% at start | 52.6% at floorplan, 58.2% routed | bank-route-6, build f |
| Routing layers | M1 to M6 partition, M1 to M7 top | no wire above M6 in the partition (sign-off wire lengths: M7 0 um); the top's clock tree above its leaves on M5 to M7 | bank-route-6 build f, top-route-2 |
| DRC, LVS, l1d_bank | clean | pass, 0 router violations, A0 and B0 | bank-route-6, build f |
| DRC, LVS, l1d_top | clean | pass, 0 router violations | top-route-17 (full sign-off) |
| Equivalence, gate simulation | pass | pass at both levels | bank-route-6 build f (A0 and B0); top-route-17 (full sign-off) |
| Scan shift | no bit lost or flipped | partition: 4 chains, 1,026 bits compared, none wrong, in A0 and B0 (bank-route-6 build f); top: all 20 chains, 18,042 bits compared, none wrong, in A0 and B0 (top-route-17, top-b0-9) | `make scan-sim` and `scan-sim-b0` |
| Four-state reset | no control output unknown | pass at both levels (RTL: partition's load answered at cycle 18, top's control outputs known from edge 4 and its load answered at cycle 32), on the partition's A0 and B0 sign-off netlists, and on the top's A0 and B0 sign-off netlists with the partition's (control outputs known from edge 4) | `make reset-sim` in `make ci` (commit 6afd25e) and run clean-1; `make reset-sim-gates` and `reset-sim-gates-b0` on run clean-1's partition; `make reset-sim-gates-top` on top-route-17, `-top-b0` on top-b0-9 |
| Flat timing (both levels) | setup at SS, hold at SS and FF, no slew, capacitance or fanout violator | met in func, capture and shift: setup +5.6 ps at SS (u_bank3/ret_data[6]_reg to lsu_ret1_data[6]_reg), +7.3 ps inside the partitions; hold +21.8 ps at SS, +5.5 ps at FF; no violator on any net at SS or FF | `make check-flat` on top-route-17's sign-off data (CHECK PASS) |
| B0 counts (R10) | at most 5% of instances | before B0: 0.93% bank (261 of 27,923; bank-route-6 build f), 1.21% top (650 of 53,576; top-route-17); as made by B0: bank 1.04% changed (3 added, 286 resized, 1 swapped), 0.08% moved (build f); top 131 added, 661 resized, 57 swapped in its change lists, no clock cell; sign-off 1.55% changed, 0.18% moved (top-b0-9) | `make check-b0`; the B0 edit's change lists |
| B0, l1d_top (10 ps hold uncertainty, 100 ps transition) | setup, hold at least 0; 100 ps | SIGNOFF PASS: setup +8.3 ps at SS, hold +3.6 ps at FF, no pin over 100 ps (worst 98.6 ps); flat over both B0 levels: setup +5.8 ps, hold +3.6 ps at FF, no net over 100 ps | top-b0-9 (full sign-off, 98216f9; `make check-flat-b0`) |
| Die | at most 19,020 um2 partition, 158,510 um2 top | 167.72 x 113.40 um (19,019.9 um2); 704.75 x 224.91 um (158,505 um2) | bank-route-6 build f; top-route-17 |

## Open items

The paragraphs below list what closed, in the order it closed. A sign-off
result in them that names a top run before top-route-16 is of the RTL
before f8ae53e, on a layout that is no longer built; the current state is
the one in Status.

Closed: the specification, interface and review table; the protocol models;
the full-size RTL of both levels; the bench, coverage and mutant bars in CI;
constraints by mode at both levels; both levels through scan, clock tree,
routing and GDS, the top merging the partitions' GDS; the partition, signed
off (SIGNOFF PASS, bank-route-3 to bank-route-5); the project's own scripts
for flat timing, insertion and skew, B0 counts, shares, scan shift and
four-state reset, each seen to fail once on a bad input; `make signoff` end
to end from an empty build folder (top-route-4); one timer: the flow's
stages time the partitions, and the flow's final report equals sign-off's
at SS and FF (top-route-5); the capture-mode reset path, the scan chain
ends at the west-edge pins and the unbuffered input ports of top-route-4;
the partition trunk's detours (finding F6, top-route-6 at global route);
the partition's B0 revision (SIGNOFF PASS, bank-b0-1), its B0 views (`make
b0-abstract`) and the B0 hand-off target; the integration datasheet; the
partition's mutant survivors (seven killed by new tests, one argued
equivalent).

Also closed since top-route-7: the top's functional setup and every hold
item at sign-off, port skew (38.6 ps) and the scan_in crossing entry
(top-route-10, so_top10); the drop of uncut nets' wires by the incremental
global route, in the A0 ECO and the B0 edit alike (flow/scripts/keep_wires.tcl);
the read order of parasitics and constraints in the ECO and the final
report (top-route-11); the synchronizer's 0.8 ps hold, by a hold chain
counted in the buffer's own FF delay (top-route-11b, every timing item
passing on top-route-7's routing); repair on global-route parasitics at
the top, which the router's GRT-0183 fault had stopped, by sessions that
save their database and start again (top-route-12: no slow pin at global
route, 12 after routing instead of 293); the top's B0 second round, which
now routes (top-b0-3).

Also closed since top-route-12: the top's last sign-off misses, by the ECO
on top-route-12's routing (top-route-12b: SIGNOFF PASS, every slack and
electrical item met); the B0 partition's sign-off on the GDS that the B0
top merges; B0 flat timing, insertion and scan targets (`make
check-flat-b0`, `check-insertion-b0`, `scan-sim-b0`), B0 steps in `make
signoff`, and the sign-off summary in each hand-off.

Also closed since top-b0-4: the top's B0 sign-off, by two more rounds of
the B0 edit (top-b0-6: SIGNOFF PASS, from -4.4 ps and 275 slow pins on
top-b0-4); the four-state reset on the
partition's B0 netlist (`make reset-sim-gates-b0`), which `make signoff`
now runs with the A0 netlist run.

Also closed since top-route-12b: the partition's timing views carry
derated check margins, and the top's ECO buffers the partition pins where
flat timing reads worse than the model (top-route-13: flat timing from
-32.3 ps on 115 endpoints to -2.7 ps on one); the top's A0 sign-off on
top-route-13 (SIGNOFF PASS, 29 passed). Both levels' A0 and the
partition's B0 rebuild from committed files in an empty build folder
(top-route-14): the partition comes out with bank-route-5's and
bank-b0-1's figures and byte-identical timing views, and the top reads SIGNOFF PASS again (29 passed).

Also closed in this round: the reset entry and store starvation faults
(design review F13 and F14), each shown by a bench test that failed before
the RTL change (test=reset_entry, test=store_starve) and passes after it,
with the specification, the plan and the message model following the new
rules (model mutants 9 to 12 added, all caught); a test that kills the
partition mutant left by the change (test=replay_hit); the partition's
mutants in CI again (`make ci` runs them at both levels); outcomes that the
documents had left open; flat timing's report of slew, capacitance and
fanout violators on every net at each corner (design review F15).

Also closed in this session: the partition of the current RTL, signed
off in A0 and B0 (bank-route-6 build f: SIGNOFF PASS, 28 and 29 passed),
with its scan shift, four-state reset on gates, shares, B0 counts and
hand-offs; the lone slow clock load that failed builds d and e at TT, by
a move to the nearest leaf net in the ECO stage; the B0 edit's last slow
pins, by a third round of threshold-voltage swaps; the top's port-skew
clock gates found by rule instead of by a tree's names (the named list of
top-route-7's gates is in the top's ECO settings up to commit 88b62a9, and
the partition's B0 list of bank-b0-1's clock buffers in its B0
configuration up to commit b4f7787; neither runs on the current layout);
`check-flat-bad`'s tight_transition case, seen to fail (CHECK FAIL
electrical, top-route-15's flat probe).

Also closed since bank-route-6: the fetch transferred in the first cycle
of l2_fill_reset, by l2_req_valid gated with its region reset register
(commit a588b35; test=reset_fetch failed before it, run fn_top3 after it);
the message model within five minutes (165 s); the top's partition pins
buffered before global routing instead of after detailed routing; the top
of the current RTL signed off in A0 (top-route-16: SIGNOFF PASS, 29
passed), with insertion across levels now met (99.1 ps, limit 100 ps;
top-route-14: 125.5 ps and 607.8 ps), no net of either level over its
slew, capacitance or fanout limit in flat timing, its scan shift, shares,
B0 counts and hand-off; the four-state reset on the top's gate netlist
(`make reset-sim-gates-top`, new).

Also closed since top-route-16: flat timing of A0, by useful skew at the
L2 request queue's count registers in the top's ECO (top-route-17:
SIGNOFF PASS, 29 passed, setup +15.1 ps; `make check-flat` CHECK PASS in
every mode, +5.6 ps, against -13.6 ps on top-route-16); the partition's
views, the B0 finishing stage, the B0 GDS and the pictures redone by
content stamps instead of dates (a new checkout had started the
partition's views again); the top's B0 of the current RTL (top-b0-9:
SIGNOFF PASS, no pin over 100 ps), with its flat timing, insertion, scan
shift, four-state reset and shares.

Also closed since top-b0-9: the four-state reset simulation of the RTL
(`make reset-sim`), which passes at both levels again and runs in `make
ci` with its bad case (commit 6afd25e); the placement stage's timing
summary in make's output, now headed as the wire estimate that later
stages repair (commit 1ddff96); a build from an empty folder of the
partition's A0 and B0 with both sign-offs, and of the top's A0 to GDS,
equal to the signed-off runs (clean-1).

Open (sign-off misses also stand in signoff/pending with their figures):

- The top's B0 hand-off (`make handoff LEVEL=l1d_top REVISION=B0`) is not
  written on top-b0-9; its round 6 ran by hand on the build folder with
  the stage's commands (runs/top-b0-9.rst), and a `make LEVEL=l1d_top b0`
  from an empty folder has not run on these commits.
- `make signoff` has not run as one command on this machine. Run clean-1
  made both levels' A0, the partition's B0 and the partition's two
  sign-offs from an empty build folder, with the figures of the signed-off
  runs; the top's B0 from an empty folder, the top's two sign-offs on such
  a build (the A0 one ended without a verdict) and the checks that read
  them have not run there. `signoff run
  --release` and release 1.0 are not done.
- A register stage on the bank-to-return crossing (hit latency 8) was
  built and reviewed on a side branch and is not adopted: with
  resistance-aware global routing the return data closes with +30.4 ps at
  global route without it (runs/top-route-6.rst).

Known weaknesses: the message model checks invalidate-all, the reset of
the cache alone and the two-sector prefetch only from its second start
state, with two miss entries (so that its run stays within five minutes),
and it does not hold the bound of two fills a load
directly (a version that did passed at 65.6 million states in 598 s and
was left out for time; the bench checks the bound on its cases); the
pipeline model has no miss entries, so the protection of ways and the
answered REPLAY are not checked cycle by cycle; a woken REPLAY sets touched
on its line's sector where that line now lies, which may be another way
than the one whose data it returned (plan, section 2.3); the top's drop analysis in sign-off draws each
partition's whole power at one node at its centre, not over its supply pins
(top-route-2); both levels are over their cell estimates, a queued
eviction record can end a newer generation of its region and a prediction
record carries no history tag (plan, section 11), and training under a burst
of triggers with a full ART loses footprints (63% on the bench's default
seed, run h_mut_so_top). A replay now waits one cycle more, and a bank replays at most once
every four cycles. The four-state reset simulation elaborates the RTL with
Yosys first, because Icarus 13 cannot compile a variable index into an
inner packed dimension; it then drops the undefined multiplexer inputs
that Yosys's proc gives a nested branch for the case its enclosing
condition excludes (opt_expr -mux_undef -keepdc), as synthesis does, so an
unknown condition still gives an unknown result wherever the two branches
differ. The B0 script counts hold at 10 ps of uncertainty
from each mode's SDC and does not model the B0 transition limit in repair.
In rounds 1 and 2 the B0 edit sends a partition's first output net, not the
slow one, to the upper layers when the slow net's driver is a partition
(kept so that those rounds rebuild as they ran; rounds 3 to 5 give such
nets a repeater). The B0 edit times its new repeaters' nets without wires,
which is why rounds 4 and 5 repair setup again on the last round's routing.
The nets that the B0 stage sends to the next round from a round's left
violations can include VDD and VSS (a short's sources name both nets);
the routing script takes only a net's signal wiring off, which the supply
nets do not have, so they are left as they are, but the list does not
filter them out.
Run clean-1 shows that a build from an empty folder reproduces the
partition's A0 and B0 and the top's A0 figure for figure (the stage
reports, and the partition's recorded sign-off figures); it does not
compare the databases bit for bit.
