# fdeq_lane power grid

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre an even number of M7 to M9 straps on the core, since the grid keeps
# every strap whose centre lies in the core
set core_box [[ord::get_db_block] getCoreArea]
set core_width [microns [$core_box dx]]
set top_straps [expr {int($core_width / ($m9_strap_pitch / 2.0)) + 1}]
set top_straps [expr {$top_straps - $top_straps % 2}]
set top_offset [expr {($core_width - ($top_straps - 1) * $m9_strap_pitch / 2.0) / 2.0}]
set top_spacing [expr {$m9_strap_pitch / 2.0 - $m9_strap_width}]
set m7_spacing [expr {$m7_strap_pitch / 2.0 - $m7_strap_width}]

# Build the core grid with its pins on M9; M7 and M8 are both needed to join
# M6 to M9, so thin M7 straps run under the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4.0}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 4.0}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -spacing $m7_spacing -offset $top_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4.0 - $m8_strap_width / 2.0}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -spacing $top_spacing -offset $top_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts as the kit's deck needs
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Reach the macros' M4 supply pins with M5 straps across them
define_pdn_grid -name macros -macro -cells $kit_macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_strap_width -pitch $macro_m5_strap_pitch -offset $macro_m5_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Where a grade asks for it, strengthen the grid over the macros with M6 and M7
# straps of their own, joined down to M5 and up to the core's M8
if {$macro_upper_straps ne ""} {
  lassign $macro_upper_straps m6_width m6_pitch m7_width m7_pitch
  add_pdn_stripe -grid macros -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4.0}]
  add_pdn_stripe -grid macros -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4.0}]
  add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid macros -layers {M7 M8}
}
pdngen

# Report the supply pins for the sign-off sources
set strap_file [open $report_dir/supply_straps.txt w]
puts $strap_file "# net layer x_center_um width_um y_low_um y_high_um"
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  set straps {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          continue
        }
        lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [microns [expr {[$box xMax] - [$box xMin]}]] [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
  set straps [lsort -real -index 0 $straps]
  foreach strap $straps {
    puts $strap_file [format "%s %s %.3f %.3f %.3f %.3f" $net_name $supply_pin_layer {*}$strap]
  }
  puts [format "pdn: %s has %d pins on %s at x = %s um" $net_name [llength $straps] $supply_pin_layer \
    [join [lmap strap $straps {format %.2f [lindex $strap 0]}] ", "]]
}
close $strap_file
