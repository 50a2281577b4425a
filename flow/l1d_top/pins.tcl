# -----------------------------------------------------------------------------
# pins.tcl
# Pin placement of the l1d_top level
# -----------------------------------------------------------------------------

# Port names of a group in the order written, each bus from bit 0 upward
proc group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits [lmap port [get_ports $pattern] { get_full_name $port }]
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Return data by byte lane: byte k of all four ports side by side, lanes in
# order from west to east
proc lane_ports {lane} {
  set names {}
  foreach port {0 1 2 3} {
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
      lappend names "lsu_ret${port}_data\[$bit\]"
    }
  }
  return $names
}

set west_lanes {}
set east_lanes {}
for {set lane 0} {$lane < 32} {incr lane} {
  if {$lane < 16} {
    lappend west_lanes {*}[lane_ports $lane]
  } else {
    lappend east_lanes {*}[lane_ports $lane]
  }
}

# Requests of the four ports at the centre, between the return status of
# ports 0 and 1 and that of ports 2 and 3
set centre_ports [group_ports {
  lsu_ret0_valid lsu_ret0_status[*] lsu_ret0_id[*]
  lsu_ret1_valid lsu_ret1_status[*] lsu_ret1_id[*]
  lsu_req0_* lsu_req1_* lsu_req2_* lsu_req3_*
  lsu_ret2_valid lsu_ret2_status[*] lsu_ret2_id[*]
  lsu_ret3_valid lsu_ret3_status[*] lsu_ret3_id[*]
}]

set l2_ports [group_ports {
  l2_req_valid l2_req_ready l2_req_addr[*] l2_req_sectors[*] l2_req_prefetch
  l2_fill_valid l2_fill_addr[*] l2_fill_data[*] l2_fill_credit l2_fill_reset
}]

set test_ports [group_ports {rst_n test_mode scan_en scan_in[*] scan_out[*]}]

# A port left out of every group would have no place, so stop on one.
set grouped [concat clk $west_lanes $centre_ports $east_lanes $l2_ports $test_ports]
foreach port [get_ports *] {
  if {[get_full_name $port] ni $grouped} {
    error "pins: port [get_full_name $port] is in no group"
  }
}
if {[llength $grouped] != [llength [lsort -unique $grouped]]} {
  error "pins: a port is in two groups"
}

# -----------------------------------------------------------------------------
# Positions
# -----------------------------------------------------------------------------

set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set centre [expr {$die_width / 2}]

# Room kept free at the corners
set corner_gap 2.0

# Tracks of the north (M5) and side (M4) pin layers, and pins just long
# enough for each layer's minimum area
set track_offset 0.012
set track_pitch  0.048
set north_size   {0.024 0.096}
set side_size    {0.096 0.024}

# Centre pins stand four tracks apart, so the request group stays narrow
set centre_pitch [expr {4 * $track_pitch}]

proc on_track {position} {
  global track_offset track_pitch
  return [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
}

# Pins spread evenly between two positions along an edge, each on a track
proc place_run {names edge from to} {
  global die_width die_height pin_layer side_pin_layer north_size side_size track_pitch
  set step [expr {($to - $from) / [llength $names]}]
  if {$step < 2 * $track_pitch} {
    error "pins: [llength $names] pins do not fit between $from and $to um"
  }
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set track [on_track $position]
    switch $edge {
      north { place_pin -pin_name $name -layer $pin_layer -location [list $track $die_height] -pin_size $north_size -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $side_pin_layer -location [list $die_width $track] -pin_size $side_size -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer $side_pin_layer -location [list 0 $track] -pin_size $side_size -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# North edge: lanes 0 to 15, the centre group, lanes 16 to 31
set centre_width [expr {[llength $centre_ports] * $centre_pitch}]
set centre_west  [expr {$centre - $centre_width / 2}]
set centre_east  [expr {$centre + $centre_width / 2}]
place_run $west_lanes   north $corner_gap $centre_west
place_run $centre_ports north $centre_west $centre_east
place_run $east_lanes   north $centre_east [expr {$die_width - $corner_gap}]

# East edge: the L2 links over the top region, above u_bank3
set bank_box [[lindex [macros_of $block l1d_bank u_bank*] end] getBBox]
set region_bottom [expr {double([$bank_box yMax]) / $dbu + $corner_gap}]
place_run $l2_ports east $region_bottom [expr {$die_height - $corner_gap}]

# West edge: the clock at the lowest position, the test pins over the top
# region
place_run $test_ports west $region_bottom [expr {$die_height - $corner_gap}]
place_pin -pin_name clk -layer $side_pin_layer -location [list 0 [on_track $corner_gap]] \
  -pin_size $side_size -force_to_die_boundary
