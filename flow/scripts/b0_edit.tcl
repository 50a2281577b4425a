# -----------------------------------------------------------------------------
# b0_edit.tcl
# B0 hold and transition edits on a routed database
# -----------------------------------------------------------------------------

# One round of the B0 ECO: the routed A0 database in the first round, the
# last round's routing in the next, with the parasitics extracted from it.
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/keep_wires.tcl
set round $::env(B0_ROUND)

# What each round does. The first rounds route nets that are slow in their
# wires again on the upper layers and size drivers; that left 275 pins over
# 100 ps at SS on the top (top-b0-4), on 81 nets that two rounds of upper
# layers had not mended: placement repeaters of 10 or more loads whose far
# loads lie 40 to 50 um away, partitions' outputs that reach their one load
# 50 to 90 um away, and a clock tap net of 250 um. In b0_split_rounds, a net
# that no threshold-voltage swap of its driver mends gets a repeater ahead of
# its slow loads, and a slow clock net is routed again on M6 and M7 (37%
# less resistance per micron than M5), with smaller load buffers where they
# mend it. In b0_setup_rounds setup is repaired by resizing. In either, a
# cell swapped to another threshold voltage at the same width keeps its
# place and its wires.
# A level sets these in its b0_settings.tcl; the defaults give rounds 1 and
# 2 as they were.
if {[file exists $::env(LEVEL_DIR)/b0_settings.tcl]} {
  source $::env(LEVEL_DIR)/b0_settings.tcl
}
if {![info exists b0_upper_rounds]}  { set b0_upper_rounds {1 2} }
if {![info exists b0_split_rounds]}  { set b0_split_rounds {} }
if {![info exists b0_split_cell]}    { set b0_split_cell BUFx6f_ASAP7_75t_SL }
if {![info exists b0_split_wide_cell]} { set b0_split_wide_cell BUFx10_ASAP7_75t_SL }
if {![info exists b0_split_wide_loads]} { set b0_split_wide_loads 12 }
if {![info exists b0_setup_margin]}  { set b0_setup_margin 10 }
if {![info exists b0_clock_layers]}  { set b0_clock_layers {M6 M7} }
if {![info exists b0_split_spread_loads]} { set b0_split_spread_loads 4 }
if {![info exists b0_split_setup_room]} { set b0_split_setup_room {} }
if {![info exists b0_setup_rounds]}  { set b0_setup_rounds $b0_split_rounds }
if {![info exists b0_vt_swap_rounds]} { set b0_vt_swap_rounds {} }
if {![info exists b0_setup_upper_rounds]} { set b0_setup_upper_rounds {} }
if {![info exists b0_setup_upper_slack]}  { set b0_setup_upper_slack 0.0 }
if {![info exists b0_setup_upper_length]} { set b0_setup_upper_length 40.0 }
set upper_round [expr {$round in $b0_upper_rounds}]
set split_round [expr {$round in $b0_split_rounds}]
set setup_round [expr {$round in $b0_setup_rounds}]
# A late round is a split or a setup round: it keeps the wires of swaps,
# sizes drivers for slew by threshold voltage alone, and leaves partitions'
# and registers' nets to the repeaters.
set late_round  [expr {$split_round || $setup_round}]
if {![info exists b0_clock_driver_rounds]} { set b0_clock_driver_rounds {} }
set clock_driver_round [expr {$round in $b0_clock_driver_rounds}]

read_db $::env(B0_INPUT)

# Parasitics go in ahead of the constraints, so that the port budgets count
# from the mean clock arrival on the routed wires.
read_spef -corner slow $::env(B0_INPUT_SPEF)
read_spef -corner fast $::env(B0_INPUT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(B0_MODE_SDC)
read_sdc $::env(B0_SDC)
set_propagated_clock [all_clocks]

# Shift and capture paths are timed with the functional ones: scan_en and
# test_mode are left free, so that one session covers every mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The level's ECO overlay, if it has one: the top's times the capture mode's
# reset (rst_n to the reset registers and into the synchronizer). Its own
# unset_case_analysis of test_mode finds none left to undo.
if {[info exists ::env(B0_OVERLAY_SDC)]} {
  foreach sdc $::env(B0_OVERLAY_SDC) { read_sdc $sdc }
}

set block [ord::get_db_block]
set db [ord::get_db]

# -----------------------------------------------------------------------------
# Before
# -----------------------------------------------------------------------------

proc worst {kind scene} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1] {
    lappend slacks [sta::time_sta_ui [$path_end slack]]
  }
  format %.2f [tcl::mathfunc::min {*}$slacks]
}

