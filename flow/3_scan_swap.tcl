# Scan flops of Kanab-KGEN: every register becomes a mux-scan flop on scan_en
source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: port $scan_enable_port drives no net"
}

# ASAP7 has scan flops only with QN, so a flop with Q keeps its polarity through an inverter
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN?x(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|ASYNC|SDF)} $master_name]} {
      error "scan: no scan flop planned for $master_name ([$inst getName])"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive} for $master_name"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output_pin [expr {[string match DFFHQN* $master_name] ? "QN" : "Q"}]
  set output [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm SE] connect $scan_enable
  if {$output_pin eq "QN"} {
    if {$output ne "NULL"} {
      [$flop findITerm QN] connect $output
    }
  } else {
    set inverter_master [$db findMaster INVx2_ASAP7_75t_${vt}]
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block $inverter_master ${name}_q]
    [$inverter findITerm A] connect $inverted_net
    if {$output ne "NULL"} {
      [$inverter findITerm Y] connect $output
    }
    incr inverted
  }
  if {$status ne "NONE"} {
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  incr swapped
}
puts "scan: $swapped flops swapped, $inverted of them with an inverter for Q"

global_connect
write_stage 3_scan
