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
top (top-route-11) is in `doc/images/l1d_top_route.png` and both placements in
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
which has the records. The newest are top-route-11 (the timing ECO on
top-route-7's routing with this commit's flow; runs/top-route-11.rst),
top-route-10's full sign-off at commit 85efee6 (folder so_top10) with flat
timing and insertion on it (runs/top-route-10.rst), and the top's B0 stage
on top-route-10 (runs/top-b0-2.rst); the bench and mutant runs are at
c43e4f8. Only `SIGNOFF PASS` is signed off.

The partition is signed off: `signoff run signoff/l1d_bank.toml` reads
SIGNOFF PASS on bank-route-5 (28 passed). Its revision B0, made by `make b0
LEVEL=l1d_bank` from bank-route-5's routed database, reads SIGNOFF PASS on
signoff/l1d_bank_b0.toml (29 passed; 296 instances added or resized, 1.03%,
33 moved, 0.11%; runs/bank-b0-1.rst); this commit's B0 edit rebuilds it
with an identical DEF.

The top is not signed off. Its last full sign-off, on top-route-10, reads
SIGNOFF FAIL with 27 groups passing (drc, lvs, clocks with port skew 38.6
ps at SS against 47.15 ps, crossings, levels, power 371.3 mW, ir and the
rest). Two groups stay open: slack, where setup in func passes at every
corner (+0.6 ps at SS) and every hold item passes, and setup in capture
misses by 10.0 ps on rst_n to the easternmost reset register; and
electrical, with 293 pins over 150 ps of slew at SS. The record group
fails only because its figures differ from the last recorded run's
(top-route-7). The capture miss came from the ECO placing the reset's
budget before reading the parasitics; top-route-11 reads them first and
its timing sign-off (`--only timing`, folder so_top11) passes every
setup item, in func, capture and shift at every corner. It misses hold by
0.8 ps at FF in capture and shift on rst_n into the reset synchronizer (one
endpoint): the setup repair made rst_n's input buffer SLVT, and the ECO's
chain of four BUFx2 gives 46 ps at FF where its window asked for 57 ps (it
counts 15 ps a buffer). Its slew reads as top-route-10's; its clocks,
sdc, constrained and exceptions groups pass (port skew 38.5 ps), and the
run ends SIGNOFF PARTIAL with slack and electrical open.

Flat timing of both levels on top-route-10 (`make check-flat`) meets hold
in every mode at SS and FF and misses setup by 36.2 ps at SS in func and
capture, on the fill data into u_bank0's registers, which the partition's
timing model passes. Insertion (`make check-insertion`) is 497.2 to 595.8
ps against 590 ps (389 partition sinks over), with 98.6 ps of skew across
levels (limit 100 ps) and 63.3 ps inside each partition (top-route-5: up
to 730.4 ps, 183.0 ps across levels).

The slow pins are the one miss that post-route repair has not mended:
nets that the ECO routes again come back longer than the main routing had
them (top-route-8 cut them by repeaters, top-route-9 routed them on M5 to
M7; setup fell to -60.3 and -274.0 ps), so since top-route-10 the ECO only
swaps cells in place and adds hold and clock buffers. The worst are
prefetcher nets of about 60 um half-perimeter that global routing already
takes 220 to 270 um around the rows north of u_bank1, and placement
buffers driving 40 to 90 um on M2 and M3; the repair belongs before
detailed routing (section 3 of the closure issue).

