# Stand-alone constraints of one mode at one corner, with the port budgets counted on the routed block
source [file join [file dirname [info script]] backend_settings.tcl]

set corner $::env(VIEW_CORNER)
set sdc_file $::env(VIEW_SDC)
set output_file $::env(VIEW_OUTPUT)

# Routed block at this corner
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $build_dir/kgen.odb
read_spef $build_dir/views/kgen.spef
set ::clock_tree_built 1
read_stage_constraints

# Logical lines of the mode file, grouped into paragraphs at blank lines
set file [open $sdc_file]
set text [read $file]
close $file
set paragraphs {}
set paragraph {}
set line ""
foreach raw [split $text "\n"] {
  append line $raw
  if {[string index $line end] eq "\\"} {
    append line "\n"
    continue
  }
  if {[string trim $line] eq ""} {
    if {[llength $paragraph]} {
      lappend paragraphs $paragraph
    }
    set paragraph {}
  } else {
    lappend paragraph $line
  }
  set line ""
}
if {[llength $paragraph]} {
  lappend paragraphs $paragraph
}

# Reference registers
# The mode file asks for the register nearest the mean clock arrival. Its late arrival is added to
# input -max and taken off output -min, and its early one added to input -min and taken off output
# -max, which is the pessimistic side for a register at the top that launches or captures.
set references {}
foreach paragraph $paragraphs {
  foreach line $paragraph {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      set words [set ::$variable]
      if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "views_sdc: $variable is '$words', not a clock with a reference register"
      }
      set pin [lindex $words 3]
      dict set references $variable [dict create clock $clock pin [get_full_name $pin] \
        early [get_property $pin arrival_min_rise] late [get_property $pin arrival_max_rise]]
    }
  }
}
if {![dict size $references]} {
  error "views_sdc: $sdc_file measures no port budget against a clock"
}

proc budget_paragraph {} {
  set lines [list "# port budgets from the mean clock arrival at the port registers"]
  set names {}
  dict for {variable reference} $::references {
    lappend names "[dict get $reference pin] for [dict get $reference clock]"
  }
  set wrapped "# The routed block's register nearest the mean is [join $names { and }]. The early\
    and late clock arrival of each at the $::corner corner is added to its clock's input delays (late to\
    -max, early to -min) and taken off its output delays (early off -max, late off -min)."
  set row "#"
  foreach word [lrange [split $wrapped " "] 1 end] {
    if {$word eq ""} {
      continue
    }
    if {[string length "$row $word"] > 100} {
      lappend lines $row
      set row "#"
    }
    append row " $word"
  }
  lappend lines $row
  dict for {variable reference} $::references {
    foreach side {early late} {
      lappend lines [format "set %s_%s %.3f" [dict get $reference clock] $side [dict get $reference $side]]
    }
  }
  return $lines
}

# A port delay on a measured clock gets that clock and the reference register's arrival
proc port_delay {line} {
  if {![regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $line -> indent command variable rest]} {
    error "views_sdc: can't read '$line'"
  }
  if {![dict exists $::references $variable]} {
    error "views_sdc: '$line' uses $variable, which holds no measured clock"
  }
  if {![regexp {^-(max|min)\s+(\S+)\s+(.*)$} $rest -> side value objects]} {
    error "views_sdc: '$line' needs -max or -min before its delay"
  }
  set clock [dict get $::references $variable clock]
  set reference [dict get {set_input_delay,max late set_input_delay,min early
    set_output_delay,max early set_output_delay,min late} $command,$side]
  set arrival "\$${clock}_$reference"
  set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
  if {$value eq "0" && $sign eq "+"} {
    set delay $arrival
  } elseif {$value eq "0"} {
    set delay "\[expr {-$arrival}\]"
  } else {
    set delay "\[expr {$value $sign $arrival}\]"
  }
  return "$indent$command -clock $clock -$side $delay $objects"
}

# Rewrite
# The paragraph that builds the clock trees only once they exist becomes a plain propagated clock,
# and the one that sources the port-budget procedures becomes the measured arrivals.
set output {}
foreach paragraph $paragraphs {
  set commands [lsearch -all -inline -not -regexp $paragraph {^\s*#}]
  if {[regexp {clock_tree_built} $commands]} {
    if {![regexp {set_propagated_clock} $commands]} {
      error "views_sdc: the paragraph on clock_tree_built sets no propagated clock"
    }
    lappend output [list "# clock trees of the routed block" "set_propagated_clock \[all_clocks\]"]
    continue
  }
  if {[regexp {at_mean_arrival} $commands]} {
    foreach line $commands {
      if {![regexp {^\s*(source\s|set\s+\w+\s+\[at_mean_arrival\s)} $line]} {
        error "views_sdc: '$line' stands among the port-budget procedures"
      }
    }
    lappend output [budget_paragraph]
    continue
  }
  set lines {}
  foreach line $paragraph {
    if {[regexp {^\s*set_(input|output)_delay\s} $line] && [string match "*\{\*\}*" $line]} {
      set line [port_delay $line]
    }
    lappend lines $line
  }
  lappend output $lines
}

# The first line names the mode, and now the block and corner too
set first [lindex $output 0 0]
if {![string match "#*" $first]} {
  error "views_sdc: $sdc_file does not begin with a title comment"
}
lset output 0 0 "$first (routed block, $corner corner)"

set text [join [lmap lines $output {join $lines "\n"}] "\n\n"]
append text "\n"
foreach pattern {source at_mean_arrival mean_clock_arrival clock_tree_built /opt/ "\{\*\}" "info exists"} {
  foreach line [split $text "\n"] {
    if {![string match "#*" [string trim $line]] && [string first $pattern $line] >= 0} {
      error "views_sdc: the written constraints still hold '$pattern' in '$line'"
    }
  }
}
set file [open $output_file w]
puts -nonewline $file $text
close $file
dict for {variable reference} $references {
  puts [format "views_sdc: %s at the %s corner from %s, early %.3f ps, late %.3f ps" [dict get $reference clock] \
    $corner [dict get $reference pin] [dict get $reference early] [dict get $reference late]]
}
