# Hold buffers of the final Kanab-KGEN layout that the timer no longer needs, one corner a session
# (HOLD_CORNER), with the hand-off parasitics (HOLD_SPEF). The flow's constraints leave scan_en free,
# so shift and functional paths are timed together.
#
# A hold buffer counts as unneeded only if the layout, with it and every other counted buffer
# removed, still keeps the flow's hold margin at every endpoint that kept it before (and loses
# nothing at an endpoint that was already below it). The count goes in two steps:
#   1. Each buffer's delay is the latest change of arrival from its driver's output to its loads,
#      over rise and fall, which holds its own wires. Taken in order of delay, a buffer is counted
#      when every endpoint in its fan-out still has that much slack over the margin, after the
#      buffers counted before it; its delay is then taken from each of those endpoints. An endpoint
#      behind several counted buffers thus pays for all of them, whether or not one path holds them.
#   2. All counted buffers are removed at once and the endpoints timed again. A joined net keeps the
#      extracted wires of the buffer's input net alone: the output wire's delay and capacitance are
#      left out, which only shortens hold paths (the loads' sharper slew is the one effect not
#      bounded this way). An endpoint
#      that lost the margin fails the count: the buffers in its fan-in are written to
#      HOLD_EXCLUDE, the session ends with exit code 3, and the next round leaves them out.
# HOLD_FORCE names buffers (or "auto") that are put on the list whatever their slack; with it, a failed
# removal ends the count as failed (exit code 1), which shows that the removal test can fail.
source [file join [file dirname [info script]] backend_settings.tcl]

set corner $::env(HOLD_CORNER)
# HOLD_MARGIN judges a layout against another flow's margin, such as an earlier release's
if {[info exists ::env(HOLD_MARGIN)] && $::env(HOLD_MARGIN) ne ""} {
  set hold_margin $::env(HOLD_MARGIN)
}
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $build_dir/kgen.odb
# The port budgets take a reference register's clock arrival, found when the constraints are read,
# so the wires come first, as in sign-off
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_stage_constraints

# Buffers left out by earlier rounds, one name a line
set excluded [dict create]
if {[info exists ::env(HOLD_EXCLUDE)] && [file exists $::env(HOLD_EXCLUDE)]} {
  set file [open $::env(HOLD_EXCLUDE)]
  foreach name [split [read $file]] {
    if {$name ne ""} {
      dict set excluded $name 1
    }
  }
  close $file
}
# Names to force onto the list, or "auto" for the buffer that the count finds most needed
set forced {}
if {[info exists ::env(HOLD_FORCE)] && $::env(HOLD_FORCE) ne ""} {
  set forced [split $::env(HOLD_FORCE) ,]
}

set worst_before [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]

# Step 1: the count
set count [count_hold_buffers $hold_margin $excluded]
if {[llength [dict get $count buffers]] == 0} {
  error "hold_buffers: no hold buffer found"
}
dict with count {}

# A bad input for the removal test: buffers put on the list whatever their slack. "auto" takes the
# one left off the list whose delay most exceeds the spare slack of its endpoints.
if {$forced eq "auto"} {
  set forced {}
  set counted [dict create]
  foreach name $unneeded {
    dict set counted $name 1
  }
  set worst_excess 0.0
  foreach name $buffers {
    if {[dict exists $counted $name] || [llength [dict get $endpoints_of $name]] == 0} {
      continue
    }
    set least inf
    foreach end [dict get $endpoints_of $name] {
      set least [expr {min($least, [dict get $spare $end])}]
    }
    set excess [expr {[dict get $delays $name] - $least}]
    if {$excess > $worst_excess} {
      set worst_excess $excess
      set forced [list $name]
    }
  }
  puts [format "hold_buffers: %s forced onto the list, %.1f ps more delay than its endpoints spare" $forced $worst_excess]
}
foreach name $forced {
  if {$name ni $buffers} {
    error "hold_buffers: $name, given to be forced onto the list, is not a hold buffer"
  }
  if {$name ni $unneeded} {
    lappend unneeded $name
  }
}

# Step 2: the removal test
report_parasitic_annotation
if {[llength $unneeded] > 0} {
  remove_buffers {*}$unneeded
}
report_parasitic_annotation
set worst_after [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
set lost {}
dict for {end before} $slack_before {
  set after [endpoint_slack $end]
  if {$after < min($hold_margin, $before) - 0.001} {
    lappend lost [list $end $before $after]
  }
}
if {$worst_after < min($hold_margin, $worst_before) - 0.001 && [llength $lost] == 0} {
  lappend lost [list "worst path" $worst_before $worst_after]
}

set out [open $::env(HOLD_REPORT) w]
puts $out [format "corner %s: %d of %d hold buffers (%.1f%%) are unneeded for a hold margin of %.0f ps, %d left out by earlier rounds" \
  $corner [llength $unneeded] [llength $buffers] [expr {100.0 * [llength $unneeded] / [llength $buffers]}] $hold_margin [dict size $excluded]]
puts $out [format "worst hold slack %.1f ps as routed, %.1f ps with all of them removed" $worst_before $worst_after]
puts $out [format "endpoints that lost the margin when they were removed: %d" [llength $lost]]
foreach entry $lost {
  lassign $entry end before after
  if {$end ne "worst path"} {
    set end [get_full_name $end]
  }
  puts $out [format "lost: %s %.1f ps before, %.1f ps after" $end $before $after]
}
foreach name $unneeded {
  puts $out [format "%s %.1f" $name [dict get $delays $name]]
}
close $out
puts [format "hold_buffers: corner %s, %d of %d unneeded, worst hold %.1f ps, %.1f ps without them, %d endpoints lost the margin" \
  $corner [llength $unneeded] [llength $buffers] $worst_before $worst_after [llength $lost]]

if {[llength $lost] > 0} {
  if {[llength $forced] > 0} {
    puts "hold_buffers: FAILED: the removal test rejects the list with [join $forced {, }] forced onto it"
    exit 1
  }
  # The counted buffers in the fan-in of each endpoint that lost the margin are left out next round
  set again {}
  foreach entry $lost {
    set end [lindex $entry 0]
    foreach name $unneeded {
      if {$end in [dict get $endpoints_of $name]} {
        lappend again $name
      }
    }
  }
  if {[llength $again] == 0} {
    puts "hold_buffers: FAILED: endpoints lost the margin, but no counted buffer lies in their fan-in"
    exit 1
  }
  set file [open $::env(HOLD_EXCLUDE) a]
  puts $file [join [lsort -unique $again] \n]
  close $file
  puts "hold_buffers: [llength [lsort -unique $again]] buffers are left out of the next round"
  exit 3
}
