# Global routing of Kanab-KGEN, with timing repair on the global routes and antenna repair
source [file join [file dirname [info script]] backend_settings.tcl]

read_corner_libraries
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_stage_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
run_hook global_route_pre

# Layer adjustments
# The lower layers carry the cells' pins and the M2 rails, so the router leaves them more room.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations $route_congestion_iterations -verbose \
  -congestion_report_file $build_dir/7_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the global routes, then reroute what moved
global_route -start_incremental
run_hook repair_options
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/7_congestion_repaired.rpt

# Antennas
# ASAP7's technology LEF has no antenna rules, so this finds nothing there. It stays for a kit that has them.
check_antennas
run_hook global_route_antennas

check_placement -verbose
global_connect
write_stage 7_global_route

# Reports
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build_dir/7_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -corner fast > $build_dir/7_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
