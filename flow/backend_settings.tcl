# Kanab-KGEN back-end settings, by stage of the flow
source [file join [file dirname [info script]] settings.tcl]

# Corners
# Setup is repaired at the slow corner and hold at the fast one. The SRAMs have one typical view,
# which serves every corner, with the derate of the constraints.
proc corner_libraries {corner} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend libs $::lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${stamp}
    }
  }
  foreach master $::macro_masters {
    lappend libs $::lib_dir/$master.lib
  }
  return $libs
}

proc read_corner_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# The platform's fast RVT library of simple gates is a later revision, whose XOR and XNOR cells
# carry an arc group that the slow one lacks (STA-1122). The timer passes those groups by, and the
# constraints may bring that warning up when they time the tree, so it alone is let through here.
proc read_stage_constraints {} {
  sta::redirect_string_begin
  read_sdc $::sdc_file
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line] && ![string match {*STA-1122*} $line]} {
      error "constraints: $line"
    }
  }
}

# The router's own commands live in hook files, one per stage and step, which are optional
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set file [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $file]} {
    puts "hook: $file"
    uplevel #0 [list source $file]
  }
}

# Setup is repaired in functional mode, with scan_en held low as sign-off holds it there. The
# flow's constraints leave scan_en free, which times every shift path at the core period, and
# hold is repaired that way, for both modes at once.
proc functional_mode {} {
  set_case_analysis 0 [get_ports $::scan_enable_port]
}

proc flow_mode {} {
  unset_case_analysis [get_ports $::scan_enable_port]
}

# Markers in a report of the router's checker
proc count_markers {report} {
  set file [open $report]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  return $markers
}

# Slack of the stage, with the functional paths apart
# Paths from scan_en carry the shift budget, which sign-off times in shift mode alone, so they are
# reported apart from the functional ones.
proc report_stage_timing {stage} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  set functional_starts [all_registers]
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne $::scan_enable_port} {
      lappend functional_starts $port
    }
  }
  set path [lindex [find_timing_paths -from $functional_starts -path_delay max -sort_by_slack] 0]
  puts [format "functional setup slack %.1f ps" [get_property $path slack]]
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack -corner fast] 0]
  puts [format "hold slack at the fast corner %.1f ps" [get_property $path slack]]
  report_checks -path_delay max -from $functional_starts -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::build_dir/${stage}_setup_paths.rpt
  report_checks -path_delay max -from [get_ports $::scan_enable_port] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::build_dir/${stage}_scan_enable_paths.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 -corner fast > $::build_dir/${stage}_hold_paths.rpt
  report_clock_skew
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Hold repair on the routed database needs the router's option that limits it to the ends that miss
# the margin (tools/hooks/hold_options.tcl); without it the repair pads ends that meet it as well.
proc require_hold_options {options} {
  if {[llength $options] == 0} {
    error "hold repair: no options limit it to the ends that miss the margin (hold_options hook)"
  }
}

# Hold at the fast corner of the routed layout, on the extraction read last, against the floor
proc check_routed_hold {tag} {
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
  set slack [get_property $path slack]
  if {$slack < $::hold_floor} {
    error [format "%s: hold slack %.1f ps on extracted wires, under the floor of %.1f ps" $tag $slack $::hold_floor]
  }
  puts [format "%s: hold slack %.1f ps on extracted wires, floor %.1f ps" $tag $slack $::hold_floor]
}

# Hold buffers
# Instances of hold repair are named hold*. A buffer's delay is the latest change of arrival from its
# driver's output to its loads, over rise and fall, which holds its own wires.
proc earliest {pin} {
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
}

proc delay_through {name} {
  set input_net [get_nets -of_objects [get_pins $name/A]]
  set driver [get_pins -of_objects $input_net -filter "direction == output"]
  if {$driver eq ""} {
    set driver [get_ports -of_objects $input_net]
  }
  lassign [earliest [lindex $driver 0]] driver_rise driver_fall
  set delay 0.0
  set output_net [get_nets -of_objects [get_pins $name/Y]]
  foreach load [concat [get_pins -of_objects $output_net -filter "direction == input"] [get_ports -quiet -of_objects $output_net]] {
    lassign [earliest $load] rise fall
    set delay [expr {max($delay, $rise - $driver_rise, $fall - $driver_fall, $rise - $driver_fall, $fall - $driver_rise)}]
  }
  return $delay
}

