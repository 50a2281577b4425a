# -----------------------------------------------------------------------------
# settings.tcl
# Stage settings of the l1d_bank partition
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

set top              l1d_bank
set clock_period     943
set macro_masters    {fakeram_256x128 fakeregfile_32x46}
set black_boxes      {}
set partition_macros {}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Cells (scan flops counted at their swapped size), taps and macros over the core
set utilization   0.53
set aspect_ratio  [expr {2.0 / 3.0}]
set core_margin   2.16

# The outline is held at its size at RTL freeze, within the specification's
# 19,020 um2. Sized from its cells at 53%, the netlist with the miss
# entries' answer bits came out at 168.05 x 113.67 um (19,102 um2,
# bank-route-6); at this size it starts at about 52.6%.
set die_size {167.73 113.40}

# Channel between the two data SRAMs of a pair, pins facing in
set channel_width 30.0

# Rows are cut this far around every macro
set macro_halo    1.08

# Strip beside each SRAM pin edge kept free for hold buffers
set hold_strip    3.0

set pin_layer     M5
set route_layers  {M2 M6}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set supply_pin_layer M6

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

set obstruction_layers {M1 M2 M3 M4 M5 M6}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density 0.60
set tie_spacing   10.0
set setup_margin  0
set repair_tns    100
