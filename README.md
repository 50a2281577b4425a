# Longbill-L1D

Longbill-L1D is the 64 KB sectored L1 data cache, with footprint prefetch, of
one GPU compute unit. Four load-store ports reach four line-interleaved banks
through a crossbar, each bank is a hardened partition (`l1d_bank`) with four
tag and four data SRAMs, and the top (`l1d_top`) holds the crossbar, the
active-region table, the history table in four SRAMs, the L2 request and fill
links and the configuration registers. It is built on the ASAP7 kit for
943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with 36 SRAMs in all.

![l1d_bank routed](doc/images/l1d_bank_route.png)

The partition routed (bank-route-3): the four data SRAMs stand in two
mirrored pairs with the sector's output registers in the channels between
them, the tag SRAMs in the centre column, pins on the north edge. The routed
top (top-route-12) is in `doc/images/l1d_top_route.png` and both placements in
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
| `make abstract LEVEL=l1d_bank` | the partition's abstract LEF and a Liberty view for each corner, each in a session of its own, from the routed database (`ABSTRACT_STAGE=4_place` for an early top) |
| `make handoff LEVEL=...` | the hand-off views of a level in build/handoff/LEVEL: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, and a manifest of hashes |
| `make handoff LEVEL=... REVISION=B0` | the same views of revision B0 in build/handoff/LEVEL_b0, from the builds of `make b0` and `make b0-abstract`, each mode's SDC with the B0 rules appended; it fails where `make b0` has not run |
| `make signoff` | outside CI: both levels to GDS, `signoff run` on each, then the project's own scripts below, with a summary in build/signoff/summary.txt |
| `make scan-sim LEVEL=...` | scan shift simulation of a level's final netlist through every chain (at the top, the partitions' chains too); `scan-sim-bad` cuts a link and must fail |
| `make check-shares LEVEL=...` | SLVT share of cells, hold-buffer share of cell area and utilization; `check-shares-bad` must fail |
| `make b0 LEVEL=...` | revision B0 by timing ECO from the level's routed A0 database: transition repair to 100 ps, hold with 10 ps of uncertainty, rerouting, final views and GDS in build/LEVEL_b0; the top times the partition's B0 views and merges its B0 GDS |
| `make b0-abstract LEVEL=l1d_bank` | the abstract LEF, clock table and Liberty at SS, TT and FF of the B0 partition in build/l1d_bank_b0/views, as `make abstract` writes A0's; it never starts the ECO |
| `make check-b0 LEVEL=...` | the B0 counts on a routed database (hold with 10 ps of uncertainty, transitions over 100 ps) against 5% of its instances; `check-b0-bad` must fail |
| `make check-flat` | flat timing of the whole hierarchy in sta from each level's final netlist and SPEF: setup at SS, hold at SS and FF, every mode; `check-flat-bad` must fail |
| `make check-insertion` | clock insertion from the clk port to every register and SRAM clock pin, flat at SS with derate, and skew within each partition and across levels; `check-insertion-bad` must fail |
| `make reset-sim` | four-state Icarus simulation of both levels: no control output unknown after reset; `reset-sim-bad` drops a reset and must fail |
| `make model` | the two Murphi models of the protocol and the pipeline (outside CI) |
| `signoff run signoff/l1d_bank.toml` | the full sign-off of a level |

Build results go to `build/`, which may be a link to a folder outside the
checkout. A stage is redone when the content of its inputs changes.

## Status

Figures come from the runs named, each with its commit in runs/runs.rst,
which has the records. The newest are top-route-12 (the top's global
route with repair on its own routes, then routing, ECO and a timing
sign-off, commit baea614's flow; runs/top-route-12.rst), top-route-11b
(the ECO's hold chain on top-route-7's routing; runs/top-route-11b.rst),
top-b0-3 (the top's B0 on top-route-10, routed and signed off in full;
runs/top-b0-3.rst) and top-route-10's full sign-off (folder so_top10,
85efee6); the bench and mutant runs are at c43e4f8. Only `SIGNOFF PASS`
is signed off.

The partition is signed off: `signoff run signoff/l1d_bank.toml` reads
SIGNOFF PASS on bank-route-5 (28 passed). Its revision B0, made by `make b0
LEVEL=l1d_bank` from bank-route-5's routed database, reads SIGNOFF PASS on
signoff/l1d_bank_b0.toml (29 passed; 296 instances added or resized, 1.03%,
33 moved, 0.11%; runs/bank-b0-1.rst).

The top is not signed off. top-route-12, whose global-route stage and the
stages after it are this commit's flow, run on top-route-7's tree database,
repairs slew and timing on its global routes
(178 slow pins there before, none after) and reaches 12 pins over 150 ps
of slew at SS after routing and the ECO (293 in top-route-10 and -11).
Its timing sign-off (`--only timing`) passes 53 of 54 slack items, every hold item among them,
and misses setup in capture at SS by 6.4 ps on rst_n to the easternmost
reset register, g_bank_rst[3] (2 endpoints), the path that top-route-10
missed by 10.0 ps. The 12 slow pins are 8 SE pins of the L2 request
slots' clock-gate copies on the scan_en tree (up to 159.5 ps), which repair
at global route passes by because case analysis holds scan_en, and 4
repeater inputs (up to 169.8 ps). Its clocks, sdc, constrained and exceptions
groups pass (port skew 39.5 ps). Scan shift passes on its netlist (20
chains). Its full sign-off was not run.

