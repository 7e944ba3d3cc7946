# The first trunk net of core_clk loses its wires, and a constraint names a register that does
# not exist.
odb::dbWire_destroy [[[ord::get_db_block] findNet core_clk_trunk_net_1] getWire]
lappend extra_constraints tests/cases/flow_gate_unmatched.sdc
