# Clock trees of Kanab-KGEN, then setup repair at the slow corner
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

# A buffer at every port that switches, which sign-off asks for and later repairs leave in place
buffer_ports -inputs -outputs

# SRAM clock pins ahead of their registers
# Every SRAM input has a 50 ps hold time, against about 35 ps of clock-to-output of the registers
# that drive it at the fast corner. The tree clocks each SRAM sram_clock_lead ahead of the
# registers instead, and the write paths give up that time. The tree options build the latency
# set on these pins as skew, and the latency itself is removed once the tree stands.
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

set core_mean [mean_register_arrival core_clk max]
set early_srams 0
foreach {pin lead registers} [sram_leads max] {
  puts [format "cts: %-28s lead %5.1f ps over %d registers" $pin $lead $registers]
  if {abs($lead - $sram_clock_lead) <= $sram_clock_tolerance} {
    incr early_srams
  }
}
if {$early_srams != [llength $sram_clock_pins]} {
  error "cts: [expr {[llength $sram_clock_pins] - $early_srams}] SRAMs are clocked more than $sram_clock_tolerance ps off their lead"
}

# Control clock to the core clock's mean arrival, so that the 2:1 crossings see little skew
for {set round 0} {$round < 40} {incr round} {
  set ctrl_mean [mean_register_arrival ctrl_clk max]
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

# Port budgets now follow the built tree
set ::clock_tree_built 1
read_stage_constraints
estimate_parasitics -placement

# Repair of setup at the slow corner. Hold waits for the routed database (flow/8_eco.tcl), whose
# extraction agrees with sign-off's; hold repaired on this placement's estimates was padded again
# at each later stage.
run_hook repair_options
repair_design
functional_mode
repair_timing -setup -setup_margin $cts_setup_margin
flow_mode
detailed_placement
check_placement -verbose

global_connect
write_stage 6_cts

# Reports
estimate_parasitics -placement
report_stage_timing 6
report_clock_min_period
report_design_area
