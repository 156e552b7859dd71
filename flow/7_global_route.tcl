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

file delete -force $build_dir/7_congestion.rpt $build_dir/7_congestion_repaired.rpt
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
functional_mode
repair_timing -setup -setup_margin $route_setup_margin
flow_mode
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/7_congestion_repaired.rpt

# The router accepts overflow of the reduced capacity where tracks are still free, but the flow does not
foreach report {7_congestion.rpt 7_congestion_repaired.rpt} {
  if {[file exists $build_dir/$report]} {
    set file [open $build_dir/$report]
    set overflow [regexp -all {violation type} [read $file]]
    close $file
    if {$overflow > 0} {
      error "route: $overflow gcell edges overflow in $report"
    }
  }
}
puts "route: no overflow"

# Antennas
# ASAP7's technology LEF has no antenna rules, so the check finds nothing and the repair adds nothing.
check_antennas
repair_antennas
check_antennas

check_placement -verbose
global_connect
write_stage 7_global_route

# Reports
estimate_parasitics -global_routing
report_stage_timing 7
report_design_area
