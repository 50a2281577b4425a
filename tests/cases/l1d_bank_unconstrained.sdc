# -----------------------------------------------------------------------------
# l1d_bank_unconstrained.sdc
# Bad case: clock and inputs constrained, outputs forgotten
# -----------------------------------------------------------------------------

create_clock -name clk -period 943 [get_ports clk]
set_input_delay 600 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
