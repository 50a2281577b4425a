# -----------------------------------------------------------------------------
# l1d_bank_supply_open.tcl
# Bad case: a tag SRAM loses its ground connection
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/pdn.tcl

set tag [[ord::get_db_block] findInst u_tag0.u_ram]
[$tag findITerm VSS] disconnect
write_db $out/3_pdn.odb
