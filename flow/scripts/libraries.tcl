# -----------------------------------------------------------------------------
# libraries.tcl
# Liberty views and settings for OpenROAD stages
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/kit.tcl
source $::env(SETTINGS)

set out $::env(LEVEL_BUILD)

# Standard cells first, so that the session works in ps and fF
suppress_message STA 1212
foreach lib $::env(PLACE_LIBS) {
  read_liberty $lib
}
foreach name $macro_masters {
  read_liberty $::env(KIT_LIB)/$name.lib
}
foreach name $black_boxes {
  read_liberty $::env(BUILD_ROOT)/$name/views/${name}_ss.lib
}
