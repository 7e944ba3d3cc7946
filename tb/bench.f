model/cmb_ref_model.sv
tb/nosing_cmb_tb.sv
