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
# Port budgets read again on extracted wires, as in the frozen routed stage
read_stage_constraints
report_stage_timing eco_4_before

set block [ord::get_db_block]
set db [ord::get_db]
set before [cell_snapshot]

# Repair
# Hold is repaired here alone: the sweep takes loads off frozen nets, whose paths then run faster.
# On this layout sign-off reads hold up to 13.7 ps shorter than this extraction does, at registers
# of the second product slice whose gated clock it puts 13 to 14 ps later (runs/record-1.3.rst), more
# than the frozen flow's margin covers, so the ECO repairs to 16 ps and its routed hold must end at
# 14 ps or more.
set hold_margin 16
set hold_floor 14.0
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
require_hold_options $eco_hold_options
repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options

# Hold buffers that the ECO left unneeded. The frozen layout's hold buffers were placed for its own
# paths; the ECO puts new logic before some endpoints, links new flops into the scan chains and routes
# every net globally anew, so some of them now only add delay. Those that the count of
# flow/hold_buffers.tcl finds unneeded on this stage's wires go, their nets are routed again, and
# hold repair then mends any end that their removal took below the margin.
set count [count_hold_buffers $hold_margin [dict create]]
set recovered [dict get $count unneeded]
set recovery_nets {}
foreach name $recovered {
  foreach pin {A Y} {
    lappend recovery_nets [[[$block findInst $name] findITerm $pin] getNet]
  }
}
set recovery_nets [lmap net $recovery_nets {$net getName}]
if {[llength $recovered] > 0} {
  remove_buffers {*}$recovered
  repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options
}
puts "eco: [llength $recovered] of [llength [dict get $count buffers]] hold buffers removed as unneeded"

# Every new, resized or moved cell is legalized, and the nets at its pins (with any others named) are
# routed again; the stage is then written and its wires extracted.
proc route_changes {before extra_nets round} {
  set block [ord::get_db_block]
  set changed [changed_cells $before]
  legalize_new $changed
  filler_placement $::filler_masters
  global_connect
  check_placement -verbose

  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name $extra_nets {
    if {[$block findNet $name] ne "NULL"} {
      dict set touched $name 1
    }
  }
  destroy_wires [dict keys $touched]
  puts "eco: [llength $changed] cells added or resized on extracted wires ($round), [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $::build_dir/eco_4_congestion_$round.rpt
  report_overflow $::build_dir/eco_4_congestion_$round.rpt

  eco_detailed_route $::build_dir/eco_4_route_drc.rpt
  write_stage eco_4_routed

  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
  read_stage_constraints
}

route_changes $before $recovery_nets timing

# Slew and load limits on the extracted wires. A hold buffer that the recovery removed can have been
# the only drive of a long wire (a weak scan flop's output, on this layout), and the repairs above see
# the merged net without wires, so a round of repair_design on the extracted wires mends what is left.
proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
# The rerouted wire can come out a little longer than the one repaired, so each round aims 10% under
# the limits, and at most three rounds are run.
set violations [electrical_violations]
puts "eco: $violations slew or load violations on extracted wires"
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  set before [cell_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  route_changes $before {} electrical_$round
  set violations [electrical_violations]
  puts "eco: $violations slew or load violations on extracted wires after round $round"
}
if {$violations > 0} {
  report_check_types -max_slew -max_capacitance -violators
  error "eco: $violations slew or load violations on extracted wires after repair"
}

# Reports on extracted wires
report_stage_timing eco_4
report_design_area
check_routed_hold eco
