# -----------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops to scan flops, and scan inputs tied low
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------

# The scan twin has two more pins, which swapMaster refuses, so each flop is
# rebuilt under its own name with the same nets. SE joins scan_en, and SI is
# left open here and tied after global placement.
proc swap_scan_flops {block scan_swap} {
  set enable_term [$block findBTerm scan_en]
  if {$enable_term eq "NULL"} {
    error "scan swap: no scan_en port"
  }
  set enable [$enable_term getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_term connect $enable
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $scan_swap [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    set master [[ord::get_db] findMaster [dict get $scan_swap [[$inst getMaster] getName]]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
  }
  puts "scan swap: [llength $flops] flops"
  return [llength $flops]
}

# -----------------------------------------------------------------------------
# Scan input ties
# -----------------------------------------------------------------------------

# One tie cell serves the open SI pins of the flops in each square of the
# given side, and sits at their centre until detailed placement.
proc tie_scan_inputs {block tie_cell side} {
  lassign $tie_cell master_name output
  set master [[ord::get_db] findMaster $master_name]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($side * $dbu)}]

  set squares {}
  foreach inst [$block getInsts] {
    set input [$inst findITerm SI]
    if {$input eq "NULL" || [$input getNet] ne "NULL"} continue
    lassign [$inst getLocation] x y
    dict lappend squares [list [expr {$x / $step}] [expr {$y / $step}]] $input
  }

  set count 0
  dict for {square inputs} $squares {
    set tie [odb::dbInst_create $block $master scan_tie_$count]
    set net [odb::dbNet_create $block scan_tie_$count]
    [$tie findITerm $output] connect $net
    set x 0
    set y 0
    foreach input $inputs {
      $input connect $net
      lassign [[$input getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    $tie setLocation [expr {$x / [llength $inputs]}] [expr {$y / [llength $inputs]}]
    $tie setPlacementStatus PLACED
    incr count
  }
  puts "scan ties: $count tie cells"
}
