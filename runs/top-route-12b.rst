==========================================================================
top-route-12b: the ECO sizes slow drivers, on top-route-12's routing
==========================================================================

top-route-12's detailed routing again, then the ECO stage, fill, final
views and GDS at 8 threads, with commit 32dfe5b's flow/scripts/eco.tcl and
flow/l1d_top/eco_settings.tcl (``make gds LEVEL=l1d_top ECO=1 THREADS=8
ROUTE_THREADS=8 -o build/l1d_top/5_4_route.odb -o partition-views``, in a
worktree whose build folder held a copy of top-route-12's routed database
and bank-route-5's views).

Why
===

top-route-12's timing sign-off missed two items:

* setup in capture at SS, -6.4 ps, rst_n to g_bank_rst[3].u_rst.u_reg/D.
  Its ECO had read that path at +2.6 ps; the ECO's setup margin (5 ps)
  did not cover the 9 ps between the two. The margin is now 15 ps.
* 12 pins over 150 ps at SS, on four nets (read from the sign-off's
  extraction in a scratch session)::

      net        driver            driver edge  worst load  pins
      net38267   BUFx3_ASAP7_75t_R    140.3 ps    169.8 ps     2
      net29768   BUFx3_ASAP7_75t_SL    91.4 ps    167.1 ps     2
      net33058   BUFx3_ASAP7_75t_L    110.6 ps    157.3 ps     2
      net40512   BUFx12f_ASAP7_75t_R   40.8 ps    164.6 ps    26

  net40512 is a scan_en net: 8 of its loads are the SE pins of the L2
  request slots' clock-gate copies, the ninth a repeater (wire40515). Its
  driver is fast; its wire makes the far loads slow.

The ECO now sizes the driver of each net with a pin over the limit less
5 ps up within its family, the first size that brings every pin of the net
under it (eco_slew_size), and cuts a net that no size mends with one
BUFx6f_ASAP7_75t_SL halfway to its slow loads alone (eco_slew_split,
with the loads taken from the violators). The other loads keep their
wires.

Flow
====

::

    5_5_eco  before (extracted): hold -42.45 ps, setup -65.85 ps
             after setup repair (margin 15 ps): setup +14.01 ps on the old
             wires, hold -45.29 ps
             slew sizing: net38267 BUFx3_R to BUFx3_SL (136.4 ps),
             net29768 BUFx3_SL to BUFx6f_SL (142.5 ps), net33058 BUFx3_L to
             BUFx4_L (142.2 ps), net28925 BUFx3_SL to BUFx4_SL (138.6 ps),
             net33620 BUFx3_L to BUFx3_SL (136.5 ps); net40512 unsized
             (164.7 ps), split 51.1 um from its driver by one repeater
             7 clock buffers ahead of the return ports' gate copies, 320
             hold buffers; 127 threshold-voltage swaps, 18 cells to a new
             width; 655 cut nets; eco_route try 2 (DRT-1231 on
             lsu_ret1_data[6]_reg/SE in try 1, as in top-route-12),
             0 violations
             after: hold +5.37 ps, setup +10.05 ps
    6_final  setup +10.05 ps (TNS 0), hold +8.53 ps; tree 463.6 to 533.8
             ps at SS, mean 503.1 ps, skew 70.1 ps; no pin over the
             transition limit in the final report (top-route-12: 12);
             GDS 0 errors

ECO 94 s, fill and final views 141 s, GDS 32 s.

Sign-off
========

``signoff run signoff/l1d_top.toml -j 4 --record`` in the worktree, with
bank-route-5's run linked as build/signoff/l1d_bank (folder
r12bbuild/signoff/l1d_top, 6,488 s): **SIGNOFF PASS l1d_top, 29 passed**;
frozen, antenna, rebuilt, faults and record (figures written) not
applicable. A first run stopped after its timing groups: it had met every
slack and electrical item, and failed both groups only on the pending rows
for them, which no longer matched a miss; the rows were removed and the
run started again. Figures of the passing run::

    slack       54 of 54: setup +10.0 ps at SS in func and capture
                (fill_data[43]_reg to u_bank0/fill_data[43]), +117.1 ps at
                TT, +171.8 ps at FF; shift setup +5,970.6 ps; hold +25.7
                ps at SS, +18.0 ps at TT, +8.5 ps at FF (req_entry[15]_reg
                to u_bank3/req_entry[3]), in every mode
    electrical  no pin over 150 ps: worst place33057/A 146.0 ps at SS,
                place29767/A 138.1 ps; capacitance worst 7.1 fF of 23.0
    clocks      port skew 39.5 ps (limit 47.15 ps), mean arrival 503.1 ps
                at SS, clock slew 44.5 ps (limit 60 ps)
    drc, lvs    0 violations; 0 router violations, 0 open nets
    power       371.8 mW at TT on test=workload (344.8 mW in the
                partitions and SRAMs)
    ir          1.11% (7.8 mV) against 2%
    levels      build/signoff/l1d_bank/report.json (bank-route-5) says PASS
    goals       128 B/cycle, 7 cycles, die 158,510 um2