top-route-11b (the ECO alone, again on top-route-7's routing, with the hold
chain's step taken from the buffer's 11.5 ps at FF) passes every setup and
hold item at timing sign-off (setup +3.5 ps, hold +5.8 ps) with 293 slow
pins; top-route-10's full sign-off (27 groups passing, drc, lvs, clocks
with port skew 38.6 ps, crossings, levels, power 371.3 mW and ir among
them) stays the last full run of the top.

Flat timing of both levels (`make check-flat`) meets hold in every mode
at SS and FF and misses setup at SS in func and capture on the fill data
into u_bank0's registers, which the partition's timing model passes:
-44.8 ps on top-route-12, -36.2 ps on top-route-10. Insertion (`make
check-insertion`) on top-route-12 runs 495.5 to 608.6 ps against 590 ps
(629 partition sinks over) with 113.1 ps of skew across levels (limit
100 ps) and 63.4 ps inside each partition; top-route-10 read up to 595.8
ps and 98.6 ps across levels. top-route-12 clocks the partitions about
10 ps later than top-route-10.

B0 of the top on top-route-10 (`make b0 LEVEL=l1d_top`, top-b0-2 and
top-b0-3): both rounds route to 0 violations (the second round's
upper-layer global route may now end with overflow, which detailed
routing clears); 2.61% of the instances are added or resized (limit 5%)
and 0.45% moved (limit 1%). Its full sign-off reads SIGNOFF FAIL with 27
groups passing (drc, lvs, frozen, goals, clocks with port skew 40.5 ps,
power, ir and the rest) and fails slack (setup -56.6 ps at SS on the fill
data into u_bank0, hold -3.6 ps at FF on scan_in into u_bank0), electrical
(1,267 pins over 100 ps at SS), levels (the merged B0 partition GDS is a
rebuild that no run of its own has judged) and record. Its A0 start has
the 293 slow pins that top-route-12 removes; B0 belongs on such a start.

