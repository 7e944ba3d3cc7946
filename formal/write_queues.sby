[tasks]
proof default
loose

[options]
mode prove

[engines]
abc pdr

[script]
read -formal fakeram_256x64.v fakeram7_256x32.v
read -formal cmb_clock_gate.v cmb_write_queue.v cmb_payload_ram.v cmb_desc_ram.v cmb_bank_end.v
read -formal cmb_queue_mirror.v cmb_drain.v
read -formal -sv write_queues.sv
prep -top write_queues_formal
# The mirror's own assertions relate its inputs to the assembler and the arbiter, which this cut
# leaves out. The testbench checks them.
chformal -assert -remove *cmb_queue_mirror*
flatten
# The proof starts from no known state, so the reset pipelines start set, as after a cycle with the
# reset pin low.
setattr -set init 1'1 w:u_mirror.reset w:u_drain.reset w:u_west.reset w:u_east.reset
opt_clean

[files]
cmb_clock_gate.v
fakeram_256x64.v
fakeram7_256x32.v
write_queues.sv
../rtl/cmb_write_queue.v
../rtl/cmb_payload_ram.v
../rtl/cmb_desc_ram.v
../rtl/cmb_bank_end.v
../rtl/cmb_drain.v
proof: ../rtl/cmb_queue_mirror.v
loose: cmb_queue_mirror.v ../build/formal/loose/cmb_queue_mirror.v
