# -----------------------------------------------------------------------------
# l1d_bank_shift.sdc
# l1d_bank partition, scan shift mode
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

# The SRAMs have a typical view only, so their delays carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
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
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Delays count from the mean clock arrival at the partition's registers.
# Every port has 3.0 ns outside at the shift clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {rst_n scan_in[*] req_* fill_data[*] inv_all fetch_credit}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0    $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0    $outputs
