# -----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database: setup, slew and hold
# -----------------------------------------------------------------------------

# The last misses are mended on the routed database, timed on its own
# extraction. In this order, each step only where the level's ECO settings
# switch it on:
#   0. partition pins: a buffer at each pin of a hardened partition where
#      flat timing would read the path worse than the partition's model
#      (eco_pin, below),
#   1. setup: repair_timing by resizing alone (no new nets, no pin swaps),
#   2. slow nets: long nets on paths near their setup check and nets slow
#      in their wires are routed again on the upper layers, other nets over
#      the transition limit get a larger driver (eco_upper); or each net
#      over its limit is cut by repeaters along the line from its driver to
#      its loads (eco_slew_split); with eco_slew_size, each such net's
#      driver is first sized up within its family, and only the nets that
#      no size mends are cut, by a repeater ahead of their slow loads alone,
#   3. hold: each endpoint whose hold slack lies within the window below gets
#      a chain of RVT BUFx2 in front of its pin, placed beside the pin.
# Only new cells and cells whose width changed move in legalization; a cell
# swapped to another threshold voltage keeps its place and its wires, since
# the kit draws the three flavours alike but for the implant layer. The nets
# of new and moved cells are unrouted and routed again by eco_route.tcl; the
# rest of the wiring stays.
#
# The hold window's top is the margin that sign-off needs over this
# session's figure (sign-off read hold 3.6 ps worse on the partition, and
# flat timing reads a partition 4 to 6 ps worse than it alone). Its bottom is
# what the chain can mend; deeper misses stay in the report. An endpoint is
# skipped when its setup slack is under setup_room for each buffer.

source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/keep_wires.tcl

# A level may run the stage in more than one pass (ECO_PASS, from the make
# rule): each pass after the first edits the last pass's routing, timed on
# the extraction that its routing session wrote, so that it repairs what the
# edits of the pass before cost on their real wires.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set eco_input      [expr {$eco_pass == 1 ? "$out/5_4_route.odb" : "$out/5_5_eco_[expr {$eco_pass - 1}].odb"}]
set eco_input_spef [expr {$eco_pass == 1 ? "$out/5_5_eco_before.spef" : "$out/5_5_eco_[expr {$eco_pass - 1}].spef"}]
set eco_report     [expr {$eco_pass == 1 ? "$out/reports/5_5_eco.txt" : "$out/reports/5_5_eco_$eco_pass.txt"}]
read_db $eco_input

# The routed database's SPEF comes from extract.tcl, run ahead of this
# session: extracting here would drop the router's patches. It goes in ahead
# of the constraints, so that the port budgets count from the mean clock
# arrival on the routed wires, as sign-off counts them: with the constraints
# read first, top-route-10's ECO read the capture mode's rst_n path at
# +5.0 ps and sign-off at -10.0 ps.
proc read_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
read_parasitics $eco_input_spef

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set eco_margin  10.0
set eco_deepest -15.0
set eco_step    15.0
set eco_chain   1
set eco_slew_repair 0
set eco_slew_margin 10
set eco_setup_repair 0
set eco_setup_margin 0
set eco_slew_split 0
set eco_slew_size 0
set eco_split_span 70.0
set eco_split_cell BUFx4f_ASAP7_75t_SL
set eco_sdc_overlay {}
set eco_clock_delay {}
set eco_clock_early 0.0
set eco_clock_rehome_slew 0.0
set eco_clock_rehome_ratio 0.5
set eco_upper 0
set eco_upper_layer M5
set eco_upper_length 40.0
set eco_upper_setup_slack 10.0
set eco_wire_margin 25.0
# The SDC's maximum transition, in its units (ps)
set eco_max_transition 150
set eco_clock_cell  BUFx2_ASAP7_75t_R
set eco_vt_swap_passes {}
set eco_pin 0
set eco_pin_passes {1}
set eco_pin_in_slew 40.0
set eco_pin_setup 60.0
set eco_pin_hold 0.0
set eco_pin_hold_room 40.0
set eco_pin_out_load 0.0
set eco_pin_in_any 0
set eco_pin_near 10.0
set eco_pin_in_cell   BUFx6f_ASAP7_75t_SL
set eco_pin_out_cell  BUFx4f_ASAP7_75t_SL
set eco_pin_hold_cell BUFx2_ASAP7_75t_R
# A level's ECO settings, which only this stage reads, may widen the window
# (eco_deepest) and allow a chain of up to eco_chain buffers, one for each
# eco_step ps of the miss below the margin.
if {[file exists $::env(LEVEL_DIR)/eco_settings.tcl]} {
  source $::env(LEVEL_DIR)/eco_settings.tcl
}
set setup_room  40.0
set eco_cell    BUFx2_ASAP7_75t_R
set eco_limit   400

# A level may time more than the functional mode here: its overlay SDC is read
# on top of the stage's own (for the top, the capture mode's timed reset).
foreach sdc $eco_sdc_overlay {
  read_sdc $sdc
}


