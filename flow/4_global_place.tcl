# Global placement of Kanab-KGEN, timing-driven, then scan stitching by location
source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/3_scan.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

global_placement -timing_driven -density $place_density -random_seed $place_seed

source [file join [file dirname [info script]] scan_stitch.tcl]

# Every cell on the supply, the new scan cells too
global_connect
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "global place: [$inst getName] [[$iterm getMTerm] getName] has no supply"
    }
  }
}

# Every endpoint must be timed once the chains are in
check_setup -unconstrained_endpoints -verbose > $build_dir/4_unconstrained.txt
set file [open $build_dir/4_unconstrained.txt]
set unconstrained [read $file]
close $file
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "global place: unconstrained endpoints"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_stage 4_global_place
