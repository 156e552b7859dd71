# Hold slack of every endpoint of a Kanab-KGEN database at the fast corner, with the wires of one
# source, for comparing what each hold-repairing stage saw with what the routed layout has.
#   HOLD_DB           database to time
#   HOLD_PARASITICS   placement (the clock-tree stage's estimate), global_routing (the global-route
#                     stage's estimate, from the routes kept in the database), extraction (the
#                     routed-database stage's own) or a SPEF file
#                     (global_route routes the database first, as the global-route stage does)
#   HOLD_OUTPUT       table, one row per endpoint whose worst hold path has less than HOLD_SLACK_MAX ps
#   HOLD_PATHS        endpoints, separated by commas, whose worst hold paths are written in full to
#                     HOLD_OUTPUT.paths
# The flow's constraints leave scan_en free, so shift and functional paths are both timed.
source [file join [file dirname [info script]] backend_settings.tcl]

foreach lib [corner_libraries fast] {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
source $platform_dir/setRC.tcl
set parasitics $::env(HOLD_PARASITICS)
switch -- $parasitics {
  placement {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  global_route {
    # routed here as the global-route stage routes, for a database that has no global routes yet
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $route_congestion_iterations
    estimate_parasitics -global_routing
  }
  extraction {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing
  }
  default {
    read_spef $parasitics
  }
}
# The port budgets take the clock arrival of a reference register, found when the constraints are read,
# so they are read on the wires as sign-off reads them
set ::clock_tree_built 1
read_stage_constraints
set slack_max [expr {[info exists ::env(HOLD_SLACK_MAX)] ? $::env(HOLD_SLACK_MAX) : 200}]

# Endpoint class: a flop's data input, its scan input, an SRAM input, an output port or another check
proc endpoint_class {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    return other
  }
  set master [$inst getMaster]
  set port [get_property $pin lib_pin_name]
  if {[$master isBlock]} {
    return sram
  }
  if {$port eq "SI"} {
    return scan_in
  }
  if {$port eq "SE"} {
    return scan_enable
  }
  if {$port eq "D"} {
    return flop_d
  }
  return other:[$master getName]/$port
}

set out [open $::env(HOLD_OUTPUT) w]
puts $out [join {endpoint class startpoint slack arrival required launch_clock capture_clock hold_time hold_buffers} \t]
set rows 0
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
               -slack_max $slack_max] {
  set path [$end path]
  set pins [$path pins]
  set endpoint [lindex $pins 0]
  # the launching register's clock pin, or the input port, is the start of the data path
  set start [lindex $pins end]
  set launch 0.0
  foreach pin [lreverse $pins] {
    if {[get_property $pin is_register_clock]} {
      set start $pin
      set launch [get_property $pin arrival_min_rise]
      break
    }
  }
  set buffers {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match hold* [get_full_name $cell]] && [get_property $pin direction] eq "output"} {
      lappend buffers [get_full_name $cell]
    }
  }
  puts $out [join [list [get_full_name $endpoint] [endpoint_class $endpoint] [get_full_name $start] \
    [format %.2f [sta::time_sta_ui [$end slack]]] \
    [format %.2f [sta::time_sta_ui [$end data_arrival_time]]] \
    [format %.2f [sta::time_sta_ui [$end data_required_time]]] \
    [format %.2f $launch] \
    [format %.2f [sta::time_sta_ui [$end target_clk_delay]]] \
    [format %.2f [sta::time_sta_ui [$end margin]]] \
    [join $buffers ,]] \t]
  incr rows
}
close $out
if {[info exists ::env(HOLD_PATHS)] && $::env(HOLD_PATHS) ne ""} {
  set paths [open $::env(HOLD_OUTPUT).paths w]
  foreach name [split $::env(HOLD_PATHS) ,] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "hold_endpoints: no endpoint $name"
    }
    sta::redirect_string_begin
    report_checks -path_delay min -to $pin -format full_clock_expanded -fields {slew cap} -digits 1
    puts $paths [sta::redirect_string_end]
  }
  close $paths
}
report_parasitic_annotation
puts "hold_endpoints: $rows endpoints under $slack_max ps with $parasitics wires in [file tail $::env(HOLD_DB)]"
