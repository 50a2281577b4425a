# -----------------------------------------------------------------------------
# route_settings.tcl
# Routing settings of the l1d_top level, read by the global routing stage only
# -----------------------------------------------------------------------------

# Repair on global-route parasitics outside the incremental router, then a
# global route from scratch (global_route_repair 2). Each repeater makes the
# router route the dirty nets again and scan the grid for overflow, so
# inside the incremental router repair_design made no reported progress in
# 30 minutes (top-route-1), and outside it none was seen in 11 (top-route-5,
# without its progress report). With its report on, the same repair on
# top-route-7's tree database went through 26,000 of 50,629 drivers in 11.5
# minutes and 44,000 before the router stopped with GRT-0183 (trial t3 of
# top-route-12), which the stage now survives by routing from scratch and
# taking the step again (global_route.tcl). Without the repair the slow
# pins reach detailed routing: 178 pins over 150 ps on top-route-7's global
# routes, 293 after routing and the ECO (top-route-10).
set global_route_repair 2

# The tree's nets above its leaves route on M5 to M7. On M4 and M5, where
# the top's signals crowd, 15 of them took three to five times their
# estimated wire in top-route-1 (clknet_0_clk_regs 12.8 fF estimated, 45.6 fF
# extracted), and their RC alone added up to 100 ps to a branch; M4 carried
# the most signal wire there (19.6% of its tracks), M6 and M7 the least. M5
# stays open to them: the partitions' clock pins are on M5 under the
# partitions' M6 obstruction, and with M6 and M7 alone global routing did not
# converge in 50 congestion iterations.
set clock_route_layers M5-M7

# M6 is then the only horizontal layer of those nets, and the trunks' double
# spacing is on it too. With 25% of every layer held back, global routing
# ended with 380 overflows after 50 iterations, 350 of them on M6, where its
# demand was 17% of the tracks (top-route-2, first attempt). M6 and M7 hold
# back 10%; the layers below keep 25%.
set layer_adjustments {M2-M5 0.25 M6-M7 0.10}

# Layer assignment weighs each layer's resistance, so long nets and the
# clock trunks go up to M6 and M7. On top-gr-7's tree database it took
# setup at global route from -110.7 to -25.6 ps and hold from -62.5 to
# -7.6 ps, and the partitions' clock pins from 457 to 350 ps (trial t1 of
# runs/top-route-6.rst).
set global_route_options {-resistance_aware}