file mkdir $out/reports
set report [open $eco_report w]
puts $report "pass $eco_pass on $eco_input"
puts $report "Hold ECO: window $eco_deepest to $eco_margin ps at the fast corner, setup room $setup_room ps"
proc worst {kind} { format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $kind]] }
puts $report "overlay: [expr {[llength $eco_sdc_overlay] ? $eco_sdc_overlay : {none}}]"
puts $report "before: hold [worst min] ps, setup [worst max] ps"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# Every instance's master before the edits, to tell new, resized and
# swapped cells apart afterwards
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# Pins over the transition limit less a margin, from the timer's own report
proc slew_violators {limit margin} {
  set file [file tempfile path]
  close $file
  set_max_transition [expr {$limit - $margin}] [current_design]
  report_check_types -max_slew -violators -max_count 100000 > $path
  set_max_transition $limit [current_design]
  set handle [open $path]
  set text [read $handle]
  close $handle
  file delete $path
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin lim slew]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Global routing follows the edits from here on. Without an incremental
# session, a resized cell's callback into the global router crashes the tool
# (Signal 11 in GlobalRouter::addDirtyNet from dbInst::swapMaster).
global_route -start_incremental
set touched {}

# -----------------------------------------------------------------------------
# Port-register skew
# -----------------------------------------------------------------------------

# Clock gates whose registers on port paths are clocked too early against
# the mean of all port registers (the specification's port skew) get one
# clock buffer in front of their clock pin, placed beside it, which delays
# every register behind them. The level's settings name the gates
# (eco_clock_delay), or give eco_clock_early: each port register (a register
# that a port's path starts or ends at) clocked more than that many ps
# before the mean of the port registers at the slow corner then names the
# nearest clock gate on its tree, since the tree builder's copies of a gate
# are named anew by every build.
proc clock_gate_of {pin} {
  # Up the tree from a register's clock pin to the first clock gate
  set dbnet [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 32 && $dbnet ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match *ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    set dbnet $next
  }
  return ""
}
if {$eco_pass == 1 && $eco_clock_early > 0} {
  set port_regs {}
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
  }
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_sources} { lappend data_inputs $port }
  }
  # Each timed path from a data input and to an output, one for each end:
  # the register at its other end is a port register.
  foreach path [find_timing_paths -from $data_inputs -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    foreach cell [get_cells -quiet -of_objects [$path pin]] { dict set port_regs [get_full_name $cell] 1 }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    set data_path [$path path]
    if {$data_path eq "" || $data_path eq "NULL"} { continue }
    set start_path [$data_path start_path]
    if {$start_path eq "" || $start_path eq "NULL"} { continue }
    foreach cell [get_cells -quiet -of_objects [$start_path pin]] { dict set port_regs [get_full_name $cell] 1 }
  }
  set arrivals {}
  foreach name [dict keys $port_regs] {
    set clk_pin [sta::find_pin $name/CLK]
    if {$clk_pin eq "" || $clk_pin eq "NULL"} { continue }
    set arrival [get_property $clk_pin arrival_max_rise]
    if {![string is double -strict $arrival]} { continue }
    lappend arrivals [list $clk_pin $arrival]
  }
  if {![llength $arrivals]} { error "clock delay: no port register with a clock arrival" }
  set sum 0.0
  foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 1]}] }
  set mean [expr {$sum / [llength $arrivals]}]
  set early_gates {}
  foreach entry $arrivals {
    lassign $entry clk_pin arrival
    if {$arrival >= $mean - $eco_clock_early} { continue }
    set gate [clock_gate_of $clk_pin]
    puts $report [format "clock early: %s at %.1f ps, mean %.1f ps, gate %s" \
      [get_full_name $clk_pin] $arrival $mean [expr {$gate eq "" ? "none" : $gate}]]
    if {$gate ne "" && $gate ni $early_gates && $gate ni $eco_clock_delay} { lappend early_gates $gate }
  }
  puts $report "clock early: [llength $arrivals] port registers, mean [format %.1f $mean] ps, [llength $early_gates] gates"
  lappend eco_clock_delay {*}$early_gates
}
set clock_delayed 0
# In the first pass only: a later one finds the buffers in place.
foreach name [expr {$eco_pass == 1 ? $eco_clock_delay : {}}] {
  set pin [sta::find_pin $name/CLK]
  if {$pin eq "" || $pin eq "NULL"} { error "clock delay: no pin $name/CLK" }
  set dbpin [sta::sta_to_db_pin $pin]
  lassign [$dbpin getAvgXY] ok x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set net [get_nets -of_objects $pin]
  lappend touched [[sta::sta_to_db_net $net] getName]
  incr clock_delayed
  insert_buffer -buffer_cell $eco_clock_cell -net $net -load_pins $pin -location $location \
    -buffer_name eco_clock_$clock_delayed -net_name eco_clock_net_$clock_delayed
  set load_net [get_nets -of_objects $pin]
  set buffer NULL
  foreach driver [get_pins -quiet -of_objects $load_net] {
    if {[get_property $driver direction] eq "output"} { set buffer [[sta::sta_to_db_pin $driver] getInst] }
  }
  if {$buffer eq "NULL"} { error "clock delay: no driver after insert_buffer on $name/CLK" }
  if {[$buffer getName] ne "eco_clock_$clock_delayed"} { $buffer rename eco_clock_$clock_delayed }
  lappend touched [[sta::sta_to_db_net $load_net] getName]
  puts $report "clock delay: $eco_clock_cell in front of $name/CLK"
}

