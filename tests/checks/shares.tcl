# -----------------------------------------------------------------------------
# shares.tcl
# SLVT share, hold buffer share and utilization
# -----------------------------------------------------------------------------

set failures 0

proc fail {message} {
  global failures
  puts "CHECK FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc verdict {} {
  global failures
  if {$failures} {
    puts "CHECK FAIL: $failures checks failed on $::env(CHECK_DB)"
    exit 1
  }
  puts "CHECK PASS: shares and utilization met on $::env(CHECK_DB)"
  exit 0
}

# A limit that is set must be a number; an optional one may be left empty.
proc limit {name required} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    if {$required} {
      fail "limits: $name is not set"
    }
    return ""
  }
  set value [string trim $::env($name)]
  if {![string is double -strict $value]} {
    fail "limits: $name is '$value', not a number"
    return ""
  }
  return $value
}

# -----------------------------------------------------------------------------
# Database and limits
# -----------------------------------------------------------------------------

if {![info exists ::env(CHECK_DB)]} {
  set ::env(CHECK_DB) ""
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  fail "database: '$::env(CHECK_DB)' cannot be read"
  verdict
}

set slvt_limit [limit SLVT_LIMIT_PCT 1]
set hold_limit [limit HOLD_LIMIT_PCT 1]
set util_min   [limit UTIL_MIN_PCT 0]
set util_max   [limit UTIL_MAX_PCT 0]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Cell census
# -----------------------------------------------------------------------------

# Standard cells are all cells but macros, fill, taps and end caps, so tie
# cells count.
# Hold buffers are found by name, since repair_timing calls each one hold
# followed by a number, and the hold ECO eco_hold_ followed by a number
# (the first version counted only the former, and read top-route-4's 3,687
# without its ECO's 1,097).
set cell_count  0
set slvt_count  0
set cell_area   0.0
set hold_count  0
set hold_area   0.0
set tap_area    0.0
set macro_area  0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type eq "CORE_SPACER"} continue
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }

  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
  if {[regexp {^(hold|eco_hold_)[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

if {!$cell_count} {
  fail "slvt: no standard cells in the database"
} elseif {$slvt_limit ne ""} {
  set share [expr {100.0 * $slvt_count / $cell_count}]
  set line [format "slvt: %d of %d cells, %.2f%%, limit %s%%" $slvt_count $cell_count $share $slvt_limit]
  if {$share > $slvt_limit} {
    fail $line
  } else {
    pass $line
  }
}

# -----------------------------------------------------------------------------
# Hold buffer share
# -----------------------------------------------------------------------------

if {$cell_area <= 0} {
  fail "hold: no standard cell area in the database"
} elseif {$hold_limit ne ""} {
  set share [expr {100.0 * $hold_area / $cell_area}]
  set line [format "hold: %d buffers, %.1f of %.1f um2, %.2f%%, limit under %s%%" \
    $hold_count $hold_area $cell_area $share $hold_limit]
  if {$share >= $hold_limit} {
    fail $line
  } else {
    pass $line
  }
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  fail "utilization: the core area is empty"
} else {
  set used [expr {$cell_area + $tap_area + $macro_area}]
  set measured [expr {100.0 * $used / $core_area}]
  set window "none"
  if {$util_min ne "" || $util_max ne ""} {
    set window "[expr {$util_min eq "" ? 0 : $util_min}] to [expr {$util_max eq "" ? 100 : $util_max}]%"
  }
  set line [format "utilization: %.1f of %.1f um2, %.2f%%, window %s" $used $core_area $measured $window]
  if {($util_min ne "" && $measured < $util_min) || ($util_max ne "" && $measured > $util_max)} {
    fail $line
  } else {
    pass $line
  }
}

verdict
