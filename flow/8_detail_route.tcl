# Fill in every row, then detailed routing of Kanab-KGEN
source [file join [file dirname [info script]] backend_settings.tcl]

read_corner_libraries
read_db $build_dir/7_global_route.odb
set ::clock_tree_built 1
read_stage_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill
filler_placement $filler_masters
global_connect
check_placement -verbose
run_hook detail_route_pre

detailed_route -output_drc $build_dir/8_route_drc.rpt -droute_time_limit $route_time_limit \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
puts "route: [count_markers $build_dir/8_route_drc.rpt] markers from the router's checker"

# The database and DEF before any extraction, which drops the router's patches
write_stage 8_detail_route

# Reports on extracted wires, which go on past shorts so that the slack is seen
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
report_stage_timing 8
report_design_area