# -----------------------------------------------------------------------------
# Lone slow clock loads
# -----------------------------------------------------------------------------

# The tree is built on placement estimates. A leaf net whose route must go
# round a macro can leave one far load on a slow edge that the split at
# global routing (two or more slow loads) does not take. With
# eco_clock_rehome_slew set, each register or clock gate clock pin over that
# edge at SS on the extracted wires moves to the leaf net of the same tree
# (the leaf nets whose names differ only in the leaf's number) whose driver
# is nearest to it, where that driver lies within eco_clock_rehome_ratio of
# the old driver's distance. The network edit commands keep the timer's
# netlist in step; both nets are cut and routed again.
set clock_rehomed 0
if {$eco_pass == 1 && $eco_clock_rehome_slew > 0} {
  proc net_driver_point {dbnet} {
    foreach iterm [$dbnet getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lassign [$iterm getAvgXY] ok x y
        return [list $x $y]
      }
    }
    return {}
  }
  # The leaf nets of each tree, with their drivers' points
  set leaves {}
  foreach dbnet [$block getNets] {
    if {[$dbnet getSigType] ne "CLOCK"} { continue }
    if {![regexp {^(.*leaf_)[0-9]+(_.*)$} [$dbnet getName] -> head tail]} { continue }
    set point [net_driver_point $dbnet]
    if {[llength $point]} { dict lappend leaves "$head|$tail" [list $dbnet $point] }
  }
  set moves {}
  dict for {tree nets} $leaves {
    foreach entry $nets {
      lassign $entry dbnet from
      set name [$dbnet getName]
      foreach iterm [$dbnet getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"} { continue }
        set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
        if {$pin eq "" || $pin eq "NULL"} { continue }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $eco_clock_rehome_slew} { continue }
        lassign [$iterm getAvgXY] ok x y
        set here [expr {(abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])) / double($dbu)}]
        set best ""
        set best_distance $here
        foreach other $nets {
          lassign $other other_db point
          if {$other_db eq $dbnet} { continue }
          set distance [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / double($dbu)}]
          if {$distance < $best_distance} { set best $other_db; set best_distance $distance }
        }
        set line [format "clock load: %s at %.1f ps, %.1f um from the driver of %s" [get_full_name $pin] $slew $here $name]
        if {$best eq "" || $best_distance > $eco_clock_rehome_ratio * $here} {
          puts $report "$line; no nearer leaf net"
          continue
        }
        puts $report [format "%s; to %s, %.1f um from its driver" $line [$best getName] $best_distance]
        lappend moves [list $pin $name [$best getName]]
      }
    }
  }
  foreach move $moves {
    lassign $move pin old new
    set old_net [get_nets -quiet $old]
    set new_net [get_nets -quiet $new]
    if {[llength $old_net] != 1 || [llength $new_net] != 1} { error "clock load: nets $old, $new not found" }
    disconnect_pin $old_net $pin
    connect_pin $new_net $pin
    if {[[[sta::sta_to_db_pin $pin] getNet] getName] ne $new} { error "clock load: [get_full_name $pin] not moved to $new" }
    lappend touched $old $new
    incr clock_rehomed
  }
  puts $report "$clock_rehomed lone slow clock loads moved"
}

# -----------------------------------------------------------------------------
# Partition pins
# -----------------------------------------------------------------------------

