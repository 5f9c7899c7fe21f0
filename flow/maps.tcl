# Placement density, global route congestion and static drop maps of a placed layout
#
# Reads MAP_DEF, draws its placement density, routes it globally as the
# routing stage starts and draws the congestion, then estimates the static drop
# of each supply net as the placement stage does (each M9 strap fed at its
# middle, the cells at default activity, the macros at their planned power) and
# draws it. Writes MAP_PREFIX_density, _congestion, _ir_VDD and _ir_VSS as .png
# and .csv (10 um bins, the drop in 2.5 um bins), and the router's overflow report.

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(SETTINGS_DIR)/setup.tcl
set_thread_count $::env(THREADS)

read_kit_lef
read_kit_liberty
read_def $::env(MAP_DEF)
read_kit_wires
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top

set prefix $::env(MAP_PREFIX)
file mkdir [file dirname $prefix]
set die [[ord::get_db_block] getDieArea]
set resolution [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron] / 1000}]
set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/M1 Layers/M2 Layers/M3
  Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
  lappend hidden -display_option [list $control false]
}

# Placement density, with the bins' figures
gui::set_heatmap Placement GridX 10
gui::set_heatmap Placement GridY 10
save_image -resolution $resolution {*}$hidden -display_option {{Heat Maps/Placement Density} true} ${prefix}_density.png
gui::dump_heatmap Placement ${prefix}_density.csv

# Global route as the routing stage starts it, and its congestion
global_route -allow_congestion -congestion_report_file ${prefix}_congestion.rpt -verbose
gui::set_heatmap Routing GridX 10
gui::set_heatmap Routing GridY 10
save_image -resolution $resolution {*}$hidden -display_option {{Heat Maps/Routing Congestion} true} ${prefix}_congestion.png
gui::dump_heatmap Routing ${prefix}_congestion.csv

# Static drop of each supply net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master_name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master_name] / 1000.0}]
  }
}
set ir_files {}
foreach net_name {VDD VSS} {
  set volts [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
  set source_file ${prefix}_sources_$net_name.csv
  set sources [open $source_file w]
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" \
          [expr {double([$box xMin] + [$box xMax]) / 2 / [[ord::get_db_tech] getDbUnitsPerMicron]}] \
          [expr {double([$box yMin] + [$box yMax]) / 2 / [[ord::get_db_tech] getDbUnitsPerMicron]}] \
          [expr {double([$box xMax] - [$box xMin]) / [[ord::get_db_tech] getDbUnitsPerMicron]}] $volts]
      }
    }
  }
  close $sources
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file ${prefix}_ir_${net_name}_pins.csv
  gui::set_heatmap IRDrop Net $net_name
  gui::set_heatmap IRDrop GridX 2.5
  gui::set_heatmap IRDrop GridY 2.5
  save_image -resolution $resolution {*}$hidden -display_option {{Heat Maps/IR Drop} true} ${prefix}_ir_$net_name.png
  gui::dump_heatmap IRDrop ${prefix}_ir_$net_name.csv
  lappend ir_files ${prefix}_ir_$net_name.png ${prefix}_ir_$net_name.csv
}

foreach file [list ${prefix}_density.png ${prefix}_density.csv ${prefix}_congestion.png ${prefix}_congestion.csv {*}$ir_files] {
  if {![file exists $file]} {
    puts "maps: $file was not written"
    exit 1
  }
}
puts "maps: wrote ${prefix}_density and ${prefix}_congestion pictures and tables"
