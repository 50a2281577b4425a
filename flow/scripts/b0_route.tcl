# -----------------------------------------------------------------------------
# b0_route.tcl
# Detailed routing of one round of B0 edits
# -----------------------------------------------------------------------------

# Reads the round's edited database and routes every net that has no wires.
# The router can stop with DRT-1231 on a pin that the edit did not touch;
# the stage then names that pin's instance in B0_DESTROY, one a line, and
# runs this script again, which takes the wires off that instance's signal
# nets.
source $::env(FLOW_DIR)/scripts/libraries.tcl
set round $::env(B0_ROUND)

# A level's B0 settings may end a round's detailed routing at a given
# iteration (b0_route_end_iter: round and last iteration). The violations
# that it leaves name their nets, which the next round routes anew.
if {[file exists $::env(LEVEL_DIR)/b0_settings.tcl]} {
  source $::env(LEVEL_DIR)/b0_settings.tcl
}
set end_iter {}
if {[info exists b0_route_end_iter] && [dict exists $b0_route_end_iter $round]} {
  set end_iter [list -droute_end_iter [dict get $b0_route_end_iter $round]]
  puts "b0 route: detailed routing ends at iteration [dict get $b0_route_end_iter $round]"
}
read_db $out/6_1_b0_edit_$round.odb
set block [ord::get_db_block]

set handle [open $::env(B0_DESTROY)]
set names [lsort -unique [split [string trim [read $handle]] \n]]
close $handle
foreach name $names {
  if {$name eq ""} { continue }
  # A net that the router left broken (DRT-0206) is named as "net NAME"
  if {[string match "net *" $name]} {
    set net_name [string range $name 4 end]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map [list "\\" ""] $net_name]]
    }
    if {$net eq "NULL"} {
      error "route: no net $net_name in the edited database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route: net $net_name routed anew for DRT-0206"
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map [list "\\" ""] $name]]
  }
  if {$inst eq "NULL"} {
    error "b0 route: no instance $name in the edited database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "b0 route: nets of $name routed anew for DRT-1231"
}

set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  if {[$net getWire] eq "NULL" && [$net getTermCount] > 1} { incr open }
}
puts "b0 route: $open nets without wires"

if {$open} {
  lassign $route_layers bottom_layer top_layer
  set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
  detailed_route -output_drc $out/reports/6_2_b0_route_${round}_drc.rpt -verbose 1 {*}$end_iter
}

write_db $out/6_2_b0_route_$round.odb
