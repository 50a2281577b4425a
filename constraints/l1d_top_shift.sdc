# -----------------------------------------------------------------------------
# l1d_top_shift.sdc
# l1d_top, scan shift mode
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  5  [get_clocks clk]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# The history SRAMs have a typical view only, so their delays carry 10% each way.
set sram_cells [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift: scan_en selects the scan inputs and test_mode holds the gates open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Electrical
# -----------------------------------------------------------------------------

set_max_transition 150 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {lsu_* scan_out[*]}]
set_load 8 [get_ports l2_*]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port has 3.0 ns outside at the shift clock.
set inputs [get_ports {rst_n lsu_* l2_* scan_in[*]} -filter "direction == input"]
set_input_delay  {*}$outside -max 3000 $inputs
set_input_delay  {*}$outside -min 0    $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0    $outputs
