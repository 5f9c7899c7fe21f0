# Clock tree procedures

# Take the macros' clock pins off their nets, and return each pin with its net
#
# The tree builder gives macro clock pins a tree of their own, which reaches
# them well before the registers. Off the net, they are no sinks of the tree.
proc disconnect_macro_clocks {masters pins} {
  set saved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "clock: [$inst getName]/$pin is on no net"
      }
      lappend saved [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $saved] macro clock pins taken off their nets for the tree"
  return $saved
}

# Find the input port that a clock net starts from through buffers and inverters
#
# A net behind a clock gate gives an empty name.
proc clock_net_port {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# List the leaf nets of a clock: nets straight from its port through buffers
# that reach register clock pins, each with its driver's place
proc clock_leaf_nets {port} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    if {[clock_net_port $net] ne $port} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    dict set leaves [$net getName] [list $net $x $y]
  }
  return $leaves
}

# Hang each macro on the register tree of its clock, beside the leaf buffer nearest to it
#
# The macro's two clock pins take a buffer of their own, driven by the net that
# drives that leaf buffer, so they sit at the depth of the registers; each level
# of levels_up takes the net one tree buffer further up, so that the macro's
# clock comes that much earlier. Returns the new buffers.
proc reconnect_macro_clocks {saved port cell {levels_up 0}} {
  set leaves [clock_leaf_nets $port]
  if {[dict size $leaves] == 0} {
    error "clock: $port has no leaf nets"
  }
  set pins_of [dict create]
  foreach entry $saved {
    lassign $entry iterm old_name
    if {$old_name ne $port} {
      error "clock: [[$iterm getInst] getName] was clocked by $old_name, not by $port"
    }
    dict lappend pins_of [[$iterm getInst] getName] $iterm
  }
  set buffers {}
  dict for {name iterms} $pins_of {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / [llength $iterms]}]
      set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    set best ""
    set best_distance 0
    dict for {leaf_name leaf} $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set parent [[[[net_driver $best] getInst] findITerm A] getNet]
    for {set level 0} {$level < $levels_up} {incr level} {
      set driver [net_driver $parent]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set parent [[[$driver getInst] findITerm A] getNet]
    }
    set load_pins {}
    foreach iterm $iterms {
      $iterm connect $parent
      lappend load_pins "$name/[[$iterm getMTerm] getName]"
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pins -location [list [microns $x] [microns $y]] \
      -buffer_name clkbuf_macro -net_name clknet_macro]
    lappend buffers $buffer
    puts [format "clock: %s on a %s from %s, beside the leaf buffer of %s %.1f um away" $name $cell \
      [$parent getName] [$best getName] [microns $best_distance]]
  }
  return $buffers
}

# Find the clock pins of the registers at either end of register paths between two clocks
proc crossing_clock_pins {clock_a clock_b} {
  set found [dict create $clock_a {} $clock_b {}]
  foreach {from to} [list $clock_a $clock_b $clock_b $clock_a] {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint]
    foreach end $ends {
      set start_pin [get_property $end startpoint]
      set end_pin [get_property $end endpoint]
      if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} {
        continue
      }
      foreach {pin clock} [list $start_pin $from $end_pin $to] {
        foreach clock_pin [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == 1"] {
          dict lappend found $clock [get_full_name $clock_pin]
        }
      }
    }
  }
  dict for {clock pins} $found {
    dict set found $clock [lsort -unique $pins]
  }
  return $found
}

# Give the latency of a clock pin's rising edge at a corner, midway between early and late
proc clock_pin_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Sum up the latencies of clock pins at a corner as {count mean least most}
proc clock_latency_summary {pins corner} {
  set total 0.0
  set least ""
  set most ""
  foreach pin $pins {
    set latency [clock_pin_latency $pin $corner]
    set total [expr {$total + $latency}]
    if {$least eq "" || $latency < $least} {
      set least $latency
    }
    if {$most eq "" || $latency > $most} {
      set most $latency
    }
  }
  return [list [llength $pins] [expr {$total / [llength $pins]}] $least $most]
}

