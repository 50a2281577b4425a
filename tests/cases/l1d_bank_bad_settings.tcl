# -----------------------------------------------------------------------------
# l1d_bank_bad_settings.tcl
# Bad case: partition settings off their floorplan targets
# -----------------------------------------------------------------------------

source flow/l1d_bank/settings.tcl

set utilization      0.70
set route_layers     {M2 M7}
set supply_pin_layer M7
set macro_halo       0.0
