# Detailed placement of Kanab-KGEN: a second setup repair in a session of its own, and reports
source [file join [file dirname [info script]] settings.tcl]

# Within one session a second round of repair_timing only resizes. A fresh session buffers
# again, mostly on the long scan_en wires that legalization moved, and wins about 15 ps there.
read_libraries
read_db $build_dir/5_repair.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_stage 5_detail_place

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build_dir/5_setup_paths.rpt
report_worst_slack -max
report_tns

# scan_en is timed at the functional clock here, so its paths are reported apart from the rest
set functional_starts [all_registers]
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne $scan_enable_port} {
    lappend functional_starts $port
  }
}
report_checks -path_delay max -from $functional_starts -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build_dir/5_setup_functional.rpt
report_checks -path_delay max -from $functional_starts -format end -group_path_count 20 -digits 1

report_design_area
set vt_counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
puts "cells by threshold: $vt_counts"
global_route -allow_congestion -verbose -congestion_report_file $build_dir/5_congestion.rpt
