# -----------------------------------------------------------------------------
# finish.tcl
# Fill, final views and extracted timing
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/corners.tcl

# The routed database, or the hold ECO's on a level that has that stage
set input 5_4_route
if {[info exists ::env(FINISH_INPUT)]} {
  set input $::env(FINISH_INPUT)
}
read_db $out/$input.odb

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Plain fillers only, in each flavour, so that every gap can match the implant
# of its neighbours. Decap cells carry M1 shapes that can break spacing to
# wires that are already routed.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

# Verilog gives a module's nets and instances one name space. A net named like
# an instance (the top's trunk named each delay cell and its output net
# clock_delay_N alike) is renamed, so that the netlist reads back.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
puts "finish: $renamed nets renamed apart from instances"

# Written ahead of extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/6_final.v

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner slow $out/6_final.spef
read_spef -corner fast $out/6_final.spef

# The port budgets count from the mean clock arrival, so the constraints are
# read again on the extracted wires, as sign-off reads them: with the budgets
# placed before the parasitics, top-route-10's report read setup +5.02 ps
# where sign-off read +0.63 ps (l2_req_ready to u_l2_req.read_select[3]_reg).
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set report $out/reports/6_final_timing.txt
report_worst_slack -max  > $report
report_tns -max         >> $report
report_worst_slack -min >> $report
report_tns -min         >> $report
report_design_area      >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -scenes slow -fields {fanout cap slew}  > $out/reports/6_final_paths.txt
report_checks -path_delay min -scenes fast -fields {fanout cap slew} >> $out/reports/6_final_paths.txt

set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set times [lmap {pin corners} $latencies { expr {[dict get $corners slow] * 1e12} }]
set minimum [tcl::mathfunc::min {*}$times]
set maximum [tcl::mathfunc::max {*}$times]
set file [open $report a]
puts $file [format "clock clk at SS: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  $minimum $maximum [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$maximum - $minimum}]]
close $file
