# -----------------------------------------------------------------------------
# pins.tcl
# Pin placement of the l1d_bank partition
# -----------------------------------------------------------------------------

# Every signal pin is on the north edge, on M5. The clock pin is at the centre,
# and the groups run outward from it in the order that the top's floorplan
# needs: test and responses to the west, where the scan ports and the return
# band start, and the request, fill bus, control and fetch groups to the east,
# the fetch group nearest the L2 pins on the top's east edge.
set west_groups {
  {scan_in[*] scan_out[*] scan_en test_mode rst_n}
  {ret_valid ret_status[*] ret_port[*] ret_id[*] ret_miss ret_data[*]}
}
set east_groups {
  {req_valid req_set[*] req_kind[*] req_port[*] req_id[*] req_tag[*] req_sector[*] req_sectors[*] req_pred[*] req_entry[*] inv_all}
  {fill_data[*]}
  {credit replay_valid replay_port[*] replay_entry[*] replay_set[*]}
  {evict_valid evict_tag[*] evict_set[*] evict_touched[*] evict_prefetched[*] evict_pred[*]}
  {fetch_credit fetch_valid fetch_tag[*] fetch_set[*] fetch_sectors[*] fetch_prefetch}
}

# Port names of a group in the order written, each bus from bit 0 upward
proc group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits [lmap port [get_ports $pattern] { get_full_name $port }]
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# A port left out of every group would have no place, so stop on one.
set grouped [concat clk {*}[lmap group [concat $west_groups $east_groups] { group_ports $group }]]
foreach port [get_ports *] {
  if {[get_full_name $port] ni $grouped} {
    error "pins: port [get_full_name $port] is in no group"
  }
}

# -----------------------------------------------------------------------------
# Positions
# -----------------------------------------------------------------------------

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set centre [expr {$die_width / 2}]

# Room kept free at the corners and on either side of the clock pin
set corner_gap 2.0
set clock_gap  1.0

# M5 tracks, and a pin just long enough for the layer's minimum area
set track_offset 0.012
set track_pitch  0.048
set pin_size     {0.024 0.096}

# Each side is shared among its pins evenly, group after group, and every pin
# is centred on a track.
proc place_side {groups from to} {
  global die_top track_offset track_pitch pin_size pin_layer
  set names [concat {*}[lmap group $groups { group_ports $group }]]
  set step [expr {($to - $from) / [llength $names]}]
  if {$step < 2 * $track_pitch} {
    error "pins: [llength $names] pins do not fit between $from and $to um"
  }
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set x [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $die_top] -pin_size $pin_size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

place_side $west_groups $corner_gap [expr {$centre - $clock_gap}]
place_side $east_groups [expr {$centre + $clock_gap}] [expr {$die_width - $corner_gap}]

set clock_x [expr {$track_offset + round(($centre - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name clk -layer $pin_layer -location [list $clock_x $die_top] -pin_size $pin_size -force_to_die_boundary
