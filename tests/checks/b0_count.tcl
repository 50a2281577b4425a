# -----------------------------------------------------------------------------
# b0_count.tcl
# Hold and slew violations under the B0 limits
# -----------------------------------------------------------------------------

proc stop {message} {
  puts "CHECK FAIL b0: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default ne ""} {
    return $default
  }
  stop "$name is not set"
}

proc number {name} {
  set value [setting $name]
  if {![string is double -strict $value] || $value < 0} {
    stop "$name is '$value', not a number"
  }
  return $value
}

set level        [setting LEVEL]
set out          [setting B0_OUT]
set step         [setting B0_STEP measure]
set hold_corners {ss ff}
set slew_corners {ss tt ff}
set modes        {func capture shift}

# -----------------------------------------------------------------------------
# Summary of the records
# -----------------------------------------------------------------------------

# Hold instances count at the SS and FF corners only.
if {$step eq "summary"} {
  set limit [number B0_LIMIT_PCT]
  set touched [dict create]
  set macros  [dict create]
  set cells   {}
  set sources {}
  set estimate 0

  foreach corner $slew_corners {
    foreach mode $modes {
      set path [file join $out ${corner}_$mode.rec]
      if {![file exists $path]} {
        stop "no record for $corner $mode ($path)"
      }
      set file [open $path]
      set lines [split [string trimright [read $file] \n] \n]
      close $file
      if {[lindex $lines end] ne "end"} {
        stop "record $path is incomplete"
      }

      set record [dict create]
      foreach line [lrange $lines 0 end-1] {
        set key [lindex [split $line] 0]
        set value [string range $line [expr {[string length $key] + 1}] end]
        switch -- $key {
          hold - slew - macro_hold - macro_slew {
            set kind [string map {macro_ ""} $key]
            if {$kind eq "hold" && $corner ni $hold_corners} continue
            dict set touched $value 1
            if {[string match macro_* $key]} {
              dict set macros $value 1
            }
          }
          default {
            dict set record $key $value
          }
        }
      }

      foreach key {level database cells parasitics} {
        if {![dict exists $record $key]} {
          stop "record $path has no $key"
        }
      }
      if {[dict get $record level] ne $level} {
        stop "record $path is of [dict get $record level], not $level"
      }
      lappend cells [dict get $record cells]
      lappend sources [dict get $record database]
      if {[dict get $record parasitics] eq "estimate"} {
        set estimate 1
      }
    }
  }

  # Every record must come from one database
  if {[llength [lsort -unique $sources]] != 1} {
    stop "records come from several databases: [lsort -unique $sources]"
  }
  if {[llength [lsort -unique $cells]] != 1} {
    stop "records disagree on the cell count: [lsort -unique $cells]"
  }
  set total [lindex $cells 0]
  if {![string is integer -strict $total] || $total <= 0} {
    stop "cell count '$total' is not a positive number"
  }

  set count [dict size $touched]
  set share [expr {100.0 * $count / $total}]
  set note ""
  if {[dict size $macros]} {
    set note " ([dict size $macros] of them macros or partitions)"
  }
  puts [format "B0 %s instances_to_touch=%d of %d (%.2f%%) limit %s%%%s" \
    $level $count $total $share $limit $note]
  if {$estimate} {
    puts "note: parasitics are estimated from placement, so the figures are an estimate"
  }
  if {$share > $limit} {
    puts [format "CHECK FAIL b0: %s needs %d instances touched, %.2f%% of %d, over the %s%% limit" \
      $level $count $share $total $limit]
    exit 1
  }
  puts [format "CHECK PASS b0: %s within %s%% (%.2f%%) on %s" $level $limit $share [lindex $sources 0]]
  exit 0
}

if {$step ne "measure"} {
  stop "B0_STEP is '$step', not measure or summary"
}

# -----------------------------------------------------------------------------
# Corner, mode and limits
# -----------------------------------------------------------------------------

set corner [string tolower [setting B0_CORNER]]
set mode   [setting B0_MODE]
if {$corner ni $slew_corners} {
  stop "B0_CORNER is '$corner', not one of $slew_corners"
}
if {$mode ni $modes} {
  stop "B0_MODE is '$mode', not one of $modes"
}
set hold_uncertainty [number B0_HOLD_UNCERTAINTY]
set max_transition   [number B0_MAX_TRANSITION]
set database [setting CHECK_DB]
set sdc      [setting B0_SDC constraints/${level}_$mode.sdc]
foreach path [list $database $sdc] {
  if {![file exists $path]} {
    stop "$path does not exist"
  }
}

# SPEF beside the database unless named; none asks for a placement estimate
set spef [setting CHECK_SPEF [file rootname $database].spef]
if {$spef ne "none" && ![file exists $spef]} {
  stop "no parasitics: $spef does not exist (CHECK_SPEF=none estimates them from placement)"
}

# -----------------------------------------------------------------------------
# Liberty of this corner
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/kit.tcl
source [setting SETTINGS]

# Standard cells first, so that the session works in ps and fF
set label [string toupper $corner]
set libraries [setting PLACE_LIBS]
foreach lib $libraries {
  if {![string match *_${label}_* [file tail $lib]]} {
    stop "[file tail $lib] is not a $label library"
  }
}
suppress_message STA 1212
foreach lib $libraries {
  read_liberty $lib
}

