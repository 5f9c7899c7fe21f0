# Register cloning stage

source $::env(FLOW_DIR)/lib/stage.tcl

# Find the output pin of an instance
proc clone_output {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "clone: [$inst getName] has no output pin"
}

# Collect the loads behind a net and its tree of buffers and inverters
# A tree that reaches a port is left alone, and the result is then empty.
proc clone_loads {net tree_pattern} {
  set loads {}
  set cells {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[llength [$current getBTerms]] > 0} {
      return {}
    }
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp $tree_pattern [[$inst getMaster] getName]]} {
        lappend loads $iterm
        continue
      }
      lappend cells $inst
      set output_net [[clone_output $inst] getNet]
      if {$output_net ne "NULL"} {
        lappend nets $output_net
      }
    }
  }
  return [list $loads $cells]
}

# Give the input pins on a net other than scan inputs
proc clone_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Tell whether a register's clock passes a clock gate
proc clone_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Find the centre of a load pin
proc clone_point {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Measure the larger side of the box around some pins, in microns
proc clone_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [clone_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [microns [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]]
}

# Give the worst setup slack of the paths into and out of some registers, in ps
proc clone_slack {insts} {
  set worst 1e9
  foreach inst $insts {
    foreach pin_name [list D [[[clone_output $inst] getMTerm] getName]] {
      set pin [sta::find_pin "[$inst getName]/$pin_name"]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# Split weighted points into bands from west to east, with equal weight in each
# Each point is a list of an item, x, y and weight. Bands suit the long outline,
# and equal weights give each copy an equal share of the loads.
proc clone_split {points count} {
  set total 0
  foreach point $points {
    incr total [lindex $point 3]
  }
  set groups {}
  set group {}
  set weight 0
  set band 1
  foreach point [lsort -integer -index 1 $points] {
    set point_weight [lindex $point 3]

    # Close the band before this point when that comes nearer its share
    set target [expr {double($band) * $total / $count}]
    if {$band < $count && [llength $group] > 0 && abs($weight - $target) <= abs($weight + $point_weight - $target)} {
      lappend groups $group
      set group {}
      incr band
    }
    lappend group $point
    incr weight $point_weight
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }

  # Give each band the weighted centre of its points
  set result {}
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    set sum_weight 0
    foreach point $group {
      lassign $point item x y point_weight
      set sum_x [expr {$sum_x + $x * $point_weight}]
      set sum_y [expr {$sum_y + $y * $point_weight}]
      incr sum_weight $point_weight
    }
    lappend result [list [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]] [lmap point $group {lindex $point 0}]]
  }
  return $result
}

# Copy a buffer or inverter at a place, driven from a net, and give its output net
proc clone_cell_copy {cell net name centre} {
  set block [ord::get_db_block]
  set master [$cell getMaster]
  set copy [odb::dbInst_create $block $master $name]
  [$copy findITerm A] connect $net
  set output_net [odb::dbNet_create $block "${name}_output"]
  [clone_output $copy] connect $output_net
  $copy setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] [expr {[lindex $centre 1] - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  return $output_net
}

# Copy a register at a place
# The copy takes every input of the original, scan input included, so it holds
# the original's value in every mode and stays off the scan chains.
proc clone_copy {inst name centre} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set copy [odb::dbInst_create $block $master $name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    [$copy findITerm [$mterm getName]] connect [$iterm getNet]
  }
  [clone_output $copy] connect [odb::dbNet_create $block "${name}_output"]

  # Put the copy at the centre of its loads, for the legalizer to settle
  $copy setOrient [$inst getOrient]
  $copy setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] [expr {[lindex $centre 1] - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  return $copy
}

load_stage 2_place
source $settings_dir/clone.tcl

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end

save_stage 2_2_clone

# Write the netlist for the equivalence check, without the taps
write_verilog -remove_cells $tap_cell $build_dir/2_2_clone.v
exit