# List the clock pins of a clock's registers, clock gates and macros aside
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_name [get_property [get_property $pin instance] liberty_cell]]
    if {[string match ICG* $cell] || $cell in $::kit_macro_masters} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# Delay a clock at its port by a chain of buffers until its latency at some
# registers is nearest a target; returns the buffers added
proc delay_clock_root {port cell pins target corner most_buffers location} {
  set added {}
  estimate_parasitics -placement
  set latency [lindex [clock_latency_summary $pins $corner] 1]
  set step 0.0
  while {$target - $latency > $step / 2.0 && [llength $added] < $most_buffers} {
    set net [get_nets -of_objects [get_ports $port]]
    set buffer [insert_buffer -buffer_cell $cell -net $net -location $location \
      -buffer_name ${port}_delay -net_name ${port}_delay]
    lappend added $buffer
    estimate_parasitics -placement
    set previous $latency
    set latency [lindex [clock_latency_summary $pins $corner] 1]
    set step [expr {$latency - $previous}]
  }

  # Take the last buffer back if the chain came nearer without it
  if {[llength $added] > 0 && $latency - $target > $target - $previous} {
    remove_buffers [get_cells [get_full_name [lindex $added end]]]
    set added [lrange $added 0 end-1]
    estimate_parasitics -placement
    set latency [lindex [clock_latency_summary $pins $corner] 1]
  }
  puts [format "clock: %s delayed by %d %s at its port, %.1f ps at its crossing registers against %.1f ps at %s" \
    $port [llength $added] $cell $latency $target $corner]
  return $added
}

# List the clock pins of the macros
proc macro_clock_pins {masters pins} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach pin $pins {
      lappend found "[$inst getName]/$pin"
    }
  }
  return $found
}

# Write the latencies of both clocks at their registers, at the crossing and at the macros
#
# Each line gives count, mean, least and most latency and their spread, in ps.
# Returns the gap of each corner, the configuration clock's latency less the
# core clock's at the crossing registers.
proc write_clock_report {file_name stage core_clock config_clock crossing macro_pins limit} {
  set gaps [dict create]
  set report [open $file_name w]
  puts $report "# $stage: clock latency at register clock pins, midway between early and late, in ps"
  puts $report "# set corner count mean least most spread"
  foreach corner $::timing_corners {
    foreach clock [list $core_clock $config_clock] {
      foreach {set pins} [list registers [register_clock_pins $clock] crossing [dict get $crossing $clock]] {
        lassign [clock_latency_summary $pins $corner] count mean least most
        puts $report [format "%s_%s %s %d %.1f %.1f %.1f %.1f" $clock $set $corner $count $mean $least $most [expr {$most - $least}]]
        set means($clock,$set) $mean
      }
    }
    lassign [clock_latency_summary $macro_pins $corner] count mean least most
    puts $report [format "macros %s %d %.1f %.1f %.1f %.1f" $corner $count $mean $least $most [expr {$most - $least}]]
    set gap [expr {$means($config_clock,crossing) - $means($core_clock,crossing)}]
    dict set gaps $corner $gap
    puts $report [format "crossing_gap %s %.1f (limit %s)" $corner $gap $limit]
    puts [format "%s: %s, %s %.1f ps and %s %.1f ps at the crossing registers, %.1f ps apart (limit %s ps)" $stage $corner \
      $core_clock $means($core_clock,crossing) $config_clock $means($config_clock,crossing) $gap $limit]
    puts [format "%s: %s, %s registers %.1f ps on average, macros %.1f ps" $stage $corner \
      $core_clock $means($core_clock,registers) $mean]
  }
  close $report
  puts "$stage: clock latencies are in $file_name"
  return $gaps
}

# List the buffers of a clock's delay chain, from its port outward
proc clock_delay_chain {port} {
  set chain {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match ${port}_delay* [[lindex $loads 0] getName]]} {
      return $chain
    }
    lappend chain [lindex $loads 0]
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
}

