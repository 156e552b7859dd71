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

# Guides, as {pattern place weight}: a new cell whose name matches counts the point that the proc
# place gives weight times among its anchors. The zeroizer's registers are wired to each other far more than to frozen cells,
# so their mean places drift into the dense lane channels, whose tracks the frozen routes fill. They
# are guided to the west channel east of the support and polynomial SRAMs, where the frozen
# placement leaves room and where the memory selects and the loader are.
proc west_channel_point {} {
  set dbu [[$::block getTech] getDbUnitsPerMicron]
  set support [[$::block findInst u_support_sram.u_macro] getBBox]
  set poly [[$::block findInst u_poly_sram.u_macro] getBBox]
  list [expr {max([$support xMax], [$poly xMax]) + 15 * $dbu}] [expr {([$support yMax] + [$poly yMin]) / 2}]
}
set eco_guides {{u_zeroizer.* west_channel_point 6}}

# A new cell wired to a guided register counts that register's place eco_guided_link times, so that
# the zeroizer's logic stays beside its registers and only its ports cross the SRAM columns.
set eco_guided_link 3

proc place_near_neighbours {cells} {
  set new [dict create]
  foreach inst $cells {
    dict set new [$inst getName] $inst
  }
  set guides {}
  foreach guide $::eco_guides {
    lassign $guide pattern place weight
    lappend guides [list $pattern [$place] $weight]
  }
  set anchors [dict create]
  set links [dict create]
  set guided [dict create]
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
    foreach guide $guides {
      lassign $guide pattern point weight
      if {[string match $pattern $name]} {
        lappend points {*}[lrepeat $weight $point]
        dict set guided $name 1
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
        set weight [expr {[dict exists $guided $other] ? $::eco_guided_link : 1}]
        lappend points {*}[lrepeat $weight [dict get $places $other]]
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

# Spreading. The new cells of one cone are wired mostly to each other, so their mean places meet in
# a few spots, and the legalizer then fills every gap there, which the routes over it cannot serve.
# Each new cell in turn goes to the nearest bin whose cells stay within eco_spread_density of its
# area, counting the frozen cells already in it, and the legalizer then works inside those bins.
set eco_spread_bin 4.32
set eco_spread_density 0.60

proc spread_new {cells} {
  set dbu [[$::block getTech] getDbUnitsPerMicron]
  set bin [expr {int($::eco_spread_bin * $dbu)}]
  set core [$::block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set columns [expr {([$core xMax] - $x0) / $bin}]
  set rows [expr {([$core yMax] - $y0) / $bin}]
  set capacity [expr {$::eco_spread_density * double($bin) * $bin}]
  set movable [dict create]
  foreach inst $cells {
    dict set movable [$inst getName] 1
  }

  # area taken in each bin, by the part of each placed cell that lies in it
  array set used {}
  foreach inst [$::block getInsts] {
    if {[dict exists $movable [$inst getName]] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set first_column [expr {max(0, ([$box xMin] - $x0) / $bin)}]
    set last_column [expr {min($columns - 1, ([$box xMax] - 1 - $x0) / $bin)}]
    set first_row [expr {max(0, ([$box yMin] - $y0) / $bin)}]
    set last_row [expr {min($rows - 1, ([$box yMax] - 1 - $y0) / $bin)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set left [expr {max([$box xMin], $x0 + $column * $bin)}]
      set right [expr {min([$box xMax], $x0 + ($column + 1) * $bin)}]
      for {set row $first_row} {$row <= $last_row} {incr row} {
        set bottom [expr {max([$box yMin], $y0 + $row * $bin)}]
        set upper [expr {min([$box yMax], $y0 + ($row + 1) * $bin)}]
        set key $column,$row
        set area [expr {double($right - $left) * ($upper - $bottom)}]
        set used($key) [expr {[info exists used($key)] ? $used($key) + $area : $area}]
      }
    }
  }

  set moved 0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lassign [center $inst] x y
    set home_column [expr {min($columns - 1, max(0, ($x - $x0) / $bin))}]
    set home_row [expr {min($rows - 1, max(0, ($y - $y0) / $bin))}]
    set placed 0
    for {set ring 0} {$ring < 40 && !$placed} {incr ring} {
      for {set dx -$ring} {$dx <= $ring && !$placed} {incr dx} {
        foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
          set column [expr {$home_column + $dx}]
          set row [expr {$home_row + $dy}]
          if {$column < 0 || $row < 0 || $column >= $columns || $row >= $rows} {
            continue
          }
          set key $column,$row
          set taken [expr {[info exists used($key)] ? $used($key) : 0.0}]
          if {$taken + $area <= $capacity} {
            set used($key) [expr {$taken + $area}]
            if {$ring > 0} {
              $inst setLocation [expr {$x0 + $column * $bin + ($bin - [$master getWidth]) / 2}] \
                  [expr {$y0 + $row * $bin + ($bin - [$master getHeight]) / 2}]
              incr moved
            }
            set placed 1
            break
          }
        }
      }
    }
  }
  puts "eco: $moved of [llength $cells] new cells spread to bins under [expr {int(100 * $::eco_spread_density)}]% use"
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
# routing runs once more. A marker that the router leaves is a knot of a few nets: their wires go,
# and the router takes them again, at most twice, before the stage fails.
proc eco_detailed_route {report} {
  set reroutes 0
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    set failed [catch {
      detailed_route -output_drc $report -droute_time_limit $::route_time_limit \
        -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer -verbose 1
    } message]
    if {!$failed} {
      set markers [count_markers $report]
      puts "route: $markers markers from the router's checker"
      if {$markers == 0} {
        return $markers
      }
      if {$reroutes == 2} {
        error "route: $markers markers in $report"
      }
      set file [open $report]
      set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $file]]]
      close $file
      destroy_wires [lmap item $names {string range $item 4 end}]
      puts "route: the [llength $names] nets of the markers lose their wires and are routed again"
      incr reroutes
      continue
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
