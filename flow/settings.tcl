# Kanab-KGEN layout settings, by stage of the flow

# Platform and inputs
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)
set netlist_file $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
set plan_file $build_dir/floorplan_plan.tcl
set top_module kgen
set_thread_count 4

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs [lmap vt $vt_tags {string cat $platform_dir/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef}]
set macro_masters {fakeram7_256x256 fakeram7_2048x39 fakeram7_64x21 fakeram7_64x256}
set macro_lefs [lmap master $macro_masters {string cat $platform_dir/lef/ $master .lef}]

# Slow corner only: placement repairs setup, and hold waits for the clock tree
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend slow_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}
  }
}
foreach master $macro_masters {
  lappend slow_libs $lib_dir/$master.lib
}

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# A constraint that names nothing only warns in the timer, so the flow stops on any warning here
proc read_constraints {} {
  sta::redirect_string_begin
  read_sdc $::sdc_file
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
    error "constraints: $line"
  }
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog $::build_dir/$name.v
}

# Floorplan
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set keepout_layers {M1 M2 M3 M4 M5}

# Rows stop four rows (20 sites) short of each macro, which leaves the M4 pins room for access and
# hold buffers. Pieces of row under 10.8 um, such as the strip west of the support SRAM, are dropped.
set macro_row_halo 1.08
set row_min_width 10.8

# Matrix tile t of band b is found by master and by the two numbers in its instance name
set matrix_master fakeram7_256x256
set matrix_tile_pattern {tile(\d+)}
set matrix_band_pattern {band(\d+)}
set strip_masters [dict create support fakeram7_2048x39 poly fakeram7_64x21 staging fakeram7_64x256]

# Routing layers (M8 and M9 carry the supply only)
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
#
# We size the grid for 160 mW at 0.7 V (229 mA) against the 21 mV static limit per rail. The densest
# region is the matrix, where 108 mW of macros and the channel logic come to about 2.5 uA/um2 (j).
# A strap of pitch P, fed every S um by the layer above, drops j P (Rsq / w) S^2 / 8. With the
# sign-off sheet resistances (0.401 ohm/sq on M7 to M9, 0.380 on M6, 0.463 on M5) and the pitches
# below this gives M8 3.2 mV, M7 1.2 mV, M6 0.3 mV, M5 0.2 mV and about 1.5 mV in vias and rails,
# so about 6.5 mV (0.9%) in all, with the M9 straps fed along their length as the block's pins.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.256 pitch 10.8 offset 1.0}
set m8_strap {width 1.6 spacing 1.6 pitch 21.6 offset 2.0}
set m9_strap {width 1.6 spacing 1.6 pitch 43.2 offset 4.0}
set macro_grid_halo 1.08
set narrow_sram_master fakeram7_64x21
set narrow_sram_strap {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}

# Via arrays at the default pitch break the via spacing rules on V6 and V8
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# Scan
set scan_chains 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set clock_ports {core_clk ctrl_clk}
set reset_ports {core_rst_n ctrl_rst_n}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx4_ASAP7_75t_R
set scan_enable_leaf BUFx4_ASAP7_75t_R
set scan_enable_trunk BUFx12f_ASAP7_75t_R
set scan_enable_bin 12.0
set scan_enable_spread 3
set scan_enable_fanout 32

# Placement
# A target density of 0.55 keeps every 10.8 um bin around the matrix control and write-data
# registers under 70% after repair, which leaves room for the zeroization select.
set place_density 0.55
set place_seed 1
# Repair takes no SLVT cell, so the SLVT share stays where synthesis left it, well under 25%
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL ICG* DFF* SDFL* DHL* DLL* ASYNC*}
set setup_margin 0.0
