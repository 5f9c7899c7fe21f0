# fdeq_lane_sixmacro floorplan

# Measure the netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $scan_flop_pattern [$master getName] -> drive flavour]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + [microns [expr {[$scan_master getWidth] - [$master getWidth]}]] * $row_height}]
    incr flop_count
  }
}

# Give the length that the netlist asks for at the fixed height, beside the setting
set needed_area [expr {($cell_area + $scan_area + $macro_area) / $target_utilization}]
set core_height_fixed [expr {$die_height - 2 * $core_margin_y}]
set exact_length [expr {$needed_area / $core_height_fixed + 2 * $core_margin_x}]
set suggested_sites [expr {int(ceil($exact_length / $site_width - 1e-9))}]
puts [format "floorplan: cells %.1f um2, %d flops to swap (+%.1f um2), macros %.1f um2" $cell_area $flop_count $scan_area $macro_area]
puts [format "floorplan: core for %.0f%% utilization %.1f um2, die length %.3f um (%d sites) at %.2f um high; set %d sites" \
  [expr {100 * $target_utilization}] $needed_area $exact_length $suggested_sites $die_height $die_sites]
if {abs($suggested_sites - $die_sites) > 100} {
  puts [format "floorplan: warning, the set length of %d sites is over 100 sites from %d" $die_sites $suggested_sites]
}

# Make the die and the core
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "floorplan: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um (%d rows), core area %.1f um2" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {round($core_height / $row_height)}] [expr {$core_width * $core_height}]]

# Find the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Measure each band's own units, scan flops swapped in, as the outline does
set band_area [dict create west 0.0 east 0.0 middle 0.0]
set units [unit_map $block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set unit [expr {[dict exists $units $name] ? [dict get $units $name] : ""}]
  set band middle
  if {$unit in $west_band_units} {
    set band west
  } elseif {$unit in $east_band_units} {
    set band east
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp $scan_flop_pattern [$master getName] -> drive flavour]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
  }
  dict set band_area $band [expr {[dict get $band_area $band] + $area}]
}

# Read the M4 track pitch, which holds the macros' pins
set m4_pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]

# Each column takes its own macro's width, and is as tall as its macros, their
# halos and, in a stacked column, the two halos between them: the rows above
# it, up to the north core edge, are the corridor
proc slot_master {slot} {
  set master [[ord::get_db] findMaster [lindex $slot 0]]
  if {$master eq "NULL"} {
    error "floorplan: slot master [lindex $slot 0] is not in the kit"
  }
  return $master
}
foreach side {west east} {
  foreach column {inner outer} {
    set column_width($side,$column) 0.0
    set column_top($side,$column) $core_bottom
  }
}
foreach slot $macro_slots {
  lassign $slot master_name pattern side column edge
  set master [slot_master $slot]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set column_width($side,$column) [expr {max($column_width($side,$column), $width)}]
  if {$edge eq "south"} {
    set bottom [expr {ceil($core_bottom / $m4_pitch - 1e-9) * $m4_pitch}]
  } elseif {[lindex $edge 0] eq "on"} {
    set bottom [expr {ceil(($column_top($side,$column) + 2 * $macro_halo) / $m4_pitch - 1e-9) * $m4_pitch}]
  } else {
    error "floorplan: slot $master_name $pattern stands at '$edge', which is neither south nor on another macro"
  }
  set slot_bottom($pattern) $bottom
  set column_top($side,$column) [expr {$bottom + $height}]
}
foreach side {west east} {
  if {$column_width($side,inner) == 0.0 || $column_width($side,outer) == 0.0} {
    error "floorplan: the $side side lacks a macro column"
  }
}

# The macro block spans the columns, their channels, the weighting strip and
# the outer halos, and holds the corridor of rows above each column
foreach side {west east} {
  set block_width($side) [expr {$weight_half_width + $column_width($side,inner) + $column_channel \
    + $column_width($side,outer) + $macro_halo}]
  set corridor($side) 0.0
  foreach column {inner outer} {
    set depth [expr {$core_top - $column_top($side,$column) - $macro_halo}]
    set area [expr {($column_width($side,$column) + 2 * $macro_halo) * $depth}]
    set corridor($side) [expr {$corridor($side) + $area}]
    puts [format "floorplan: corridor over the %s %s column %.2f um deep, %.1f um2 with the halos' width" \
      $side $column $depth $area]
  }
}

# The bands beside the block share the rest of the core so that each holds its
# units at the same fill, with the corridor over its own side's columns
# counted to it
set band_length [expr {$core_width - $block_width(west) - $block_width(east)}]
set band_units [expr {[dict get $band_area west] + [dict get $band_area east]}]
set band_fill [expr {$band_units / ($band_length * $core_height + $corridor(west) + $corridor(east))}]
set west_length [expr {([dict get $band_area west] / $band_fill - $corridor(west)) / $core_height}]
set east_length [expr {$band_length - $west_length}]
set center_x [expr {$core_left + $west_length + $block_width(west)}]
set center_x [expr {$core_left + round(($center_x - $core_left) / $site_width) * $site_width}]
foreach band {west east} {
  set length [set ${band}_length]
  set room [expr {$length * $core_height + $corridor($band)}]
  puts [format "floorplan: %s band %.2f um long with %.1f um2 of corridor, its units %.1f um2, %.1f%% of its %.1f um2" \
    $band $length $corridor($band) [dict get $band_area $band] [expr {100 * [dict get $band_area $band] / $room}] $room]
}
puts [format "floorplan: middle units %.1f um2; macro block %.2f um wide (west %.2f, east %.2f), strip centre at x = %.3f um" \
  [dict get $band_area middle] [expr {$block_width(west) + $block_width(east)}] $block_width(west) $block_width(east) \
  $center_x]

