# Scan chain stitching

# Find the output pin that drives a net
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set net NULL
    foreach pin [[$driver getInst] getITerms] {
      if {[[$pin getMTerm] getName] in {CLK A}} {
        set net [$pin getNet]
      }
    }
  }
  return ""
}

# Find or make the net on a flop's output
proc scan_output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# Find the centre of an instance
proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops west to east in columns, up and down in turn
proc scan_order {flops column_width} {
  set keyed {}
  foreach flop $flops {
    lassign [scan_center $flop] x y
    set column [expr {$x / $column_width}]
    set rise [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $flop $column $rise]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap item $keyed {lindex $item 0}]
}

# Stitch chains by location, west to east
#
# Registers of the configuration clock form one chain of their own. The others
# are cut into bands by height, one chain a band, and each chain runs from its
# scan input on the west edge to its scan output on the east edge. A scan output
# that the netlist ties off gets its driver back from the chain's last flop.
proc stitch_scan_chains {chain_count config_clock config_chain column_width chain_file} {
  set block [ord::get_db_block]
  set column_width [dbu $column_width]

  # Sort the scan flops by clock
  set config_flops {}
  set core_flops {}
  set core_clocks {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    if {$clock eq $config_clock} {
      lappend config_flops $inst
    } else {
      lappend core_flops $inst
      if {$clock ni $core_clocks} {
        lappend core_clocks $clock
      }
    }
  }
  if {[llength $core_clocks] != 1} {
    error "scan: the flops outside $config_clock have clocks $core_clocks, one expected"
  }
  puts [format "scan: %d flops on %s, %d on %s" [llength $config_flops] $config_clock [llength $core_flops] $core_clocks]

  # Cut the other flops into bands from north to south
  set placed {}
  foreach inst $core_flops {
    lappend placed [list $inst {*}[scan_center $inst]]
  }
  set placed [lsort -integer -decreasing -index 2 $placed]
  set band_count [expr {$chain_count - 1}]
  set chains [dict create]
  set index 0
  for {set band 0} {$band < $band_count} {incr band} {
    if {$index == $config_chain} {
      incr index
    }
    set first [expr {$band * [llength $placed] / $band_count}]
    set last [expr {($band + 1) * [llength $placed] / $band_count - 1}]
    set members [lmap member [lrange $placed $first $last] {lindex $member 0}]
    dict set chains $index [list [lindex $core_clocks 0] [scan_order $members $column_width]]
    incr index
  }
  dict set chains $config_chain [list $config_clock [scan_order $config_flops $column_width]]

  # Connect each chain from its scan input to its scan output
  set report [open $chain_file w]
  puts $report "# chain clock position instance"
  dict for {index chain} $chains {
    lassign $chain clock flops
    set input_port [$block findBTerm "scan_in\[$index\]"]
    set output_port [$block findBTerm "scan_out\[$index\]"]
    if {$input_port eq "NULL" || $output_port eq "NULL"} {
      error "scan: no ports scan_in\[$index\] and scan_out\[$index\]"
    }
    set previous [$input_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $input_port connect $previous
    }
    set length 0
    set last_location [$input_port getBBox]
    set last_x [$last_location xMin]
    set last_y [$last_location yMin]
    set position 0
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [scan_output_net $flop]
      set location [$flop getLocation]
      set length [expr {$length + abs([lindex $location 0] - $last_x) + abs([lindex $location 1] - $last_y)}]
      lassign $location last_x last_y
      puts $report "$index $clock $position [$flop getName]"
      incr position
    }

    # Drive the scan output from the last flop
    set output_net [$output_port getNet]
    set driver [scan_net_driver $output_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer_input [[$driver getInst] findITerm A]
      set tie_net [$buffer_input getNet]
      $buffer_input connect $previous
    } else {
      if {$driver ne ""} {
        set tie_net $output_net
        $driver disconnect
      } else {
        set tie_net NULL
      }
      set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $output_net
      $buffer setLocation $last_x $last_y
      $buffer setPlacementStatus PLACED
    }

    # Remove a tie cell that drives nothing now
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    puts [format "scan: chain %2d on %-8s %4d flops, %7.1f um from scan_in to the last flop" \
      $index $clock [llength $flops] [microns $length]]
  }
  close $report
}

# Tell whether a flop is a copy that the clone stage made
proc scan_copy {inst} {
  return [regexp {_clone[0-9]+$} [$inst getName]]
}

# Read the chains of global placement from their report: index to flops in order
proc scan_read_chains {chain_file} {
  set block [ord::get_db_block]
  set chains [dict create]
  set channel [open $chain_file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\d+)\s+\S+\s+\d+\s+(\S+)$} $line -> index name]} {
      continue
    }
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "scan: no instance $name of chain $index"
    }
    dict lappend chains $index $flop
  }
  close $channel
  return $chains
}

# Count the loads of a net: input pins and ports
proc scan_net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return $loads
}

# Give a chain's head net, on its first flop's scan input, and the pin that
# takes the last flop's output toward the scan output port, found from the port
# back through buffers that feed nothing else
#
# A register copy of the clone stage may stand between a flop and the next
# scan input, so the chain is not traced through the flops. A buffer on the
# way that also feeds logic belongs to the last flop's function and stays.
proc scan_chain_ends {index flops} {
  set block [ord::get_db_block]
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail ""
  set current [[$block findBTerm "scan_out\[$index\]"] getNet]
  for {set step 0} {$step < 64} {incr step} {
    set driver [scan_net_driver $current]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [scan_net_loads $current] != 1} {
      break
    }
    set tail [[$driver getInst] findITerm A]
    set current [$tail getNet]
  }
  if {$tail eq "" || $head eq "NULL"} {
    error "scan: chain $index has no head net or no buffer before scan_out\[$index\]"
  }
  return [list $head $tail]
}