runs/signoff.csv holds this run's figures for l1d_top.

``make scan-sim LEVEL=l1d_top`` on this database's netlist: SCAN PASS, 20
chains, 18,218 bits compared, none wrong.

The project's checks
====================

``make check-flat`` and ``make check-insertion`` on the first sign-off
run's netlist and parasitics (the passing run extracts the same database
again) with bank-route-5's::

    flat setup  -32.3 ps at SS in func and capture (115 endpoints, TNS
                -1,524.5 ps): 98 inside u_bank0 (fill data, -31.2 ps),
                the rest on the partitions' return outputs into the top's
                return registers (u_bank3/ret_data[43]_reg to
                lsu_ret0_data[43]_reg, -32.3 ps); shift met
                (top-route-12: -44.8 ps)
    flat hold   met in every mode: +25.7 ps at SS, +1.7 ps at FF
    insertion   partitions 539.5 to 608.6 ps (629 sinks over 590 ps),
                top registers 495.6 to 570.5 ps; 113.0 ps across levels
                (limit 100 ps), 63.4 ps inside each partition (limit 80
                ps), 74.9 ps among the top's registers

Why flat timing and sign-off differ
===================================

Sign-off times the top with the partition's timing model and reads every
setup item met; flat timing of the same databases misses by 32.3 ps. Both
sides of the boundary were traced on top-route-12 with path reports from
a sign-off-like session and a flat session (scratch scripts diag.tcl and
flatdiag.tcl; figures at SS, func):

* Into the partition (fill_data[47]_reg to u_bank0/fill_buffer[47]_reg):
  the data reaches the pin at 1,252 ps in both, with a 111 ps edge. The
  model's setup check on fill_data[47] is -19.0 ps, computed by
  write_timing_model with a 0 ps edge at the pin (the views' SDC has no
  driving cell and no input transition). Flat, the first hold buffer
  inside (hold13568) takes 59.6 ps from that 111 ps edge, and the
  check comes out 28 ps later than the model's. A view written with a
  110 ps edge at the inputs (scratch trial) moves that check from -19.0
  to +8.0 ps.
* Out of the partition (u_bank3/ret_data[43]_reg to
  lsu_ret0_data[43]_reg): the partition's output buffer (place5357,
  BUFx6f) reaches its pin through 2,549 ohm and 11.6 fF of its own wire;
  the top's wire adds 1,488 ohm and 16.6 fF. The model's arc is the
  buffer's table against load, with the inside wire as pin capacitance
  and no resistance: the top reads the edge at its first repeater as
  62 ps and the wire as 13.6 ps; flat reads 198.7 ps and 65.6 ps, and the
  repeater then takes 20 ps longer. A larger output load in the view
  (25 fF, scratch trial) moves the arc by 3.7 ps only.