# Work out each column's pin edge from the weighting strip's centre line
set pin_edge(west,inner) [expr {$center_x - $weight_half_width}]
set pin_edge(west,outer) [expr {$pin_edge(west,inner) - $column_width(west,inner) - $column_channel}]
set pin_edge(east,inner) [expr {$center_x + $weight_half_width}]
set pin_edge(east,outer) [expr {$pin_edge(east,inner) + $column_width(east,inner) + $column_channel}]
foreach key [array names pin_edge] {
  set pin_edge($key) [expr {$core_left + round(($pin_edge($key) - $core_left) / $site_width) * $site_width}]
}

# Place each macro in its slot
set placed {}
foreach slot $macro_slots {
  lassign $slot master_name pattern side column edge
  set matches {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "floorplan: slot $master_name $pattern matches [llength $matches] macros"
  }
  set inst [lindex $matches 0]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  if {$side eq "west"} {
    set x [expr {$pin_edge($side,$column) - $width}]
    set orientation MY
  } else {
    set x [expr {$pin_edge($side,$column)}]
    set orientation R0
  }
  # Keep the macro's M4 pins on the M4 tracks, which the router needs, as near the edge, or the
  # macro below, as they allow
  set y $slot_bottom($pattern)
  if {[lindex $edge 0] eq "on"} {
    set below [lindex $edge 1]
    set below_insts [lmap placed_inst $placed {expr {[string match $below [$placed_inst getName]] ? $placed_inst : [continue]}}]
    if {[llength $below_insts] != 1} {
      error "floorplan: slot $master_name $pattern stands on $below, which is not one macro placed before it"
    }
    set below_top [microns [[[lindex $below_insts 0] getBBox] yMax]]
    if {$y < $below_top + 2 * $macro_halo - 1e-6} {
      error "floorplan: slot $master_name $pattern overlaps the halo of $below"
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
  puts [format "floorplan: macro %-40s %-18s %s at (%.3f, %.3f), %s %s column, %s" \
    [$inst getName] [[$inst getMaster] getName] $orientation $x $y $side $column \
    [expr {$edge eq "south" ? "south edge" : "on [lindex $edge 1]"}]]
}
if {[llength $placed] != [llength $macros]} {
  error "floorplan: [llength $macros] macros but [llength $placed] slots filled"
}

# Keep cells out of the halos, and room beside the macro pins for hold buffers
foreach inst $placed {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
    [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]
  if {[$inst getOrient] eq "MY"} {
    set x_low [expr {[$box xMax] + [dbu $macro_halo]}]
    set x_high [expr {$x_low + [dbu $hold_buffer_depth]}]
  } else {
    set x_high [expr {[$box xMin] - [dbu $macro_halo]}]
    set x_low [expr {$x_high - [dbu $hold_buffer_depth]}]
  }
  set blockage [odb::dbBlockage_create $block $x_low [$box yMin] $x_high [$box yMax]]
  $blockage setSoft
}
puts [format "floorplan: %.1f um halo around each macro, %.1f um beside its pins kept free in global placement" \
  $macro_halo $hold_buffer_depth]

# Place the pins along the west and east edges
foreach side {west east} {
  set groups [set ${side}_pin_groups]
  set ports {}
  set group_starts {}
  foreach group $groups {
    lassign $group name patterns
    lappend group_starts [llength $ports]
    foreach pattern $patterns {
      set matches {}
      foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
          lappend matches [$bterm getName]
        }
      }
      if {[llength $matches] == 0} {
        error "floorplan: pin pattern $pattern matches no port"
      }
      lappend ports {*}[lsort -dictionary $matches]
    }
  }

  # Leave one empty slot between interfaces
  set slots [expr {[llength $ports] + [llength $groups] - 1}]
  set span [expr {$die_height - 2 * $pin_corner_space}]
  set pitch [expr {$span / ($slots - 1)}]
  set x [expr {$side eq "west" ? 0.0 : $die_width}]
  set slot 0
  for {set index 0} {$index < [llength $ports]} {incr index} {
    if {$index > 0 && $index in $group_starts} {
      incr slot
    }
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$tracks getGridPatternY 0] track_origin track_count track_step
    set y [expr {[dbu [expr {$die_height - $pin_corner_space - $slot * $pitch}]] - $track_origin}]
    set y [microns [expr {$track_origin + round(double($y) / $track_step) * $track_step}]]
    place_pin -pin_name [lindex $ports $index] -layer $layer -location [list $x $y] -force_to_die_boundary
    incr slot
  }
  puts [format "floorplan: %d pins on the %s edge, %.3f um apart, on %s" [llength $ports] $side $pitch [join $pin_layers " and "]]
}

# Check that every signal port has a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed_pin 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
      set placed_pin 1
    }
  }
  if {!$placed_pin} {
    error "floorplan: port [$bterm getName] is in no pin group"
  }
}

# Cut the rows around the macros and place the taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $row_halo_y -row_min_width $min_row_segment

# Report the row segments beside the macros
set shortest 1e9
set row_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [microns [expr {[$box xMax] - [$box xMin]}]]
  set shortest [expr {min($shortest, $length)}]
  incr row_count
}
puts [format "floorplan: %d row segments, shortest %.2f um (at least %.1f um, shorter ones are dropped)" \
  $row_count $shortest $min_row_segment]