# A partition's timing model is written at a 0 ps edge on its inputs, and its
# output arcs count the load at the pin as if it sat at the output buffer
# inside, without the partition's own wire between them, so flat timing can
# read a path through a partition's pin up to 50 ps worse than the model
# (the level's settings give the cases). With eco_pin set, the stage makes
# the level's side of such pins fit the model before it repairs setup:
#   - an input whose edge is over eco_pin_in_slew on a path within
#     eco_pin_setup of its setup check gets a buffer at the pin that drives
#     that pin alone, so that the partition sees a sharp edge;
#   - an output within eco_pin_setup of its setup check gets a buffer at
#     the pin that takes every load of the net, so that the partition's wire
#     drives one small input;
#   - an input within eco_pin_hold of its hold check at FF, with
#     eco_pin_hold_room of setup slack, gets one hold buffer at the pin.
# The partition is signed off with its outputs loaded by a fixed capacitance
# and its inputs driven by a fixed cell, and no session of either level
# times a boundary net's edge with both sides present. With eco_pin_out_load
# set, an output whose net takes more than that load gets a buffer at the
# pin as well, so that the partition's own sign-off covers its side of the
# net. With eco_pin_in_any set, every input over eco_pin_in_slew gets one.
set eco_pin_count 0
if {$eco_pin && $eco_pass in $eco_pin_passes} {
  set slow_scene [sta::find_scene slow]
  if {$slow_scene eq "" || $slow_scene eq "NULL"} { error "partition pin: no slow corner" }
  set chosen {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $black_boxes} { continue }
    foreach iterm [$inst getITerms] {
      set dbnet [$iterm getNet]
      if {$dbnet eq "NULL" || [$dbnet getSigType] in {POWER GROUND CLOCK}} { continue }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { continue }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || $pin eq "NULL"} { continue }
      set setup [get_property $pin slack_max]
      set hold  [get_property $pin slack_min]
      if {![string is double -strict $setup] || ![string is double -strict $hold]} { continue }
      if {[$iterm isOutputSignal]} {
        set load [expr {[[get_nets -of_objects $pin] capacitance $slow_scene max] * 1e15}]
        if {$setup < $eco_pin_setup} {
          lappend chosen [list output $pin $setup $hold 0.0]
        } elseif {$eco_pin_out_load > 0 && $load > $eco_pin_out_load} {
          lappend chosen [list load $pin $setup $hold 0.0]
        }
      } elseif {[$iterm isInputSignal]} {
        set slew [get_property $pin slew_max]
        if {$hold < $eco_pin_hold && $setup > $eco_pin_hold_room} {
          lappend chosen [list hold $pin $setup $hold $slew]
        } elseif {$slew > $eco_pin_in_slew && ($setup < $eco_pin_setup || $eco_pin_in_any)} {
          lappend chosen [list input $pin $setup $hold $slew]
        }
      }
    }
  }
  foreach entry $chosen {
    lassign $entry kind pin setup hold slew
    set name [get_full_name $pin]
    set net [get_nets -of_objects $pin]
    if {$kind in {output load}} {
      set loads {}
      foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] eq "input"} { lappend loads $load }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} { lappend loads $port }
      }
      if {![llength $loads]} { continue }
      # An output that already drives one buffer beside its pin is left
      if {[llength $loads] == 1 && [sta::sta_to_db_pin [lindex $loads 0]] ne "NULL"} {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok px py
        lassign [[sta::sta_to_db_pin [lindex $loads 0]] getAvgXY] ok lx ly
        if {(abs($px - $lx) + abs($py - $ly)) < $eco_pin_near * $dbu} { continue }
      }
      set cell $eco_pin_out_cell
    } else {
      set loads [list $pin]
      set cell [expr {$kind eq "hold" ? $eco_pin_hold_cell : $eco_pin_in_cell}]
    }
    set dbpin [sta::sta_to_db_pin $pin]
    lassign [$dbpin getAvgXY] ok x y
    if {!$ok} { lassign [[$dbpin getInst] getLocation] x y }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend touched [[sta::sta_to_db_net $net] getName]
    incr eco_pin_count
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $location \
      -buffer_name eco_pin_$eco_pin_count -net_name eco_pin_net_$eco_pin_count
    # As for the hold buffers (RSZ-0069), the buffer is found as the new
    # driver of the first load and given the stage's name.
    set load_net [get_nets -of_objects [lindex $loads 0]]
    set buffer NULL
    foreach driver [get_pins -quiet -of_objects $load_net] {
      if {[get_property $driver direction] eq "output"} { set buffer [[sta::sta_to_db_pin $driver] getInst] }
    }
    if {$buffer eq "NULL"} { error "partition pin: no driver after insert_buffer on $name" }
    if {[$buffer getName] ne "eco_pin_$eco_pin_count"} { $buffer rename eco_pin_$eco_pin_count }
    lappend touched [[sta::sta_to_db_net $load_net] getName]
    puts $report [format "pin %-6s eco_pin_%d %s: setup %.1f ps, hold %.1f ps, edge %.1f ps, %d loads" \
      $kind $eco_pin_count $name $setup $hold $slew [llength $loads]]
  }
  puts $report "$eco_pin_count partition pins buffered"
}

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

# Resizing and threshold-voltage swaps only: a new buffer would make a net
# that this session has no parasitics for (EST-0027), and a pin swap would
# rewire a net without a change of master that the stage could see.
#
# Cells on the clock network (registers, clock gates, tree buffers) are left
# alone: a new master marks every net of the cell for global routing, whose
# incremental pass then takes the wires of the clock nets and of trunk nets
# beside them (a first run of this stage swapped 55 registers and ripped up
# 35 clock nets, partition_clock_17 and 18 among them, which the router
# rebuilt on M2 to M4; the partitions' clock came 176 ps later at SS).
if {$eco_setup_repair} {
  set held {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
        if {![$inst isDoNotTouch]} {
          $inst setDoNotTouch 1
          lappend held $inst
        }
        break
      }
    }
  }
  puts $report "setup repair: [llength $held] cells on the clock network held"
  # The resizer wants a wire model even where every net has parasitics
  set_stage_rc
  if {$eco_pass in $eco_vt_swap_passes} {
    # Threshold-voltage swaps alone: the kit draws the flavours alike, so
    # no cell moves and no net is routed again, and the repaired slack is
    # what the pass hands on.
    repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap
  } else {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal
  }
  foreach inst $held { $inst setDoNotTouch 0 }
  puts $report "after setup repair: hold [worst min] ps, setup [worst max] ps"
}

