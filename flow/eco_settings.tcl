# ECO helpers of Kanab-KGEN: the commands of the generated edits file, the sweep and the placement of new cells

# Connections
# Every net that gains or loses a pin is noted, so that it loses its wires before it is routed again.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

proc touch_instance {inst} {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

proc connect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Edit commands
proc eco_net {id} {
  global eco_nets
  if {![info exists eco_nets($id)]} {
    set eco_nets($id) [odb::dbNet_create $::block eco_net_$id]
  }
  return $eco_nets($id)
}

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The driver of a net and its loads, pins of ports apart
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Input pins behind buffers that serve this pin alone (hold buffers, mostly) keep them: the new cone
# is joined at the first of them, so that the hold repair of the frozen flow stays in place.
proc chain_head {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [loads_of $net]] != 1} {
      return $iterm
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

proc eco_rename {old new} {
  [find_instance $old] rename $new
}

proc eco_leaf {id kind args} {
  global eco_nets
  if {$kind eq "port"} {
    set bterm [$::block findBTerm [lindex $args 0]]
    if {$bterm eq "NULL"} {
      error "eco: no port [lindex $args 0]"
    }
    set net [$bterm getNet]
    set loads [loads_of $net]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
  } else {
    lassign $args name pin
    set iterm [find_iterm [find_instance $name] $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [eco_net $id]
      connect $iterm $net
    }
  }
  set eco_nets($id) $net
}

set new_cells {}
set eco_tie_low TIELOx1_ASAP7_75t_R
proc eco_cell {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin id} $pins {
    connect [find_iterm $inst $pin] [eco_net $id]
  }
  lappend ::new_cells $inst
}

# New registers become scan flops here, as in the frozen scan swap, and are clocked and stitched once placed
set new_flops {}
proc eco_flop {name master_name source pins} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    error "eco: no scan flop planned for $master_name ($name)"
  }
  set master [$::db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: register $name exists already"
  }
  set flop [odb::dbInst_create $::block $master $name]
  foreach {pin id} $pins {
    if {$id != 0} {
      connect [find_iterm $flop $pin] [eco_net $id]
    }
  }
  lappend ::new_cells $flop
  lappend ::new_flops [list $flop $source]
}

set old_nets {}
proc eco_target {kind name pin id} {
  set net [eco_net $id]
  if {$kind eq "port"} {
    set bterm [$::block findBTerm $name]
    set port_net [$bterm getNet]
    set driver [driver_of $port_net]
    if {$driver ne "" && [is_buffer [$driver getInst]] && [llength [loads_of $port_net]] == 0} {
      set iterm [chain_head [[$driver getInst] findITerm A]]
    } else {
      touch $port_net
      lappend ::old_nets [$port_net getName]
      $bterm disconnect
      $bterm connect $net
      touch $net
      return
    }
  } else {
    set iterm [chain_head [find_iterm [find_instance $name] $pin]]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::old_nets [$old getName]
  }
  connect $iterm $net
}

set removed_flops {}
proc eco_remove {name} {
  lappend ::removed_flops [find_instance $name]
}

# Dead logic
# Gates whose outputs no longer drive anything go, and so does whatever fed only them. Port
# buffers and every register, macro and clock cell stay.
set swept 0
proc sweep {names} {
  while {[llength $names] > 0} {
    set name [lindex $names end]
    set names [lrange $names 0 end-1]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0 ||
        [llength [loads_of $net]] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [loads_of [$output getNet]]] > 0} {
          set driver ""
        }
      }
      if {$driver eq ""} {
        continue
      }
      foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {[$input isInputSignal] && $input_net ne "NULL"} {
          if {[llength [$input_net getBTerms]] > 0 && [is_buffer $inst]} {
            set driver ""
          }
        }
      }
      if {$driver eq ""} {
        continue
      }
      foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {$input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
          touch $input_net
          lappend names [$input_net getName]
        }
      }
      touch_instance $inst
      odb::dbInst_destroy $inst
      incr ::swept
    }
    if {[llength [$net getITerms]] == 0} {
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# New cells start at the mean place of the cells they are wired to. Nets of more than
# eco_anchor_fanout pins (resets, enables) say little about a place and are left out.
set eco_anchor_fanout 40
set eco_place_rounds 30

proc place_near_neighbours {cells} {
  set new [dict create]
  foreach inst $cells {
    dict set new [$inst getName] $inst
  }
  set anchors [dict create]
  set links [dict create]
  foreach inst $cells {
    set name [$inst getName]
    set points {}
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > $::eco_anchor_fanout} {
        continue
      }
      foreach other $pins {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $new $other_name]} {
          lappend neighbours $other_name
        } elseif {[$other_inst isPlaced]} {
          lappend points [center $other_inst]
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend points [list $x $y]
        }
      }
    }
    dict set anchors $name $points
    dict set links $name $neighbours
  }

  # Start at the anchors, or at the die's centre, then settle
  set die [$::block getDieArea]
  set middle [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
  set places [dict create]
  dict for {name points} $anchors {
    dict set places $name [expr {[llength $points] > 0 ? [mean_point $points] : $middle}]
  }
  for {set round 0} {$round < $::eco_place_rounds} {incr round} {
    set next [dict create]
    dict for {name points} $anchors {
      foreach other [dict get $links $name] {
        lappend points [dict get $places $other]
      }
      dict set next $name [expr {[llength $points] > 0 ? [mean_point $points] : [dict get $places $name]}]
    }
    set places $next
  }

  set core [$::block getCoreArea]
  dict for {name place} $places {
    set inst [dict get $new $name]
    set master [$inst getMaster]
    lassign $place x y
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# Legalize only the given cells: every other placed cell is LOCKED for the while and PLACED again after
proc legalize_new {cells} {
  set movable [dict create]
  foreach inst $cells {
    dict set movable [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Global-route overflow. The frozen flow stops on any edge over the reduced capacity of M2 and M3.
# The ECO's new nets also cross the strip over band 2 where the lane wires turn, whose tracks the
# frozen routes fill, and the router leaves an edge or two there over the reduced capacity though
# tracks are free (GRT-9010). The count is reported, and the detailed router's check decides.
proc report_overflow {report} {
  set overflow 0
  if {[file exists $report]} {
    set file [open $report]
    set overflow [regexp -all {violation type} [read $file]]
    close $file
  }
  puts "route: $overflow gcell edges over the reduced capacity"
  return $overflow
}

# Cells as they stand, and those that were added, resized or moved since
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

proc changed_cells {snapshot} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] ||
        [dict get $snapshot $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# The router reroutes only nets without wires
proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Detailed routing of the nets without wires. The router can stop on a pin that it finds no access
# to (DRT-1231) on a net that the ECO did not touch; that net then loses its wires too and the
# routing runs once more.
proc eco_detailed_route {report} {
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    set failed [catch {
      detailed_route -output_drc $report -droute_time_limit $::route_time_limit \
        -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer -verbose 1
    } message]
    if {!$failed} {
      set markers [count_markers $report]
      puts "route: $markers markers from the router's checker"
      if {$markers > 0} {
        error "route: $markers markers in $report"
      }
      return $markers
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set names [regexp -all -inline {net \S+} $message]
    if {[llength $names] == 0} {
      error "route: no net named in: $message"
    }
    destroy_wires [lmap item $names {lindex $item 1}]
    puts "route: DRT-1231 on [llength $names] nets, whose wires go too: $message"
  }
  error "route: detailed routing failed $attempt times"
}