# Pins over the transition limit at a corner, with their limits, from the
# timer's report
proc slew_violators {scene} {
  set path $::out/reports/6_1_b0_slew_${::round}_$scene.txt
  report_check_types -max_slew -violators -scenes $scene -max_count 100000 > $path
  set handle [open $path]
  set pins {}
  foreach line [split [read $handle] \n] {
    if {[string match "*(VIOLATED)" $line]} {
      dict set pins [lindex $line 0] [lindex $line 1]
    }
  }
  close $handle
  return $pins
}

proc pin_net {name} {
  if {[get_ports -quiet $name] ne ""} {
    return [get_nets -quiet $name]
  }
  return [get_nets -quiet -of_objects [get_pins $name]]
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

proc output_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} { return $pin }
  }
  return ""
}

file mkdir $out/reports
set report [open $out/reports/6_1_b0_edit_$round.txt w]
puts $report "B0 round $round on $::env(B0_INPUT)"
puts $report "before: setup [worst max slow] ps at SS, [worst max fast] ps at FF"
puts $report "before: hold [worst min slow] ps at SS, [worst min fast] ps at FF"
puts $report "before: [dict size [slew_violators slow]] pins over the transition limit at SS, [dict size [slew_violators fast]] at FF"

# The session works to a limit a guard band under the constraint's: the
# wires that a round routes anew move their neighbours' transitions too,
# and a pin under the limit before one round came out at 100.2 ps after it.
set guard 2
set_max_transition [expr {[sta::max_slew_check_limit] - $guard}] [current_design]
set violators [dict merge [slew_violators fast] [slew_violators slow]]
puts $report "before: [dict size $violators] pins within $guard ps of the limit or over it"

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

# Fill comes back in the finishing stage
remove_fillers

