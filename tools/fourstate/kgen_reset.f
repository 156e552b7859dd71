// Four-state reset run, with the macro models
--top kgen_reset_tb
tb/models/fakeram7_256x256.sv
tb/models/fakeram7_2048x39.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram7_64x21.sv
tests/fourstate/kgen_reset_tb.sv
