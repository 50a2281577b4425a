==========================================================================
bank-route-6: the partition on the mended RTL
==========================================================================

The first builds of the partition after the RTL change of commit f8ae53e
(design review F13 and F14: 16 answer bits and their offer, way and
protection registers in the miss entries, and a write of every handled fill
into the data SRAM). Each ran ``make LEVEL=l1d_bank gds abstract`` in the
build folder of this machine, at the default threads (4, and 8 for detailed
routing), the later ones from the tree stage's database of the first, whose
synthesis, placement and tree they share. The synthesized netlist has
9,095.5 um2 of cells.

Four builds
===========

Stage figures from the flow's reports, at SS with derate and uncertainty
(hold at FF)::

    build  change                         global route      6_final           tree after routing
    a      none (flow of 98d43c7)         -45.1 / -20.8     -46.5 / -18.6     201.2 to 274.9 ps, skew 73.6 ps
    b      clock split at 90 ps           -24.3 / +1.5      -45.2 / +0.3      202.2 to 258.9 ps, skew 56.7 ps
    c      split at 120 ps, routed        -8.6 / +1.5       -33.1 / -1.5      202.2 to 243.6 ps, skew 41.4 ps
           before the repair
    d      c, hold margin 0 at global     +21.6 / +0.1      see below
           route, and the ECO stage

Build a. The tree stage read 192.5 to 221.3 ps (skew 28.8 ps) on its wire
estimate. After routing, clknet_4_8__leaf_clk_regs ran from its driver,
clkbuf_4_8__f_clk_regs at (120.4, 49.7) east of u_data2, to five leaf
buffers west of that SRAM at x = 90 to 98 um, round the SRAM's north end
at y = 86 um: about 110 um of route for 30 um of distance, 3.6 kOhm on the
net. Its far loads saw 182 to 191 ps at SS (limit 150 ps), their
registers were clocked late, and a shift path into them (b2_tag_word[47]_reg
to b2_tag_word[137]_reg/SI) missed hold by 57.5 ps at FF before repair.
Hold repair on the global routes then put hold buffers on the tag SRAMs'
read address, and setup missed by 46.5 ps from req_set[2] to
u_tag3.u_ram.

Build b. The global routing stage gives each clock net with two or more
loads over clock_split_slew on its global routes a BUFx16f at the centre of
those loads. At 90 ps it cut five nets. The leaf buffers behind the detour
then saw 22 ps, but one of the five, clknet_1_1__leaf_clk at 106 ps, lies
ahead of the clock gates, whose gated registers (the fill buffer among
them) then came 49 ps after the input budget's reference pin
(b4_data[507]_reg) at FF. Hold repair gave each fill_data input seven RVT
BUFx2, and setup missed by 45.2 ps on fill_data[108] (budget 620 ps). The
routed path kept 66 ps of hold slack with those seven buffers.

Build c. At 120 ps the split cuts only the two slow leaf nets
(clknet_4_8 and clknet_4_9, 196 and 152 ps), and the new nets are routed in
an incremental session of their own before the repair, so that hold repair
times the tree as built. The tree came out at 41.4 ps of skew, but hold
repair with the partition's 25 ps margin still gave the fill_data inputs
seven buffers each, and setup missed by 33.1 ps on fill_data[31]; four
signal pins were over 150 ps (place8954/A 167 ps).

Build d. Hold repair on the global routes works to no margin, and the ECO
stage, until now the top's alone, runs on the partition: BUFx2 chains for
the last hold misses on the extracted wires, setup by resizing and
threshold swaps, and slow nets sized or split (flow/l1d_bank/eco_settings.tcl).

Build d, the flow's figures::

    5_3_global_route  worst slack max +21.6 ps, min +0.1 ps
    5_4_route         0 violations
    5_5_eco           before: hold -9.59 ps, setup +14.51 ps (extracted);
                      139 BUFx2 inserted, 276 nets cut and routed again
                      (one retry: fill_buffer[228]_reg/SE had no access
                      point); after: hold +7.66 ps, setup +13.10 ps
    6_final           worst slack max +14.42 ps, min +7.66 ps; no pin over
                      150 ps; tree 202.0 to 240.8 ps, mean 223.1 ps,
                      skew 38.8 ps

Stage times: global placement 214 s, placement 35 s, tree 136 s, global
routing 686 s, detailed routing 918 s, ECO 57 s and its routing, fill and
views 76 s, GDS 6 s.

