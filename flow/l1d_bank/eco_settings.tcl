# -----------------------------------------------------------------------------
# eco_settings.tcl
# Timing ECO settings of the l1d_bank level, read by the ECO stage only
# -----------------------------------------------------------------------------

# The last hold misses are mended here, on the extracted wires; repair on
# the global routes works to no margin (route_settings.tcl). One RVT BUFx2
# adds about 11.5 ps at FF, and a chain of up to four covers misses down to
# -40 ps.
set eco_deepest -40.0
set eco_step    11.5
set eco_chain   4

# Setup on the extracted wires by resizing and threshold-voltage swaps
set eco_setup_repair 1
set eco_setup_margin 5

# Slow nets: the routed partition had four pins over 150 ps at SS (up to
# 167 ps at place8954/A). Each such net's driver is sized up first, and a
# net that no size mends gets one buffer ahead of its slow loads.
set eco_slew_size  1
set eco_slew_split 1
set eco_split_cell BUFx6f_ASAP7_75t_SL

# A lone clock pin on a slow edge: in bank-route-6, build d signed off with
# b2_tag[3]_reg/CLK at 79.6 ps at TT and build e with
# g_read_register[2].u_gate.enable_reg/CLK at 77.2 ps (limit 60 ps), each a
# register on a leaf net whose driver lies across an SRAM from it. On build
# e's extracted wires the pin read 80.4 ps at SS, 38.6 um from its leaf
# driver, where clkbuf_leaf_175_clk_regs lies 10.0 um from it; the stage
# moves such a pin to the nearest leaf net of its tree. The margin under the
# 60 ps covers the step from SS to TT and the new wire.
set eco_clock_rehome_slew 55.0