# The SRAMs have a typical view only, which serves every corner.
foreach name $macro_masters {
  read_liberty [setting KIT_LIB]/$name.lib
}
foreach name $black_boxes {
  set view [setting BUILD_ROOT]/$name/views/${name}_$corner.lib
  if {![file exists $view]} {
    stop "no $corner timing model of $name ($view)"
  }
  read_liberty $view
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  stop "the session does not work in ps"
}

# -----------------------------------------------------------------------------
# Database, parasitics and constraints
# -----------------------------------------------------------------------------

if {[catch {read_db $database} message]} {
  stop "$database cannot be read: $message"
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  stop "$database holds [$block getName], not $level"
}

# A database without a clock tree is timed with ideal clocks, as the flow
# does before clock tree synthesis. A tree is there when the stock builder's
# nets are (clknet_*), or when a buffer or inverter drives the clock pin of a
# register or clock gate: the top's own tree names its nets otherwise
# (clock_leaf_net_*), and a first version of this test, which looked for
# clknet_* alone, timed top-route-3 with ideal clocks.
set tree 0
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} {
    set tree 1
    break
  }
}
if {!$tree} {
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { continue }
    foreach other [[$clock_pin getNet] getITerms] {
      if {[$other isOutputSignal] &&
          [regexp {^(BUF|INV|HB)} [[[$other getInst] getMaster] getName]]} {
        set tree 1
        break
      }
    }
    if {$tree} { break }
  }
}

# Parasitics go in ahead of the SDC, so that the mean clock arrival that
# anchors the port budgets is taken on the real wires.
if {$spef eq "none"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimate
} else {
  read_spef $spef
  set parasitics spef
}

set ::clock_tree_built $tree
read_sdc $sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}

# B0 rules over the SDC of A0
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_max_transition $max_transition [current_design]

# -----------------------------------------------------------------------------
# Cell census
# -----------------------------------------------------------------------------

# Standard cells are all cells but macros, partitions, fill and decap (both
# CORE SPACER in the kit), taps and end caps.
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} continue
  incr cells
}

# -----------------------------------------------------------------------------
# Instances behind a pin
# -----------------------------------------------------------------------------

# A port stands for the cell that drives its net, or for nothing when the net
# is driven from outside.
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      return [get_full_name [$other instance]]
    }
  }
  return ""
}

proc instance_of {pin} {
  if {[$pin is_top_level_port]} {
    return [driver_of $pin]
  }
  return [get_full_name [$pin instance]]
}

proc is_macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

set touched {}
set outside_nets 0

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

set hold_endpoints n/a
set hold_wns n/a
set hold_note ""
if {$corner in $hold_corners} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_wns [format %.1f [expr {min($worst, 0.0)}]]
  set hold_note [format ", worst hold slack %.1f ps" $worst]

  # The timer holds a slack within 1e-15 s (0.001 ps) of zero equal to zero,
  # and so met; the list does the same. In top-route-1 one path at SS in
  # capture mode had -0.000222 ps, which the timer does not count.
  set endpoints [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $end slack] > -0.001} continue
    set pin [get_property $end endpoint]
    dict set endpoints [get_full_name $pin] $pin
  }
  set hold_endpoints [dict size $endpoints]
  set expected [sta::endpoint_violation_count min]
  if {$hold_endpoints != $expected} {
    stop "$corner $mode: $hold_endpoints hold endpoints found, the timer counts $expected"
  }
  dict for {name pin} $endpoints {
    set inst [instance_of $pin]
    if {$inst eq ""} {
      incr outside_nets
    } else {
      lappend touched hold $inst
    }
  }
}

# -----------------------------------------------------------------------------
# Slew
# -----------------------------------------------------------------------------

# Violators come from the slew report, one pin a line, and their number must
# match the timer's own count.
set report [file join $out ${corner}_$mode.slew]
file mkdir $out
report_check_types -max_slew -violators > $report
set file [open $report]
set slew_pins 0
foreach line [split [read $file] \n] {
  if {![string match "*(VIOLATED)" $line]} continue
  set name [lindex [split [string trim $line]] 0]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    close $file
    stop "$corner $mode: slew pin $name is not in the design"
  }
  incr slew_pins
  set inst [driver_of $pin]
  if {$inst eq ""} {
    incr outside_nets
  } else {
    lappend touched slew $inst
  }
}
close $file
set expected [sta::max_slew_violation_count]
if {$slew_pins != $expected} {
  stop "$corner $mode: $slew_pins slew pins read from the report, the timer counts $expected"
}

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

puts "B0 $level $corner $mode hold_endpoints=$hold_endpoints hold_wns_ps=$hold_wns slew_pins=$slew_pins"
set clocks [expr {$tree ? "propagated" : "ideal, no clock tree in the database"}]
puts "note: $corner $mode parasitics $parasitics, clocks $clocks$hold_note, $outside_nets violations on nets driven from outside"

set path [file join $out ${corner}_$mode.rec]
set file [open $path.new w]
puts $file "level $level"
puts $file "database [file normalize $database] [file mtime $database]"
puts $file "parasitics $parasitics"
puts $file "cells $cells"
puts $file "hold_endpoints $hold_endpoints"
puts $file "hold_wns_ps $hold_wns"
puts $file "slew_pins $slew_pins"
foreach {kind inst} $touched {
  if {[is_macro $inst]} {
    set kind macro_$kind
  }
  puts $file "$kind $inst"
}
puts $file end
close $file
file rename -force $path.new $path
exit 0
