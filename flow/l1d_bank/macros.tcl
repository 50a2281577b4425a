# -----------------------------------------------------------------------------
# macros.tcl
# SRAM placement of the l1d_bank partition
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_centre [expr {($core_left + $core_right) / 2}]

# Macro corners sit on the site grid across and on the M4 track pitch upward,
# so the rows cut cleanly and every SRAM pin lands on a track.
set across 0.054
set upward 0.048

proc macros_of {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc put {inst x y orient} {
  global across upward
  set x [expr {round($x / $across) * $across}]
  set y [expr {round($y / $upward) * $upward}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# -----------------------------------------------------------------------------
# Data SRAMs
# -----------------------------------------------------------------------------

# Two pairs along the south edge, pair 0 (ways 0 and 1) flush west and pair 1
# (ways 2 and 3) flush east. The pins of both SRAMs of a pair face the channel
# between them, where the sector's output registers go: the even SRAM is
# mirrored (pins east) and the odd one is upright (pins west).
set data [macros_of $block fakeram_256x128 u_data*]
set data_width [expr {double([[[lindex $data 0] getMaster] getWidth]) / $dbu}]
set data_height [expr {double([[[lindex $data 0] getMaster] getHeight]) / $dbu}]
set pair_width [expr {2 * $data_width + $channel_width}]

foreach {even odd} $data pair_left [list $core_left [expr {$core_right - $pair_width}]] {
  put $even $pair_left $core_bottom MY
  put $odd [expr {$pair_left + $data_width + $channel_width}] $core_bottom R0
}

# -----------------------------------------------------------------------------
# Tag SRAMs
# -----------------------------------------------------------------------------

# A 2 x 2 block in the centre column, back to back, with its top level with
# the data SRAMs. Ways 0 and 1 face west toward pair 0, ways 2 and 3 east.
set tags [macros_of $block fakeregfile_32x46 u_tag*]
set tag_width [expr {double([[[lindex $tags 0] getMaster] getWidth]) / $dbu}]
set tag_height [expr {double([[[lindex $tags 0] getMaster] getHeight]) / $dbu}]
set tag_top [expr {$core_bottom + $data_height}]

set west_column [expr {floor(($core_centre - $tag_width) / $across) * $across}]
set east_column [expr {ceil(($west_column + $tag_width) / $across) * $across}]
foreach tag $tags slot {0 1 2 3} {
  set y [expr {$tag_top - ($slot % 2 + 1) * $tag_height}]
  if {$slot < 2} {
    put $tag $west_column $y R0
  } else {
    put $tag $east_column $y MY
  }
}

foreach inst [concat $data $tags] {
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Hold buffer room
# -----------------------------------------------------------------------------

# A strip beside each SRAM pin edge, beyond the halo, is kept clear by a soft
# blockage. Global placement leaves it empty, while detailed placement may
# still put the hold buffers of later stages there, next to the pins.
foreach inst [concat $data $tags] {
  set box [$inst getBBox]
  set low  [$box yMin]
  set high [$box yMax]
  set strip [expr {round(($macro_halo + $hold_strip) * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $strip}] $low [$box xMin] $high]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMax] $low [expr {[$box xMax] + $strip}] $high]
  }
  $blockage setSoft
}