Sign-off of build d
===================

``signoff run signoff/l1d_bank.toml`` (-j 4) on build d::

    SIGNOFF FAIL l1d_bank (not signed off): 27 passed; failed: clocks,
    goals; not applicable: frozen, antenna, rebuilt, levels, faults

    fail slew/func/TT: 79.571 ps (at most 60), b2_tag[3]_reg/CLK; 1 of
    4978 pins over (the same in capture and shift)
    fail die_area_um2: 19102 (at most 19020)

Setup +13.7 ps and hold +7.7 ps passed in every mode and corner (slack, 54
items), as did electrical, equivalence, gate simulation, bench, coverage,
mutants (survivor 106, design review F11), DRC, LVS, grid and IR drop.
Power on the workload: 80.8 mW.

Both misses have causes of their own. The floorplan sized the die from the
grown cell area at 53% (168.05 x 113.67 um), where the specification's
goal is the outline at RTL freeze; the partition now gives that outline as
its die size. b2_tag[3]_reg sits west of u_data2 on a leaf net whose
driver lies east of it, and the split rule leaves a single slow load alone;
such a load (over 85 ps on the global routes) now moves to the nearest leaf
net of its tree. A probe of both steps on build d's tree database split the
same two nets and moved b2_tag[3]_reg to clknet_leaf_179_clk_regs.

B0 of build d
=============

``make LEVEL=l1d_bank b0`` on build d (before the misses above were
known), for its figures only: two rounds, 10 cells added and 273 resized
(28 moved). Setup went from +14.42 ps to -14.17 ps at SS, on
ret_data[157]_reg to the output ret_data[157]; hold +3.1 ps at FF; 1,339
pins over 100 ps at SS before the edit. Its B0 is not signed off.

Build e
=======

The partition from its floorplan at the frozen outline (167.72 x 113.40 um,
52.6% at the floorplan), with a move of a lone slow clock load to the
nearest leaf net, at commit 28894e2. Its global routing stage split no net
and moved one load, g_read_register[2].u_gate.enable_reg/CLK at 95.4 ps,
from clknet_leaf_174_clk_regs to clknet_leaf_175_clk_regs, and then
stopped::

    [ERROR EST-0104] inconsistent parasitics state

at the end of the incremental route that follows the move, and again at
the estimate placed before that point (ba98858); the probe on build d's
database, which also split two nets, had not stopped. The load move is
taken out again: a load moved with odb's disconnect and connect leaves the
estimator inconsistent here, and moving it through the network edit
commands is left for the next build. Build e started again from global
routing with the split alone (no net over 120 ps at this placement, so
none split); its global routing read setup +15.8 ps and hold -0.2 ps.

Build e went on from there at commit 88b62a9 (``make LEVEL=l1d_bank gds
abstract``, detailed routing 1,036 s on 8 threads, 0 violations)::

    5_5_eco           before: setup +7.09 ps, hold -4.33 ps (extracted)
    6_final           setup +7.04 ps, hold +9.94 ps; tree 196.6 to
                      229.3 ps, mean 209.9 ps, skew 32.7 ps; GDS 0 errors

``signoff run signoff/l1d_bank.toml`` (-j 4)::

    SIGNOFF FAIL l1d_bank (not signed off): 27 passed; failed: clocks
    fail slew/func/TT: 77.188 ps (at most 60),
    g_read_register[2].u_gate.enable_reg/CLK; 1 of 4978 pins over (the
    same in capture and shift)

Every other group passed, the die (19,019.9 um2) among them. The late pin
is the register that build e's first global routing had tried to move: it
sits 38.6 um from the driver of clknet_leaf_174_clk_regs, across an SRAM,
where clkbuf_leaf_175_clk_regs lies 10.0 um from it.

The B0 of build e (``make LEVEL=l1d_bank b0``, two rounds) met setup
(+12.94 ps) and hold (+4.72 ps at FF), with no clock net changed, but two
pins stayed over 100 ps at SS once routed: _24814_/C2 at 102.67 ps and
_25951_/B1 at 100.05 ps. The second round's edit had read every pin within
its 6 ps margin on the old wires; nets cut around its resized cells came
back longer.

Build f
=======

Build e's routing with the ECO stage run again, at commit b4f7787:

