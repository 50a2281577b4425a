# -----------------------------------------------------------------------------
# global_route.tcl
# Global routing and repair on routed parasitics
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/corners.tcl
# A session that the router stopped in repair (below) leaves its database,
# and make starts the stage again from it (GR_RESUME).
set resume [expr {[info exists ::env(GR_RESUME)] && $::env(GR_RESUME) ne ""}]
if {$resume} {
  read_db $::env(GR_RESUME)
} else {
  read_db $out/5_2_cts.odb
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_stage_rc
set_dont_use $repair_dont_use

# A level may give routing settings of its own, which only this stage reads.
# With global_route_repair 0 the stage routes and reports without repair,
# with 1 it repairs inside an incremental route, and with 2 it repairs on
# the first route's parasitics and then routes again from scratch;
# route_hold_margin is the hold margin of that repair, clock_route_layers
# the layers of the clock tree's nets above its leaves, layer_adjustments
# the share of each layer's tracks held back from global routing, as pairs
# of layer range and share, and global_route_options further options of the
# router.
lassign $route_layers bottom_layer top_layer
set global_route_repair 1
set route_hold_margin   15
set clock_route_layers  M4-$top_layer
set layer_adjustments   [list $bottom_layer-$top_layer 0.25]
set global_route_options {}
set clock_split_slew 0
set clock_split_cell BUFx16f_ASAP7_75t_SL
if {[file exists $::env(LEVEL_DIR)/route_settings.tcl]} {
  source $::env(LEVEL_DIR)/route_settings.tcl
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# Signals use the level's layers from M2 up and the clock's upper nets M4 up,
# unless the level gives other clock layers. M1 holds only pins and rails.
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_route_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Without -allow_congestion the router stops on any overflow left after its
# congestion iterations, so a finished run has none.
pin_access
global_route {*}$global_route_options -congestion_iterations 50 \
  -congestion_report_file $out/reports/5_3_congestion.rpt \
  -verbose

# -----------------------------------------------------------------------------
# Clock nets slow on their routes
# -----------------------------------------------------------------------------

# The tree is built on placement estimates, which take a straight line from a
# driver to its loads. Where a tree net's route must go round a macro, its
# far loads see a slow edge. With clock_split_slew set, each clock net with
# two or more loads over that slew on the global routes gets one
# clock_split_cell at the centre of those loads, driving them alone, before
# the repair below.
proc split_slow_clock_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0

  # Every net is judged before any is changed
  set splits {}
  foreach dbnet [$block getNets] {
    if {[$dbnet getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$dbnet getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || $pin eq "NULL"} continue
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $pin $slew $x $y]
    }
    set name [$dbnet getName]

    # A lone slow load sits at the end of a slow wire, which a buffer beside
    # it would not make faster.
    set over_split [lmap load $loads { expr {[lindex $load 1] > $::clock_split_slew ? $load : [continue]} }]
    if {[llength $over_split] < 2} continue
    lappend splits [list $name $over_split]
  }

  foreach entry $splits {
    lassign $entry name over_split

    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    set worst 0.0
    foreach load $over_split {
      lassign $load pin slew x y
      lappend pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set worst [expr {max($worst, $slew)}]
    }
    set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
    incr split
    insert_buffer -buffer_cell $::clock_split_cell -net [get_nets -of_objects [lindex $pins 0]] \
      -load_pins $pins -location $location -buffer_name clock_split_$split -net_name clock_split_net_$split
    # insert_buffer may give the new net another name, so it is found as the
    # net of the first load.
    [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] setSigType CLOCK
    puts [format "global_route: clock net %s split, %d loads up to %.1f ps" $name [llength $pins] $worst]
  }
  puts "global_route: $split clock nets split"
}

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

if {$global_route_repair == 2} {
  # Repair outside the incremental router, then route again from scratch.
  # Inside it each new repeater made the router scan the whole grid for
  # overflow, and a top's repair made no progress in 30 minutes.
  if {$hold_repair_shift} {
    unset_case_analysis [get_ports scan_en]
  }
  estimate_parasitics -global_routing
  set slew_margin  30
  set route_margin 25
  # Each net that a repair step changes is routed again inside the router,
  # and this build's router can stop there with GRT-0183 (heap underflow in
  # 3D maze routing; top-route-12's trial t3 stopped so after 44,000 of
  # 50,629 drivers). Routing again in the same session then fails with
  # GRT-0171, so the session saves its database, with the cells that the
  # repair added so far, and ends with code 3; make starts the stage again
  # from that database, which routes it from scratch and repairs once more
  # (the nets already mended pass). Any other error ends the stage.
  proc repair_on_routes {step} {
    if {[catch {uplevel #0 $step} message]} {
      if {[string match *GRT-0183* $message]} {
        write_db $::out/5_3_global_route_resume.odb
        puts "global_route: [lindex $step 0] stopped ($message); database saved for a new session"
        exit 3
      }
      error "[lindex $step 0]: $message"
    }
  }
  repair_on_routes [list repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose]
  repair_on_routes [list repair_timing -setup -setup_margin [expr {$setup_margin + $route_margin}] \
                      -repair_tns $repair_tns]
  repair_on_routes [list repair_timing -hold -hold_margin $route_hold_margin \
                      -max_buffer_percent $hold_buffer_percent]
  detailed_placement
  check_placement -verbose
  report_worst_slack -max
  report_worst_slack -min
  global_route {*}$global_route_options -congestion_iterations 50 \
    -congestion_report_file $out/reports/5_3_congestion_repair.rpt \
    -verbose
} elseif {$global_route_repair} {
  # As after the tree, scan_en stays free so that shift paths keep hold repair,
  # unless the level's settings leave them out.
  if {$hold_repair_shift} {
    unset_case_analysis [get_ports scan_en]
  }
  estimate_parasitics -global_routing

  # Extracted wires after detailed routing came out heavier than these
  # estimates (up to 25 ps of setup, 35 ps of slew and 5 ps of hold), so
  # repair here works to margins that cover the difference.
  set slew_margin  30
  set route_margin 25
  set hold_margin  $route_hold_margin

  # The new clock nets are routed before the repair, so that hold repair
  # sees the tree's real arrivals.
  if {$clock_split_slew > 0} {
    global_route -start_incremental
    # The legalizer that insert_buffer calls divides by zero (signal 8 in
    # Opendp::pointOffMacro) until detailed placement has set up its grid.
    detailed_placement
    split_slow_clock_nets
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/reports/5_3_congestion_split.rpt
    estimate_parasitics -global_routing
  }
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -setup_margin [expr {$setup_margin + $route_margin}] -repair_tns $repair_tns
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/5_3_congestion_repair.rpt
  check_placement -verbose
}
global_connect

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules, so this reports and repairs
# nothing. It stays to catch a kit update.
check_antennas -report_file $out/reports/5_3_antennas.txt

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set report $out/reports/5_3_global_route.txt
report_worst_slack -max  > $report
report_tns -max         >> $report
report_worst_slack -min >> $report
report_tns -min         >> $report
report_design_area      >> $report
report_checks -path_delay max -scenes slow -fields {fanout cap slew}  > $out/reports/5_3_global_route_paths.txt
report_checks -path_delay min -scenes fast -fields {fanout cap slew} >> $out/reports/5_3_global_route_paths.txt
report_check_types -max_slew -max_capacitance -violators > $out/reports/5_3_global_route_electrical.txt

write_db $out/5_3_global_route.odb
