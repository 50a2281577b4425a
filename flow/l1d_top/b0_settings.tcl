# -----------------------------------------------------------------------------
# b0_settings.tcl
# B0 ECO settings of the l1d_top level, read by the B0 edit and routing only
# -----------------------------------------------------------------------------

# Rounds 1 and 2 route the nets that are slow in their wires again on M5 and
# above and size drivers. top-b0-4 (two rounds on top-route-12b) signed off
# with 275 pins over 100 ps at SS on 81 nets that this had not mended:
#   - placement repeaters (BUFx5 and BUFx6f) of 9 to 12 loads over 50 to
#     70 um, routed on the upper layers twice, whose far loads see 140 to
#     190 ps (net30985: 100 ps at its BUFx6f, 188 ps 50 um east);
#   - partitions' outputs that reach their one load 45 to 75 um away, slow
#     at the pin itself (u_bank1/fetch_tag[20]: 130 ps into 19.7 fF);
#   - clock_tap_net_286, a BUFx16f driving five tree buffers over 250 um on
#     M5 and above: 53 ps at the driver, 116 ps at the far load.
# Rounds 3 to 5 give such nets a repeater instead: among the slow loads
# where there are four or more (a BUFx10 for more than seven), near the
# driver where a slow driver has a few, halfway otherwise. They size drivers
# by threshold voltage alone, which keeps the wires, route a slow clock net
# again on M6 and M7 (37% less resistance per micron than M5) with smaller
# load buffers where they mend it, and repair setup to 10 ps by resizing.
# Rounds 4 and 5 repair setup on the wires that the round before routed (a
# round times its new repeaters' nets without wires: top-b0-6's first trial
# lost 14 ps on a path through one), add repeaters only on nets with some
# setup slack (below), and may give a slow clock net's driver the next
# larger cell where it fits at its own origin (clock_tap_net_286: 105 ps at
# the far load after round 3 on M6 and M7). The second trial of top-b0-6 also routed the nets that
# round 3 cut for slew on M5 and above: their setup fell to -39.1 ps and 142
# pins stayed slow, against -3.9 ps and 43 pins without, so that was dropped.
#
# top-b0-8 ended round 4 with 8 pins over 100 ps at SS on three nets, two of
# them behind round 3's own repeaters (b0_slew_net_3_8953563, 150.8 to
# 152.2 ps; b0_slew_net_3_3253506, up to 140.7 ps; net31015, 105.3 ps).
# Round 4 saw them and added no repeater, since their drivers' setup slack
# (-22.2, 8.1 and 11.9 ps, read before its own setup repair, from -46.0 ps
# on round 3's wires) lay under its room of 25 ps. A fifth round now follows.
# Round 4 reads its room before its own setup repair, on round 3's wires,
# where setup starts about 50 ps under the +7 ps that the repair then
# reaches (top-b0-8: -46.0 ps to +7.0 ps), so it adds repeaters on every
# net whose driver has at least -30 ps there, and repairs setup after them.
# Round 5, on round 4's extracted wires, repairs setup again and adds
# repeaters only where 25 ps remain, since nothing after it times their
# wires. b0_slew_net_3_8953563 carries 24 fF of wire to loads within
# 37 x 10 um (top-b0-8's final database): it is slow in its wire, which a
# larger driver does not mend.
set b0_upper_rounds {1 2}
set b0_split_rounds {3 4 5}
set b0_setup_margin 10
set b0_split_wide_loads 7
set b0_split_setup_room {4 -30 5 25}
set b0_clock_driver_rounds {4 5}

# Round 1's detailed routing on top-b0-8 took 3 h 10 min: 10 violations were
# left at its 17th iteration and 1 from its 33rd to its last (the 57th),
# each of the late iterations 5 to 17 minutes on one thread. It now ends at
# its 20th iteration; the nets of the violations left are routed anew in
# round 2 (b0_eco.mk).
set b0_route_end_iter {1 20}

# Round 6. top-b0-9 ended round 5 with no pin over 100 ps but setup
# -21.9 ps at SS on one path that only the capture mode times (rst_n
# through sixteen buffers to g_region_rst[7].u_rst.u_reg, the ECO overlay):
# round 4's setup repair had widened four of its buffers on round 3's
# wires (+1.55 ps there), the cells moved, and their nets came back from
# routing longer (place32092 59.2 ps, b0_slew_3_15 50.5 ps, BUFx12f).
# Round 5's resizing found nothing more. Round 6 routes the nets of 40 um
# or more on every path under +5 ps again on M5 and above, keeping their
# cells and places, and repairs setup by threshold-voltage swaps alone.
set b0_setup_rounds {3 4 5 6}
set b0_setup_upper_rounds {6}
set b0_setup_upper_slack 5.0
set b0_setup_upper_length 40.0

# Round 3 also makes the top's side of the partitions' pins fit their timing
# models (b0_edit.tcl, Partition pins), as the A0 ECO stage does (its
# settings give the cases): inputs with an edge over 40 ps and outputs,
# each within 60 ps of its setup check, get a buffer at the pin, and round
# 4 repairs setup on their extracted wires. On top-b0-6, rounds 3 and 4
# had left make check-flat-b0 at setup -30.8 ps (82 of 90 endpoints behind
# u_bank0/fill_data) and hold -3.0 ps at FF into u_bank3, where the top's
# model read +10.0 and +3.4 ps.
set b0_pin_rounds {3}
set b0_pin_in_slew 40.0
set b0_pin_setup 60.0
set b0_pin_hold 0.0

# The edit can repair setup by threshold-voltage swaps alone in the rounds
# that b0_vt_swap_rounds names, which move no cell and cut no net: on the
# trial of top-pin-1, round 4 reached +10.3 ps on the old wires and +4.3 ps
# once its resized cells were routed again. Round 6 is such a round (see
# above).
set b0_vt_swap_rounds {6}
