# ECO of Kanab-KGEN: fill in every row, then detailed routing of the nets without wires
source [file join [file dirname [info script]] backend_settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

read_corner_libraries
read_db $build_dir/eco_2_repair.odb
set ::clock_tree_built 1
read_stage_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Fill, before routing as in the frozen flow, since the decap cells carry M1 shapes of their own
filler_placement $filler_masters
global_connect
check_placement -verbose
run_hook detail_route_pre

eco_detailed_route $build_dir/eco_3_route_drc.rpt
write_stage eco_3_route

# Reports on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
report_stage_timing eco_3
report_design_area
