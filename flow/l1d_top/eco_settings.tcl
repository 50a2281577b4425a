# -----------------------------------------------------------------------------
# eco_settings.tcl
# Timing ECO settings of the l1d_top level, read by the ECO stage only
# -----------------------------------------------------------------------------

# Misses down to -60 ps at the fast corner get a chain of BUFx2, one for
# each eco_step ps below the margin. The top has no repair at global route,
# and global routing alone left input hold misses of -43 ps (top-route-3).
# One RVT BUFx2 in such a chain adds about 11.5 ps at FF: on top-route-11
# four of them gave rst_n's path into the reset synchronizer 46 ps where the
# window asked for 57 ps (15 ps a link), and sign-off read hold -0.77 ps
# there. The step is the buffer's own delay, and the chain reaches 70 ps.
set eco_deepest -60.0
set eco_step    11.5
set eco_chain   7

# The capture mode's timed reset is repaired with the functional paths: on
# top-route-7, sign-off read setup -87.2 ps from rst_n to the reset registers
# and hold -43.9 ps into the synchronizer's first flop in capture and shift
# mode, paths that the functional constraints do not time.
set eco_sdc_overlay [list constraints/l1d_top_eco_test.sdc]

# Setup on the extracted wires by resizing: on top-route-7 the flow's final
# setup (-51.4 ps) equalled sign-off's in func mode, and the misses lie on
# chains of LVT BUFx2 and BUFx3 from the fill unit to u_bank0 and in the
# prefetcher. The margin covers the hold buffers' and repeaters' own loads.
# top-route-12's ECO read its worst setup, the capture mode's reset from
# rst_n to g_bank_rst[3].u_rst.u_reg, at +2.6 ps and sign-off at -6.4 ps:
# the margin covers that 9 ps.
set eco_setup_repair 1
set eco_setup_margin 15

# Slow nets. top-route-7 signed off with 262 pins over 150 ps at SS, nearly
# all on long resistive nets behind placement buffers (60 to 90 um) and on
# the partitions' outputs (90 um). repair_design on the extracted wires
# resized 28 cells and left them (top-route-7). top-route-8 cut 270 of them
# by repeaters, one every 70 um, and still signed off with 262 pins over:
# the ECO's detailed routing took the new nets around the crowded rows above
# the partitions (net28306, 35 um from driver to load, came back with 177 um
# of wire, up to 60 um north and back), and setup went from -51.4 to
# -60.3 ps. top-route-9 routed the slow nets, and the nets of 40 um or more
# on the paths within 10 ps of setup, again on M5 to M7 with their old
# topology (604 nets, eco_upper): those came back longer still (net29592
# from 54.9 to 282.4 um, the fill data's chain into u_bank0 from -51 to
# -274 ps). Every net that the ECO routes again crosses that crowded strip
# on worse tracks than the main routing gave it, so the stage now cuts only
# the nets that its hold and clock buffers need, and setup is repaired in
# place (threshold-voltage swaps keep their wires). The slow nets stay open
# for a repair before detailed routing.
#
# top-route-12 repaired slew at global route and signed off with 12 pins over
# 150 ps at SS, on four nets: three 2-pin nets behind BUFx3 placement
# repeaters, whose driver is slow itself (91 to 140 ps at the driver), and
# one scan_en net of 26 loads whose BUFx12f gives 41 ps and whose far loads
# see 160 ps. Each such net's driver is sized up first; a net that no size
# mends gets one BUFx6f ahead of its slow loads alone, halfway from the
# driver, so that only a few short nets are routed again.
set eco_slew_repair 0
set eco_slew_size   1
set eco_slew_split  1
set eco_split_cell  BUFx6f_ASAP7_75t_SL
set eco_slew_margin 5
set eco_upper       0
set eco_upper_layer M5
set eco_upper_length 40.0
set eco_upper_setup_slack 10.0
set eco_wire_margin 25.0

# Port skew: on top-route-7 sign-off read 56.0 ps against 47.2 ps at SS, on
# 33 return registers (lsu_ret*_data[180:190]) behind seven copies of the
# return ports' clock gates, clocked 47 to 56 ps before the mean of the port
# registers. One RVT BUFx2 ahead of each of those gates delays them by about
# 15 to 20 ps. The tree builder names its copies of a gate anew on every
# build, so the gates are found by rule: each port register more than 35 ps
# before the mean names the nearest clock gate above it.
set eco_clock_early 35.0

# Useful skew at the L2 request queue's credit count. The port budgets count
# from the mean clock arrival at the registers, and make check-flat takes
# that mean over the partitions' registers too, which are clocked 20 to 24 ps
# after the top's: on top-route-16 it read setup -13.6 ps from l2_req_ready
# into u_l2_req.count[4]_reg (count[2], [7], [6] and [5] -9.3 to -1.5 ps),
# where the top's sign-off read +3.7 ps. The count registers hang on a leaf
# of their own (clock_leaf_119), and the paths that they start have 30.2 to
# 69.7 ps of setup there (flat, SS; count[1] 20.7 ps): one clock
# buffer (eco_clock_cell, about 28 ps at SS and 11.5 ps at FF) in front of
# each of them but count[1], whose own paths out have 20.7 ps, moves that
# slack onto the paths in. The setup passes repair the paths out, and the
# hold repair the paths in, on the routed wires.
# The names are the database's, with escaped brackets, one braced element each.
set eco_clock_delay [list \
  {u_l2_req.count\[0\]_reg} \
  {u_l2_req.count\[2\]_reg} \
  {u_l2_req.count\[3\]_reg} \
  {u_l2_req.count\[4\]_reg} \
  {u_l2_req.count\[5\]_reg} \
  {u_l2_req.count\[6\]_reg} \
  {u_l2_req.count\[7\]_reg} \
]

# Partition pins (eco.tcl): make check-flat on top-route-12b read setup
# -32.3 ps where sign-off with the partition's model read +10.0 ps. Part of
# that was the model's check margins, which write_timing_model computes
# without the derates (view_checks.tcl now puts the derated ones in); the
# rest lies at the pins. Into u_bank0/fill_buffer[40]_reg the partition's
# first cell, a hold buffer at the pin, took 71.6 ps with the top's 75 ps
# edge where the model counts about 36 ps at its 0 ps edge; from
# u_bank3/ret_data[43] the partition's own wire to the pin and the top's
# 30 fF took 132.7 ps to the first repeater where the model gives 59 ps.
# On top-route-12b 133 inputs had an edge over 40 ps within 60 ps of their
# setup check (132 of them u_bank0/fill_data) and 79 outputs lay within
# 60 ps of theirs (ret_data of u_bank0 and u_bank3): each gets a buffer at
# the pin in the first pass, and the second pass repairs setup with the
# buffers' wires extracted. Hold into the partitions is left to the hold
# repair, on the derated margins; an input already missing hold gets its
# buffer at the pin.
set eco_pin 1
set eco_pin_passes {1}
set eco_pin_in_slew 40.0
set eco_pin_setup 60.0
set eco_pin_hold 0.0

# Every partition output over 4 fF and every input over 30 ps already has
# its buffer from the global routing stage (route_settings.tcl), so the ECO
# buffers pins by slack alone.
set eco_pin_out_load 0.0
set eco_pin_in_any 0

# The second pass repairs setup by resizing, and the cells that change width
# move and are routed again: on a trial of top-route-13 with the views
# before their derated margins, the second pass reached +12.8 ps on the old
# wires and +4.6 ps once routed. A third pass repairs setup by
# threshold-voltage swaps alone, which move no cell and cut no net.
set eco_vt_swap_passes {3}
