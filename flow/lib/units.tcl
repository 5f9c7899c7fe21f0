# Units of the flat netlist

# Tell whether an instance is a buffer or an inverter
proc unit_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Give the output pin of a cell
proc unit_output {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Map each core cell to its unit: the first hierarchy level of its name, or
# for cells that synthesis named by number, buffers and inverters too, the unit
# of the cells they feed, taken pass by pass from the named cells
proc unit_map {block} {
  set units [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(u_[a-z0-9_]+)[./]} [$inst getName] -> unit]} {
      dict set units [$inst getName] $unit
    }
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    set added 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $units $name] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set output [unit_output $inst]
      if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        set load [[$iterm getInst] getName]
        if {[dict exists $units $load]} {
          dict set units $name [dict get $units $load]
          incr added
          break
        }
      }
    }
    if {$added == 0} {
      break
    }
  }
  return $units
}

# Give the instances of some units
proc unit_instances {block wanted} {
  set units [unit_map $block]
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $units $name] && [dict get $units $name] in $wanted} {
      lappend found $inst
    }
  }
  return $found
}

# Keep some units in a strip along the core's east or west edge, wide enough
# for their cell area at the given density, as an inclusive placement region;
# the strip starts offset um in from the edge. Returns the strip's width in um.
proc unit_edge_region {name wanted side density {offset 0.0}} {
  set block [ord::get_db_block]
  set insts [unit_instances $block $wanted]
  if {[llength $insts] == 0} {
    error "units: no instance of [join $wanted {, }]"
  }
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set height [microns [$core dy]]
  set width [expr {$area / ($height * $density)}]
  if {$side eq "east"} {
    set x_high [expr {[$core xMax] - [dbu $offset]}]
    set x_low [expr {$x_high - [dbu $width]}]
  } else {
    set x_low [expr {[$core xMin] + [dbu $offset]}]
    set x_high [expr {$x_low + [dbu $width]}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low [$core yMin] $x_high [$core yMax]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "units: %s, %d cells of %s (%.1f um2) in a %.1f um strip %.1f um from the %s edge at %.0f%%" $name \
    [llength $insts] [join $wanted {, }] $area $width $offset $side [expr {100 * $density}]]
  return $width
}
