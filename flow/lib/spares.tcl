# Spare cells

# Tell whether an instance is a spare cell, and whether it is a spare flop
proc spare_cell {inst} {
  return [regexp {^spare_(logic|register)_} [$inst getName]]
}

proc spare_flop {inst} {
  return [regexp {^spare_register_\d+_\d+_SDFHx1_\d$} [$inst getName]]
}

# Name each cell of a group: the cell, with a count where a group holds it twice
proc spare_cell_names {cells} {
  set names {}
  foreach cell $cells {
    if {[llength [lsearch -all -exact $cells $cell]] > 1} {
      set index 0
      while {"${cell}_$index" in $names} {
        incr index
      }
      lappend names "${cell}_$index"
    } else {
      lappend names $cell
    }
  }
  return $names
}

# Count the spares that the groups plan, and those in the database
proc spare_planned_count {groups} {
  set count 0
  dict for {kind group} $groups {
    lassign $group columns rows cells
    incr count [expr {$columns * $rows * [llength $cells]}]
  }
  return $count
}

proc spare_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[spare_cell $inst]} {
      incr count
    }
  }
  return $count
}

# Give the grid point of a group, in database units
#
# The grid cuts the core into equal cells and takes their centres, so it
# follows from the outline alone.
proc spare_grid_point {kind column row} {
  lassign [dict get $::spare_groups $kind] columns rows
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / double($columns))}]
  set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / double($rows))}]
  return [list $x $y]
}

# Collect the keep-outs: macros, their halos and the hold-buffer strips beside their pins
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Tell whether a box overlaps any box of a list
proc spare_overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Find the nearest free place for a group of a given width around its grid point
#
# A place lies on one row segment, clear of the keep-outs and of fixed cells
# (taps and spares placed before it), which are kept by row in a dict. Rows and
# shifts are tried by Manhattan distance from the grid point, so a group on a
# macro, its halo or a strip moves to the nearest free rows. Returns x, y and
# the row's orientation.
proc spare_free_place {x y width keepouts occupied most_shift} {
  set candidates {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dy > $most_shift} {
      continue
    }
    set start [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step * $site <= $most_shift - $dy} {incr step} {
      foreach sign [expr {$step == 0 ? {1} : {1 -1}}] {
        set left [expr {$start + $sign * $step * $site}]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} {
          continue
        }
        lappend candidates [list [expr {$dy + $step * $site}] $left [$box yMin] [$box yMax] [$row getOrient]]
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance left bottom top orient
    set place [list $left $bottom [expr {$left + $width}] $top]
    set row_cells [expr {[dict exists $occupied $bottom] ? [dict get $occupied $bottom] : {}}]
    if {![spare_overlaps $place $keepouts] && ![spare_overlaps $place $row_cells]} {
      return [list $left $bottom $orient]
    }
  }
  error "spares: no free place within [microns $most_shift] um of ([microns $x], [microns $y])"
}

# Find the net of a clock port
proc spare_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on the port $name"
  }
  return [$bterm getNet]
}

