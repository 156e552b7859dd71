// Scan-shift run of a stitched netlist, with the macro models
--top kgen_scan_tb
tb/models/fakeram7_256x256.sv
tb/models/fakeram7_2048x39.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram7_64x21.sv
tests/scan/kgen_scan_tb.sv
