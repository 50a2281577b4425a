# -----------------------------------------------------------------------------
# global_place.tcl
# Scan swap and timing-driven global placement
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/scripts/scan_swap.tcl
read_db $out/3_pdn.odb
read_sdc $::env(SDC)

set block [ord::get_db_block]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $repair_dont_use

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

swap_scan_flops $block $scan_swap

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# Each synthesis tie drives many pins, so every load gets a tie of its own
repair_tie_fanout [join $tie_low /]
repair_tie_fanout [join $tie_high /]

tie_scan_inputs $block $tie_low $tie_spacing
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out/4_1_global_place.odb
