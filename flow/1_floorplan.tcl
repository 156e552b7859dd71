# Floorplan of Kanab-KGEN: outline, macros, keep-out, rows, taps and pins
source [file join [file dirname [info script]] settings.tcl]
source $plan_file

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $netlist_file
link_design $top_module
read_constraints

# Outline and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Matrix tiles
set matrix_placed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $matrix_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp $matrix_tile_pattern $name -> tile] || ![regexp $matrix_band_pattern $name -> band]} {
    error "floorplan: no tile and band in matrix macro $name"
  }
  set slot [expr {$tile}],[expr {$band}]
  if {![dict exists $matrix_slots $slot] || [dict exists $matrix_placed $slot]} {
    error "floorplan: matrix macro $name has no free slot $slot"
  }
  lassign [dict get $matrix_slots $slot] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  dict set matrix_placed $slot $name
}
if {[dict size $matrix_placed] != [dict size $matrix_slots]} {
  error "floorplan: [dict size $matrix_placed] matrix macros found, [dict size $matrix_slots] slots planned"
}

# Support, polynomial and staging SRAMs
dict for {role master} $strip_masters {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one $master for the $role SRAM, found [llength $found]"
  }
  lassign [dict get $strip_slots $role] x y orient
  place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orient -exact
}

# Every macro fixed, inside the core and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Keep-out over the monitor: no cells, and no wires below M6
create_blockage -region $keepout_area
set keepout_dbu [lmap value $keepout_area {ord::microns_to_dbu $value}]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu
}

# Rows, cut around the macros and the keep-out, and taps
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo -row_min_width $row_min_width

# cut_rows leaves rows under a placement blockage, and tapcell would fill them with taps
lassign $keepout_dbu keepout_x1 keepout_y1 keepout_x2 keepout_y2
set min_row_dbu [ord::microns_to_dbu $row_min_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2 || [$box xMax] <= $keepout_x1} {
    continue
  }
  set row_site [$row getSite]
  set site_width [$row_site getWidth]
  set sites [expr {($keepout_x1 - [$box xMin]) / $site_width}]
  lassign [$row getOrigin] row_x row_y
  set row_name [$row getName]
  set row_orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites * $site_width >= $min_row_dbu} {
    odb::dbRow_create $block $row_name $row_site $row_x $row_y $row_orient HORIZONTAL $sites $site_width
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo -row_min_width $row_min_width

# Pins
foreach place $pin_places {
  lassign $place name layer x y edge
  if {$edge eq "west"} {
    set size $pin_size_west
    set location [list [expr {[lindex $size 0] / 2.0}] $y]
  } else {
    set size $pin_size_south
    set location [list $x [expr {[lindex $size 1] / 2.0}]]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

write_stage 1_floorplan