# -----------------------------------------------------------------------------
# Upper layers and driver sizes
# -----------------------------------------------------------------------------

# With eco_upper set, the nets that the router made slow are routed again on
# eco_upper_layer and above, whose resistance per micron is under half that
# of M2 and M3, and with their old topology; the B0 stage mends its slow nets
# the same way. Cutting them by repeaters instead (top-route-8) made new nets
# that the ECO's detailed routing took around the crowded rows above the
# partitions: 613 nets came back over twice their half-perimeter, one of
# 35 um with 177 um of wire, and 262 pins stayed over 150 ps.
#   - setup: each net of at least eco_upper_length um of wire on a path
#     within eco_upper_setup_slack ps of its setup check (the fill data to
#     u_bank0 runs through 84 um of M2 and M3 in one stage on top-route-7);
#   - slew: each net whose loads see an edge eco_wire_margin ps slower than
#     its driver gives, where a larger driver does not help;
#   - every other net over the transition limit less eco_slew_margin has
#     its driver sized up within its family, the first size that brings the
#     net under it; a driver that no size mends, or a register or clock gate
#     (whose new master would unroute its clock net), sends its net up too.
# Clock nets are the tree's and are left alone.
proc routed_length {dbnet} {
  set wire [$dbnet getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set length 0
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} { continue }
      incr length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
    }
  }
  return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc clock_net {dbnet} {
  if {[$dbnet getSigType] eq "CLOCK"} { return 1 }
  foreach iterm [$dbnet getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK}} { return 1 }
  }
  return 0
}
proc clocked_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GCLK}} { return 1 }
  }
  return 0
}
proc net_slew {net} {
  set worst 0.0
  foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc driver_pin {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} { return $pin }
  }
  return ""
}
set vt_rank {R 0 L 1 SL 2}
proc family_cells {name} {
  global vt_rank repair_dont_use
  set db [ord::get_db]
  set pattern {^(.+)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$}
  if {![regexp $pattern $name -> family]} {
    return {}
  }
  set found {}
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_*] {
    set other [get_name $cell]
    if {![regexp $pattern $other -> other_family size vt] || $other_family ne $family} { continue }
    set barred 0
    foreach dont_use $repair_dont_use {
      if {[string match $dont_use $other]} { set barred 1 }
    }
    if {!$barred} {
      dict set found $other [list $other [[$db findMaster $other] getWidth] [dict get $vt_rank $vt]]
    }
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 [dict values $found]]] { lindex $entry 0 }]
}

set upper {}
if {$eco_upper} {
  # Nets of the paths within the margin, read out before any other query
  set path_pins {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $eco_upper_setup_slack] {
    lappend path_pins [[$path_end path] pins]
  }
  set setup_nets 0
  foreach pins $path_pins {
    foreach pin $pins {
      set dbpin [sta::sta_to_db_pin $pin]
      if {$dbpin eq "NULL" || ![$dbpin isOutputSignal]} { continue }
      set dbnet [$dbpin getNet]
      if {$dbnet eq "NULL" || [dict exists $upper [$dbnet getName]] || [clock_net $dbnet]} { continue }
      if {[routed_length $dbnet] >= $eco_upper_length} {
        dict set upper [$dbnet getName] $dbnet
        incr setup_nets
      }
    }
  }
  puts $report "upper layers: $setup_nets nets of $eco_upper_length um or more on [llength $path_pins] paths within $eco_upper_setup_slack ps of setup"

  set limit [expr {$eco_max_transition - $eco_slew_margin}]
  set wire_nets 0
  set drivers {}
  foreach name [slew_violators $eco_max_transition $eco_slew_margin] {
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      set load [get_property [get_ports $name] slew_max]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      set load [get_property [get_pins $name] slew_max]
    }
    if {$net eq ""} { continue }
    set dbnet [sta::sta_to_db_net $net]
    if {$dbnet eq "NULL" || [dict exists $upper [$dbnet getName]] || [clock_net $dbnet]} { continue }
    set driver [driver_pin $net]
    if {$driver eq "" || $load - [get_property $driver slew_max] > $eco_wire_margin} {
      dict set upper [$dbnet getName] $dbnet
      incr wire_nets
    } else {
      dict set drivers [get_full_name [$driver instance]] [list [$driver instance] $net]
    }
  }
  puts $report "upper layers: $wire_nets nets slow in their wires (loads over $eco_wire_margin ps slower than the driver)"

  set sized 0
  set unfixed 0
  dict for {name entry} $drivers {
    lassign $entry inst net
    set dbnet [sta::sta_to_db_net $net]
    if {[dict exists $upper [$dbnet getName]]} { continue }
    set original [get_property $inst ref_name]
    set cells [family_cells $original]
    set fixed 0
    if {![clocked_inst [sta::sta_to_db_inst $inst]] && [llength $cells]} {
      foreach cell [lrange $cells [expr {[lsearch -exact $cells $original] + 1}] end] {
        if {![replace_cell $inst $cell]} { continue }
        if {[net_slew $net] <= $limit} {
          set fixed 1
          break
        }
      }
      if {!$fixed} { replace_cell $inst $original }
    }
    if {$fixed} {
      incr sized
    } else {
      dict set upper [$dbnet getName] $dbnet
      incr unfixed
    }
  }
  puts $report "drivers sized: $sized; nets sent to the upper layers instead: $unfixed"
  puts $report "upper layers: [dict size $upper] nets in all"
  puts $report "after upper-layer choice and driver sizes: hold [worst min] ps, setup [worst max] ps"
}

