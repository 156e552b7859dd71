# ECO of Kanab-KGEN: the last timing repair on extracted wires, then the changed nets routed again
source [file join [file dirname [info script]] backend_settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

read_corner_libraries
read_db $build_dir/eco_3_route.odb
set ::clock_tree_built 1
read_stage_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
report_stage_timing eco_4_before

set block [ord::get_db_block]
set db [ord::get_db]
set before [cell_snapshot]

# Repair
# Hold is repaired to the frozen flow's margin before routing, not the routed stage's smaller one:
# the sweep takes loads off frozen nets, whose paths then run faster, and on the gated product
# trees sign-off read such a path 6 ps shorter in hold than this extraction does.
remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set eco_setup_options {}
set eco_hold_options {}
run_hook repair_options
run_hook eco/repair_options
functional_mode
repair_timing -setup -setup_margin 0 {*}$eco_setup_options
flow_mode
repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options

set changed [changed_cells $before]
legalize_new $changed
filler_placement $filler_masters
global_connect
check_placement -verbose

# Nets at every new, resized or moved cell are routed again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
destroy_wires [dict keys $touched]
puts "eco: [llength $changed] cells added or resized on extracted wires, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/eco_4_congestion.rpt
report_overflow $build_dir/eco_4_congestion.rpt

eco_detailed_route $build_dir/eco_4_route_drc.rpt
write_stage eco_4_routed

# Reports on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
report_stage_timing eco_4
report_design_area
