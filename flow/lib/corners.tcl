# Slow and fast corners

# Name the corners and the kit's process corner of each
set timing_corners {slow fast}
set corner_process {slow SS fast FF}

# Read the cell libraries of each corner, and the macros' typical views in both
#
# The register files have only a typical view, which the SDC derates by 10%.
proc read_corner_liberty {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get $::corner_process $corner]
    foreach flavour $::kit_threshold_flavours {
      foreach group $::kit_cell_groups {
        set name [string map [list _SS_ _${process}_] asap7sc7p5t_$group]
        set name [string map [list _VT_ _${flavour}_] $name]
        read_liberty -corner $corner [kit_liberty_path $name]
      }
    }
    foreach master $::kit_macro_masters {
      read_liberty -corner $corner $::kit_lib_dir/$master.lib
    }
  }
}

# Open a stage's database with the given corners loaded
proc load_stage_corners {name corners} {
  puts "stage: reading $name.odb with the corners $corners"
  read_db $::build_dir/$name.odb
  read_corner_liberty $corners
  read_sdc $::env(SDC)
  read_kit_wires
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top -clock $::clock_layer_bottom-$::clock_layer_top
}

# Report setup and hold slack of each corner
proc report_corner_slack {stage} {
  foreach corner $::timing_corners {
    puts [format "%s: %s setup worst slack %.1f ps, TNS %.1f ps; hold worst slack %.1f ps, TNS %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
