# Kit reading

# Name the kit files
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lef_dir $platform_dir/lef
set kit_lib_dir $platform_dir/lib/NLDM
set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
  $kit_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit_macro_masters {fakeregfile_32x46 fakeregfile_64x64}
set kit_cell_groups {AO_VT_SS_nldm_211120 INVBUF_VT_SS_nldm_220122 OA_VT_SS_nldm_211120 SEQ_VT_SS_nldm_220123 SIMPLE_VT_SS_nldm_211120}
set kit_threshold_flavours {LVT SLVT}

# Unpack a Liberty file into the build folder
proc kit_liberty_path {name} {
  set plain $::kit_lib_dir/$name.lib
  if {[file exists $plain]} {
    return $plain
  }
  set unpacked [file join $::env(BUILD) kit $name.lib]
  if {![file exists $unpacked]} {
    file mkdir [file dirname $unpacked]
    puts "kit: unpacking $name.lib.gz"
    exec gzip -dc $::kit_lib_dir/$name.lib.gz > $unpacked.partial
    file rename -force $unpacked.partial $unpacked
  }
  return $unpacked
}

# Read cell and macro layouts
proc read_kit_lef {} {
  read_lef $::kit_tech_lef
  foreach lef $::kit_cell_lefs {
    read_lef $lef
  }
  foreach master $::kit_macro_masters {
    read_lef $::kit_lef_dir/$master.lef
  }
}

# Read cells before macros, since the first Liberty file sets the units
proc read_kit_liberty {} {
  foreach flavour $::kit_threshold_flavours {
    foreach group $::kit_cell_groups {
      read_liberty [kit_liberty_path [string map [list _VT_ _${flavour}_] asap7sc7p5t_$group]]
    }
  }
  foreach master $::kit_macro_masters {
    read_liberty $::kit_lib_dir/$master.lib
  }
}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set kit_top_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Apply the platform's wire values
proc read_kit_wires {} {
  source $::platform_dir/setRC.tcl
  foreach {layer resistance} $::kit_top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }

  # Estimate clock wires on M5, since the platform's clock value is for thin layers
  set_wire_rc -clock -layer M5
}
