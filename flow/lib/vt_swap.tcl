# Threshold swaps by slack

# Give a master's threshold flavour from its name: L, R or SL
proc vt_flavour {master_name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

# Give the twin of a master in another flavour, or nothing if the kit has none
proc vt_twin {master_name flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem]} {
    return ""
  }
  set twin $stem$flavour
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [sta::find_liberty_cell $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Tell whether a cell is physical only: taps, fill and decaps
proc vt_physical {master_name} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]
}

# Tell whether a standard cell may change flavour: LVT logic and registers,
# not the clock tree, the port buffers, fill or taps
proc vt_swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [vt_physical [$master getName]]} {
    return 0
  }
  if {[$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [string match *_ASAP7_75t_L [$master getName]]
}

# Count the cells of each flavour, all of them and by unit, physical cells aside
proc vt_counts {} {
  set block [ord::get_db_block]
  set unit_of [unit_map $block]
  set counts [dict create L 0 R 0 SL 0 cells 0]
  set units [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [vt_physical [$master getName]]} {
      continue
    }
    dict incr counts cells
    set flavour [vt_flavour [$master getName]]
    if {$flavour ne ""} {
      dict incr counts $flavour
    }
    set name [$inst getName]
    set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "other"}]
    dict incr units $unit,cells
    if {$flavour eq "SL"} {
      dict incr units $unit,SL
    }
  }
  return [list $counts $units]
}

# Print the SLVT share, all of it and by unit, and give it in percent
proc report_vt_share {stage limit_pct} {
  lassign [vt_counts] counts units
  set cells [dict get $counts cells]
  set share [expr {$cells > 0 ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
  puts [format "%s: %d SLVT of %d cells, %.2f%% (limit %s%%)" $stage [dict get $counts SL] $cells $share $limit_pct]
  set names {}
  foreach key [dict keys $units *,cells] {
    lappend names [lindex [split $key ,] 0]
  }
  foreach unit [lsort $names] {
    set unit_cells [dict get $units $unit,cells]
    set unit_slvt [expr {[dict exists $units $unit,SL] ? [dict get $units $unit,SL] : 0}]
    if {$unit_slvt > 0} {
      puts [format "%s:   %-16s %6d SLVT of %6d cells, %5.1f%%" $stage $unit $unit_slvt $unit_cells \
        [expr {100.0 * $unit_slvt / $unit_cells}]]
    }
  }
  return $share
}

# Give the late paths under an aim, worst first, one per endpoint
proc vt_late_paths {aim} {
  return [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $aim]
}

# Give the cells of a path with the delay of each, from input pin to output pin, in ps
proc vt_path_cells {path_end} {
  set cells {}
  set previous_inst ""
  set previous_arrival 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[catch {get_property $pin instance} inst]} {
      set inst ""
    }
    if {$inst ne "" && [get_property $pin direction] eq "output"} {
      set name [get_full_name $inst]
      if {$name eq $previous_inst} {
        lappend cells [list $name [expr {$arrival - $previous_arrival}]]
      } else {
        lappend cells [list $name 0.0]
      }
    }
    if {$inst ne ""} {
      set previous_inst [get_full_name $inst]
    } else {
      set previous_inst ""
    }
    set previous_arrival $arrival
  }
  return $cells
}

# Move cells of the paths under the aim to SLVT, slowest cells first, until
# each path's expected gain covers its miss, and repeat on the new timing
#
# An SLVT cell is taken to be about a sixth faster than its LVT twin; the
# rounds correct that guess. SLVT stays out of every other repair, so the
# step lifts the bar on it only while it runs. Returns the number of cells moved.
proc swap_to_slvt {aim budget {rounds 20}} {
  set block [ord::get_db_block]
  set moved 0
  unset_dont_use *_ASAP7_75t_SL
  for {set round 1} {$round <= $rounds} {incr round} {
    set chosen [dict create]
    set paths [vt_late_paths $aim]
    if {[llength $paths] == 0} {
      break
    }
    foreach path_end $paths {
      set need [expr {1.25 * ($aim - [get_property $path_end slack])}]
      set candidates {}
      foreach cell [vt_path_cells $path_end] {
        lassign $cell name delay
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [vt_swappable $inst]} {
          lappend candidates [list $inst $delay]
        }
      }
      set gain 0.0
      foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        if {$gain >= $need} {
          break
        }
        lassign $candidate inst delay
        dict set chosen $inst 1
        set gain [expr {$gain + 0.15 * $delay}]
      }
    }
    set count 0
    foreach inst [dict keys $chosen] {
      if {$moved >= $budget} {
        break
      }
      set twin [vt_twin [[$inst getMaster] getName] SL]
      if {$twin ne ""} {
        replace_cell [$inst getName] $twin
        incr moved
        incr count
      }
    }
    puts [format "vt: round %d, %d paths under %.1f ps, %d cells moved to SLVT, %d in all" $round \
      [llength $paths] $aim $count $moved]
    if {$count == 0 || $moved >= $budget} {
      break
    }
  }
  set_dont_use $::dont_use_cells
  return $moved
}

# Move SLVT cells back to LVT where the slack through them allows, then move
# back to SLVT the cells of any path that fell under the aim
#
# A cell goes back when its worst slack exceeds the aim by the margin. Returns
# the number of cells moved back for good.
proc restore_lvt {aim margin} {
  set block [ord::get_db_block]
  set restored {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[vt_flavour $master_name] ne "SL" || [$inst isDoNotTouch]} {
      continue
    }
    set slack ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      }
    }
    if {![string is double -strict $slack]} {
      continue
    }
    set twin [vt_twin $master_name L]
    if {$twin ne "" && $slack > $aim + $margin} {
      lappend restored [list $inst $slack]
    }
  }

  # Move them back
  set back 0
  foreach candidate $restored {
    lassign $candidate inst slack
    replace_cell [$inst getName] [vt_twin [[$inst getMaster] getName] L]
    incr back
  }
  puts [format "vt: %d SLVT cells moved back to LVT, each with over %.1f ps of slack" $back [expr {$aim + $margin}]]

  # Take back to SLVT what the paths under the aim now need
  set again [swap_to_slvt $aim 1000000]
  puts [format "vt: %d of them moved to SLVT again" $again]
  return [expr {$back - $again}]
}
