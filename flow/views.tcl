# Hand-off views of Kanab-KGEN: abstract and parasitics, or the timing view of one corner
source [file join [file dirname [info script]] backend_settings.tcl]

set views_dir $build_dir/views

if {$::env(VIEW) eq "abstract"} {
  # The abstract is written as the router sees the block. The monitor's keep-out is opened in it
  # afterwards from the DEF, because the keep-out's routing blockages and the merged shapes around it
  # come out as obstructions there.
  read_db $build_dir/kgen.odb
  write_abstract_lef $::env(VIEW_ABSTRACT)
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
  write_spef $views_dir/kgen.spef
} else {
  # One corner a session, so that each view keeps its own clock-to-output
  set corner $::env(VIEW_CORNER)
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_db $build_dir/kgen.odb
  set ::clock_tree_built 1
  set sdc_file $::env(VIEW_SDC)
  read_stage_constraints
  read_spef $views_dir/kgen.spef
  write_timing_model -library_name kgen_$corner -cell_name kgen $views_dir/kgen_$corner.lib
}