# Slow nets by driver size. With eco_slew_size set, each net with a pin over
# the transition limit less eco_slew_margin has its driver sized up within
# its family, the first size that brings every pin of the net under it. A
# cell of the clock network, a port's net and a net that no size mends are
# left to the repeaters below. On top-route-12 sign-off read 12 pins over
# 150 ps at SS: three 2-pin nets behind BUFx3 placement repeaters (driver
# edges of 91 to 140 ps), and 9 of the 26 loads of one scan_en net behind a
# BUFx12f, whose wire alone takes its far loads from 41 to 160 ps.
set sized_nets {}
if {$eco_slew_size} {
  set limit [expr {$eco_max_transition - $eco_slew_margin}]
  set sized 0
  set unmended 0
  set seen {}
  foreach name [slew_violators $eco_max_transition $eco_slew_margin] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { continue }
    set net [get_nets -of_objects $pin]
    set dbnet [sta::sta_to_db_net $net]
    if {$dbnet eq "NULL" || [dict exists $seen [$dbnet getName]] || [clock_net $dbnet]} { continue }
    dict set seen [$dbnet getName] 1
    set driver [driver_pin $net]
    if {$driver eq "" || [clocked_inst [sta::sta_to_db_inst [$driver instance]]]} {
      incr unmended
      continue
    }
    set inst [$driver instance]
    set original [get_property $inst ref_name]
    set cells [family_cells $original]
    set fixed 0
    foreach cell [lrange $cells [expr {[lsearch -exact $cells $original] + 1}] end] {
      if {![replace_cell $inst $cell]} { continue }
      if {[net_slew $net] <= $limit} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      incr sized
      lappend sized_nets [$dbnet getName]
      puts $report [format "slew size   %s: %s to %s, %.1f ps" [get_full_name $net] $original [get_property $inst ref_name] [net_slew $net]]
    } else {
      replace_cell $inst $original
      incr unmended
      puts $report [format "slew unsized %s: %s, %.1f ps" [get_full_name $net] $original [net_slew $net]]
    }
  }
  puts $report "slew sizing: $sized drivers sized up, $unmended nets left to the repeaters"
  puts $report "after slew sizing: hold [worst min] ps, setup [worst max] ps"
}

# Nets over the transition limit, read before any edit cuts a net, while
# every wire has its extracted parasitics. Clock nets are the tree's and are
# left alone. After the sizing above, a net's repeater takes only its loads
# over the limit (eco_slew_size): the other loads of a net of many keep
# their wires.
set slew_nets {}
set slew_loads {}
if {$eco_slew_split} {
  set clock_pins {CLK GCLK}
  foreach name [slew_violators $eco_max_transition $eco_slew_margin] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { continue }
    set net [get_nets -of_objects $pin]
    set dbnet [sta::sta_to_db_net $net]
    if {$dbnet eq "NULL"} { continue }
    set clocked 0
    foreach iterm [$dbnet getITerms] {
      if {[[$iterm getMTerm] getName] in $clock_pins} { set clocked 1 }
    }
    if {$clocked} { continue }
    if {[lsearch -exact $slew_nets [get_full_name $net]] < 0} {
      lappend slew_nets [get_full_name $net]
    }
    if {$eco_slew_size && [get_property $pin direction] eq "input"} {
      dict lappend slew_loads [get_full_name $net] [get_full_name $pin]
    }
  }
  puts $report "slew: [llength $slew_nets] nets over [expr {$eco_max_transition - $eco_slew_margin}] ps"
}

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------

# Path ends are read out before any other query, which would free them
set found {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $eco_margin] {
  lappend found [list [sta::time_sta_ui [$path_end slack]] [$path_end pin]]
}
set candidates {}
foreach entry $found {
  lassign $entry slack pin
  set name [get_full_name $pin]
  if {$slack < $eco_deepest} {
    puts $report [format "deeper  %8.2f ps  %s" $slack $name]
    continue
  }
  set setup [get_property $pin slack_max]
  set links [expr {min($eco_chain, max(1, int(ceil(($eco_margin - $slack) / $eco_step))))}]
  if {$setup < $setup_room * $links} {
    puts $report [format "no room %8.2f ps  %s (setup %.2f ps)" $slack $name $setup]
    continue
  }
  lappend candidates [list $slack $pin]
}
set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$eco_limit - 1}]]

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# Every cell that was there before the stage is locked; the clock buffers
# above are new and are legalized with the rest.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}