# Set the length of a clock's delay chain from the timing at hand, so that the
# larger gap of the two corners between its crossing registers and those of
# the other clock is least; returns 1 if the chain changed
#
# Each buffer is taken to add the chain's present delay over its length, which
# holds since the buffers stand side by side at the port.
proc balance_delay_chain {port cell pins other_pins location most_buffers} {
  set chain [clock_delay_chain $port]
  set count [llength $chain]
  if {$count == 0} {
    puts "clock: $port has no delay chain to balance"
    return 0
  }
  set first_input "[[lindex $chain 0] getName]/A"
  set last_output "[[lindex $chain end] getName]/Y"
  foreach corner $::timing_corners {
    set gap($corner) [expr {[lindex [clock_latency_summary $pins $corner] 1] - [lindex [clock_latency_summary $other_pins $corner] 1]}]
    set step($corner) [expr {([clock_pin_latency $last_output $corner] - [clock_pin_latency $first_input $corner]) / $count}]
    puts [format "clock: %s at %s, %.1f ps from the other clock at the crossing, %.1f ps a buffer of its chain of %d" \
      $port $corner $gap($corner) $step($corner) $count]
  }
  set best $count
  set best_gap ""
  for {set length 0} {$length <= $most_buffers} {incr length} {
    set worst 0.0
    foreach corner $::timing_corners {
      set worst [expr {max($worst, abs($gap($corner) + ($length - $count) * $step($corner)))}]
    }
    if {$best_gap eq "" || $worst < $best_gap - 0.05} {
      set best $length
      set best_gap $worst
    }
  }
  if {$best == $count} {
    puts "clock: $port keeps its chain of $count buffers"
    return 0
  }
  if {$best < $count} {
    set names [lmap inst [lrange $chain 0 [expr {$count - $best - 1}]] {$inst getName}]
    remove_buffers [get_cells $names]
  } else {
    for {set added $count} {$added < $best} {incr added} {
      set net [get_nets -of_objects [get_ports $port]]
      insert_buffer -buffer_cell $cell -net $net -location $location -buffer_name ${port}_delay -net_name ${port}_delay
    }
  }
  puts [format "clock: %s chain set from %d to %d buffers, %.1f ps from the other clock expected at the worse corner" \
    $port $count $best $best_gap]
  return 1
}

# Give the mean latency of clock pins at each corner
proc corner_latencies {pins} {
  set latencies [dict create]
  foreach corner $::timing_corners {
    dict set latencies $corner [lindex [clock_latency_summary $pins $corner] 1]
  }
  return $latencies
}

# Give the gap of some clock pins behind others at each corner, in ps
proc crossing_gaps {pins other_pins} {
  set gaps [dict create]
  set other [corner_latencies $other_pins]
  dict for {corner latency} [corner_latencies $pins] {
    dict set gaps $corner [expr {$latency - [dict get $other $corner]}]
  }
  return $gaps
}

# Say whether the gap at a corner is within the limit; returns 1 if it is
proc check_crossing_gap {stage gaps corner limit} {
  set gap [dict get $gaps $corner]
  if {abs($gap) > $limit} {
    puts [format "%s: FAIL: crossing registers %.1f ps apart at %s, over the limit of %s ps" $stage $gap $corner $limit]
    return 0
  }
  puts [format "%s: crossing registers %.1f ps apart at %s, within the limit of %s ps" $stage $gap $corner $limit]
  return 1
}

