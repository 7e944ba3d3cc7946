[options]
mode prove
depth 12

[engines]
smtbmc z3

[script]
read_slang cmb_clock_gate.v mutant_macro_formal.v cmb_write_queue.v cmb_payload_ram.v cmb_desc_ram.v cmb_bank_end.v mutant_desc_write_check.sv --top mutant_desc_write_check
hierarchy -top mutant_desc_write_check
# The queue's high-water assertion stands for the centre's full rule.
chformal -assert2assume t:$check a:src=*cmb_write_queue.v* %i
prep -top mutant_desc_write_check

[files]
cmb_clock_gate.v
../tests/cases/mutant_macro_formal.v
../tests/cases/mutant_desc_write_check.sv
../rtl/cmb_write_queue.v
../rtl/cmb_payload_ram.v
../rtl/cmb_desc_ram.v
../rtl/cmb_bank_end.v