The cause lies in the partition: outputs driven from inside over long
wires, and inputs whose first gate is a slow hold buffer, neither of
which a scalar check or a load-only table can carry. Buffers at the
partition's pins, with the top's edge and load as the partition's own
boundary conditions, would make the model and flat timing agree; that is
a rebuild of the partition and of the top above it, not done here.

Hand-off
========

``make handoff LEVEL=l1d_top`` on this database (views written one corner a session,
in 152, 88 and 69 s) and ``make handoff LEVEL=l1d_bank`` on bank-route-5, each with
its sign-off summary (top: PASS; partition: PASS). MANIFEST of each::

    build/handoff/l1d_top
    91a6915a22634c3ed7984f6bb3a3e8bf5482f9b1a5d48e73da073f58a7ccfb90  l1d_top.gds
    ce351248d1f3706b64388acc6d06b50fd763bb94885328c5e05538f14544a44e  l1d_top.lef
    d9ccdbe386035f26ddb82242efd8a00dafab3b9da15c575bf027bf87018e039a  l1d_top.spef
    ada1c1a8ea8e92af666739cce2403c1d5d4c9d13b18a0e12594c1c4753455e5c  l1d_top.v
    677e582fd5174dcc06454c318ae28b492332aaa2fb9b090a4837ca6c36da92f8  l1d_top_capture.sdc
    2c75ccebf31cb6433e649c8335058c58a377cd776f834b8caee1cc46dbcbaaa8  l1d_top_ff.lib
    f9afccbcd84c9d0f8db052222ba30cc1e366057ddd0d5e031a26acf1171aa525  l1d_top_func.sdc
    e9b14a75205171a7e4868120616816dc9345174dddaf31ca2f11056f5b5968d5  l1d_top_shift.sdc
    008c1850850a4cfa51ccd2b1e25b065b32df9b75a8044acb4b0443ab098977d5  l1d_top_ss.lib
    ddebb9392df9159fd56a1c6bcfbf0949e420fef8cfcbb5cfe5f4c7b1fb209b25  l1d_top_tt.lib
    e8e95fc57a4023f313948fe6f0654bae0ff6345cf9902c9378940d616dd42895  signoff_summary.txt

    build/handoff/l1d_bank
    de0301c0e1994729bd636a1d94e679e42e831b515b3e57e104fff49b341be54c  l1d_bank.gds
    98020d8f9bed7a44afca676ff8a2f063673d6544bc283f769d7503fbbd46b327  l1d_bank.lef
    170054ddc9f2e511dc747d00eb3d25afb0085b337f79cd8dde27d68e00b6cad6  l1d_bank.spef
    8ad6b4b7e2c4711f3cc46ae2cddfa8e56464c937f50efec039e267b46a4a66d0  l1d_bank.v
    5d320b7d3b2e06555652130441bbfbf25f41930ccf7912faab540202d39ee536  l1d_bank_capture.sdc
    cbeffce3a5677e1dd69495c8daeafe2a386dc0abc2d41417e58693ff53211fab  l1d_bank_ff.lib
    bb8a9d46a6f5fe0c4a12c7da32d034173a68e89bf50fce9444687d23185240fd  l1d_bank_func.sdc
    0d04d222e3428e812c404c41f760a39c537d1a198bb1ad11a6fa5ded9366f87c  l1d_bank_shift.sdc
    5a375e28a1b0201937d73c4db6f92dedfe7d29c5856a91dde61c10001a0b9cea  l1d_bank_ss.lib
    adf9ef2dd899a46d17915e91f95dc1a1f2f72ba38f9e0ccc6acf58ee10dbedbb  l1d_bank_tt.lib
    94ba52ec625e04a3b3935d8c42c1fc1fb29bd33d6c1048c9c5b9271d89719e5b  signoff_summary.txt
