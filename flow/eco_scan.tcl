# Kanab-KGEN ECO scan: clocks of new flops, the chains as stitched, and new flops stitched into them

# The port or clock gate behind a clock net, through the buffers of the tree
proc clock_source_of {net} {
  global clock_source_memo
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists clock_source_memo($name)]} {
    return $clock_source_memo($name)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$source eq "" && $driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source "gate [$inst getName]"
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set source [clock_source_of [[$inst findITerm A] getNet]]
    }
  }
  set clock_source_memo($name) $source
  return $source
}

# The clock port of a register, through clock gates too, which names its scan domain
proc scan_domain {inst} {
  set source [clock_source_of [[$inst findITerm CLK] getNet]]
  while {[string match "gate *" $source]} {
    set gate [find_instance [lindex $source 1]]
    set source [clock_source_of [[$gate findITerm CLK] getNet]]
  }
  return $source
}

proc scan_cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return flop
  }
  if {[string match scan_lockup_* [$inst getName]]} {
    return lockup
  }
  if {[string match scan_out_buffer_* [$inst getName]]} {
    return end
  }
  return ""
}

# Inversions from a chain's output buffer on to its port. Repair can split an inverter pair across
# the buffer, so the hop into the buffer alone may invert.
proc inversions_to_port {net} {
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set loads [loads_of $net]
    if {[llength $loads] != 1} {
      error "scan: [$net getName] after a chain's output buffer has [llength $loads] loads and no port"
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master -> type]} {
      error "scan: [$inst getName] ($master) lies between a chain's output buffer and its port"
    }
    set inverted [expr {$inverted ^ ($type eq "INV")}]
    set net [[$inst findITerm Y] getNet]
  }
  return $inverted
}

