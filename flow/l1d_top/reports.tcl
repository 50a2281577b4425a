# -----------------------------------------------------------------------------
# reports.tcl
# Named request paths of the l1d_top level
# -----------------------------------------------------------------------------

# P0 holds each port's requests in its ingress queue, and X1 is the
# allocator's registers that drive the partitions' req_* pins.
set p0_registers [get_cells {u_ingress*entry_*_reg u_ingress*head_*_reg}]
set x1_registers [get_cells {req_*_reg u_alloc.x1_*_reg}]
set set_pins     [get_pins u_bank*/req_set*]
set set_registers [get_cells req_set*_reg]
foreach group {p0_registers x1_registers set_pins set_registers} {
  if {![llength [set $group]]} {
    error "reports: no $group"
  }
}

set report $out/reports/4_place_request_paths.txt
puts "request paths: [llength $p0_registers] P0 and [llength $x1_registers] X1 registers"

# -----------------------------------------------------------------------------
# P0 to X1
# -----------------------------------------------------------------------------

report_checks -path_delay max -from $p0_registers -to $x1_registers \
  -group_path_count 10 -format end                                  > $report
report_checks -path_delay max -from $p0_registers -to $x1_registers \
  -fields {fanout cap slew}                                        >> $report

# -----------------------------------------------------------------------------
# X1 to req_set
# -----------------------------------------------------------------------------

report_checks -path_delay max -from $set_registers -to $set_pins \
  -group_path_count 10 -format end                                 >> $report
report_checks -path_delay max -from $set_registers -to $set_pins \
  -fields {fanout cap slew}                                        >> $report
