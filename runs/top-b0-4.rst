==========================================================================
top-b0-4: the top's B0 on top-route-12b
==========================================================================

The top's B0 ECO from the signed-off A0 database of top-route-12b, with the
B0 partition's views (bank-b0-1's database): ``make b0 LEVEL=l1d_top
THREADS=6 ROUTE_THREADS=6 -o build/l1d_top/6_final.odb`` in the worktree
of top-route-12b (commit 32dfe5b's flow; the B0 edit and routing scripts
are commit 2532645's). Two rounds, as B0_ROUNDS gives.

Edit and routing
================

From 6_1_b0_edit_1.txt and 6_1_b0_edit_2.txt (every mode with the B0
rules: 10 ps of hold uncertainty, 100 ps of transition)::

    round 1  before: setup +9.14 ps at SS, hold +3.46 ps at FF; 2,535 pins
             over 100 ps at SS, 179 at FF
             184 nets slow in their wires, routed again on M5 and above
             (188 with the rest); 605 drivers sized (4 beyond their
             family's largest cell), 72 of them moved; 0 cells added
             edited: setup -0.56 ps, hold +3.46 ps, 750 pins within 2 ps
             of the limit or over it at SS, 209 at FF (old wires)
             1,546 nets cut
    routing  try 1 stopped with DRT-1231 on
             u_prefetch.u_art.g_line[3].g_stage[1].region[31]_reg/SE
             after 24 minutes; try 2, with that cell's nets routed anew:
             19,599 violations after the first pass, then 2,087, 1,183 and
             on to 0 (38 minutes)
    round 2  before: setup +0.12 ps at SS, hold +3.57 ps at FF; 336 pins
             over 100 ps at SS, 52 at FF
             54 nets slow in their wires (59 routed again on M5 and
             above); 85 drivers sized, 1 cell added, 16 moved
             edited: 278 pins within 2 ps of the limit or over it at SS,
             55 at FF (old wires); 191 nets cut
    routing  11,429 violations after the first pass, then 659, 289, 27,
             5, 5 and 0 (31 minutes)
    6_final  setup -4.40 ps at SS (1 endpoint), hold +3.76 ps (B0 rules,
             functional mode); 275 lines over 100 ps at SS, worst 210.8 ps
             at _33492_/C; tree 466.4 to 535.2 ps at SS, skew 68.9 ps;
             GDS 0 errors

From the A0 start to GDS took 1 hour 47 minutes.

Sign-off
========

``signoff run signoff/l1d_top_b0.toml -j 4 --record`` in the same
worktree, with the B0 partition's run of this session (on the GDS merged
here) linked as build/signoff/l1d_bank_b0 (folder
r12bbuild/signoff/l1d_top_b0, 6,912 s): **SIGNOFF OPEN l1d_top_b0 (not
signed off), 28 passed**; open: slack and electrical, each under its
pending row; antenna, rebuilt, faults and record (figures written) not
applicable. Figures::

    slack       52 of 54: setup -4.4 ps at SS in func and capture, 1 of
                18,718 endpoints (u_prefetch.u_art.g_line[0].g_stage[5].
                region[9]_reg to u_prefetch.lookup_offset[1]_reg/D); setup
                +115.4 ps at TT, +170.7 ps at FF; hold with 10 ps of
                uncertainty +19.5 ps at SS, +11.7 ps at TT, +3.8 ps at FF,
                in every mode
    electrical  slew over 100 ps: 275 pins at SS, 102 at TT, 74 at FF,
                worst 210.8 ps at _33492_/C (SS)
    frozen      logic, ports, pins, outline and clock tree unchanged
    goals       1.35% of instances added or resized (1 added, 683
                resized; limit 5%), 0.17% moved (88; limit 1%)
    levels      build/signoff/l1d_bank_b0/report.json says PASS (the GDS
                merged here)
    clocks      port skew 38.5 ps (limit 47.15 ps), mean arrival 504.9
                ps at SS, clock slew 44.8 ps
    drc, lvs    0 violations, 0 open nets; power 371.2 mW, ir 1.11%

runs/signoff.csv holds this run's figures for l1d_top_b0. Against
top-b0-3 (B0 on top-route-10): setup from -56.6 to -4.4 ps, hold from
-3.6 to +3.8 ps, slow pins at SS from 1,267 to 275.

The project's checks on B0
==========================

``make scan-sim-b0 LEVEL=l1d_top`` (the B0 netlists of the top and of
the partition, A0's chain lists): SCAN PASS, 20 chains, 18,218 bits
compared, none wrong. ``make scan-sim-b0 LEVEL=l1d_bank``: SCAN PASS, 4
chains.

``make check-flat-b0`` and ``make check-insertion-b0`` (each mode's SDC
with the B0 rules, on this run's and the B0 partition's sign-off netlists
and parasitics)::

    flat setup  -32.7 ps at SS in func and capture (91 endpoints, TNS
                -1,221.4 ps), 80 of them inside u_bank0 (fill data); shift
                met (A0 on top-route-12b: -32.3 ps)
    flat hold   +19.5 ps at SS; -3.1 ps at FF on 2 endpoints inside
                u_bank3 (req_entry[15]_reg to u_bank3/b1_entry[3]_reg, 10 ps
                of uncertainty), which sign-off on the partition's model
                reads at +3.8 ps
    insertion   partitions 540.2 to 594.7 ps (9 sinks over 590 ps), top
                registers 498.5 to 572.0 ps; 96.2 ps across levels (limit
                100 ps), 49.0 ps inside each partition (the B0 partition's
                resized clock buffers; A0: 63.4 ps)


Hand-off
========

``make handoff REVISION=B0 LEVEL=l1d_top`` on this database and ``make handoff
REVISION=B0 LEVEL=l1d_bank`` on the B0 partition, each mode's SDC with the B0
rules appended, each with its sign-off summary (top: OPEN; partition:
PASS). MANIFEST of each::

    build/handoff/l1d_top_b0
    c5b05f7214b4750e9dec83998cc909a19b171de485bbb22c8bfba838774f18a9  l1d_top.gds
    ce351248d1f3706b64388acc6d06b50fd763bb94885328c5e05538f14544a44e  l1d_top.lef
    5d7c281a0aaea6cc30f5d43fe78f5891759f61b3a126f9aaa5af8420e2605e03  l1d_top.spef
    0ce9131b6bcee90fb9e2acddb643de477e728dec42d287f04a59deed55567ee4  l1d_top.v
    abec3e1b1545ba745f1fee49c45867bb9e7503c75191a51f6d67c2631a6651da  l1d_top_capture.sdc
    06d5b540af344a4cf046b1d09d9957948d5c9fde6449ed237996d3c398ec32d2  l1d_top_ff.lib
    2b1696ed895cdb369218c1fd02925122a3ad32cbf6467631273ee77a2aa1142b  l1d_top_func.sdc
    424ae765c7dc16ac5da28c08f62a9c7061a0cd58571a574bad22b334bd806d0b  l1d_top_shift.sdc
    1911ea752459a831e831ea5dbe7f211e79ccf8d586439c83df8cee854a1b81b2  l1d_top_ss.lib
    2e11134ac726528085b034e52f14aefaad81e64819451b3aba59d2486c549166  l1d_top_tt.lib
    7ac4c5d48a876a5c00f89679b4d4029b31ffde6302def04ebf1811d8822d4368  signoff_summary.txt

    build/handoff/l1d_bank_b0
    b28195a11e25191a7528030ef0e6c2f991dfb0ef1c09ab1635f0f8e8463df905  l1d_bank.gds
    98020d8f9bed7a44afca676ff8a2f063673d6544bc283f769d7503fbbd46b327  l1d_bank.lef
    c86527ab65b14ee2bf60338c98c880a77211b7fa148afefa62fc08091249b547  l1d_bank.spef
    a857ef33141a9cbff8b79f9290fc8a15099096c2e00940362c3f381d1ee1466e  l1d_bank.v
    ac42b28f1e769d9f07ac79ab68043a50e12434da1ac11abe15db56de98972fae  l1d_bank_capture.sdc
    62819dfcfdb08c842bb8bb4645a1ffbe2538e23a9b83b80aaba01af6bf17a072  l1d_bank_ff.lib
    99ad6faf6348a3daf4005751d1ea41d693025bf8cd24e77a77c6c570a272fe40  l1d_bank_func.sdc
    89a24a3e8deee1849c4f8a8b9a09f702d7d56d0c5a6b3a7ff8cf5f6856534b71  l1d_bank_shift.sdc
    f8a1d28693f619e777a15cdd93f968737407f91f6f6e47ed477cf0b0d620b829  l1d_bank_ss.lib
    46bfa6944cb9dcfa4124c07f37ac415233e46f4c405c2d18f1a594040d1a3784  l1d_bank_tt.lib
    a607d391a8d57477b730834d5022b3bf722aa5aca3a004b6fadc9bb4f7134080  signoff_summary.txt
