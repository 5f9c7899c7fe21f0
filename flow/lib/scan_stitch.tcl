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
