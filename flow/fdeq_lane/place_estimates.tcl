# fdeq_lane placement estimates

# Estimate congestion by a global route that is not kept
global_route -allow_congestion -verbose

# Feed each M9 strap at its middle, as the sign-off sources are planned
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set volts [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
  set source_file $report_dir/sources_$net_name.csv
  set sources [open $source_file w]
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [microns [$box dx]] $volts]
      }
    }
  }
  close $sources
  set source_files($net_name) $source_file
}

# Give the macros their planned power
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master_name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master_name] / 1000.0}]
  }
}

# Estimate the static drop with the cells' power at default activity
report_power
foreach net_name {VDD VSS} {
  set voltage_file $report_dir/2_place_voltage_$net_name.csv
  analyze_power_grid -net $net_name -vsrc $source_files($net_name) -voltage_file $voltage_file
  set voltages [open $voltage_file]
  gets $voltages
  set worst 0.0
  while {[gets $voltages line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply_voltage - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_place "$inst at ($x, $y)"
    }
  }
  close $voltages
  puts [format "place: %s worst static drop %.1f mV, %.2f%% of %.2f V (limit %.1f%%), at %s" $net_name \
    [expr {1000 * $worst}] [expr {100 * $worst / $supply_voltage}] $supply_voltage [expr {100 * $ir_drop_limit}] $worst_place]
}
