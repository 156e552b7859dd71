# Scan chains of Kanab-KGEN, stitched by location after the first global placement
set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port behind a net, through buffers, inverters and clock gates; empty for any other driver
proc source_port {net} {
  global source_memo
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists source_memo($net)]} {
    return $source_memo($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set port [source_port [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set port [source_port [[$driver findITerm A] getNet]]
      }
    }
  }
  set source_memo($net) $port
  return $port
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A tie cell or buffer left driving nothing goes, and so does whatever fed only it
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Scan flops with their clock domain and place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [source_port [[$inst findITerm CLK] getNet]]
  if {$domain ni $clock_ports} {
    error "scan: [$inst getName] is clocked from '$domain', not from $clock_ports"
  }
  set first_stage [expr {[source_port [[$inst findITerm D] getNet]] in $reset_ports}]
  lassign [center $inst] x y
  lappend flops [list $inst $domain $first_stage $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "scan: only $flop_count scan flops"
}

# Sixteen slices of equal count from west to east, so that chains differ by one flop at most
set flops [lsort -integer -index 3 $flops]
set row_pitch [ord::microns_to_dbu 5.4]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set slice [lrange $flops $first $last]
  set middle [lindex $slice [expr {[llength $slice] / 2}] 3]

  # North along the west half of the slice, south along the east half, in rows of 5.4 um
  set ordered {}
  foreach domain $clock_ports {
    set up {}
    set down {}
    foreach flop $slice {
      lassign $flop inst flop_domain first_stage x y
      if {$flop_domain ne $domain} {
        continue
      }
      set row [expr {$y / $row_pitch}]
      set key [expr {$row % 2 ? -$x : $x}]
      if {$x < $middle} {
        lappend up [list $row $key $flop]
      } else {
        lappend down [list $row [expr {-$key}] $flop]
      }
    }
    set up [lsort -integer -index 1 $up]
    set up [lsort -integer -index 0 $up]
    set down [lsort -integer -index 1 $down]
    set down [lsort -integer -decreasing -index 0 $down]
    foreach item [concat $up $down] {
      lappend ordered [lindex $item 2]
    }
  }

  # A chain must not end on a synchronizer's first stage
  set end [expr {[llength $ordered] - 1}]
  set swap $end
  while {$swap > 0 && [lindex $ordered $swap 2]} {
    incr swap -1
  }
  if {$swap != $end} {
    set keep [lindex $ordered $swap]
    set ordered [lreplace $ordered $swap $swap]
    lappend ordered $keep
  }
  lappend chains $ordered
}

# Stitch: scan_in, SI of each flop from QN of the one before, scan_out through a buffer
set lockup_master [$db findMaster $lockup_cell]
set out_buffer_master [$db findMaster $scan_out_buffer]
set lockups 0
set report [open $build_dir/scan_chains.txt w]
puts $report "# chain length lockups first last"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set ordered [lindex $chains $chain]
  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no port $scan_in_port\[$chain\] or $scan_out_port\[$chain\]"
  }
  set previous_net [$scan_in getNet]
  set previous ""
  set chain_lockups 0
  foreach flop $ordered {
    lassign $flop inst domain first_stage x y
    if {$previous ne "" && [lindex $previous 1] ne $domain} {
      # Lockup latch on the launching clock, open while it is low, so that the capture side
      # sees the bit half a cycle late whatever skew lies between the two trees
      set launch [lindex $previous 0]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_${chain_lockups}"]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [output_net $latch Q]
      $latch setLocation [expr {($x + [lindex $previous 3]) / 2}] [expr {($y + [lindex $previous 4]) / 2}]
      $latch setPlacementStatus PLACED
      incr chain_lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst QN]
    set previous $flop
  }

  # scan_out is tied low until now; give the port a net of its own, driven from the chain
  set tied [$scan_out getNet]
  $scan_out disconnect
  remove_unloaded $tied
  set port_net [odb::dbNet_create $block "scan_out_net_${chain}"]
  $scan_out connect $port_net
  set buffer [odb::dbInst_create $block $out_buffer_master "scan_out_buffer_${chain}"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [lindex $previous 3] [lindex $previous 4]
  $buffer setPlacementStatus PLACED

  incr lockups $chain_lockups
  puts $report "$chain [llength $ordered] $chain_lockups [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]"
}
close $report
puts "scan: $flop_count flops in $scan_chains chains, $lockups lockup latches"

# scan_en buffer tree
# The timing-driven placement has buffered scan_en already. Those buffers are taken out, and the
# tree is built again from the places of the scan flops and clock gates that it feeds.
proc enable_sinks {net inverted} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
      set next [[$inst findITerm Y] getNet]
      set sinks [concat $sinks [enable_sinks $next [expr {$inverted ^ [string match *INV $kind]}]]]
      $iterm disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $next
    } elseif {$inverted} {
      error "scan: [$inst getName] ($master) takes scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set enable_net [[$block findBTerm $scan_enable_port] getNet]
set loads {}
foreach iterm [enable_sinks $enable_net 0] {
  $iterm disconnect
  $iterm connect $enable_net
  lassign [center [$iterm getInst]] x y
  lappend loads [list $iterm $x $y]
}

# Each level gathers the one below over bins three times as wide, so that no level drives a long
# wire, until one root buffer is left for the port
set level 0
set bin_microns $scan_enable_bin
set master [$db findMaster $scan_enable_leaf]
while {$level == 0 || [llength $loads] > 1} {
  set bin [ord::microns_to_dbu $bin_microns]
  array unset groups
  foreach load $loads {
    lassign $load iterm x y
    lappend groups([expr {$x / $bin}],[expr {$y / $bin}]) $load
  }
  set chunks {}
  foreach key [lsort [array names groups]] {
    set members [lsort -integer -index 1 $groups($key)]
    for {set first 0} {$first < [llength $members]} {incr first $scan_enable_fanout} {
      lappend chunks [lrange $members $first [expr {$first + $scan_enable_fanout - 1}]]
    }
  }
  set drivers {}
  set index 0
  foreach members $chunks {
    set sum_x 0
    set sum_y 0
    foreach load $members {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_${index}"]
    set net [odb::dbNet_create $block "scan_enable_net_${level}_${index}"]
    foreach load $members {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan: scan_en level $level, $index buffers over [format %g $bin_microns] um bins"
  set loads $drivers
  set master [$db findMaster $scan_enable_trunk]
  set bin_microns [expr {$bin_microns * $scan_enable_spread}]
  incr level
}
