# -----------------------------------------------------------------------------
# floorplan.tcl
# Die, rows, macros, taps and pins
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/libraries.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(PLACE_LEFS) {
  read_lef $lef
}
foreach name $macro_masters {
  read_lef $::env(KIT_LEF)/$name.lef
}
foreach name $black_boxes {
  read_lef $::env(BUILD_ROOT)/$name/views/$name.lef
}

read_verilog $out/1_synth.v
link_design $top
read_sdc $::env(SDC)

# Synthesis buffers go; repair puts back what the placed wires need
remove_buffers

# -----------------------------------------------------------------------------
# Die size
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Flops are counted at the size of their scan twins, which they become at
# placement, so the utilization holds for the scan netlist.
set swap_size {}
foreach {plain scan} $scan_swap {
  set master [[ord::get_db] findMaster $scan]
  dict set swap_size $plain [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[dict exists $swap_size [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $swap_size [$master getName]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# A level of fixed size gives its die, and the core is the whole rows and
# sites inside the margins.
if {[info exists die_size]} {
  set core_width  [expr {floor(([lindex $die_size 0] - 2 * $core_margin) / $site_width) * $site_width}]
  set core_height [expr {floor(([lindex $die_size 1] - 2 * $core_margin) / $row_height) * $row_height}]
} else {
  # One tap every tap distance along each row, and one at each end
  set tap_master [[ord::get_db] findMaster $tap_cell]
  set tap_area   [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
  set core_area  [expr {($cell_area + $macro_area) / $utilization}]
  set core_width [expr {sqrt($core_area / $aspect_ratio)}]
  set rows       [expr {$core_area / $core_width / $row_height}]
  set core_area  [expr {$core_area + $rows * ($core_width / $tap_distance + 2) * $tap_area / $utilization}]

  set core_width  [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

source $::env(LEVEL_DIR)/macros.tcl

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# Rows are cut a halo away from each macro, and every row piece that is left
# gets a tap at each end, so no cell beside a macro is far from a tap.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

source $::env(LEVEL_DIR)/pins.tcl

write_db $out/2_floorplan.odb
