[tasks]
proof default
or_flag

[options]
mode prove

[engines]
abc pdr

[script]
read_slang cmb_clock_gate.v cmb_config.v error_flags.sv --top cmb_config
prep -top cmb_config

[files]
cmb_clock_gate.v
error_flags.sv
proof: ../rtl/cmb_config.v
or_flag: cmb_config.v ../build/formal/or_flag/cmb_config.v
