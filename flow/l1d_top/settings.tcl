# -----------------------------------------------------------------------------
# settings.tcl
# Stage settings of the l1d_top level
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

set top              l1d_top
set clock_period     943
set macro_masters    {fakeram7_256x32}

# The banks are hardened apart and stand here as black boxes. Their SRAMs are
# still read, because the wrapper files in the RTL list name them.
set black_boxes      {l1d_bank}
set partition_macros {fakeram_256x128 fakeregfile_32x46}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set utilization   0.53
set aspect_ratio  [expr {225.0 / 700.0}]
set core_margin   2.16
set macro_halo    1.08
set hold_strip    3.0
set pin_layer     M5
set route_layers  {M2 M7}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set supply_pin_layer M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density 0.60
set tie_spacing   10.0
set setup_margin  0
set repair_tns    100
