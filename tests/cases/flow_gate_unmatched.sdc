set_false_path -to [get_cells u_arbiter.no_such_register]