proc endpoint_slack {pin} {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

# The hold buffers that can go while every endpoint keeps the margin (or, below it, what it has).
# Taken in order of delay, a buffer is counted when every endpoint in its fan-out still has that much
# slack over the margin, after the buffers counted before it; its delay is then taken from each of
# those endpoints, so that an endpoint behind several counted buffers pays for all of them. Buffers
# named in the dict excluded are left on. Returns a dict of buffers (all of them), unneeded (in the
# order counted), delays and endpoints_of (by buffer, endpoints as the timer's objects, which outlive
# the removal of buffers elsewhere), slack_before (by endpoint) and spare (what each endpoint has left).
proc count_hold_buffers {margin excluded} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend buffers [$inst getName]
    }
  }
  set entries {}
  set delays [dict create]
  set endpoints_of [dict create]
  set slack_before [dict create]
  foreach name $buffers {
    set ends [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]
    dict set endpoints_of $name $ends
    foreach end $ends {
      if {![dict exists $slack_before $end]} {
        dict set slack_before $end [endpoint_slack $end]
      }
    }
    set delay [delay_through $name]
    lappend entries [list $name $delay]
    dict set delays $name $delay
  }
  set spare [dict create]
  dict for {end slack} $slack_before {
    dict set spare $end [expr {$slack - $margin}]
  }
  set unneeded {}
  foreach entry [lsort -real -increasing -index 1 $entries] {
    lassign $entry name delay
    if {[dict exists $excluded $name]} {
      continue
    }
    set fits [expr {[llength [dict get $endpoints_of $name]] > 0}]
    foreach end [dict get $endpoints_of $name] {
      if {[dict get $spare $end] < $delay} {
        set fits 0
        break
      }
    }
    if {$fits} {
      lappend unneeded $name
      foreach end [dict get $endpoints_of $name] {
        dict set spare $end [expr {[dict get $spare $end] - $delay}]
      }
    }
  }
  return [dict create buffers $buffers unneeded $unneeded delays $delays endpoints_of $endpoints_of \
    slack_before $slack_before spare $spare]
}

# Clock trees
proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock arrival at a pin, the latest (max) or the earliest (min) over the corners
proc clock_arrival {pin {side max}} {
  return [get_property $pin arrival_${side}_rise]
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

proc mean_register_arrival {port_name {side max}} {
  return [mean [lmap pin [clock_sinks $port_name] {clock_arrival [get_pins $pin] $side}]]
}

# Lead of each SRAM clock over the mean clock arrival of the registers in its input cone
proc sram_leads {{side max}} {
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set arrivals {}
    foreach start [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] -startpoints_only] {
      if {[get_property $start is_register_clock]} {
        lappend arrivals [clock_arrival $start $side]
      }
    }
    set pin [get_pins $name/$::sram_clock_pin]
    lappend leads [get_full_name $pin] [expr {[mean $arrivals] - [clock_arrival $pin $side]}] [llength $arrivals]
  }
  return $leads
}

# Clock balance and SRAM leads at both corners
proc report_clock_balance {tag} {
  foreach side {max min} corner {slow fast} {
    puts [format "%s: mean clock arrival at the %s corner: core_clk %.1f ps, ctrl_clk %.1f ps" $tag $corner \
      [mean_register_arrival core_clk $side] [mean_register_arrival ctrl_clk $side]]
    set leads {}
    foreach {pin lead registers} [sram_leads $side] {
      lappend leads $lead
    }
    puts [format "%s: SRAM clock lead at the %s corner %.1f to %.1f ps" $tag $corner \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }
}

# Worst slew at the clock pins of registers, gates and SRAMs, at the slow corner
proc worst_clock_pin_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [format "clock pin slew at most %.1f ps (%s)" $worst $worst_pin]
}

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 25
set clock_max_slew 55
set sram_clock_pin clk
set sram_clock_lead 60
set sram_clock_tolerance 20
set ctrl_clock_tolerance 10
set ctrl_delay_buffer BUFx4_ASAP7_75t_L
set small_clock_registers 10
set small_clock_buffer BUFx4_ASAP7_75t_L

# Timing repair after the tree
set cts_setup_margin 10

# Hold is repaired once, on the routed database's extracted wires, and only at the ends that miss the
# margin. On release 1.1's layouts each stage's repair (placement estimates, global routes, extracted
# wires) padded ends that already met its margin and stacked on the one before, and the count of
# unneeded buffers found 3,848 of 6,328 (frozen) and 4,102 of 6,366 (ECO) (runs/hold-cause.rst).
# The margin covers the extraction's disagreement with sign-off's at the ends within 40 ps of hold,
# measured on both 1.1 layouts: the flow's extraction read hold up to 11.5 ps better, at registers
# behind the product slices' clock gates whose clock it reads 9 to 13 ps early.
set hold_margin 12
# The routed layout's hold at the fast corner, on the final extraction, may fall a little under the
# margin where rerouting shortened a repaired path, but not under the worst optimism measured (11.5 ps
# on release 1.1's layouts, 11.7 and 11.8 ps on release 1.2's, runs/hold-recovery-1.2.rst): below it
# sign-off may read a miss, and the stage fails.
set hold_floor 11.8

# Routing
# A reserve on M4 and above overflowed the north strip over band 2, where the wires that leave
# the lane channels turn east and west, so only M2 and M3 keep one for pin access.
set route_adjustments {M2 0.1 M3 0.1 M4 0 M5 0 M6 0 M7 0}
set route_congestion_iterations 100
set route_time_limit 5400
set route_setup_margin 5
lassign [split $signal_layers -] route_bottom_layer route_top_layer

# Fill of each threshold voltage, since a row's implant follows the cells beside it. The decap
# cells fill wide gaps with few instances, and go in before detailed routing because they carry
# M1 shapes of their own.
set filler_masters {}
foreach tag $vt_tags {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${size}_ASAP7_75t_$tag
  }
}
set physical_masters [concat $tap_cell $filler_masters]
