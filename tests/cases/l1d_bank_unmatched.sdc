# -----------------------------------------------------------------------------
# l1d_bank_unmatched.sdc
# Bad case: a load on a port that does not exist
# -----------------------------------------------------------------------------

source constraints/l1d_bank_func.sdc

# ret_address is no port of l1d_bank, so this line matches nothing, and the
# timer only warns.
set_load 8 [get_ports ret_address]
