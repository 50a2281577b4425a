# -----------------------------------------------------------------------------
# macros.tcl
# Partition and SRAM placement of the l1d_top level
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_centre [expr {($core_left + $core_right) / 2}]

proc macros_of {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc put {inst x y orient across upward} {
  set x [expr {floor($x / $across + 1e-6) * $across}]
  set y [expr {round($y / $upward) * $upward}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc width_of {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}

proc height_of {inst} {
  global dbu
  return [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# u_bank0 to u_bank3 stand upright in a row on the south edge of the core,
# west to east, pins north, with the core's spare width shared out as three
# equal channels. Each origin is on the site grid and on the M5 pitch, so the
# partition's pins lie on the top's M5 tracks.
set banks [macros_of $block l1d_bank u_bank*]
if {[llength $banks] != 4} {
  error "macros: [llength $banks] l1d_bank instances, expected 4"
}
set bank_width  [width_of [lindex $banks 0]]
set bank_height [height_of [lindex $banks 0]]
set channel [expr {($core_right - $core_left - 4 * $bank_width) / 3}]
if {$channel < 2 * $macro_halo || $channel > $channel_limit} {
  error [format "macros: channel of %.2f um between partitions" $channel]
}

set x $core_left
foreach bank $banks {
  put $bank $x $core_bottom R0 0.432 0.27
  set x [expr {$x + $bank_width + $channel}]
}

# The channels carry taps and wiring only: global placement leaves them empty
# and repair may still use them.
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
  set blockage [odb::dbBlockage_create $block \
    [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [[$west getBBox] yMax]]
  $blockage setSoft
}

# -----------------------------------------------------------------------------
# History SRAMs
# -----------------------------------------------------------------------------

# A 2 x 2 block just west of the centre of the top region, ways 0 and 1 in
# the west column and ways 2 and 3 in the east one. All are mirrored, so their
# pins face east toward the history pipeline, and the west column keeps a
# channel in front of its pins. Corners sit on the site grid across and on the
# M4 track pitch upward, so every SRAM pin lands on a track.
set history [macros_of $block fakeram7_256x32 u_prefetch.u_hist.*]
if {[llength $history] != 4} {
  error "macros: [llength $history] history SRAMs, expected 4"
}
set sram_width  [width_of [lindex $history 0]]
set sram_height [height_of [lindex $history 0]]
set sram_channel 12.0
set sram_gap     [expr {2 * $macro_halo}]
set centre_gap   20.0

set region_bottom [expr {$core_bottom + $bank_height + 2 * $macro_halo}]
set east_column [expr {$core_centre - $centre_gap - $sram_width}]
set west_column [expr {$east_column - $sram_channel - $sram_width}]
foreach sram $history column [list $west_column $west_column $east_column $east_column] \
    level [list 0 1 0 1] {
  set y [expr {$region_bottom + $level * ($sram_height + $sram_gap)}]
  put $sram $column $y MY 0.054 0.048
}

# -----------------------------------------------------------------------------
# Hold buffer room
# -----------------------------------------------------------------------------

# A strip beside each SRAM pin edge, beyond the halo, is kept clear by a soft
# blockage, so that detailed placement can still put hold buffers there.
set strip [expr {round(($macro_halo + $hold_strip) * $dbu)}]
foreach sram $history {
  set box [$sram getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
  $blockage setSoft
}

puts [format "macros: partitions at x %s, channel %.2f um, history SRAMs at x %.2f and %.2f" \
  [join [lmap bank $banks { format %.3f [expr {double([[$bank getBBox] xMin]) / $dbu}] }] ", "] \
  $channel $west_column $east_column]