# List the load pins of an instance's output
proc output_loads {name} {
  set loads {}
  set net [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}

# Trim the end of a clock's delay chain finer than one of its buffers: give the
# last buffer one of the trim cells and add at most one after it, whichever
# brings the gap at the corner nearest zero while the other corners' gaps stay
# within the limit or no further out than they were. The trials leave the
# chain's end to be placed and routed again, even where it keeps its cells.
#
# Each choice is timed on placement estimates, and its change is added to the
# gap measured on the wires at hand, which the trial cells do not have.
proc trim_delay_chain {port cells pins other_pins corner limit} {
  foreach cell $cells {
    if {[get_lib_cells -quiet */$cell] eq ""} {
      error "clock: the trim cell $cell is not in the libraries"
    }
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $cell]} {
        error "clock: the trim cell $cell is kept from use by $pattern"
      }
    }
  }
  set chain [clock_delay_chain $port]
  if {[llength $chain] == 0} {
    error "clock: $port has no delay chain to trim"
  }
  set last [lindex $chain end]
  set last_name [$last getName]
  set last_cell [[$last getMaster] getName]
  lassign [$last getLocation] x y
  set location [list [microns $x] [microns $y]]
  set present [crossing_gaps $pins $other_pins]

  # Time every end of the chain against the present one
  estimate_parasitics -placement
  set base [corner_latencies $pins]
  set best ""
  foreach cell $cells {
    replace_cell [get_cells $last_name] $cell
    foreach added [concat [list {}] $cells] {
      if {$added ne ""} {
        set buffer [insert_buffer -buffer_cell $added -load_pins [output_loads $last_name] -location $location \
          -buffer_name ${port}_trial -net_name ${port}_trial]
      }
      estimate_parasitics -placement
      set allowed 1
      dict for {trial_corner latency} [corner_latencies $pins] {
        set expected($trial_corner) [expr {[dict get $present $trial_corner] + $latency - [dict get $base $trial_corner]}]
        set bound [expr {max($limit, abs([dict get $present $trial_corner]))}]
        if {$trial_corner ne $corner && abs($expected($trial_corner)) > $bound} {
          set allowed 0
        }
      }
      if {$added ne ""} {
        remove_buffers [get_cells [get_full_name $buffer]]
      }
      if {$allowed && ($best eq "" || abs($expected($corner)) < $best_gap - 0.05)} {
        set best [list $cell $added]
        set best_gap [expr {abs($expected($corner))}]
        array set best_expected [array get expected]
      }
    }
  }
  if {$best eq ""} {
    set best [list $last_cell {}]
  }

  # Put the best end in place
  lassign $best cell added
  replace_cell [get_cells $last_name] $cell
  set change "keeps $last_cell at its end"
  if {$cell ne $last_cell} {
    set change "takes $cell for $last_cell at its end"
  }
  if {$added ne ""} {
    insert_buffer -buffer_cell $added -load_pins [output_loads $last_name] -location $location \
      -buffer_name ${port}_delay -net_name ${port}_delay
    append change " and adds $added after it"
  }
  estimate_parasitics -placement
  set expected_text {}
  foreach trial_corner $::timing_corners {
    if {[info exists best_expected($trial_corner)]} {
      lappend expected_text [format "%.1f ps at %s (was %.1f)" $best_expected($trial_corner) $trial_corner \
        [dict get $present $trial_corner]]
    }
  }
  puts "clock: $port chain [llength $chain] long $change, expected [join $expected_text {, }]"
}

# Write the worst setup and hold slack of the paths between two clocks, both
# ways, at each corner, one line each
proc write_crossing_report {file_name stage clock_a clock_b} {
  set report [open $file_name w]
  puts $report "# $stage: paths between $clock_a and $clock_b, worst slack in ps"
  foreach corner $::timing_corners {
    foreach {launch capture} [list $clock_a $clock_b $clock_b $clock_a] {
      foreach {check kind} {max setup min hold} {
        set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $check \
          -scenes $corner -group_path_count 100000 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
          close $report
          error "$stage: no $kind path from $launch to $capture at $corner"
        }
        set worst ""
        set failing 0
        foreach path $paths {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          if {$slack < 0.0} {
            incr failing
          }
        }
        set line [format "%s %s to %s %s: %d endpoints, worst slack %.1f ps, %d negative" \
          $corner $launch $capture $kind [llength $paths] $worst $failing]
        puts $report $line
        puts "$stage: $line"
      }
    }
  }
  close $report
  puts "$stage: crossing slacks are in $file_name"
}
