# Routed-database ECO of Kanab-KGEN: the control clock on extracted wires, the last setup violations and
# the layout's hold repair
source [file join [file dirname [info script]] backend_settings.tcl]

read_corner_libraries
read_db $build_dir/8_detail_route.odb
set ::clock_tree_built 1
read_stage_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
# The port budgets take a reference register's clock arrival, chosen when the constraints are read:
# read again on extracted wires, they choose the register that sign-off chooses
read_stage_constraints
report_stage_timing 8_eco_before

# Cells as routed
set block [ord::get_db_block]
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Control clock on extracted wires
# The clock tree stage balanced the control clock's delay buffers against an estimate of the core
# tree, which extraction finds about 13% faster, while the buffers have almost no wire to misjudge.
# Buffers are taken out of the chain or added to it so that both corners come closest.
report_clock_balance eco
set chain {}
foreach inst [$block getInsts] {
  if {[string match ctrl_clock_delay* [$inst getName]]} {
    lappend chain [$inst getName]
  }
}
set best_change 0
if {[llength $chain] > 0} {
  set slow_gap [expr {[mean_register_arrival ctrl_clk max] - [mean_register_arrival core_clk max]}]
  set fast_gap [expr {[mean_register_arrival ctrl_clk min] - [mean_register_arrival core_clk min]}]
  set delay_buffer [lindex $chain 0]
  set slow_step [expr {[clock_arrival [get_pins $delay_buffer/Y] max] - [clock_arrival [get_pins $delay_buffer/A] max]}]
  set fast_step [expr {[clock_arrival [get_pins $delay_buffer/Y] min] - [clock_arrival [get_pins $delay_buffer/A] min]}]
  set best_gap [expr {max(abs($slow_gap), abs($fast_gap))}]
  for {set change -4} {$change <= [llength $chain]} {incr change} {
    set gap [expr {max(abs($slow_gap - $change * $slow_step), abs($fast_gap - $change * $fast_step))}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best_change $change
    }
  }
  if {$best_change > 0} {
    remove_buffers {*}[lrange $chain 0 [expr {$best_change - 1}]]
  }
  for {set added 0} {$added < -$best_change} {incr added} {
    insert_buffer -buffer_cell $ctrl_delay_buffer -net [get_nets [[[$block findBTerm ctrl_clk] getNet] getName]] \
      -buffer_name ctrl_clock_delay -net_name ctrl_clock_delay
  }
  puts [format "eco: control clock delay buffers %d, worst gap to the core clock %.1f ps" \
    [expr {[llength $chain] - $best_change}] $best_gap]
}
set clock_nets [list [[$block findBTerm ctrl_clk] getNet]]
foreach inst [$block getInsts] {
  if {[string match ctrl_clock_delay* [$inst getName]]} {
    lappend clock_nets [[$inst findITerm Y] getNet]
  }
}
report_clock_balance eco

# Repair
remove_fillers
global_route -start_incremental
run_hook repair_options
functional_mode
repair_timing -setup -setup_margin 0
flow_mode
# Hold, in both modes at once, to the margin of the settings at the ends that miss it, and no further
set hold_options {}
run_hook hold_options
require_hold_options $hold_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
filler_placement $filler_masters
global_connect
check_placement -verbose

# The router reroutes only nets without wires, so every net at a new, resized or moved cell loses its own
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] &&
      [dict get $routed_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $clock_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $build_dir/8_eco_drc.rpt -droute_time_limit $route_time_limit \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
puts "route: [count_markers $build_dir/8_eco_drc.rpt] markers from the router's checker"

# The database and DEF before any extraction
write_stage 8_eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
read_stage_constraints
report_stage_timing 8_eco
report_design_area
check_routed_hold eco
