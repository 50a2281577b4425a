# -----------------------------------------------------------------------------
# route_settings.tcl
# Routing settings of the l1d_bank level, read by the global routing stage only
# -----------------------------------------------------------------------------

# Hold margin of the repair on global-route parasitics. The last misses are
# mended after routing, on the extracted wires, by the ECO stage
# (eco_settings.tcl). With 25 ps here each fill_data input got seven BUFx2
# (three after the tree, four at global route) where the routed tree left it
# 66 ps of hold slack, and those inputs, whose budget is 620 ps, missed setup
# by 33 to 45 ps. With 15 ps, on an earlier tree and without the ECO stage,
# five such inputs missed hold at FF by up to 1.8 ps (bank-route-2).
set route_hold_margin 0

# A tree net whose route goes round a data SRAM: on the first build after the
# miss entries' answer bits were added, clknet_4_8__leaf_clk_regs ran from a
# driver east of u_data2 to five leaf buffers west of it, 110 um round the
# SRAM's north end for 30 um of distance, and gave them 182 to 191 ps at SS
# (a 73.6 ps tree, setup -46.5 ps and hold -18.6 ps after routing). The
# limit is the transition limit less the repair's 30 ps margin. At 90 ps
# the split also cut clknet_1_1__leaf_clk (106 ps) ahead of the clock gates,
# whose registers then came 49 ps after the input budget's reference at FF,
# and hold repair gave the fill data inputs seven buffers (setup -45.2 ps).
set clock_split_slew 120
