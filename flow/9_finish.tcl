# Final database, DEF and netlist of Kanab-KGEN, then the sign-off figures of the flow
source [file join [file dirname [info script]] backend_settings.tcl]

read_corner_libraries
read_db $build_dir/$::env(ROUTED_STAGE).odb
set ::clock_tree_built 1
read_stage_constraints
source $platform_dir/setRC.tcl

# Written before any extraction, which drops the router's patches
global_connect
write_db $build_dir/kgen.odb
write_def $build_dir/kgen.def
write_verilog -remove_cells $physical_masters $build_dir/kgen.v

# Checks
check_placement -verbose
detailed_route -check_only -output_drc $build_dir/9_route_drc.rpt
puts "finish: [count_markers $build_dir/9_route_drc.rpt] markers from the router's checker"

# Figures on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
report_stage_timing 9
puts [worst_clock_pin_slew]
report_clock_balance finish
report_clock_min_period
report_design_area
