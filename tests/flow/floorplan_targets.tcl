# -----------------------------------------------------------------------------
# floorplan_targets.tcl
# Floorplan and scan targets of the l1d_bank partition
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/kit.tcl
source $::env(SETTINGS)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "CHECK FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set target_utilization 0.53
set utilization_window 0.04
set target_aspect      1.5
set aspect_window      0.15
set target_channel     30.0
set channel_window     3.0
set top_route_layer    M6
set pin_layers         {M3 M5}
set clock_window       5.0
set least_halo         1.0

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

if {abs($utilization - $target_utilization) > 1e-6} {
  fail "settings: utilization $utilization, target $target_utilization"
} else {
  pass "settings: utilization $utilization"
}

if {[lindex $route_layers end] ne $top_route_layer || $supply_pin_layer ne $top_route_layer} {
  fail "settings: routing to [lindex $route_layers end] and supply pins on $supply_pin_layer, target $top_route_layer"
} else {
  pass "settings: routing $route_layers, supply pins on $supply_pin_layer"
}

if {$pin_layer ni $pin_layers} {
  fail "settings: pin layer $pin_layer, allowed $pin_layers"
}

if {$macro_halo < $least_halo || $hold_strip <= 0} {
  fail "settings: halo $macro_halo um and hold strip $hold_strip um"
}

# -----------------------------------------------------------------------------
# Die and utilization
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > $aspect_window} {
  fail [format "die: core %.1f x %.1f um, aspect %.2f" $core_width $core_height $aspect]
} else {
  pass [format "die: core %.1f x %.1f um, aspect %.2f" $core_width $core_height $aspect]
}

# Cells, taps and macros over the core; fill and unplaced cells do not count
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set measured [expr {$used / ($core_width * $core_height)}]
if {abs($measured - $target_utilization) > $utilization_window} {
  fail [format "utilization %.1f%%, target %.0f%% +- %.0f" [expr {100 * $measured}] [expr {100 * $target_utilization}] [expr {100 * $utilization_window}]]
} else {
  pass [format "utilization %.1f%%" [expr {100 * $measured}]]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set off_edge 0
set off_layer 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "pins: [$bterm getName] is not placed"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] != [$die yMax]} {
        incr off_edge
      }
      if {[[$box getTechLayer] getName] ni $pin_layers} {
        incr off_layer
      }
    }
  }
  if {[$bterm getName] eq "clk"} {
    set clock_box [[lindex $pins 0] getBBox]
    set distance [microns [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - $die_centre)}]]
    if {$distance > $clock_window} {
      fail [format "pins: clk is %.1f um from the north edge centre" $distance]
    } else {
      pass [format "pins: clk %.2f um from the north edge centre" $distance]
    }
  }
}
if {$off_edge || $off_layer} {
  fail "pins: $off_edge off the north edge, $off_layer off $pin_layers"
} else {
  pass "pins: all signal pins on the north edge, on $pin_layers"
}

# -----------------------------------------------------------------------------
# Supply pins and layers
# -----------------------------------------------------------------------------

set top_level [[[[ord::get_db] getTech] findLayer $top_route_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "layers: [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
foreach name {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne $top_route_layer} {
    fail "supply: $name pins on [lsort -unique $layers], target $top_route_layer"
  } else {
    pass "supply: $name pins on $top_route_layer"
  }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The fakeram pins are on the left edge of the upright view, so an upright
# SRAM faces west and a mirrored one east. Each pair is the even SRAM, facing
# east, then the odd one, facing west, with the channel between them.
set data [macros_of $block fakeram_256x128]
if {[llength $data] != 4} {
  fail "macros: [llength $data] data SRAMs"
}
foreach {even odd} $data {
  set west [$even getBBox]
  set east [$odd getBBox]
  set channel [microns [expr {[$east xMin] - [$west xMax]}]]
  if {[$even getOrient] ne "MY" || [$odd getOrient] ne "R0"} {
    fail "macros: [$even getName] [$even getOrient], [$odd getName] [$odd getOrient], pins do not face the channel"
  } elseif {abs($channel - $target_channel) > $channel_window} {
    fail [format "macros: channel of %.1f um between %s and %s" $channel [$even getName] [$odd getName]]
  } else {
    pass [format "macros: %s and %s face a %.1f um channel" [$even getName] [$odd getName] $channel]
  }
  if {[$west yMin] != [$core yMin] || [$east yMin] != [$core yMin]} {
    fail "macros: [$even getName] or [$odd getName] is off the south edge"
  }
}

# Tag SRAMs between the pairs
if {[llength $data] == 4} {
  set column_west [[lindex $data 1] getBBox]
  set column_east [[lindex $data 2] getBBox]
  foreach tag [macros_of $block fakeregfile_32x46] {
    set box [$tag getBBox]
    if {[$box xMin] < [$column_west xMax] || [$box xMax] > [$column_east xMin]} {
      fail "macros: [$tag getName] is outside the centre column"
    }
  }
  pass "macros: tag SRAMs in the centre column"
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

set macros [concat $data [macros_of $block fakeregfile_32x46]]
set halo [expr {round($least_halo * $dbu)}]
set rows [lmap row [$block getRows] { $row getBBox }]
set blockages [$block getBlockages]
foreach inst $macros {
  set box [$inst getBBox]
  foreach row $rows {
    if {[$row xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row xMax] &&
        [$row yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row yMax]} {
      fail "keep-out: a row comes within $least_halo um of [$inst getName]"
      break
    }
  }

  # The pin edge is west for an upright macro and east for a mirrored one.
  set edge [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
  set strip 0
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area xMin] <= $edge && $edge <= [$area xMax] &&
        [$area yMin] <= [$box yMin] && [$box yMax] <= [$area yMax]} {
      set strip 1
    }
  }
  if {!$strip} {
    fail "keep-out: no hold buffer strip beside the pins of [$inst getName]"
  }
}
pass "keep-out: halos and hold buffer strips checked on [llength $macros] macros"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The port that reaches a net, through any buffers that repair put in
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set plain 0
set scan 0
set loose 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_swap $name]} {
    incr plain
  } elseif {[string match SDFH* $name]} {
    incr scan
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr loose
    }
  }
}
if {$plain || $loose || !$scan} {
  fail "scan: $plain plain flops, $scan scan flops, $loose without scan_en"
} else {
  pass "scan: $scan scan flops on scan_en"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures} {
  puts "CHECK FAIL: $failures targets missed in $::env(CHECK_DB)"
  exit 1
}
puts "CHECK PASS: floorplan targets met in $::env(CHECK_DB)"
