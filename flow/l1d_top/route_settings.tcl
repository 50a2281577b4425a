# -----------------------------------------------------------------------------
# route_settings.tcl
# Routing settings of the l1d_top level, read by the global routing stage only
# -----------------------------------------------------------------------------

# Repair on global-route parasitics outside the incremental router, then a
# global route from scratch (global_route_repair 2). Each repeater makes the
# router route the dirty nets again and scan the grid for overflow, so
# inside the incremental router repair_design made no reported progress in
# 30 minutes (top-route-1), and outside it none was seen in 11 (top-route-5,
# without its progress report). With its report on, the same repair on
# top-route-7's tree database went through 26,000 of 50,629 drivers in 11.5
# minutes and 44,000 before the router stopped with GRT-0183 (trial t3 of
# top-route-12), which the stage now survives by routing from scratch and
# taking the step again (global_route.tcl). Without the repair the slow
# pins reach detailed routing: 178 pins over 150 ps on top-route-7's global
# routes, 293 after routing and the ECO (top-route-10).
set global_route_repair 2

# The tree's nets above its leaves route on M5 to M7. On M4 and M5, where
# the top's signals crowd, 15 of them took three to five times their
# estimated wire in top-route-1 (clknet_0_clk_regs 12.8 fF estimated, 45.6 fF
# extracted), and their RC alone added up to 100 ps to a branch; M4 carried
# the most signal wire there (19.6% of its tracks), M6 and M7 the least. M5
# stays open to them: the partitions' clock pins are on M5 under the
# partitions' M6 obstruction, and with M6 and M7 alone global routing did not
# converge in 50 congestion iterations.
set clock_route_layers M5-M7

# M6 is then the only horizontal layer of those nets, and the trunks' double
# spacing is on it too. With 25% of every layer held back, global routing
# ended with 380 overflows after 50 iterations, 350 of them on M6, where its
# demand was 17% of the tracks (top-route-2, first attempt). M6 and M7 hold
# back 10%; the layers below keep 25%.
set layer_adjustments {M2-M5 0.25 M6-M7 0.10}

# Layer assignment weighs each layer's resistance, so long nets and the
# clock trunks go up to M6 and M7. On top-gr-7's tree database it took
# setup at global route from -110.7 to -25.6 ps and hold from -62.5 to
# -7.6 ps, and the partitions' clock pins from 457 to 350 ps (trial t1 of
# runs/top-route-6.rst).
set global_route_options {-resistance_aware}

# -----------------------------------------------------------------------------
# Partition pins
# -----------------------------------------------------------------------------

# The partition is signed off with 4 fF on each output and a BUFx4 driving
# each input, and the top's sessions see its pins through the timing model,
# which leaves out the partition's own wire to the pin. So every output
# whose net at the top takes more than 4 fF gets a buffer at the pin that
# takes all its loads, and every input whose edge is over 30 ps on the
# placement estimate (the global routes read these nets up to 10 ps slower)
# gets one that drives it alone: the partition's sign-off then covers its
# side of each boundary net. This runs ahead of the first global route,
# so that the routes and the repair below take the new nets in. Done after
# detailed routing (top-route-15's ECO), the 5,167 nets that it cut came
# back longer beside the partitions' pins and setup fell from -81.8 to
# -185.9 ps. They are not held dont_touch, because repair_design then stops
# (RSZ-3006) on a net that it would buffer ahead of one of them. The repair
# may remove one on a path that misses setup, and the ECO buffers again each
# pin within 60 ps of its setup check.
set boundary_out_load  4.0
set boundary_in_slew   30.0
set boundary_near      10.0
set boundary_out_cell  BUFx4f_ASAP7_75t_SL
set boundary_in_cell   BUFx6f_ASAP7_75t_SL

proc boundary_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} { return [sta::sta_to_db_pin $pin] }
  }
  return NULL
}

set block [ord::get_db_block]
if {[llength [get_cells -quiet boundary_*]] == 0} {
  estimate_parasitics -placement
  set slow_scene [sta::find_scene slow]
  set dbu [$block getDbUnitsPerMicron]

  # Every pin is judged before any net is changed
  set chosen {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $black_boxes} { continue }
    foreach iterm [$inst getITerms] {
      set dbnet [$iterm getNet]
      if {$dbnet eq "NULL" || [$dbnet getSigType] in {POWER GROUND CLOCK}} { continue }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { continue }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || $pin eq "NULL"} { continue }
      set net [get_nets -of_objects $pin]
      if {[$iterm isOutputSignal]} {
        set load [expr {[$net capacitance $slow_scene max] * 1e15}]
        if {$load > $boundary_out_load} { lappend chosen [list out $pin $load] }
      } elseif {[$iterm isInputSignal]} {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $boundary_in_slew} {
          lappend chosen [list in $pin $slew]
        }
      }
    }
  }

  # The legalizer that insert_buffer calls needs detailed placement's grid
  detailed_placement
  set count(out) 0
  set count(in)  0
  set count(near) 0
  foreach entry $chosen {
    lassign $entry kind pin value
    set net [get_nets -of_objects $pin]
    if {$kind eq "out"} {
      set loads {}
      foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] eq "input"} { lappend loads $load }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} { lappend loads $port }
      }
      if {![llength $loads]} { continue }

      # An output that drives one cell beside its pin already has its buffer
      if {[llength $loads] == 1 && [sta::sta_to_db_pin [lindex $loads 0]] ne "NULL"} {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok px py
        lassign [[sta::sta_to_db_pin [lindex $loads 0]] getAvgXY] ok lx ly
        if {(abs($px - $lx) + abs($py - $ly)) < $boundary_near * $dbu} {
          incr count(near)
          continue
        }
      }
      set cell $boundary_out_cell
    } else {
      set loads [list $pin]
      set cell $boundary_in_cell
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set index [incr count($kind)]
    set name boundary_${kind}_$index
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_net

    # insert_buffer may name the cell anew (as in the ECO stage), so it is
    # found as the new driver of the first load.
    set buffer [boundary_driver [get_nets -of_objects [lindex $loads 0]]]
    if {$buffer eq "NULL"} { error "partition pin: no driver after insert_buffer on [get_full_name $pin]" }
    set buffer [$buffer getInst]
    if {[$buffer getName] ne $name} { $buffer rename $name }
  }
  detailed_placement
  check_placement -verbose
  puts [format "global_route: partition pins buffered: %d outputs over %.1f fF, %d inputs over %.1f ps; %d outputs already buffered" \
    $count(out) $boundary_out_load $count(in) $boundary_in_slew $count(near)]
}
