# Clock trees of Kanab-KGEN, then setup and hold repair at the slow and fast corners
source [file join [file dirname [info script]] backend_settings.tcl]

read_corner_libraries
read_db $build_dir/5_detail_place.odb
read_stage_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set_wire_rc -clock -layer $clock_wire_layer
run_hook cts_pre

set block [ord::get_db_block]

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Register clock pins of one clock, found through the buffers and gates of its network
proc clock_sinks {port_name} {
  set sinks {}
  set nets [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# SRAM clock pins ahead of their registers
# Every SRAM input has a 50 ps hold time, against about 35 ps of clock-to-output of the registers
# that drive it at the fast corner. The tree clocks each SRAM sram_clock_lead ahead of the
# registers instead, and the write paths give up that time. The tree builder takes the latency on
# each pin as skew to build and then removes it, so the constraints keep no latency.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_pins [get_pins [$inst getName]/$sram_clock_pin]
  }
}
set_clock_latency -$sram_clock_lead $sram_clock_pins

# Trees
set cts_options {}
run_hook cts_options
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew {*}$cts_options
unset_clock_latency $sram_clock_pins
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set core_mean [mean [lmap pin [clock_sinks core_clk] {clock_arrival [get_pins $pin]}]]
set early_srams 0
foreach pin $sram_clock_pins {
  set arrivals {}
  foreach start [get_fanin -to [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      lappend arrivals [clock_arrival $start]
    }
  }
  set lead [expr {[mean $arrivals] - [clock_arrival $pin]}]
  puts [format "cts: %-28s lead %5.1f ps over %d registers" [get_full_name $pin] $lead [llength $arrivals]]
  if {abs($lead - $sram_clock_lead) <= $sram_clock_tolerance} {
    incr early_srams
  }
}
if {$early_srams != [llength $sram_clock_pins]} {
  error "cts: [expr {[llength $sram_clock_pins] - $early_srams}] SRAMs are clocked more than $sram_clock_tolerance ps off their lead"
}

# Control clock to the core clock's mean arrival, so that the 2:1 crossings see little skew
set ctrl_sinks [clock_sinks ctrl_clk]
for {set round 0} {$round < 40} {incr round} {
  set ctrl_mean [mean [lmap pin $ctrl_sinks {clock_arrival [get_pins $pin]}]]
  if {$core_mean - $ctrl_mean <= $ctrl_clock_tolerance} {
    break
  }
  set root_net [[$block findBTerm ctrl_clk] getNet]
  insert_buffer -buffer_cell $ctrl_delay_buffer -net [get_nets [$root_net getName]] \
    -buffer_name ctrl_clock_delay -net_name ctrl_clock_delay
  estimate_parasitics -placement
}
puts [format "cts: control clock mean arrival %.1f ps against %.1f, %d delay buffers" $ctrl_mean $core_mean $round]

# A clock whose port drives registers directly still gets a buffer, so that it has a tree
foreach port {core_clk ctrl_clk} {
  set net [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr direct
    }
  }
  if {$direct > 0 && $direct <= $small_clock_registers} {
    insert_buffer -buffer_cell $small_clock_buffer -net [get_nets [$net getName]] \
      -buffer_name ${port}_root -net_name ${port}_root
    puts "cts: $port drove $direct registers directly and got a root buffer"
  }
}
detailed_placement
run_hook cts_post_tree

# Port budgets now follow the built tree
set ::clock_tree_built 1
read_stage_constraints
estimate_parasitics -placement

# Repair, setup at the slow corner and hold at the fast one
run_hook repair_options
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
run_hook cts_post_repair

global_connect
write_stage 6_cts

# Reports
estimate_parasitics -placement
report_clock_skew
report_clock_min_period
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build_dir/6_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -corner fast > $build_dir/6_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
