# fdeq_lane_sixmacro global placement

# Derive the placement density from this outline: the movable cells' area over
# the rows left beside the macros, their halos and the hold-buffer strips
# (taps taken out), plus the level's margin, rounded up to a hundredth
proc free_row_area {} {
  set block [ord::get_db_block]
  set rows {}
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area - [microns $dx] * [microns $dy]}]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
      set box [$inst getBBox]
      set area [expr {$area - [microns [$box dx]] * [microns [$box dy]]}]
    }
  }
  return $area
}
set movable_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    set box [$inst getBBox]
    set movable_area [expr {$movable_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
}
set free_area [free_row_area]
set least_density [expr {$movable_area / $free_area}]
set place_density [expr {ceil(($least_density + $place_density_margin) * 100.0 - 1e-6) / 100.0}]
set output_region_density $place_density
puts [format "place: %.1f um2 of cells on %.1f um2 of free rows, least density %.3f; global density %.2f (margin %.2f)" \
  $movable_area $free_area $least_density $place_density $place_density_margin]

# Keep the matrix beside the east pins and the output select beside it, so that
# the stream runs west to east: the inverse transform then falls between them
# and the weighting slice
set offset 0.0
foreach unit $output_units {
  set offset [expr {$offset + [unit_edge_region $unit $unit east $output_region_density $offset]}]
}

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

# Choose the register groups whose spare flop takes clk_cfg from where the
# configuration unit's registers were placed: each cell of the register grid
# that holds at least the set number of them
proc spare_config_groups_placed {unit least} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [dict get $::spare_groups register] columns rows
  set counts [dict create]
  set registers 0
  foreach inst [unit_instances $block [list $unit]] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
      continue
    }
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) * $columns / double([$core dx]))))}]
    set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) * $rows / double([$core dy]))))}]
    dict incr counts [list $column $row]
  }
  set chosen {}
  foreach cell [lsort -dictionary [dict keys $counts]] {
    set count [dict get $counts $cell]
    set verdict [expr {$count >= $least ? "chosen" : "left"}]
    puts [format "spares: register grid cell %s holds %d of %d %s registers, %s" $cell $count $registers $unit $verdict]
    if {$count >= $least} {
      lappend chosen $cell
    }
  }
  if {[llength $chosen] == 0} {
    error "spares: no register grid cell holds $least or more $unit registers"
  }
  return $chosen
}
set spare_config_groups [spare_config_groups_placed $spare_config_unit $spare_config_least_registers]

# Stand a register group that a macro column displaces on the column's pin side
#
# The cells beside a macro's pins are its hold buffers, in the strip that the
# spares keep out of, and they are the cells farthest from a register group.
# On the compact's outline the east inner column's keep-out (halo, macro, halo
# and strip, 16.3 um) covered a register grid point 4 um from its far edge, so
# the nearest free place left the strip beside the coefficient macro's pins
# 25.2 um from the nearest register group, over the reach of 25 um (run r20,
# attempt 2). Where the column's pin side lies within the move limit, the
# group stands there; elsewhere it takes the nearest free place, as in the
# grades.
#
# A group on the top macro of a column may instead stand in the corridor above
# it, whichever is nearer. Register group 4 1 falls 1 um below the top of the
# upper west bank; on the pin side, 6.2 um east, it left the corridor's north
# edge over that column 25.08 um from the nearest register group, over the
# reach of 25 um (run r22, attempt 2), and the corridor is 3.1 um above it.
rename spare_grid_point spare_grid_point_uniform
proc spare_grid_point {kind column row} {
  lassign [spare_grid_point_uniform $kind $column $row] x y
  if {$kind ne "register"} {
    return [list $x $y]
  }
  set block [ord::get_db_block]
  set width 0
  foreach cell [lindex [dict get $::spare_groups register] 2] {
    incr width [[[ord::get_db] findMaster ${cell}_ASAP7_75t_$::spare_flavour] getWidth]
  }
  set half [expr {$width / 2.0}]
  set halo [dbu $::macro_halo]
  set strip [dbu $::hold_buffer_depth]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$y < [$box yMin] - $halo || $y > [$box yMax] + $halo} {
      continue
    }
    # The keep-out of the column at this row, for the group's centre, and its pin side
    if {[$inst getOrient] eq "MY"} {
      set low [expr {[$box xMin] - $halo - $half}]
      set high [expr {[$box xMax] + $halo + $strip + $half}]
      set pin_side $high
    } else {
      set low [expr {[$box xMin] - $halo - $strip - $half}]
      set high [expr {[$box xMax] + $halo + $half}]
      set pin_side $low
    }
    if {$x <= $low || $x >= $high} {
      continue
    }
    set pin_side [expr {$pin_side == $high ? ceil($pin_side) : floor($pin_side)}]

    # Find the first row above the column's top macro, if no macro stands on this one
    set corridor_y ""
    set top 1
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[[$other getMaster] isBlock] && [$other_box yMin] > [$box yMax]
          && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
        set top 0
      }
    }
    if {$top} {
      set corridor_y [expr {[$box yMax] + [dbu $::row_halo_y] + [dbu $::row_height] / 2}]
      if {$corridor_y > [[$block getCoreArea] yMax]} {
        set corridor_y ""
      }
    }
    if {$corridor_y ne "" && abs($corridor_y - $y) < abs($pin_side - $x)
        && abs($corridor_y - $y) <= [dbu $::spare_most_shift]} {
      puts [format "spares: register group %d %d stands in the corridor over %s, %.2f um from its grid point" \
        $column $row [$inst getName] [microns [expr {abs($corridor_y - $y)}]]]
      return [list $x [expr {round($corridor_y)}]]
    }
    if {abs($pin_side - $x) <= [dbu $::spare_most_shift]} {
      puts [format "spares: register group %d %d stands on the pin side of %s, %.2f um from its grid point" \
        $column $row [$inst getName] [microns [expr {abs($pin_side - $x)}]]]
      return [list [expr {round($pin_side)}] $y]
    }
  }
  return [list $x $y]
}

# Place the spare groups on their grids and fix them
insert_spares $spare_groups $spare_flavour $spare_config_groups clk_cfg clk_core $scan_enable_port $spare_most_shift \
  $report_dir/spares.tsv

# Stitch the scan chains from the first placement
stitch_scan_chains $scan_chain_count $scan_config_clock $scan_config_chain $scan_column_width \
  $report_dir/scan_chains.txt
