# Synthesis of kgen at the slow corner (gatesyn)

# Output folder, lane count ("-" keeps the RTL default), SDC, then the RTL with -I folders
lassign $argv out lanes sdc
set sources [lrange $argv 3 end]
file mkdir $out

set_thread_count 4

# libraries
# LVT comes first because it gives the flops. RVT and SLVT follow for the logic, and the
# macros' views come last so that the cells set the time unit (ps).
set lib_dir $::env(ASAP7_LIB_DIR)
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach macro {256x256 2048x39 64x256 64x21} {
    read_liberty $lib_dir/fakeram7_$macro.lib
}

set lef_dir $::env(ASAP7_LEF_DIR)
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library [glob $lef_dir/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro {256x256 2048x39 64x256 64x21} {
    read_lef -library $lef_dir/fakeram7_$macro.lef
}

# cell choice
# DFFHQx4 has no scan twin, so flops must map to DFFHQN types, which the flow swaps for SDFH.
# Flops stay LVT. The x1p and xp sizes are barred as in the platform, to ease routing between
# the macros. Scan flops come only from the flow.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF*
}

# registers
# Registers keep their RTL names and are neither joined nor inverted, so that the sign-off
# comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set includes {}
set files {}
foreach word $sources {
    if {[string match -I* $word]} {
        lappend includes [string range $word 2 end]
    } else {
        lappend files $word
    }
}
set options [list -top kgen]
foreach dir $includes { lappend options -include $dir }
if {$lanes ne "-"} { lappend options -parameter LANES=$lanes }
read_rtl {*}$options $files

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 40 -group_path_count 10 -digits 1 > $out/paths.rpt
report_checks -path_count 2000 -format end -digits 1 > $out/endpoints.rpt
report_wns -digits 1 > $out/wns.rpt
report_tns -digits 1 >> $out/wns.rpt

# threshold shares
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set total 0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    switch -glob -- $name {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        default        { dict incr counts other }
    }
    incr total
}
set report [open $out/vt.rpt w]
puts $report [format "%-6s %8s %7s" vt cells share]
dict for {vt count} $counts {
    puts $report [format "%-6s %8d %6.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %8d" total $total]
close $report

write_netlist -flat $out/kgen.v
