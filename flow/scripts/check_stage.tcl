# -----------------------------------------------------------------------------
# check_stage.tcl
# Constraint, macro and supply checks on a stage database
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {check message} {
  global failures
  puts "CHECK FAIL $check: $message"
  incr failures
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# A name that matches nothing is only a warning to the timer, so the messages
# of the read are caught and any such warning fails the check.
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp {not found} $line]} {
    fail sdc $line
  }
}

# An output port driven by a partition pin that has no arc in the partition's
# view is not judged, since its path does not exist yet at this stage (scan
# outputs before the chains are stitched). It is listed, not failed. The
# driver is traced back through the port buffer and any repair buffers.
proc arcless_partition_output {block name} {
  global black_boxes
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getIoType] ne "OUTPUT"} {
    return ""
  }
  set net [$port getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in $black_boxes} {
      set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
      if {[llength [get_timing_edges -to $pin]]} {
        return ""
      }
      return [get_full_name $pin]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Unconstrained endpoints, unclocked registers, loops and the rest
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set names [lrange $error 1 end]
  if {[regexp {unconstrained endpoint} [lindex $error 0]]} {
    set judged {}
    foreach name $names {
      set driver [arcless_partition_output $block $name]
      if {$driver ne ""} {
        puts "CHECK NOTE unconstrained: $name is driven by $driver, which has no arc"
      } else {
        lappend judged $name
      }
    }
    set names $judged
    if {![llength $names]} continue
  }
  fail unconstrained "[lindex $error 0] [lrange $names 0 4]"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set supply_nets {POWER VDD GROUND VSS}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {![dict exists $supply_nets $type]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $type]} {
      if {$open < 5} {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on [dict get $supply_nets $type]"
      }
      incr open
    }
  }
}
if {$open > 5} {
  fail supply "[expr {$open - 5}] more supply pins are open"
}


# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail macro "no macro in the database"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macro "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail macro "$name is off the manufacturing grid"
  }
}

foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macro "[$first getName] overlaps [$second getName]"
    }
  }
}

# -----------------------------------------------------------------------------
# Grid and legality
# -----------------------------------------------------------------------------

# check_power_grid and check_placement need every placed cell legal. Before
# detailed placement the movable cells are dropped from this session, so that
# both judge the grid, macros, rows and taps alone; nothing is written back.
if {!$::env(CHECK_LEGAL)} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      odb::dbInst_destroy $inst
    }
  }
  puts "grid and legality: macros, rows and taps only"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail supply "$net grid: $message"
  }
}

if {[catch {check_placement -verbose} message]} {
  fail macro "check_placement: $message"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures} {
  puts "CHECK FAIL: $failures problems in $::env(CHECK_DB)"
  exit 1
}
puts "CHECK PASS: $::env(CHECK_DB)"
