tb/aiu_tb_pkg.sv
tb/aiu_ctrl_model.sv
tb/aiu_ring_master.sv
tb/aiu_tb.sv