set masters {}
set locations {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

# Global routing follows the edits from here on, and every unchanged cell
# stays where it is.
global_route -start_incremental
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
set_dont_use $repair_dont_use

# -----------------------------------------------------------------------------
# Cell families
# -----------------------------------------------------------------------------

# Cells of one family that the repair may use, narrowest first and by
# falling threshold within a width
set vt_rank {R 0 L 1 SL 2}
proc family_cells {name} {
  global vt_rank db repair_dont_use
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

# -----------------------------------------------------------------------------
# Clock nets
# -----------------------------------------------------------------------------

# A clock net over the limit whose loads are all buffers of one cell, as the
# branches below a clock gate are, and whose load is more in their inputs
# than in its wire, has those buffers made smaller alike: the largest cell
# of the same threshold first that brings the net and their own nets under
# the target. The tree keeps its cells, places and balance. Other clock
# nets are left to the upper layers below.
set slew_margin 6
set clock_nets {}
dict for {name limit} $violators {
  set net [pin_net $name]
  if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    dict set clock_nets [get_full_name $net] [list $net $limit]
  }
}
set downsized {}
set clock_driver_upsized {}
# Smaller load buffers, the largest of the threshold first that brings the
# net and the loads' own nets under the target; 1 when one did
proc try_smaller_loads {net loads master limit} {
  global db slew_margin
  regexp {_(R|L|SL)$} $master -> vt
  set width [[$db findMaster $master] getWidth]
  set smaller {}
  foreach cell [family_cells $master] {
    if {[string match *_$vt $cell] && [[$db findMaster $cell] getWidth] < $width} {
      set smaller [linsert $smaller 0 $cell]
    }
  }
  foreach cell $smaller {
    foreach inst $loads { replace_cell $inst $cell }
    set worst [net_slew $net]
    foreach inst $loads {
      set worst [expr {max($worst, [net_slew [get_nets -of_objects [output_pin $inst]]])}]
    }
    if {$worst <= $limit - $slew_margin} {
      return 1
    }
  }
  foreach inst $loads { replace_cell $inst $master }
  return 0
}
dict for {name entry} $clock_nets {
  lassign $entry net limit
  set loads {}
  set load_masters {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads [$pin instance]
      dict set load_masters [get_property [$pin instance] ref_name] 1
    }
  }
  set master [lindex [dict keys $load_masters] 0]
  if {[dict size $load_masters] != 1 || ![string match BUF* $master]} { continue }
  report_net -digits 3 $name > $out/reports/6_1_b0_net.txt
  set handle [open $out/reports/6_1_b0_net.txt]
  set text [read $handle]
  close $handle
  regexp {Pin capacitance: [0-9.]+-?([0-9.]*)} $text -> pin_cap
  regexp {Wire capacitance: ([0-9.]+)} $text -> wire_cap
  # Rounds 1 and 2 take only nets whose load is more in the buffers' inputs
  # than in the wire. In a split round any such net is tried: on top-b0-4's
  # third round clock_tap_net_286 had 45 fF of wire against 12 fF of
  # inputs, and its far load read 105 ps on M6 and M7 with its five
  # BUFx12f loads, 90 ps with BUFx8 (a larger driver would not fit its
  # place, and a clock cell does not move).
  if {!$late_round && $pin_cap < $wire_cap} { continue }
  if {[try_smaller_loads $net $loads $master $limit]} {
    dict set downsized $name $loads
    continue
  }
  # In a round of b0_clock_driver_rounds, the net's driver, a buffer of the
  # tree, may take the next larger cells of its threshold where the wider
  # cell fits at the same origin: the cell keeps its place, and the sites it
  # grows into hold only fill, which comes back in the finishing stage. On
  # top-b0-6's third round, clock_tap_net_286 (BUFx16f, 45 fF of wire over
  # 250 um on M6 and M7) read 105 ps at its far load; a BUFx24 and BUFx10
  # loads read 93 ps and below on those wires.
  if {!$clock_driver_round} { continue }
  set driver [driver_pin $net]
  if {$driver eq ""} { continue }
  set driver_inst [$driver instance]
  set driver_db [sta::sta_to_db_inst $driver_inst]
  set driver_master [get_property $driver_inst ref_name]
  if {![string match BUF* $driver_master]} { continue }
  regexp {_(R|L|SL)$} $driver_master -> driver_vt
  set driver_width [[$db findMaster $driver_master] getWidth]
  set box [$driver_db getBBox]
  foreach cell [family_cells $driver_master] {
    set width [[$db findMaster $cell] getWidth]
    if {![string match *_$driver_vt $cell] || $width <= $driver_width} { continue }
    # The wider cell's outline at the same origin must meet no other cell
    set x0 [$box xMin]; set x1 [expr {[$box xMin] + $width}]
    set free 1
    foreach other [$block getInsts] {
      if {$other eq $driver_db} { continue }
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] &&
          [$other_box xMin] < $x1 && [$other_box xMax] > $x0} {
        set free 0
        break
      }
    }
    if {!$free} { break }
    replace_cell $driver_inst $cell
    set mended 0
    # The loads as they are, then smaller alike, the largest first
    regexp {_(R|L|SL)$} $master -> load_vt
    set load_cells [list $master]
    foreach c [lreverse [family_cells $master]] {
      if {[string match *_$load_vt $c] && [[$db findMaster $c] getWidth] < [[$db findMaster $master] getWidth]} {
        lappend load_cells $c
      }
    }
    foreach load_cell $load_cells {
      foreach inst $loads { replace_cell $inst $load_cell }
      set worst [net_slew $net]
      foreach inst $loads {
        set worst [expr {max($worst, [net_slew [get_nets -of_objects [output_pin $inst]]])}]
      }
      if {$worst <= $limit - $slew_margin} {
        set mended 1
        break
      }
    }
    if {$mended} {
      dict set downsized $name [concat $loads [list $driver_inst]]
      dict set clock_driver_upsized $name "$driver_master [get_property $driver_inst ref_name]"
      break
    }
    foreach inst $loads { replace_cell $inst $master }
  }
  if {![dict exists $downsized $name]} {
    replace_cell $driver_inst $driver_master
  }
}
puts $report "[dict size $downsized] clock nets mended by smaller load buffers"
dict for {name change} $clock_driver_upsized {
  puts $report "clock net $name: driver [lindex $change 0] to [lindex $change 1]"
}

