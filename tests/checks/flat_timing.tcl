# -----------------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold of both levels timed flat
# -----------------------------------------------------------------------------

set failures  0
set estimated 0
set partitions {u_bank0 u_bank1 u_bank2 u_bank3}

if {![info exists check_name]} {
  set check_name "flat timing"
}

proc fail {message} {
  global failures
  puts "CHECK FAIL $message"
  incr failures
}

proc verdict {} {
  global failures check_name
  if {$failures} {
    puts "CHECK FAIL: $failures checks failed in $check_name"
    exit 1
  }
  puts "CHECK PASS: $check_name met"
  exit 0
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc input_file {name} {
  set path [setting $name]
  if {$path eq ""} {
    fail "input: $name is not set"
  } elseif {![file isfile $path]} {
    fail "input: $name '$path' does not exist"
  }
  return $path
}

proc limit {name default} {
  set value [setting $name $default]
  if {![string is double -strict $value]} {
    fail "limits: $name is '$value', not a number"
    return $default
  }
  return $value
}

proc ps {value} {
  format %.1f $value
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set mode   [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set sdc    [input_file FLAT_SDC]

# Setup is judged at the slow corner, hold at both
set checks [dict create SS {setup hold} FF {hold}]
if {![dict exists $checks $corner]} {
  fail "corner: $corner is not timed flat, only [dict keys $checks]"
}

set top_netlist  [input_file TOP_NETLIST]
set bank_netlist [input_file BANK_NETLIST]
set bank_spef    [input_file BANK_SPEF]

# Without the top's extraction a development run may take its parasitics
# from placement. Every figure is then marked as an estimate.
set top_spef [setting TOP_SPEF]
if {[setting TOP_SPEF_OPTIONAL 0] && ![file isfile $top_spef]} {
  puts "note: no top SPEF '$top_spef', top nets estimated from placement"
  set top_spef [input_file TOP_ESTIMATE]
  set estimated 1
} else {
  set top_spef [input_file TOP_SPEF]
}

set libraries [setting FLAT_LIBS]
if {![llength $libraries]} {
  fail "input: FLAT_LIBS is empty"
}
foreach library $libraries {
  if {![file isfile $library]} {
    fail "input: Liberty file '$library' does not exist"
  }
}

set unannotated_limit [limit UNANNOTATED_LIMIT 10]

if {$failures} {
  verdict
}

# -----------------------------------------------------------------------------
# Flat netlist
# -----------------------------------------------------------------------------

suppress_msg 1212
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "input: Liberty file '$library' cannot be read ($message)"
  }
}

# The SDCs give times in ps, which the session takes from the first library
# read. A list that starts with an SRAM view would set ns.
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-3} {
  fail "input: FLAT_LIBS sets the time unit to [sta::unit_scale time] s, not 1 ps"
}

foreach netlist [list $top_netlist $bank_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    fail "input: netlist '$netlist' cannot be read ($message)"
  }
}
if {$failures} {
  verdict
}

# Every module and cell must resolve. A black box would hide a partition.
if {[catch {link_design -no_black_boxes l1d_top} message] || ![string is true -strict $message]} {
  fail "link: l1d_top does not link flat, a module or cell is missing"
  verdict
}

foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {![llength $instance]} {
    fail "link: no partition instance $partition"
  } elseif {[get_property $instance ref_name] ne "l1d_bank"} {
    fail "link: $partition is a [get_property $instance ref_name], not an l1d_bank"
  }
}
if {$failures} {
  verdict
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Names that a SPEF cannot place would print one warning each. Their nets are
# found and listed by the annotation check below.
suppress_msg 1647 1652

if {[catch {read_spef $top_spef} message]} {
  fail "spef: $top_spef cannot be read ($message)"
}
foreach partition $partitions {
  if {[catch {read_spef -path $partition $bank_spef} message]} {
    fail "spef: $bank_spef cannot be read for $partition ($message)"
  }
}
if {$failures} {
  verdict
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "sdc: $sdc cannot be read ($message)"
  verdict
}
set_propagated_clock [all_clocks]

# The top's SDC derates only the history SRAMs. The partition's own SDC gives
# its SRAMs the same 10% for a typical-only view, which is restored here.
set partition_srams [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.90 $partition_srams
set_timing_derate -cell_delay -late  1.10 $partition_srams

puts "flat: l1d_top with [llength $partitions] l1d_bank instances, mode $mode, corner $corner"
puts "flat: [llength [get_cells -hierarchical *]] instances, [llength [all_registers -clock_pins]] register and SRAM clock pins"

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

proc pin_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return [lindex $pins 0]
  }
  set ports [get_ports -quiet $name]
  if {[llength $ports]} {
    return [sta::get_port_pin [lindex $ports 0]]
  }
  return ""
}

proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# A driver without loads, or one held constant, has no delay to annotate.
# Every other driver that is missing from the SPEF, wholly or in part, counts.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set missing   {}
set unloaded  0
set constants 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [pin_object $name]
  if {$pin eq ""} {
    lappend missing $name
  } elseif {![load_count $pin]} {
    incr unloaded
  } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr constants
  } else {
    lappend missing $name
  }
}

