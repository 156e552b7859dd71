# Power grid of Kanab-KGEN: one VDD and VSS pair, rails on M1 and M2, straps on M5 to M9
source [file join [file dirname [info script]] settings.tcl]

source $plan_file
read_libraries
read_db $build_dir/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the full-height M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_stripe -grid core -layer M9 -width [dict get $m9_strap width] -spacing [dict get $m9_strap spacing] \
  -pitch [dict get $m9_strap pitch] -offset [dict get $m9_strap offset] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAMs take the M5 straps on their M4 supply stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $macro_grid_halo
add_pdn_connect -grid sram -layers {M4 M5}

# The polynomial SRAM is 5.5 um wide, so the core's M5 straps cross it once a net, and its 2.9 mW
# reached them along its own M4 stripes (15.3 mV, against at most 6.9 mV elsewhere). Its grid has
# M5 straps of its own every 1.08 um. It has no halo, because a halo would cut the core straps short
# of the rails just above and below the macro.
define_pdn_grid -name narrow_sram -voltage_domains CORE -macro -cells $narrow_sram_master -halo 0
add_pdn_stripe -grid narrow_sram -layer M5 -width [dict get $narrow_sram_strap width] \
  -spacing [dict get $narrow_sram_strap spacing] -pitch [dict get $narrow_sram_strap pitch] \
  -offset [dict get $narrow_sram_strap offset]
add_pdn_connect -grid narrow_sram -layers {M4 M5}
add_pdn_connect -grid narrow_sram -layers {M5 M6}

pdngen

# No supply shape below M6 may enter the keep-out
set block [ord::get_db_block]
lassign [lmap value $keepout_area {ord::microns_to_dbu $value}] x1 y1 x2 y2
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] < 6} {
        error "pdn: [$net getName] has a shape on [$layer getName] inside the keep-out"
      }
    }
  }
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage 2_pdn