set count 0
foreach candidate $candidates {
  lassign $candidate slack pin
  set name [get_full_name $pin]
  set net [get_nets -of_objects $pin]
  # A port's hold miss gets no buffer here; it stays in the report.
  if {[sta::sta_to_db_pin $pin] eq "NULL"} {
    puts $report [format "port    %8.2f ps  %s" $slack $name]
    continue
  }
  # Beside the pin itself: a partition's or a macro's origin can lie hundreds
  # of microns from its pin (top-route-7 put eco_hold_405 230 um from
  # u_bank3/fill_data[93], whose wire then slewed 550 ps).
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  if {!$ok} {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  }
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set links [expr {min($eco_chain, max(1, int(ceil(($eco_margin - $slack) / $eco_step))))}]
  lappend touched [get_full_name $net]
  for {set link 0} {$link < $links} {incr link} {
    incr count
    insert_buffer -buffer_cell $eco_cell -net $net -load_pins $pin -location $location \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    # On a net with one load pin the command ignores -net (RSZ-0069) and
    # names the buffer and its net itself, so the buffer is found as the new
    # driver of the load pin and given the stage's name.
    set load_net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$load_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {[$buffer getName] ne "eco_hold_$count"} {
      $buffer rename eco_hold_$count
    }
    set net [get_nets [$load_net getName]]
    lappend touched [$load_net getName] [[[$buffer findITerm A] getNet] getName]
  }
  puts $report [format "buffer  %8.2f ps  %s" $slack $name]
}
puts $report "$count buffers inserted"

# -----------------------------------------------------------------------------
# Slew
# -----------------------------------------------------------------------------

# Each net over its limit gets repeaters on the line from its driver to the
# centre of its loads, one for each eco_split_span um beyond the first, all
# loads behind the last. The nets that the router made slow are long and
# resistive (top-route-7: placement buffers driving 60 to 90 um, a
# partition's outputs 90 um), where a larger driver does not help.
proc pin_point {pin} {
  set dbpin [sta::sta_to_db_pin $pin]
  if {$dbpin ne "NULL"} {
    lassign [$dbpin getAvgXY] ok x y
    if {!$ok} { lassign [[$dbpin getInst] getLocation] x y }
    return [list $x $y]
  }
  set box [[sta::sta_to_db_port $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set split_count 0
set split_nets 0
foreach name $slew_nets {
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} { error "slew split: net $name not found" }
  set driver {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} { set driver $pin } elseif {$direction eq "input"} { lappend loads $pin }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} { set driver $port } else { lappend loads $port }
  }
  # Only the slow loads that are still on the net: a hold chain may have
  # taken a load pin onto a net of its own.
  if {[dict exists $slew_loads $name]} {
    set slow {}
    foreach load $loads {
      if {[lsearch -exact [dict get $slew_loads $name] [get_full_name $load]] >= 0} { lappend slow $load }
    }
    if {[llength $slow]} { set loads $slow }
  }
  if {$driver eq {} || ![llength $loads]} {
    puts $report "no split: $name (driver or loads not found)"
    continue
  }
  lassign [pin_point $driver] dx dy
  set sx 0.0; set sy 0.0
  foreach load $loads {
    lassign [pin_point $load] lx ly
    set sx [expr {$sx + $lx}]; set sy [expr {$sy + $ly}]
  }
  set cx [expr {$sx / [llength $loads]}]
  set cy [expr {$sy / [llength $loads]}]
  set span [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
  set links [expr {max(1, int(ceil($span / $eco_split_span)) - 1)}]
  lappend touched [[sta::sta_to_db_net $net] getName]
  incr split_nets
  puts $report [format "split   %6.1f um  %d  %s" $span $links $name]
  # From the loads back to the driver: each repeater drives the one after it
  for {set link $links} {$link >= 1} {incr link -1} {
    incr split_count
    set fraction [expr {double($link) / ($links + 1)}]
    set location [list [expr {($dx + ($cx - $dx) * $fraction) / $dbu}] [expr {($dy + ($cy - $dy) * $fraction) / $dbu}]]
    insert_buffer -buffer_cell $eco_split_cell -net $net -load_pins $loads -location $location \
      -buffer_name eco_slew_$split_count -net_name eco_slew_net_$split_count
    # As for the hold buffers (RSZ-0069), the new buffer is found as the new
    # driver of the first load and given the stage's name.
    set load_net [get_nets -of_objects [lindex $loads 0]]
    set buffer NULL
    foreach pin [get_pins -quiet -of_objects $load_net] {
      if {[get_property $pin direction] eq "output"} { set buffer [[sta::sta_to_db_pin $pin] getInst] }
    }
    if {$buffer eq "NULL"} { error "slew split: no driver after insert_buffer on $name" }
    if {[$buffer getName] ne "eco_slew_$split_count"} { $buffer rename eco_slew_$split_count }
    lappend touched [[sta::sta_to_db_net $load_net] getName]
    # The next repeater, nearer the driver, takes this one's input
    set input [sta::find_pin eco_slew_$split_count/A]
    set loads [list $input]
    set net [get_nets -of_objects $input]
    lappend touched [[sta::sta_to_db_net $net] getName]
  }
}
puts $report "slew split: $split_count repeaters on $split_nets nets"

# Slew repair on the extracted wires. The top has no repair on global-route
# parasitics, and its routed wires came out longer than placement had
# estimated: top-route-3 signed off with 2,437 pins over 150 ps at SS. With
# eco_slew_repair set, repair_design mends those nets here. The cells that it
# adds or resizes are legalized with the hold buffers, the rest stay locked,
# and every net of a new or resized cell is routed again with the cut ones.
# (Holding the old cells with do-not-touch instead stops repair_design with
# RSZ-3006 on a load pin that it cannot buffer.)
set repaired {}
if {$eco_slew_repair} {
  set slew_masters {}
  foreach inst [$block getInsts] {
    dict set slew_masters [$inst getName] [[$inst getMaster] getName]
  }
  # On the extracted wires repair_design has no estimate for a net that a
  # new buffer would make (EST-0027), so it mostly resizes: on a copy of
  # top-route-3 it resized 293 cells and added 4 buffers, and the pins over
  # 150 ps at SS went from 2,325 to 1,646. Global-route estimates are not
  # there to use: the routed database's session has no global routes
  # (EST-0005).
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  set new_cells 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $slew_masters $name]} {
      incr new_cells
    } elseif {[dict get $slew_masters $name] ne [[$inst getMaster] getName]} {
      incr resized
      $inst setPlacementStatus PLACED
    } else {
      continue
    }
    lappend repaired $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
  }
  puts $report "slew repair: $new_cells cells added, $resized resized"
}