puts "annotation: [llength $missing] drivers unannotated, $unloaded without loads and $constants constant left out"
foreach name [lrange $missing 0 19] {
  puts "  unannotated $name"
}
if {[llength $missing] > 20} {
  puts "  ... and [expr {[llength $missing] - 20}] more"
}
if {[llength $missing] > $unannotated_limit} {
  fail "annotation: [llength $missing] unannotated drivers, limit $unannotated_limit"
}

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [sta::redirect_string_end]

set endpoints {}
foreach line [split $unconstrained "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend endpoints $name
  }
}
if {[regexp {(\d+) unconstrained endpoints} $unconstrained -> count] || [llength $endpoints]} {
  if {![info exists count]} {
    set count [llength $endpoints]
  }
  foreach name [lrange $endpoints 0 19] {
    puts "  unconstrained $name"
  }
  fail "unconstrained: $count endpoints have no timing check"
}

if {[info exists flat_load_only]} {
  return
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

# Endpoints inside each partition, for its own worst slack
set partition_endpoints {}
foreach partition $partitions {
  dict set partition_endpoints $partition {}
}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
  if {[regexp {^(u_bank\d)/} [get_full_name $pin] -> partition]} {
    dict lappend partition_endpoints $partition $pin
  }
}

set marker [expr {$estimated ? " top_parasitics=estimated" : ""}]
foreach check [dict get $checks $corner] {
  set side     [expr {$check eq "setup" ? "max" : "min"}]
  set worst    [worst_slack -$side]
  set total    [total_negative_slack -$side]
  set violated [sta::endpoint_violation_count $side]
  if {![string is double -strict $worst]} {
    fail "$check: no constrained path, $mode at $corner"
    continue
  }
  puts "FLAT $mode $corner $check wns_ps=[ps $worst] tns_ps=[ps $total] violations=$violated$marker"

  foreach partition $partitions {
    set slacks {}
    foreach pin [dict get $partition_endpoints $partition] {
      set slack [get_property $pin slack_$side]
      if {[string is double -strict $slack]} {
        lappend slacks $slack
      }
    }
    if {![llength $slacks]} {
      fail "$check: no timed endpoint inside $partition"
      continue
    }
    set below [llength [lmap slack $slacks { if {$slack < 0} { set slack } else continue }]]
    puts [format "  %-8s %-5s inside: worst %s ps, %d violating endpoints" $partition $check \
      [ps [tcl::mathfunc::min {*}$slacks]] $below]
  }

  puts "worst $check paths, $mode at $corner:"
  sta::set_report_path_digits 1
  set ends [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  sta::report_path_ends [lrange $ends 0 2]

  if {$violated} {
    fail "$check: $violated violating endpoints, worst [ps $worst] ps, $mode at $corner"
  }
}

# -----------------------------------------------------------------------------
# Slew, capacitance and fanout
# -----------------------------------------------------------------------------

# Every net is seen here with its driver and loads on both sides of the
# partition boundary, which neither level's own sessions see. The limits are
# the SDC's and the Liberty's. The fanout count is read from the report,
# because sta::max_fanout_violation_count crashes this build of OpenSTA.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [sta::redirect_string_end]

set kinds [dict create slew "max slew" capacitance "max capacitance" fanout "max fanout"]
set violators [dict create slew {} capacitance {} fanout {}]
set kind ""
foreach line [split $electrical "\n"] {
  set text [string trim $line]
  if {$text eq "" || [regexp {^-+$} $text] || [regexp {^Pin\s+Limit} $text]} {
    continue
  }
  set heading ""
  dict for {name title} $kinds {
    if {[string equal -nocase $text $title]} {
      set heading $name
    }
  }
  if {$heading ne ""} {
    set kind $heading
  } elseif {$kind ne "" && [regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)$} $text -> pin limit value slack]} {
    dict lappend violators $kind [list $pin $limit $value $slack]
  } else {
    fail "electrical: unparsed report line '$text'"
  }
}

set counted [dict create slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
dict for {kind count} $counted {
  if {$count != [llength [dict get $violators $kind]]} {
    fail "electrical: the report lists [llength [dict get $violators $kind]] max $kind violators, the timer counts $count"
  }
}

set slew_limit [sta::max_slew_check_limit]
puts "FLAT $mode $corner electrical max_slew_limit_ps=[ps $slew_limit] slew=[llength [dict get $violators slew]] capacitance=[llength [dict get $violators capacitance]] fanout=[llength [dict get $violators fanout]]$marker"
if {$slew_limit <= 0 || $slew_limit > 1e6} {
  fail "electrical: no maximum transition is set, $mode at $corner"
}
dict for {kind list} $violators {
  if {![llength $list]} {
    continue
  }
  foreach entry [lrange [lsort -real -index 3 $list] 0 9] {
    lassign $entry pin limit value slack
    puts [format "  max %-11s %-60s limit %8s value %8s slack %8s" $kind $pin $limit $value $slack]
  }
  fail "electrical: [llength $list] max $kind violators, $mode at $corner"
}

verdict
