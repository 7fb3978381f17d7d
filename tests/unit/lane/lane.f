tb/models/fakeram7_256x34.v
tb/models/fakeram7_2048x39.v
tb/models/fakeram_256x64.v
tests/unit/lane/icg_model.sv
tests/unit/lane/tb_lane.sv
