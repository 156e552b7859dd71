# Hold buffers of the final Kanab-KGEN layout that the timer no longer needs, one corner a session
# (HOLD_CORNER). Buffers in series form a chain, and a chain's buffers count as unneeded as long as
# the worst hold slack through the chain, less their delays, still leaves the flow's hold margin.
# The count is then tested by removing all of them at once.
source [file join [file dirname [info script]] backend_settings.tcl]

set corner $::env(HOLD_CORNER)
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $build_dir/kgen.odb
set ::clock_tree_built 1
read_stage_constraints
read_spef $::env(HOLD_SPEF)

# The flow's constraints leave scan_en free, so shift paths are timed as well
proc delay_through {name} {
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  return [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                    [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
}

# Chains: hold buffers in series (or branching), from the one whose driver is no hold buffer
set block [ord::get_db_block]
set chains {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {[string match hold* $driver]} {
    continue
  }
  set chain {}
  set waiting [list $inst]
  while {[llength $waiting] > 0} {
    set current [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    lappend chain [$current getName]
    foreach iterm [[[$current findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match hold* [[$iterm getInst] getName]]} {
        lappend waiting [$iterm getInst]
      }
    }
  }
  lappend chains $chain
}

# In each chain the slowest buffers go first, while the chain's worst slack keeps the margin
set total 0
set unneeded {}
foreach chain $chains {
  set slack inf
  set delays {}
  foreach name $chain {
    set slack [expr {min($slack, [get_property [get_pins $name/Y] slack_min])}]
    lappend delays [list $name [delay_through $name]]
    incr total
  }
  set spare [expr {$slack - $hold_margin}]
  foreach entry [lsort -real -decreasing -index 1 $delays] {
    lassign $entry name delay
    if {$delay <= $spare} {
      set spare [expr {$spare - $delay}]
      lappend unneeded $name
    }
  }
}
if {$total == 0} {
  error "hold_buffers: no hold buffer found"
}
set before [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]

# All of them taken out at once, as a test of the count. The joined nets lose their parasitics and
# are timed without wire, which only shortens hold paths.
if {[llength $unneeded] > 0} {
  remove_buffers {*}$unneeded
}
set after [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]

set out [open $::env(HOLD_REPORT) w]
puts $out [format "corner %s: %d of %d hold buffers in %d chains are unneeded for a hold margin of %.0f ps" \
  $corner [llength $unneeded] $total [llength $chains] $hold_margin]
puts $out [format "worst hold slack %.1f ps as routed, %.1f ps with all of them removed" $before $after]
foreach name $unneeded {
  puts $out $name
}
close $out
puts [format "hold_buffers: corner %s, %d of %d unneeded, worst hold %.1f ps, %.1f ps without them" \
  $corner [llength $unneeded] $total $before $after]
