# ECO of Kanab-KGEN on the frozen routed database: the changed cones, placed, clocked and stitched
source [file join [file dirname [info script]] backend_settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
source [file join [file dirname [info script]] eco_scan.tcl]

read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_stage_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers
set frozen_cells [llength [$block getInsts]]

# Edits
source $::env(ECO_EDITS)
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them registers, [llength $old_nets] points rewired"

# Dead logic
sweep $old_nets
foreach flop $removed_flops {
  remove_register $flop
}
puts "eco: $swept cells swept, [llength $removed_flops] of them registers"

# Places
place_near_neighbours $new_cells
spread_new $new_cells
legalize_new $new_cells

# Clocks, scan enable and chains
set new_clock_leaves {}
connect_clocks $new_flops
legalize_new $new_clock_leaves
set lockups [stitch_new_flops $new_flops]
if {[llength $lockups] > 0} {
  legalize_new $lockups
}
write_chain_list $build_dir/scan_chains.txt

global_connect
check_placement -verbose

# Every touched net loses its wires, so that the router takes it whole. The global routes follow
# in the repair stage.
destroy_wires [dict keys $touched]
puts "eco: [dict size $touched] nets touched"

write_stage eco_1_import
set file [open $build_dir/eco_1_touched.txt w]
puts $file [join [dict keys $touched] "\n"]
close $file

# Reports
puts "eco: [llength [$block getInsts]] cells against $frozen_cells frozen, without fill"
estimate_parasitics -placement
report_stage_timing eco_1
report_design_area