# In a split round, a clock net that smaller loads do not mend is routed
# again on M6 and M7 alone: its cells, places and loads stay.
set clock_upper {}
if {$late_round} {
  dict for {name entry} $clock_nets {
    dict set clock_upper $name [sta::sta_to_db_net [lindex $entry 0]]
  }
  puts $report "[dict size $clock_upper] clock nets for [join $b0_clock_layers { and }]"
}

# -----------------------------------------------------------------------------
# Nets for the upper layers
# -----------------------------------------------------------------------------

# A net whose loads see a much slower edge than its driver gives is slow in
# its wire, and a larger driver does not mend it: such a net, clock nets
# too, is routed again on M5 and M6, whose resistance per micron is under
# half that of M2 and M3.
set wire_margin 25.0
set upper {}
dict for {name limit} $violators {
  if {!$upper_round} { break }
  set net [pin_net $name]
  if {$net eq "" || [dict exists $downsized [get_full_name $net]]} { continue }
  set load [get_property [expr {[get_ports -quiet $name] ne "" ? [get_ports $name] : [get_pins $name]}] slew_max]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output" && $load - [get_property $pin slew_max] > $wire_margin} {
      dict set upper [get_full_name $net] [sta::sta_to_db_net $net]
    }
  }
}
puts $report "[dict size $upper] nets slow in their wires"

# In b0_setup_upper_rounds, each net of at least b0_setup_upper_length um
# of wire on a path under b0_setup_upper_slack ps of setup at SS is routed
# again on M5 and above as well, with its cells, places and loads kept: a
# long wire that a round's routing took round a crowded strip is mended by
# the layer, where resizing its buffers moves them and cuts their nets
# again.
proc b0_routed_length {dbnet} {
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
if {$round in $b0_setup_upper_rounds} {
  set path_pins {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $b0_setup_upper_slack] {
    lappend path_pins [[$path_end path] pins]
  }
  set setup_nets 0
  foreach pins $path_pins {
    foreach pin $pins {
      set dbpin [sta::sta_to_db_pin $pin]
      if {$dbpin eq "NULL" || ![$dbpin isOutputSignal]} { continue }
      set dbnet [$dbpin getNet]
      if {$dbnet eq "NULL" || [dict exists $upper [$dbnet getName]] || [$dbnet getSigType] eq "CLOCK"} { continue }
      set length [b0_routed_length $dbnet]
      if {$length >= $b0_setup_upper_length} {
        dict set upper [$dbnet getName] $dbnet
        incr setup_nets
        puts $report [format "setup upper: %s, %.1f um" [$dbnet getName] $length]
      }
    }
  }
  puts $report "$setup_nets nets of $b0_setup_upper_length um or more on [llength $path_pins] paths under $b0_setup_upper_slack ps of setup, for M5 and above"
}

# -----------------------------------------------------------------------------
# Driver sizes
# -----------------------------------------------------------------------------

# Drivers are sized on the extracted wires. The resizer's own transition
# repair has no wire estimate here (EST-0027) and left 597 of 1,373 pins
# over the limit on A0, so each driver of a net over the target takes the
# first cell of its family that brings every pin of the net under it. A
# same-width cell keeps its place in legalization.
set sized {}
set unfixed {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set drivers {}
  dict for {name limit} [dict merge [slew_violators fast] [slew_violators slow]] {
    set net [pin_net $name]
    if {$net eq "" || [dict exists $upper [get_full_name $net]]} { continue }
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} { continue }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        # In a split round a partition, a macro or a register is not sized:
        # its net gets a repeater.
        if {$late_round && ([llength [family_cells [get_property [$pin instance] ref_name]]] == 0 ||
                             [[[sta::sta_to_db_inst [$pin instance]] getMaster] isSequential])} { continue }
        dict set drivers [get_full_name [$pin instance]] [list [$pin instance] $net $limit]
      }
    }
  }
  set changes 0
  dict for {name entry} $drivers {
    if {[dict exists $unfixed $name]} { continue }
    lassign $entry inst net limit
    set original [get_property $inst ref_name]
    set cells [family_cells $original]
    set fixed 0
    foreach cell [lrange $cells [expr {[lsearch -exact $cells $original] + 1}] end] {
      # A late round swaps threshold voltage only, which keeps the cell's
      # place and its wires: a new width cuts the net, and routed anew on
      # the lower layers a net that the upper layers had made fast came back
      # slow (top-b0-6's second trial: net30948, BUFx12 after round 3, 122
      # ps at its far loads)
      if {$late_round && [[$db findMaster $cell] getWidth] != [[$db findMaster $original] getWidth]} { continue }
      if {![replace_cell $inst $cell]} { continue }
      if {[net_slew $net] <= $limit - $slew_margin} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      dict set sized $name 1
      incr changes
    } else {
      replace_cell $inst $original
      dict set unfixed $name $inst
    }
  }
  if {!$changes} { break }
}
puts $report "[dict size $sized] drivers sized, [dict size $unfixed] beyond their family's largest cell"