B0 of the top on top-route-10 (`make b0 LEVEL=l1d_top`): the first round edits 1,050 of 48,696
instances (2.16%, limit 5%) and moves 162 (0.33%, limit 1%), and its
routing converged to 0 violations in 22 iterations (2 h 20 min at 8
threads). The second round's edit stopped with GRT-0116: the global route
of its 459 nets held to M5 to M7 ended with 3 overflows. There is no B0
database of the top and no B0 sign-off (runs/top-b0-2.rst).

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
| Setup / hold, l1d_top | at least 0 | sign-off: setup in func met at every corner (+0.6 ps at SS), -10.0 ps at SS in capture (rst_n); every hold item met (+2.0 ps at FF in capture). top-route-11 (sign-off, timing only): setup met in every mode and corner; hold -0.8 ps at FF in capture and shift (rst_n into the synchronizer), every other hold item met | top-route-10 (so_top10, 85efee6); top-route-11 |
| Maximum transition, l1d_bank | 150 ps | no pin over | bank-route-3 |
| Maximum transition, l1d_top | 150 ps | fails: 293 pins over at SS, 142 at TT, 97 at FF, worst 358.7 ps | top-route-10 (so_top10) |
| Clock latency, skew in l1d_bank | 180 ps budget, 80 ps | 212.8 ps mean from the port (about 185 ps from the pin), 61.4 ps; port skew 30.9 ps | bank-route-3 |
| Insertion across levels (R8) | 590 ps, skew 80 ps in a partition, 100 ps across levels | 497.2 to 595.8 ps flat at SS (389 partition sinks over 590 ps); 98.6 ps across levels; 63.3 ps inside each partition | `make check-insertion` on top-route-10 |
| Top tree | | flow: 465.1 to 537.5 ps, mean 503.6 ps, skew 72.4 ps; flat: top registers 497.2 to 574.2 ps, skew 77.1 ps; sign-off port skew 38.6 ps (limit 47.15 ps) | top-route-10 |
| IR drop, partition share | 1% | 0.52% | bank-route-3 |
| IR drop, top share | 2% | 1.11% (7.8 mV), with M7 straps every 2.7 um (top-route-1: 3.29%) | top-route-4 |
| SLVT share | at most 28% | 4.49% bank, 3.80% top | `make check-shares`, bank-route-4, top-route-4 |
| Hold buffers, share of cell area | under 10% bank, 8% top | 5.77% bank, 5.11% top (4,784 buffers, the ECO's 1,097 with them) | `make check-shares`, bank-route-4, top-route-4 |
| Partition utilization | 53% at start | 52.4% at floorplan, 58.4% routed | bank-place-2, bank-route-3 |
| Routing layers | M1 to M6 partition, M1 to M7 top | no net above M6 in the partition; the top's clock tree above its leaves on M5 to M7 | bank-route-3, top-route-2 |
| DRC, LVS, l1d_bank | clean | pass, 0 router violations | bank-route-3 |
| DRC, LVS, l1d_top | clean | pass, 0 router violations | top-route-10 (so_top10) |
| Equivalence, gate simulation | pass | pass at both levels | bank-route-4, top-route-4 |
| Scan shift | no bit lost or flipped | 4 partition chains; all 20 chains through the top (18,218 bits compared, none wrong) | `make scan-sim`, bank-route-4; top-route-11 |
| Four-state reset | no control output unknown | pass at both levels (RTL) and on the partition's netlist | `make reset-sim`; `make reset-sim-gates` on bank-route-3 |
| Flat timing (both levels) | setup at SS, hold at SS and FF | fails on setup: -36.2 ps at SS in func and capture (fill data into u_bank0); hold met at SS (+3.2 ps) and FF (+2.5 ps) in every mode; shift-mode setup met | `make check-flat` on top-route-10 |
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
report (top-route-11).

Open (sign-off misses also stand in signoff/pending with their figures):

- l1d_top is not signed off. top-route-11 (timing sign-off) misses slew and, by
  0.8 ps, the synchronizer's hold in capture and shift; its full sign-off
  was not run. top-route-10 (full sign-off) misses slew and setup in
  capture by 10.0 ps. The ECO's hold chain needs its step taken from the
  buffer's delay at FF (about 11.5 ps, not 15 ps) and a fifth link.
- Slew at the top: 293 pins over 150 ps at SS (top-route-10). Three
  attempts have not closed it: repeaters in the ECO (top-route-8), the
  slow nets routed again on M5 to M7 (top-route-9), and leaving them to
  routing (top-route-10). The nets are made long in global routing around
  the rows north of u_bank1 and by placement buffers driving 40 to 90 um
  on M2 and M3; a repair on global-route parasitics at the top is still
  missing (the resizer routes the dirty nets again for each repeater and
  scans the whole grid each time, top-route-5), and the tree stage repairs
  on a wire model 1.3 times heavier instead.
- R8: insertion 595.8 ps against 590 ps on 389 partition sinks; skew
  across levels (98.6 ps) and inside the partitions (63.3 ps) are within
  their limits (top-route-10).
- Flat setup -36.2 ps into u_bank0 (top-route-10), which the partition's
  timing model does not show to the top.
- B0 of the top: the stage on top-route-10 (top-b0-2) routed its first
  round clean and stopped in the second round's edit (GRT-0116, 3 overflows
  when 459 nets are held to M5 to M7). The top's B0 sign-off, the top's hand-off
  views and release 1.0 are not done.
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
