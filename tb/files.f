tb/lpl_model.sv
tb/lpl_tb.sv