# A net that no driver size mends goes to the upper layers too, in an upper
# round (for a partition's output this takes the partition's first output
# net, not the slow one: a known fault of rounds 1 and 2, kept so that they
# rebuild as they ran)
dict for {name inst} $unfixed {
  if {!$upper_round} { break }
  set net [get_nets -quiet -of_objects [output_pin $inst]]
  if {$net ne ""} {
    dict set upper [get_full_name $net] [sta::sta_to_db_net $net]
  }
}

# -----------------------------------------------------------------------------
# Repeaters
# -----------------------------------------------------------------------------

# In a split round, each signal net still over the target after sizing gets
# one repeater that drives its slow loads. It stands on the line from the
# driver to the centre of those loads: halfway where the wire makes the
# loads slow, and at a sixth of the way where the driver's own edge is
# over the target (a partition's output, a register), so that the driver
# sees a short wire. A net of many slow loads gets the wider cell.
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
if {$split_round} {
  set dbu [$block getDbUnitsPerMicron]
  set split_nets {}
  dict for {name limit} [dict merge [slew_violators fast] [slew_violators slow]] {
    set net [pin_net $name]
    if {$net eq ""} { continue }
    set dbnet [sta::sta_to_db_net $net]
    if {[$dbnet getSigType] eq "CLOCK" || [dict exists $clock_upper [get_full_name $net]]} { continue }
    dict set split_nets [get_full_name $net] [list $net $limit]
  }
  dict for {name entry} $split_nets {
    lassign $entry net limit
    set driver {}
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} { set driver $pin } elseif {[get_property $pin direction] eq "input"} { lappend loads $pin }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} { set driver $port } else { lappend loads $port }
    }
    if {$driver eq {} || ![llength $loads]} {
      puts $report "no repeater: $name (driver or loads not found)"
      continue
    }
    set target [expr {$limit - $slew_margin}]
    set slow {}
    foreach load $loads {
      if {[get_property $load slew_max] > $target} { lappend slow $load }
    }
    set driver_slew [get_property $driver slew_max]
    if {$driver_slew > $target} {
      # The driver's own edge is slow: every load goes behind the repeater
      set slow $loads
    }
    # A net on a path within the round's setup room gets no repeater: the
    # round times a repeater's nets without wires
    if {[dict exists $b0_split_setup_room $round]} {
      set room [dict get $b0_split_setup_room $round]
      if {[get_property $driver slack_max] < $room} {
        puts $report [format "no repeater: %s (setup slack %.1f ps at its driver, room %.1f ps)" $name [get_property $driver slack_max] $room]
        continue
      }
    }
    if {[llength $slow] >= $b0_split_spread_loads} {
      # Many loads: the repeater among them. On top-b0-6's first trial a
      # repeater a sixth of the way out left the far loads of ten-load nets
      # at 107 to 137 ps.
      set fraction 1.0
    } elseif {$driver_slew > $target} {
      # A few loads behind a slow driver (a partition's output): the
      # repeater near the driver, which then sees a short wire
      set fraction [expr {1.0 / 6}]
    } else {
      set fraction 0.5
    }
    if {![llength $slow]} { continue }
    lassign [pin_point $driver] dx dy
    set sx 0.0; set sy 0.0
    foreach load $slow {
      lassign [pin_point $load] lx ly
      set sx [expr {$sx + $lx}]; set sy [expr {$sy + $ly}]
    }
    set cx [expr {$sx / [llength $slow]}]
    set cy [expr {$sy / [llength $slow]}]
    set location [list [expr {($dx + ($cx - $dx) * $fraction) / $dbu}] [expr {($dy + ($cy - $dy) * $fraction) / $dbu}]]
    set cell [expr {[llength $slow] > $b0_split_wide_loads ? $b0_split_wide_cell : $b0_split_cell}]
    incr split_count
    set buffer_name b0_slew_${round}_$split_count
    insert_buffer -buffer_cell $cell -net $net -load_pins $slow -location $location \
      -buffer_name $buffer_name -net_name b0_slew_net_${round}_$split_count
    # On a net with one load the command names the buffer itself (RSZ-0069):
    # the buffer is found as the new driver of the first load and renamed.
    set load_net [get_nets -of_objects [lindex $slow 0]]
    set buffer NULL
    foreach pin [get_pins -quiet -of_objects $load_net] {
      if {[get_property $pin direction] eq "output"} { set buffer [[sta::sta_to_db_pin $pin] getInst] }
    }
    if {$buffer eq "NULL"} { error "repeater: no driver after insert_buffer on $name" }
    if {[$buffer getName] ne $buffer_name} { $buffer rename $buffer_name }
    puts $report [format "repeater %s %s: %d of %d loads, driver %.1f ps, at %.0f%% of %.1f um" $buffer_name $name \
      [llength $slow] [llength $loads] $driver_slew [expr {$fraction * 100}] \
      [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]]
  }
  puts $report "$split_count repeaters added"
}