# Place the spare groups on their grids, tie their inputs and fix them
#
# Gates and ties are don't-touch. The flops are not, since the clock tree and
# the scan restitch reconnect their pins: they take the clock of their group,
# D tied low, and scan_en; the scan stitch gives them their chain. Writes the
# plan of every spare to a table, which the inventory check compares with.
proc insert_spares {groups flavour config_groups config_clock core_clock scan_enable most_shift plan_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set keepouts [spare_keepouts]
  set most_shift [dbu $most_shift]

  # Take the fixed cells as occupied: taps and end caps
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend occupied [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set placed_boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      set box [$inst getBBox]
      lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getArea]]
    }
  }

  set plan [open $plan_file w]
  puts $plan "# instance kind column row cell x_um y_um grid_x_um grid_y_um orient clock"
  set moved 0
  set cell_area 0
  set spare_boxes {}
  dict for {kind group} $groups {
    lassign $group columns rows cells
    set names [spare_cell_names $cells]
    set masters {}
    set width 0
    foreach cell $cells {
      set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
      if {$master eq "NULL"} {
        error "spares: no master ${cell}_ASAP7_75t_$flavour"
      }
      lappend masters $master
      incr width [$master getWidth]
    }
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        lassign [spare_grid_point $kind $column $row] grid_x grid_y
        lassign [spare_free_place $grid_x $grid_y $width $keepouts $occupied $most_shift] left bottom orient
        set height [[lindex $masters 0] getHeight]
        if {abs($left + $width / 2 - $grid_x) > [dbu 1.0] || abs($bottom + $height / 2 - $grid_y) > $height} {
          incr moved
        }
        set prefix "spare_${kind}_${column}_${row}"

        # Make the tie nets first, then the cells left to right
        set tie_low [odb::dbNet_create $block "${prefix}_tie_low"]
        set x $left
        foreach master $masters name $names {
          set inst [odb::dbInst_create $block $master "${prefix}_$name"]
          $inst setOrient $orient
          $inst setLocation $x $bottom
          $inst setPlacementStatus FIRM
          set box [$inst getBBox]
          dict lappend occupied [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set cell_area [expr {$cell_area + [$master getArea]}]
          incr x [$master getWidth]

          # Connect the pins by the cell's kind
          set clock ""
          if {[spare_flop $inst]} {
            set clock [expr {[string match *_1 $name] && [list $column $row] in $config_groups ? $config_clock : $core_clock}]
            [$inst findITerm CLK] connect [spare_port_net $clock]
            [$inst findITerm D] connect $tie_low
            [$inst findITerm SE] connect [spare_port_net $scan_enable]
          } elseif {[string match TIELO* $name]} {
            [$inst findITerm L] connect $tie_low
            $inst setDoNotTouch 1
          } else {
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} {
                $iterm connect $tie_low
              }
            }
            $inst setDoNotTouch 1
          }
          puts $plan [format "%s %s %d %d %s %.3f %.3f %.3f %.3f %s %s" [$inst getName] $kind $column $row $name \
            [microns [lindex [$inst getLocation] 0]] [microns $bottom] [microns $grid_x] [microns $grid_y] $orient \
            [expr {$clock eq "" ? "-" : $clock}]]
        }
        $tie_low setDoNotTouch 1
      }
    }
  }
  close $plan
  global_connect

  # Measure the placed cells that the spares now cover, for the legalizer to move
  set covered 0
  set covered_area 0
  foreach box $placed_boxes {
    if {[spare_overlaps [lrange $box 0 3] $spare_boxes]} {
      incr covered
      set covered_area [expr {$covered_area + [lindex $box 4]}]
    }
  }
  set database_area [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
  puts [format "spares: %d cells in %d groups, %.1f um2; %d groups moved off a keep-out or tap; %d placed cells (%.1f um2) under them" \
    [spare_count] [expr {[llength $spare_boxes] > 0 ? [spare_group_count $groups] : 0}] [expr {$cell_area / $database_area}] \
    $moved $covered [expr {$covered_area / $database_area}]]
}

proc spare_group_count {groups} {
  set count 0
  dict for {kind group} $groups {
    incr count [expr {[lindex $group 0] * [lindex $group 1]}]
  }
  return $count
}

# Keep the repairs off the spare flops, and free them again for the tree and the restitch
proc hold_spare_flops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[spare_flop $inst]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  return $count
}

proc release_spare_flops {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[spare_flop $inst]} {
      $inst setDoNotTouch 0
    }
  }
}

# Stop a stage that lost or gained a spare
proc check_spare_count {stage} {
  set planned [spare_planned_count $::spare_groups]
  set count [spare_count]
  puts "$stage: $count spare cells of $planned planned"
  if {$count != $planned} {
    error "$stage: $count spare cells, $planned planned"
  }
}