# Order a chain's flops leaf group by leaf group, west to east
#
# Each group is the flops on one clock net of the tree; within a group the
# flops run in columns, up and down in turn.
proc scan_order_by_leaf {groups column_width} {
  set keyed {}
  dict for {net members} $groups {
    set x 0.0
    foreach flop $members {
      set x [expr {$x + [lindex [scan_center $flop] 0]}]
    }
    lappend keyed [list $net [expr {$x / [llength $members]}]]
  }
  set order {}
  foreach entry [lsort -real -index 1 $keyed] {
    lappend order {*}[scan_order [dict get $groups [lindex $entry 0]] $column_width]
  }
  return $order
}

# Take out buffers that drive nothing, up their chains
#
# Spare and don't-touch cells stay, since a spare's output is open on purpose.
proc scan_remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [spare_cell $inst] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Stitch the chains again once the clock tree is built, so that each link stays
# inside one leaf group where it can
#
# The chains keep their ports and their clocks. The flops of the core clock are
# grouped by the clock net that feeds them, the groups cut into bands from north
# to south with about equal flops each, one chain a band, and each chain runs
# west to east group by group. The configuration clock's chain keeps its flops.
# Copies of the clone stage take the scan input of their original.
proc restitch_scan_chains {chain_count config_chain column_width old_chain_file chain_file} {
  set block [ord::get_db_block]
  set column_width [dbu $column_width]

  # Read the chains of global placement and find their ends
  set old_chains [scan_read_chains $old_chain_file]
  if {[dict size $old_chains] != $chain_count} {
    error "scan: $old_chain_file holds [dict size $old_chains] chains, $chain_count expected"
  }
  set chains [dict create]
  set core_flops {}
  set links_before 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set flops [dict get $old_chains $index]
    dict set chains $index [list $flops {*}[scan_chain_ends $index $flops]]
    if {$index != $config_chain} {
      lappend core_flops {*}$flops
    }
    for {set position 1} {$position < [llength $flops]} {incr position} {
      if {[[[lindex $flops $position] findITerm CLK] getNet] ne [[[lindex $flops $position-1] findITerm CLK] getNet]} {
        incr links_before
      }
    }
  }

  # Group the core clock's flops by leaf net, and cut the groups into bands
  set groups [dict create]
  foreach flop $core_flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {net members} $groups {
    set y 0.0
    foreach flop $members {
      set y [expr {$y + [lindex [scan_center $flop] 1]}]
    }
    lappend keyed [list $net [expr {$y / [llength $members]}]]
  }
  set band_count [expr {$chain_count - 1}]
  set total [llength $core_flops]
  set bands {}
  set band [dict create]
  set taken 0
  foreach entry [lsort -real -decreasing -index 1 $keyed] {
    set net [lindex $entry 0]
    set members [dict get $groups $net]
    set goal [expr {double([llength $bands] + 1) * $total / $band_count}]
    if {[dict size $band] > 0 && [llength $bands] < $band_count - 1 && $taken + [llength $members] / 2.0 > $goal} {
      lappend bands $band
      set band [dict create]
    }
    dict set band $net $members
    incr taken [llength $members]
  }
  lappend bands $band

  # Give each chain its new order
  set orders [dict create]
  set index 0
  foreach band $bands {
    if {$index == $config_chain} {
      incr index
    }
    dict set orders $index [scan_order_by_leaf $band $column_width]
    incr index
  }
  set config_groups [dict create]
  foreach flop [lindex [dict get $chains $config_chain] 0] {
    dict lappend config_groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  dict set orders $config_chain [scan_order_by_leaf $config_groups $column_width]

  # Rewire each chain from its head net to the pin toward its scan output
  set report [open $chain_file w]
  puts $report "# chain clock position instance"
  set links_after 0
  set lengths {}
  dict for {index order} $orders {
    lassign [dict get $chains $index] old_flops head tail
    set previous $head
    set last ""
    set position 0
    set clock [expr {$index == $config_chain ? $::scan_config_clock : "clk_core"}]
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [scan_output_net $flop]
      if {$last ne "" && [[$flop findITerm CLK] getNet] ne [[$last findITerm CLK] getNet]} {
        incr links_after
      }
      set last $flop
      puts $report "$index $clock $position [$flop getName]"
      incr position
    }
    $tail disconnect
    $tail connect $previous
    lappend lengths [llength $order]
  }
  close $report

  # Give each copy its original's scan input
  foreach inst [$block getInsts] {
    if {![scan_copy $inst] || [$inst findITerm SI] eq "NULL"} {
      continue
    }
    set original [$block findInst [regsub {_clone[0-9]+$} [$inst getName] ""]]
    if {$original eq "NULL"} {
      error "scan: no original of [$inst getName]"
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [[$original findITerm SI] getNet]
  }
  set removed [scan_remove_idle_buffers]
  puts [format "scan: restitched %d chains of %s flops; links between leaf groups %d before, %d after; %d idle buffers removed" \
    [dict size $orders] [join $lengths /] $links_before $links_after $removed]
}
