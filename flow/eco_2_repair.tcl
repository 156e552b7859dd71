# ECO of Kanab-KGEN: design and setup repair on the global routes; hold waits for the routed database
source [file join [file dirname [info script]] backend_settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

read_corner_libraries
read_db $build_dir/eco_1_import.odb
set ::clock_tree_built 1
read_stage_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set before [cell_snapshot]

# Global routes of every net anew, since those that the database keeps read back with overflow
# that the incremental router cannot remove (GRT-1276); the detailed wires stay
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $build_dir/eco_2_congestion.rpt $build_dir/eco_2_congestion_repaired.rpt
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $build_dir/eco_2_congestion.rpt
report_overflow $build_dir/eco_2_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
global_route -start_incremental

# Repair
# The router's own options keep the repair to failing paths, so that the frozen cells stay as they are
set eco_setup_options {}
set eco_hold_options {}
run_hook repair_options
run_hook eco/repair_options
repair_design
functional_mode
repair_timing -setup -setup_margin $route_setup_margin {*}$eco_setup_options
flow_mode

# Only new and resized cells move
set changed [changed_cells $before]
legalize_new $changed
global_connect
check_placement -verbose

# Nets at every new, resized or moved cell are routed again
set touched [dict create]
foreach inst [changed_cells $before] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
destroy_wires [dict keys $touched]
puts "eco: [llength $changed] cells added or resized by repair, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/eco_2_congestion_repaired.rpt
report_overflow $build_dir/eco_2_congestion_repaired.rpt

# Antennas
# ASAP7's technology LEF has no antenna rules, so the check finds nothing and the repair adds nothing.
check_antennas
repair_antennas
check_antennas

write_stage eco_2_repair

# Reports
estimate_parasitics -global_routing
report_stage_timing eco_2
report_design_area
