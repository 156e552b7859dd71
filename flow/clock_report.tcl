# Clock-tree report of the final Kanab-KGEN layout, for one corner a session (CLOCK_CORNER): insertion
# delay and skew of each clock's registers, of its port registers, of the registers behind each
# clock gate against the free ones, the SRAM clock pins' lead, and the worst clock-pin slew.
# Wires come from the hand-off parasitics. Figures are the flow's own; sign-off judges the clocks.
source [file join [file dirname [info script]] backend_settings.tcl]

set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $build_dir/kgen.odb
set ::clock_tree_built 1
read_stage_constraints
functional_mode
read_spef $::env(CLOCK_SPEF)

set out [open $report_file w]
proc say {text} {
  puts $::out $text
  puts "clock_report: $text"
}

proc spread {arrivals} {
  if {[llength $arrivals] == 0} {
    error "clock_report: no arrival to report"
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [list [llength $arrivals] $low [mean $arrivals] $high [expr {$high - $low}]]
}

# Registers that take a functional input port or drive a functional output port. Clock, reset and
# scan ports are left out: scan_en alone reaches every flop.
proc is_data_port {name} {
  return [regexp {^(s_axis_|m_axis_|s_axil_|irq)} $name]
}
proc plain_name {object} {
  # names compare without the escapes that either side may put before brackets
  return [string map {\\ ""} [get_full_name $object]]
}
set port_pins [dict create]
foreach port [all_inputs -no_clocks] {
  if {[is_data_port [get_full_name $port]]} {
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      dict set port_pins [plain_name [get_cells -of_objects $end]] 1
    }
  }
}
foreach port [all_outputs] {
  if {[is_data_port [get_full_name $port]]} {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $start is_register_clock]} {
        dict set port_pins [plain_name [get_cells -of_objects $start]] 1
      }
    }
  }
}

say "corner $corner, wires from [file tail $::env(CLOCK_SPEF)], functional mode (scan_en = 0)"
foreach clock {core_clk ctrl_clk} {
  set all {}
  set ports {}
  foreach pin [clock_sinks $clock] {
    set arrival [clock_arrival [get_pins $pin]]
    lappend all $arrival
    if {[dict exists $port_pins [string map {\\ ""} [file dirname $pin]]]} {
      lappend ports $arrival
    }
  }
  lassign [spread $all] count low average high skew
  say [format "%s: %d registers, insertion %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" \
         $clock $count $low $average $high $skew]
  if {[llength $ports] > 0} {
    lassign [spread $ports] count low port_mean high skew
    set worst [expr {max($high - $average, $average - $low)}]
    say [format "%s port registers: %d, insertion %.1f to %.1f ps, skew %.1f ps, at most %.1f ps from the clock's mean" \
           $clock $count $low $high $skew $worst]
  } else {
    say "$clock port registers: none"
  }
}

# Registers behind each clock gate against the core clock's free registers
set free {}
set gated [dict create]
foreach pin [clock_sinks core_clk] {
  set gate ""
  # walk up the clock network through buffers until a gate or the port
  set net [[[ord::get_db_block] findITerm $pin] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      break
    }
    if {[string match ICG* [[$source getMaster] getName]]} {
      set gate [$source getName]
      break
    }
    set net "NULL"
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  set arrival [clock_arrival [get_pins $pin]]
  if {$gate eq ""} {
    lappend free $arrival
  } else {
    dict lappend gated $gate $arrival
  }
}
set free_mean [mean $free]
foreach gate [lsort [dict keys $gated]] {
  lassign [spread [dict get $gated $gate]] count low average high skew
  say [format "gated by %s: %d registers, mean insertion %.1f ps (%+.1f ps from the free registers' %.1f), skew %.1f ps" \
         $gate $count $average [expr {$average - $free_mean}] $free_mean $skew]
}

# SRAM clock pins: arrival and lead over the registers in their input cone
foreach {pin lead registers} [sram_leads max] {
  say [format "%s: arrival %.1f ps, %.1f ps ahead of %d input registers" $pin \
         [clock_arrival [get_pins $pin]] $lead $registers]
}

say [worst_clock_pin_slew]
close $out