# -----------------------------------------------------------------------------
# Partition pins
# -----------------------------------------------------------------------------

# A partition's timing model is written at a 0 ps edge on its inputs, and its
# output arcs count the load at the pin as if it sat at the output buffer
# inside, without the partition's own wire between them. Flat timing of
# top-b0-6 read setup 38 to 50 ps worse than the model on both kinds of pin:
# into u_bank0/fill_buffer[40]_reg the first cell inside took 71.6 ps with
# the top's 75 ps edge at the pin, where the model counts about 36 ps; from
# u_bank3/ret_data[43] the partition's wire and the top's 30 fF took 132.7 ps
# to the first repeater, where the model gives 59 ps. Hold into u_bank3 read
# 6.8 ps worse flat than on the model (the tree inside starts from the top's
# 20 ps clock edge, not 0 ps). In a round of b0_pin_rounds the top makes its
# side of each such pin fit the model:
#   - an input whose edge is over b0_pin_in_slew on a path within
#     b0_pin_setup of its setup check gets a buffer at the pin that drives
#     that pin alone, so that the partition sees a sharp edge;
#   - an output within b0_pin_setup of its setup check gets a buffer at the
#     pin that takes every load of the net, so that the partition's wire
#     drives one small input;
#   - an input within b0_pin_hold of its hold check at FF, with room for
#     the delay in setup, gets one hold buffer at the pin.
# The model then sees the buffers' own delay, which the setup repair of the
# same round and the next one recover.
if {![info exists b0_pin_rounds]}    { set b0_pin_rounds {} }
if {![info exists b0_pin_in_slew]}   { set b0_pin_in_slew 40.0 }
if {![info exists b0_pin_setup]}     { set b0_pin_setup 60.0 }
if {![info exists b0_pin_hold]}      { set b0_pin_hold 0.0 }
if {![info exists b0_pin_hold_room]} { set b0_pin_hold_room 40.0 }
if {![info exists b0_pin_near]}      { set b0_pin_near 10.0 }
if {![info exists b0_pin_in_cell]}   { set b0_pin_in_cell BUFx6f_ASAP7_75t_SL }
if {![info exists b0_pin_out_cell]}  { set b0_pin_out_cell BUFx4f_ASAP7_75t_SL }
if {![info exists b0_pin_hold_cell]} { set b0_pin_hold_cell BUFx2_ASAP7_75t_R }
set pin_count 0
if {$round in $b0_pin_rounds} {
  set dbu [$block getDbUnitsPerMicron]
  # Every pin's figures are read before the first edit, which changes them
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
        if {$setup < $b0_pin_setup} { lappend chosen [list output $pin $setup $hold 0.0] }
      } elseif {[$iterm isInputSignal]} {
        set slew [get_property $pin slew_max]
        if {$hold < $b0_pin_hold && $setup > $b0_pin_hold_room} {
          lappend chosen [list hold $pin $setup $hold $slew]
        } elseif {$slew > $b0_pin_in_slew && $setup < $b0_pin_setup} {
          lappend chosen [list input $pin $setup $hold $slew]
        }
      }
    }
  }
  foreach entry $chosen {
    lassign $entry kind pin setup hold slew
    set name [get_full_name $pin]
    set net [get_nets -of_objects $pin]
    if {$kind eq "output"} {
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
        lassign [pin_point $pin] px py
        lassign [pin_point [lindex $loads 0]] lx ly
        if {(abs($px - $lx) + abs($py - $ly)) < $b0_pin_near * $dbu} { continue }
      }
      set cell $b0_pin_out_cell
    } else {
      set loads [list $pin]
      set cell [expr {$kind eq "hold" ? $b0_pin_hold_cell : $b0_pin_in_cell}]
    }
    lassign [pin_point $pin] px py
    set location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
    incr pin_count
    set buffer_name b0_pin_${round}_$pin_count
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $location \
      -buffer_name $buffer_name -net_name b0_pin_net_${round}_$pin_count
    # As for the repeaters (RSZ-0069), the buffer is found as the new driver
    # of the first load and renamed.
    set load_net [get_nets -of_objects [lindex $loads 0]]
    set buffer NULL
    foreach driver [get_pins -quiet -of_objects $load_net] {
      if {[get_property $driver direction] eq "output"} { set buffer [[sta::sta_to_db_pin $driver] getInst] }
    }
    if {$buffer eq "NULL"} { error "partition pin: no driver after insert_buffer on $name" }
    if {[$buffer getName] ne $buffer_name} { $buffer rename $buffer_name }
    puts $report [format "pin %-6s %s %s: setup %.1f ps, hold %.1f ps, edge %.1f ps, %d loads" \
      $kind $buffer_name $name $setup $hold $slew [llength $loads]]
  }
  puts $report "$pin_count partition pins buffered"
}

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

