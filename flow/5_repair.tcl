# Legalization of Kanab-KGEN, with design and setup repair at the slow corner
source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/4_global_place.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_stage 5_repair

estimate_parasitics -placement
report_worst_slack -max
report_tns