# The pin that takes the scan path from a net: the next flop's SI, a lockup latch's D or the chain's
# output buffer, also behind hold buffers and the inverter pairs of repair. Empty if the net carries
# no scan path.
proc scan_next {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets end] net inverted
    set nets [lrange $nets 0 end-1]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [scan_cell_kind $inst]
      if {($kind eq "flop" && $pin eq "SI") || ($kind eq "lockup" && $pin eq "D") || $kind eq "end"} {
        if {$kind eq "end"} {
          set inverted [expr {$inverted ^ [inversions_to_port [[$inst findITerm Y] getNet]]}]
        }
        if {$inverted} {
          error "scan: [$inst getName] takes the scan path through an odd number of inverters"
        }
        lappend found $iterm
      } elseif {$kind eq "" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> type]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ ($type eq "INV")}]]
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan: a net feeds [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc scan_output {inst} {
  set pin [expr {[scan_cell_kind $inst] eq "lockup" ? "Q" : "QN"}]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    connect $iterm [odb::dbNet_create $::block "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# Flops and lockup latches of a chain, from its scan_in port to its output buffer
proc walk_chain {chain} {
  set bterm [$::block findBTerm "$::scan_in_port\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "scan: no port $::scan_in_port\[$chain\]"
  }
  set elements {}
  set next [scan_next [$bterm getNet]]
  while {$next ne "" && [scan_cell_kind [$next getInst]] ne "end"} {
    lappend elements [$next getInst]
    if {[llength $elements] > 100000} {
      error "scan: chain $chain does not end"
    }
    set next [scan_next [scan_output [$next getInst]]]
  }
  if {$next eq ""} {
    error "scan: chain $chain ends before its output buffer"
  }
  return [list $elements [$next getInst]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Clock and scan enable of each new flop. New flops are taken in groups of at most
# eco_leaf_new_sinks, by place, and each group gets a leaf buffer of its own: a copy of the leaf
# buffer that clocks the nearest frozen flop of the same clock source, placed at the group's middle
# and driven from that buffer's own input net, so that the group sits at the depth of the frozen
# leaves. Hanging many new flops on the frozen leaves themselves slowed their edges past the clock-pin
# slew limit once the zeroizer grew to 199 flops. The scan enable comes from the nearest frozen flop.
set eco_bin_microns 20.0
set eco_leaf_new_sinks 16

proc connect_clocks {new_flops} {
  set bin [ord::microns_to_dbu $::eco_bin_microns]
  set new [dict create]
  foreach item $new_flops {
    dict set new [[lindex $item 0] getName] 1
  }
  foreach inst [$::block getInsts] {
    if {[scan_cell_kind $inst] ne "flop" || [dict exists $new [$inst getName]]} {
      continue
    }
    lassign [center $inst] x y
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    lappend bins([clock_source_of [[$inst findITerm CLK] getNet]],$key) $inst
    lappend bins(any,$key) $inst
  }

  # groups by clock source, in order of place
  set ordered [dict create]
  foreach item $new_flops {
    lassign $item flop source
    lassign [center $flop] x y
    dict lappend ordered $source [list [expr {$x / $bin}] $y $flop]
  }
  set leaves 0
  dict for {source items} $ordered {
    set items [lsort -integer -index 1 [lsort -integer -index 0 $items]]
    for {set first 0} {$first < [llength $items]} {incr first $::eco_leaf_new_sinks} {
      set group [lmap item [lrange $items $first [expr {$first + $::eco_leaf_new_sinks - 1}]] {lindex $item 2}]
      set middle [mean_point [lmap flop $group {center $flop}]]
      set middle [list [expr {int([lindex $middle 0])}] [expr {int([lindex $middle 1])}]]
      set neighbour [lindex [nearest_in bins $source $middle $bin 1] 0]
      if {$neighbour eq ""} {
        error "scan: no frozen flop clocked from $source near [[lindex $group 0] getName]"
      }
      set frozen_leaf [[driver_of [[$neighbour findITerm CLK] getNet]] getInst]
      set input [lindex [lmap iterm [$frozen_leaf getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }] 0]
      set output [lindex [lmap iterm [$frozen_leaf getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
      }] 0]
      set leaf [odb::dbInst_create $::block [$frozen_leaf getMaster] eco_clock_leaf_$leaves]
      set net [odb::dbNet_create $::block eco_clock_net_$leaves]
      $net setSigType CLOCK
      connect [$leaf findITerm [[$input getMTerm] getName]] [$input getNet]
      connect [$leaf findITerm [[$output getMTerm] getName]] $net
      lassign $middle x y
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
      lappend ::new_clock_leaves $leaf
      foreach flop $group {
        connect [$flop findITerm CLK] $net
        set enable_flop [lindex [nearest_in bins any [center $flop] $bin 1] 0]
        connect [$flop findITerm SE] [[$enable_flop findITerm SE] getNet]
      }
      incr leaves
    }
  }
  puts "scan: [llength $new_flops] new flops clocked from $leaves new leaf buffers beside the frozen trees"
}

# The count nearest instances in the bins of one key, nearest first, searched ring by ring
proc nearest_in {bins_name key place bin count} {
  upvar $bins_name bins
  lassign $place x y
  set column [expr {$x / $bin}]
  set row [expr {$y / $bin}]
  set found {}
  for {set ring 0} {$ring < 60} {incr ring} {
    for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
      for {set j [expr {-$ring}]} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring || ![info exists bins($key,[expr {$column + $i}],[expr {$row + $j}])]} {
          continue
        }
        foreach inst $bins($key,[expr {$column + $i}],[expr {$row + $j}]) {
          lappend found [list [distance $place [center $inst]] $inst]
        }
      }
    }
    # Every instance nearer than the ring just searched is found
    set found [lsort -integer -index 0 $found]
    set within [expr {$ring * $bin}]
    set sure 0
    foreach item $found {
      if {[lindex $item 0] <= $within} {
        incr sure
      }
    }
    if {$sure >= $count} {
      break
    }
  }
  return [lmap item [lrange $found 0 [expr {$count - 1}]] {lindex $item 1}]
}

# Stitching
# Each new flop goes between two flops of its own clock domain (or before a lockup latch or the
# chain's end) where the detour is shortest, in a chain that still has room: the chains must end
# within one flop of each other. Where no chain with room holds its domain, it goes between two
# flops of another domain, with a lockup latch on each side.
proc stitch_new_flops {new_flops} {
  global chain_of next_of domain_of
  set bin [ord::microns_to_dbu $::eco_bin_microns]
  array unset chain_of
  array unset next_of
  array unset domain_of
  set lengths {}
  set ends {}
  set total 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    lassign [walk_chain $chain] elements end
    set length 0
    set previous ""
    foreach inst $elements {
      set name [$inst getName]
      set chain_of($name) $chain
      if {$previous ne ""} {
        set next_of($previous) $name
      }
      set previous $name
      if {[scan_cell_kind $inst] eq "flop"} {
        incr length
        set domain_of($name) [scan_domain $inst]
      }
    }
    set next_of($previous) ""
    lappend lengths $length
    lappend ends $end
    incr total $length
  }

  # Places after each flop, by domain
  foreach name [array names domain_of] {
    lassign [center [find_instance $name]] x y
    lappend bins($domain_of($name),[expr {$x / $bin}],[expr {$y / $bin}]) [find_instance $name]
  }

  # Scarce domains first
  set items {}
  foreach item $new_flops {
    lassign $item flop
    set domain [scan_domain $flop]
    set count [llength [array names bins $domain,*]]
    lappend items [list $flop $domain $count]
  }
  set items [lsort -integer -index 2 $items]

  incr total [llength $items]
  set base [expr {$total / $::scan_chains}]
  set extra [expr {$total % $::scan_chains}]
  set lockups {}
  foreach item $items {
    lassign $item flop domain
    set name [$flop getName]
    set place [center $flop]
    set long 0
    foreach length $lengths {
      if {$length > $base} {
        incr long
      }
    }
    set room {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
      set length [lindex $lengths $chain]
      if {$length < $base || ($length == $base && $long < $extra)} {
        lappend room $chain
      }
    }
    if {[llength $room] == 0} {
      error "scan: no chain has room for $name"
    }

    set last_allowed [expr {![reads_reset_port [[$flop findITerm D] getNet]]}]
    set best [best_position bins $domain $place $room $ends $bin $last_allowed]
    set crossing 0
    if {$best eq ""} {
      set best [best_position bins * $place $room $ends $bin $last_allowed]
      set crossing 1
    }
    if {$best eq ""} {
      error "scan: no place in a chain with room for $name"
    }
    set chain $chain_of([$best getName])
    set after $best
    set target [scan_next [scan_output $after]]
    set target_net [$target getNet]

    # Into a chain of another domain, between lockup latches on the launching clocks, each beside
    # its launching flop so that its clock wire stays short
    if {$crossing} {
      set latch [add_lockup $chain $after [center $after] [llength $lockups]]
      lappend lockups $latch
      connect [$latch findITerm D] $target_net
      set target_net [scan_output $latch]
      set next_of([$latch getName]) $next_of([$after getName])
      set next_of([$after getName]) [$latch getName]
      set chain_of([$latch getName]) $chain
      set after $latch
      set closing [add_lockup $chain $flop $place [llength $lockups]]
      lappend lockups $closing
      connect $target [scan_output $closing]
      set target [$closing findITerm D]
    }
    connect [$flop findITerm SI] $target_net
    connect $target [scan_output $flop]
    set next_of($name) $next_of([$after getName])
    set next_of([$after getName]) $name
    set chain_of($name) $chain
    set domain_of($name) $domain
    if {$crossing} {
      set next_of([$closing getName]) $next_of($name)
      set next_of($name) [$closing getName]
      set chain_of([$closing getName]) $chain
    }
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    lassign $place x y
    lappend bins($domain,[expr {$x / $bin}],[expr {$y / $bin}]) $flop
  }
  puts "scan: [llength $items] new flops stitched, [llength $lockups] lockup latches added, chain lengths [lsort -integer -unique $lengths]"
  return $lockups
}

# A synchronizer's first stage, whose data comes from a reset port through buffers and inverters,
# must not end a chain
proc reads_reset_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::reset_ports} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# A lockup latch beside a launching flop, on its clock
proc add_lockup {chain launch place index} {
  set latch [odb::dbInst_create $::block [$::db findMaster $::lockup_cell] "scan_lockup_${chain}_eco$index"]
  connect [$latch findITerm CLK] [[$launch findITerm CLK] getNet]
  lassign $place x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# The flop of a domain, in a chain with room, after which a new flop costs the least wire
proc best_position {bins_name domain place room ends bin last_allowed} {
  upvar $bins_name bins
  global chain_of next_of domain_of
  lassign $place x y
  set column [expr {$x / $bin}]
  set row [expr {$y / $bin}]
  set best ""
  set best_cost 0
  for {set ring 0} {$ring < 60} {incr ring} {
    for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
      for {set j [expr {-$ring}]} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} {
          continue
        }
        set members {}
        foreach key [array names bins $domain,[expr {$column + $i}],[expr {$row + $j}]] {
          set members [concat $members $bins($key)]
        }
        foreach inst $members {
          set name [$inst getName]
          set chain $chain_of($name)
          if {$chain ni $room} {
            continue
          }
          set next $next_of($name)
          if {$next eq "" && !$last_allowed} {
            continue
          }
          if {$next eq ""} {
            set next_place [center [lindex $ends $chain]]
          } else {
            set next_inst [find_instance $next]
            set next_kind [scan_cell_kind $next_inst]
            if {$next_kind eq "flop" && $domain_of($next) ne $domain_of($name)} {
              continue
            }
            if {$domain eq "*" && $next_kind ne "flop"} {
              continue
            }
            set next_place [center $next_inst]
          }
          set here [center $inst]
          set cost [expr {[distance $here $place] + [distance $place $next_place] - [distance $here $next_place]}]
          if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
          }
        }
      }
    }
    if {$best ne "" && $best_cost < $ring * $bin} {
      break
    }
  }
  return $best
}

