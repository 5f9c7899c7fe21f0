# Common stage steps

set flow_dir $::env(FLOW_DIR)
set design $::env(DESIGN)

# The level's settings folder: the design's own settings and stage steps
if {![info exists ::env(SETTINGS_DIR)]} {
  error "stage: SETTINGS_DIR is not set; give the level's settings folder"
}
set settings_dir $::env(SETTINGS_DIR)
set build_dir $::env(BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

source $flow_dir/lib/kit.tcl
source $settings_dir/setup.tcl
source $flow_dir/lib/units.tcl
source $flow_dir/lib/vt_swap.tcl
source $flow_dir/lib/spares.tcl
set_thread_count $::env(THREADS)
set stage_start [clock milliseconds]

# Convert between microns and database units
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Open the previous stage with its timing setup
proc load_stage {name} {
  puts "stage: reading $name.odb"
  read_db $::build_dir/$name.odb
  read_kit_liberty
  read_sdc $::env(SDC)
  read_kit_wires
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top -clock $::clock_layer_bottom-$::clock_layer_top
}

# Write the database and the DEF of a stage
proc save_stage {name} {
  report_vt_share $name $::slvt_limit_pct
  if {$name ne "1_floorplan"} {
    check_spare_count $name
  }
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  puts [format "stage: wrote %s.odb and %s.def after %.0f s" $name $name $seconds]
}