RTL freeze: the RTL is frozen at commit ff9d317 (plan, section 12). From
freeze on, an RTL change needs a reason from a report, a review or a failing
test, and CI runs coverage with the bench and the mutants at both levels.
Three changes followed path reports since, each reviewed and listed in
doc/design_review.rst (F2, F4, F5): a reset register beside each region of
the top, the replay offers registered before the grant, and the return
select taken from the top's own grants.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput | at least 128 B/cycle | 128 B/cycle | ci, test=workload |
| Hit latency | at most 8 cycles | 7 cycles | ci, test=workload |
| Bench | every run passes | partition 11 of 11 runs, top 12 of 12 runs (test=returns added) | runs h_mut_so_bank and h_mut_so_top (commit c43e4f8) |
| Mutants, all modules / control | 85% / 70% | 100% / 95% partition, 100% / 90% top; survivors partition 100, top 98 and 109, each argued equivalent in doc/design_review.rst (F11, F9, F8) | runs h_mut_so_bank and h_mut_so_top (commit c43e4f8) |
| Coverage, lines / branches | 90% / 90% | 100% / 100% at both levels | bank-route-5; top: h_mut_so_top |
| Setup at SS, 943 ps, l1d_bank | WNS at least 0 | +9.9 ps routed | bank-route-5 (as bank-route-3) |
| Hold at FF, l1d_bank | at least 0 | +6.0 ps | bank-route-5 |
| Setup / hold, l1d_top | at least 0 | top-route-12 (timing sign-off): every hold item met; setup met in func and shift at every corner, -6.4 ps at SS in capture (rst_n to g_bank_rst[3], 2 endpoints). top-route-11b (timing sign-off): every setup and hold item met (+3.5 ps, +5.8 ps) | top-route-12 (baea614's flow); top-route-11b (9f2067f) |
| Maximum transition, l1d_bank | 150 ps | no pin over | bank-route-3 |
| Maximum transition, l1d_top | 150 ps | fails: 12 pins over at SS, 6 at TT, 7 at FF, worst 169.8 ps (top-route-10 and -11: 293 at SS, worst 358.7 ps) | top-route-12 (timing sign-off) |
| Clock latency, skew in l1d_bank | 180 ps budget, 80 ps | 212.8 ps mean from the port (about 185 ps from the pin), 61.4 ps; port skew 30.9 ps | bank-route-3 |
| Insertion across levels (R8) | 590 ps, skew 80 ps in a partition, 100 ps across levels | top-route-12: 495.5 to 608.6 ps flat at SS (629 partition sinks over 590 ps), 113.1 ps across levels, 63.4 ps inside each partition; top-route-10: up to 595.8 ps, 98.6 ps across levels | `make check-insertion` on top-route-12 and top-route-10 |
| Top tree | | flow: 463.6 to 533.7 ps, mean 503.1 ps, skew 70.1 ps (top-route-12); flat on top-route-10: top registers 497.2 to 574.2 ps, skew 77.1 ps; sign-off port skew 39.5 ps on top-route-12 (limit 47.15 ps) | top-route-12; top-route-10 |
| IR drop, partition share | 1% | 0.52% | bank-route-3 |
| IR drop, top share | 2% | 1.11% (7.8 mV), with M7 straps every 2.7 um (top-route-1: 3.29%) | top-route-4 |
| SLVT share | at most 28% | 4.49% bank, 3.80% top | `make check-shares`, bank-route-4, top-route-4 |
| Hold buffers, share of cell area | under 10% bank, 8% top | 5.77% bank, 5.11% top (4,784 buffers, the ECO's 1,097 with them) | `make check-shares`, bank-route-4, top-route-4 |
| Partition utilization | 53% at start | 52.4% at floorplan, 58.4% routed | bank-place-2, bank-route-3 |
| Routing layers | M1 to M6 partition, M1 to M7 top | no net above M6 in the partition; the top's clock tree above its leaves on M5 to M7 | bank-route-3, top-route-2 |
| DRC, LVS, l1d_bank | clean | pass, 0 router violations | bank-route-3 |
| DRC, LVS, l1d_top | clean | pass, 0 router violations | top-route-10 (so_top10) |
| Equivalence, gate simulation | pass | pass at both levels | bank-route-4, top-route-4 |
| Scan shift | no bit lost or flipped | 4 partition chains; all 20 chains through the top (18,218 bits compared, none wrong) | `make scan-sim`, bank-route-4; top-route-11 and top-route-12 |
| Four-state reset | no control output unknown | pass at both levels (RTL) and on the partition's netlist | `make reset-sim`; `make reset-sim-gates` on bank-route-3 |
| Flat timing (both levels) | setup at SS, hold at SS and FF | fails on setup: -44.8 ps at SS in func and capture (fill data into u_bank0; top-route-10: -36.2 ps); hold met at SS (+25.7 ps) and FF (+1.4 ps) in every mode; shift-mode setup met | `make check-flat` on top-route-12 |
| B0 counts (R10) | at most 5% of instances | 0.89% bank (256 of 28,871); top 3.01% (1,463 of 48,685) | `make check-b0`, bank-route-4, top-route-7 |
| Die | at most 19,020 um2 partition, 158,510 um2 top | 167.72 x 113.40 um (19,019.9 um2); 704.75 x 224.91 um (158,505 um2) | bank-route-5; top-route-4 (the same outline in top-route-5) |

## Open items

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
b0-abstract`) and the B0 hand-off target; doc/integration.rst; the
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

Open (sign-off misses also stand in signoff/pending with their figures):

- l1d_top is not signed off. top-route-12 (timing sign-off) misses setup in
  capture by 6.4 ps on rst_n to g_bank_rst[3] and has 12 slow pins; its
  full sign-off and `make signoff --record` were not run. In capture mode
  that reset path runs in one cycle from the west-edge rst_n port to the
  east end of the die; top-route-11b met it (+3.5 ps) on other routing.
- Slew at the top: 12 pins over 150 ps at SS (top-route-12). 8 are the
  scan_en tree's SE pins on the L2 request slots' gate copies: the repair
  at global route leaves scan_en under case analysis, as the placement
  stage does not; lifting the case for that repair, as placement does, is
  the next change. 4 are repeater inputs whose routed wire outgrew the
  repair's 30% margin.
- R8: insertion up to 608.6 ps against 590 ps on 629 partition sinks and
  113.1 ps of skew across levels (top-route-12; top-route-10: 595.8 ps,
  98.6 ps); inside the partitions 63.4 ps, within its limit.
- Flat setup -44.8 ps into u_bank0 (top-route-12; -36.2 ps on
  top-route-10), which the partition's timing model does not show to the
  top.
- B0 of the top: routed on top-route-10 and signed off in full (top-b0-3,
  SIGNOFF FAIL: slack, electrical, levels, record). B0 on top-route-12,
  the top's B0 hand-off views and release 1.0 are not done.
- A register stage on the bank-to-return crossing (hit latency 8) was
  built and reviewed on a side branch and is not adopted: with
  resistance-aware global routing the return data closes with +30.4 ps at
  global route without it (runs/top-route-6.rst).

Known weaknesses: the top's drop analysis in sign-off draws each
partition's whole power at one node at its centre, not over its supply pins
(top-route-2); both levels are over their cell estimates, a queued
eviction record can end a newer generation of its region and a prediction
record carries no history tag (plan, section 11), and training under a burst
of triggers with a full ART loses footprints (63% on the bench's default
seed, run h_mut_so_top). A replay now waits one cycle more, and a bank replays at most once
every four cycles. The four-state reset simulation elaborates the RTL with
Yosys first, because Icarus 13 cannot compile a variable index into an
inner packed dimension. The B0 script counts hold at 10 ps of uncertainty
from each mode's SDC and does not model the B0 transition limit in repair.
