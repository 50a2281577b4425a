# -----------------------------------------------------------------------------
# b0_settings.tcl
# B0 ECO settings of the l1d_top level, read by the B0 edit only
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
# A third round gives such nets a repeater (a clock net instead goes to M6
# and M7, whose resistance per micron is 37% under M5's, since B0 adds no
# clock cell), and repairs setup to 10 ps by resizing: top-b0-4 lost 4.5 ps
# on its worst path to the routing of round 2's edits.
set b0_upper_rounds {1 2}
set b0_split_rounds {3}
set b0_setup_margin 10