- the ECO stage moves a lone slow clock load to the nearest leaf net of its
  tree (eco_clock_rehome_slew 55 ps at SS, commit 63bb165), through the
  network edit commands, which keep the timer's netlist in step (odb's own
  calls had left the estimator inconsistent, EST-0104);
- the B0 edit gets a third, late round that swaps threshold voltage alone
  and keeps wires, with a repeater for a net that no swap mends (b4f7787).

::

    5_5_eco           clock load: g_read_register[2].u_gate.enable_reg/CLK
                      at 80.4 ps, 38.6 um from the driver of
                      clknet_leaf_174_clk_regs; to clknet_leaf_175_clk_regs,
                      10.0 um from its driver; 270 hold buffers before
                      264 endpoints in the window (-4.33 to +10 ps at
                      FF); after: setup +7.31 ps, hold +5.51 ps
    6_final           setup +7.31 ps, hold +5.51 ps; tree 193.3 to
                      229.3 ps, mean 209.8 ps, skew 36.0 ps; GDS 0 errors

``signoff run signoff/l1d_bank.toml -j 4 --record``::

    SIGNOFF PASS l1d_bank: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    setup +7.3 ps at SS (b1_entry[0]_reg to b2_tag_match[3]_reg), hold
    +5.5 ps at FF, every mode; clock slew 40.7 ps at TT; port skew
    19.5 ps at SS (limit 47.15 ps); tree skew 36.0 ps; no pin over
    150 ps (worst 138.1 ps at SS); IR drop 0.52% (3.6 mV); 80.8 mW;
    die 167.72 x 113.40 um (19,019.9 um2); utilization 58.2%;
    mutants 100% and 95% (control)

The run took 1,515 s.

The B0 of build f (``make LEVEL=l1d_bank b0 b0-abstract``, three rounds,
commit b4f7787)::

    round 1           275 drivers sized, 45 nets slow in their wires
                      routed again on M5 and above; 2 cells added, 275
                      resized (22 moved); setup +7.47 ps, hold +3.50 ps
                      at FF on the old wires
    round 2           11 drivers sized, 1 cell added, 1 net on M5 and
                      above; setup +13.11 ps, hold +4.88 ps on the old
                      wires; 6 pins within 2 ps of 100 ps
    round 3           1 threshold-voltage swap (place10172 to SL), no
                      repeater, no net cut; 0 pins within 2 ps of 100 ps
    6_final           setup +13.11 ps, hold +4.88 ps at FF with 10 ps of
                      uncertainty, no pin over 100 ps; tree 192.3 to
                      228.0 ps, skew 35.6 ps

No round mended a clock net, so the B0 configuration excepts no clock cell
from the frozen check (commit 074fedf).
``signoff run signoff/l1d_bank_b0.toml -j 4 --record``::

    SIGNOFF PASS l1d_bank_b0: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record
    setup +13.1 ps at SS, hold +4.9 ps at FF, every mode; worst pin
    98.0 ps at SS (limit 100 ps); clock slew 40.8 ps at TT; port skew
    19.1 ps; frozen: 0 changes to logic, ports, pins, outline and clock
    tree; IR drop 0.52%; 80.8 mW

The partition's own checks on build f and its B0::

    make LEVEL=l1d_bank scan-sim        SCAN PASS, 4 chains (1,244 and
                                        1,245 flops), 1,026 bits
                                        compared, none wrong
    make LEVEL=l1d_bank check-shares    SLVT 1,328 of 27,923 cells
                                        (4.76%), hold buffers 148.0 of
                                        4,260.2 um2 (3.47%), utilization
                                        58.21%
    make reset-sim-gates                RESET PASS on the sign-off netlist
    make LEVEL=l1d_bank scan-sim-b0     SCAN PASS, the same 1,026 bits
    make LEVEL=l1d_bank check-b0        261 of 27,923 instances to touch
                                        for B0 (0.93%, limit 5%)
    make reset-sim-gates-b0             RESET PASS on the B0 sign-off
                                        netlist

As made, the B0 adds 3 cells, resizes 286 and swaps one (1.04% of 27,923),
23 of them moved (0.08%).

``make LEVEL=l1d_bank handoff`` and ``make LEVEL=l1d_bank handoff
REVISION=B0`` wrote both revisions' hand-off views, each with its sign-off
summary (verdict PASS) and manifest.
