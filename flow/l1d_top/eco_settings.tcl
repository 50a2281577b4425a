# -----------------------------------------------------------------------------
# eco_settings.tcl
# Hold and slew ECO settings of the l1d_top level, read by the ECO stage only
# -----------------------------------------------------------------------------

# Misses down to -60 ps at the fast corner get a chain of up to four BUFx2,
# one for each 15 ps below the margin. The top has no repair at global
# route, and global routing alone left input hold misses of -43 ps
# (top-route-3).
set eco_deepest -60.0
set eco_chain   4

# Slew repair on the extracted wires ahead of the hold buffers' legalization
# (eco.tcl). On a copy of top-route-3's routed database, with the hold
# buffers above: pins over 150 ps at SS 2,325 before, 1,646 after (worst
# 597 to 439 ps); setup -240.5 ps with the hold buffers alone, -243.5 ps with
# the repair as well; hold -39.1 and -38.5 ps. That trial legalized the
# resized cells without the one-site padding (their escaped names did not
# match get_cells), which the stage now gives them; the trial's figures
# come from before that change. No full run has used this setting yet.
set eco_slew_repair 1
