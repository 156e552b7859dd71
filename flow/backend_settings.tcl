# Kanab-KGEN back-end settings, by stage of the flow
source [file join [file dirname [info script]] settings.tcl]

# Corners
# Setup is repaired at the slow corner and hold at the fast one. The SRAMs have one typical view,
# which serves both, with the derate of the constraints.
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend fast_libs $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_${stamp}
  }
}
foreach master $macro_masters {
  lappend fast_libs $lib_dir/$master.lib
}

proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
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
set hold_margin 10

# Routing
set route_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.15 M7 0.15}
set route_congestion_iterations 100
set route_time_limit 5400
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set physical_masters {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