# In a split round, setup is repaired to b0_setup_margin by resizing alone,
# with the clock network held (a new master there would reroute clock nets).
# top-b0-4's routing of its edits lost 4.5 ps on its worst path.
if {$setup_round} {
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
  foreach inst $kept { $inst setPlacementStatus PLACED }
  # The resizer wants a wire model even where nets have parasitics
  set_stage_rc
  if {$round in $b0_vt_swap_rounds} {
    # Threshold-voltage swaps alone: no cell moves and no net is routed
    # again, so the round hands on the slack it repaired.
    repair_timing -setup -setup_margin $b0_setup_margin -sequence vt_swap
  } else {
    repair_timing -setup -setup_margin $b0_setup_margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal
  }
  foreach inst $kept {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  foreach inst $held { $inst setDoNotTouch 0 }
  puts $report "setup repair to $b0_setup_margin ps: [llength $held] cells on the clock network held"
  puts $report "after setup repair: setup [worst max slow] ps at SS, hold [worst min fast] ps at FF"
}

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

# The repair stops with RSZ-0060 once its buffers reach 2% of the instances
# (the top's first round, 1,120 buffers at -9.1 ps). Those buffers are kept
# and the round goes on, so that the report and sign-off show the hold left.
set hold_margin 3
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts $report "hold repair stopped at its buffer limit (RSZ-0060)"
}

puts $report "edited: setup [worst max slow] ps at SS, [worst max fast] ps at FF, on the old wires"
puts $report "edited: hold [worst min slow] ps at SS, [worst min fast] ps at FF, on the old wires"
puts $report "edited: [dict size [slew_violators slow]] pins within $guard ps of the limit or over it at SS, [dict size [slew_violators fast]] at FF, on the old wires"

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