# A removed register leaves its chain, which is joined around it. Logic that still reads it after
# the sweep serves only points that the checker proved independent of it, so a tie cell takes its place.
proc remove_register {flop} {
  set name [$flop getName]
  set output [scan_output $flop]
  set next [scan_next $output]
  if {$next eq ""} {
    error "scan: removed register $name is in no chain"
  }
  set next_net [$next getNet]
  connect $next [[$flop findITerm SI] getNet]
  set data [[$flop findITerm D] getNet]
  set output_name [$output getName]
  touch_instance $flop
  odb::dbInst_destroy $flop
  incr ::swept
  sweep [list [$next_net getName] [$data getName] $output_name]
  set output [$::block findNet $output_name]
  if {$output ne "NULL" && [llength [loads_of $output]] > 0} {
    set tie [odb::dbInst_create $::block [$::db findMaster $::eco_tie_low] "eco_tie_$output_name"]
    connect [$tie findITerm L] $output
    lappend ::new_cells $tie
    puts "eco: [llength [loads_of $output]] pins that read the removed $name are tied low"
  }
}

# Chain list for the scan-shift check
proc write_chain_list {path} {
  set file [open $path w]
  puts $file "# chain length lockups first last"
  set lengths {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    lassign [walk_chain $chain] elements
    set flops {}
    set lockups 0
    foreach inst $elements {
      if {[scan_cell_kind $inst] eq "flop"} {
        lappend flops [$inst getName]
      } else {
        incr lockups
      }
    }
    puts $file "$chain [llength $flops] $lockups [lindex $flops 0] [lindex $flops end]"
    lappend lengths [llength $flops]
  }
  close $file
  set lengths [lsort -integer $lengths]
  if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    error "scan: chains of [lindex $lengths 0] to [lindex $lengths end] flops"
  }
  puts "scan: [tcl::mathop::+ {*}$lengths] flops in $::scan_chains chains of [lindex $lengths 0] to [lindex $lengths end]"
}