# A site free on each side of a new buffer keeps its neighbours' pins
# reachable: a buffer legalized against a flop left its SI pin without an
# access point (DRT-1231).
set added $repaired
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]] || [string match eco_slew_* [$inst getName]] ||
      [string match eco_clock_* [$inst getName]] || [string match eco_pin_* [$inst getName]]} { lappend added $inst }
}
# Cells that the setup repair resized: a new width moves the cell and its
# nets are routed again; a threshold-voltage swap keeps place and wires.
set swapped 0
set widened 0
foreach inst $kept {
  set name [$inst getName]
  if {![dict exists $masters $name]} { continue }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  if {$old eq $new || [lsearch -exact $added $inst] >= 0} { continue }
  if {[$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight]} {
    incr swapped
    continue
  }
  incr widened
  $inst setPlacementStatus PLACED
  lappend added $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
puts $report "resized in place (threshold voltage): $swapped, resized to a new width: $widened"
if {[llength $added]} {
  # The timing graph's names of the new and resized cells (names with
  # escaped brackets do not match as get_cells patterns)
  set wanted {}
  foreach inst $added { dict set wanted $inst 1 }
  set cells {}
  foreach cell [get_cells *] {
    if {[dict exists $wanted [sta::sta_to_db_inst $cell]]} { lappend cells $cell }
  }
  set_placement_padding -instances $cells -left 1 -right 1
  detailed_placement
  check_placement -verbose
}
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
global_connect

# -----------------------------------------------------------------------------
# Cut nets
# -----------------------------------------------------------------------------

# The cut nets lose their wires and get new guides here; eco_route.tcl routes
# them in a session of its own, which the stage can repeat when the router
# finds a pin without an access point (DRT-1231). The incremental session
# ends here whether or not anything was cut.
set touched [lsort -unique $touched]
set cut {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net ne "NULL"} {
    dict set cut [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# Only the cut nets are routed again: the wires that the incremental global
# route drops from other nets are put back (keep_wires.tcl).
set dropped [keep_wires_end $block $cut]
puts $report "nets that global routing took beyond the cut ones, wires put back: [llength $dropped]"
foreach name $dropped { puts $report "  $name" }
puts $report "cut nets: [llength [lsort -unique $touched]]"

# The nets chosen for the upper layers lose their wires and are routed
# globally on their own, on eco_upper_layer and above; the level's layers
# are set back afterwards. The global router takes only the nets named to
# it.
if {[dict size $upper]} {
  lassign $route_layers bottom_layer top_layer
  dict for {name net} $upper {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  set_routing_layers -signal $eco_upper_layer-$top_layer -clock $eco_upper_layer-$top_layer
  global_route -verbose
  set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
  puts $report "upper layers: [dict size $upper] nets routed again globally on $eco_upper_layer to $top_layer"
}
close $report
write_db $out/5_5_eco_edit.odb

# The number of new cells and rerouted nets tells eco_route.tcl whether
# there is anything to route
set handle [open $out/5_5_eco_added.txt w]
puts $handle [expr {[llength $added] + [dict size $upper]}]
close $handle