set added {}
set resized {}
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    # In a split round, a swap to another threshold voltage at the same
    # footprint keeps its place and wires: the kit draws the flavours alike
    # but for the implant layer.
    set old [$db findMaster [dict get $masters $name]]
    set new [$inst getMaster]
    if {$late_round && [$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight]} {
      lappend swapped $inst
    } else {
      lappend resized $inst
    }
  }
}

# Smaller clock buffers stay locked where they are; every other new or
# resized cell may move. A site free on each side of a new cell keeps its
# neighbours' pins reachable.
set clock_cells {}
dict for {name loads} $downsized {
  foreach inst $loads {
    dict set clock_cells [sta::sta_to_db_inst $inst] 1
  }
}
foreach inst [concat $added $resized] {
  if {![dict exists $clock_cells $inst]} {
    $inst setPlacementStatus PLACED
  }
}
if {[llength $added]} {
  set wanted {}
  foreach inst $added { dict set wanted $inst 1 }
  set cells {}
  foreach cell [get_cells *] {
    if {[dict exists $wanted [sta::sta_to_db_inst $cell]]} { lappend cells $cell }
  }
  set_placement_padding -instances $cells -left 1 -right 1
}
if {[llength $added] || [llength $resized]} {
  detailed_placement
}
check_placement -verbose
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
global_connect

set moved 0
foreach inst $resized {
  if {[$inst getLocation] ne [dict get $locations [$inst getName]]} { incr moved }
}
puts $report "[llength $added] cells added, [llength $resized] resized, $moved of them moved"
if {$late_round} {
  puts $report "[llength $swapped] cells swapped to another threshold voltage in place, wires kept"
}

# -----------------------------------------------------------------------------
# Cut nets
# -----------------------------------------------------------------------------

set touched {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set dropped [keep_wires_end $block $touched]
puts $report "[dict size $touched] nets cut around the new and resized cells"
puts $report "nets that global routing took beyond the cut ones, wires put back: [llength $dropped]"

# The slow wires are routed globally on their own, on M5 and M6 only, and
# the level's layers are set back afterwards. The global router takes only
# nets without wires.
lassign $route_layers bottom_layer top_layer
dict for {name net} $upper {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  grt::add_net_to_route $net
}
# Held to those layers a few gcells can stay over capacity: the top's second
# round on top-route-10 routed 459 nets with 3 overflows left on M5 and M7
# (GRT-0116, top-b0-2), at 3% of their tracks. The router then keeps its
# routes, and detailed routing, which must end with no violation, clears
# the overlap.
if {[dict size $upper]} {
  set_routing_layers -signal M5-$top_layer -clock M5-$top_layer
  global_route -allow_congestion -congestion_iterations 50 -verbose
  set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
}
puts $report "[dict size $upper] nets routed again on M5 and above"

# Clock nets of a split round, on M6 and M7 alone
if {[dict size $clock_upper]} {
  dict for {name net} $clock_upper {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  lassign $b0_clock_layers clock_bottom clock_top
  set_routing_layers -signal $clock_bottom-$clock_top -clock $clock_bottom-$clock_top
  global_route -allow_congestion -congestion_iterations 50 -verbose
  set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
}
puts $report "[dict size $clock_upper] clock nets routed again on [join $b0_clock_layers { and }]"
close $report

write_db $out/6_1_b0_edit_$round.odb

# Every changed instance and rerouted net of the round
set handle [open $out/6_1_b0_changes_$round.txt w]
foreach inst $added { puts $handle "added [$inst getName] [[$inst getMaster] getName]" }
foreach inst $resized {
  puts $handle "resized [$inst getName] [dict get $masters [$inst getName]] [[$inst getMaster] getName]"
}
dict for {name net} $upper { puts $handle "upper $name" }
foreach inst $swapped {
  puts $handle "swapped [$inst getName] [dict get $masters [$inst getName]] [[$inst getMaster] getName]"
}
dict for {name net} $clock_upper { puts $handle "clock_upper $name" }
close $handle
