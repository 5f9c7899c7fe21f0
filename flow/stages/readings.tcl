# Hold and placement readings of the final layout

# READING names one of:
#   scan         scan links at the fast corner: clock skew, leaf groups, hold buffers
#   correlation  hold slack at the fast corner from each repair stage's wire model against sign-off's
#   units        unit centroids and the stream nets between the east band's units
# READING_SPEF names the fast corner's SPEF of a sign-off run. Each reading writes
# build/.../reports/readings_<name>.txt and a table of its rows beside it.

source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/corners.tcl

set reading $::env(READING)
set report_file $report_dir/readings_$reading.txt
set report [open $report_file w]

# Write a line to the report and the log
proc say {text} {
  puts $::report $text
  puts "readings: $text"
}

# Give a value of a sorted list at a fraction of its length
proc quantile {sorted fraction} {
  set count [llength $sorted]
  if {$count == 0} {
    return 0.0
  }
  set index [expr {min($count - 1, max(0, int(floor($fraction * ($count - 1) + 0.5))))}]
  return [lindex $sorted $index]
}

# Summarise a list of values: count, mean, quantiles and extremes
proc summary {values} {
  set count [llength $values]
  if {$count == 0} {
    return [format "%6d %8s %8s %8s %8s %8s %8s" 0 - - - - - -]
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [format "%6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $count [expr {$total / $count}] [lindex $sorted 0] \
    [quantile $sorted 0.05] [quantile $sorted 0.5] [quantile $sorted 0.95] [lindex $sorted end]]
}
set summary_header [format "%6s %8s %8s %8s %8s %8s %8s" count mean min p5 median p95 max]

# Tell whether an instance is a hold buffer of the repairs
proc hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Find the output and the single data input of a buffer
proc buffer_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output $iterm
    } elseif {[$mterm getIoType] eq "INPUT"} {
      set input $iterm
    }
  }
  return [list $input $output]
}

# Find the pin that drives a net
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Open the final layout at the fast corner with propagated clocks
proc open_final {} {
  read_db $::build_dir/6_final.odb
  read_corner_liberty fast
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_kit_wires
  set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top -clock $::clock_layer_bottom-$::clock_layer_top
}

# Give the clock arrival at a register's clock pin, in ps
proc clock_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  return [get_property $pin arrival_min_rise]
}

# Give the net that clocks a register
proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

open_final
set block [ord::get_db_block]

if {$reading eq "scan"} {
  # Read the sign-off parasitics of the fast corner, and the port budgets on them
  read_spef $::env(READING_SPEF)
  read_sdc $::env(SDC)
  say "scan links at the fast corner, sign-off parasitics ($::env(READING_SPEF))"
  say "skew = capture clock arrival - launch clock arrival (ps); a positive skew eats hold"
  set rows [open $report_dir/readings_scan_links.tsv w]
  puts $rows "capture\tlaunch\tsame_leaf\tskew_ps\thold_buffers\thold_slack_ps"

  # Walk each scan input back through its hold buffers to the launching register
  set classes {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || $si eq ""} {
      continue
    }
    set net [$si getNet]
    set buffers 0
    set launch ""
    while {$net ne "NULL"} {
      set source [net_source $net]
      if {$source eq ""} {
        break
      }
      set driver [$source getInst]
      if {[hold_buffer $driver]} {
        incr buffers
        set net [[lindex [buffer_pins $driver] 0] getNet]
        continue
      }
      if {[$driver findITerm CLK] ne "NULL" && [$driver findITerm CLK] ne ""} {
        set launch $driver
      }
      break
    }
    if {$launch eq ""} {
      continue
    }
    set same [expr {[clock_net $inst] eq [clock_net $launch]}]
    set skew [expr {[clock_arrival $inst] - [clock_arrival $launch]}]
    set slack [get_property [get_pins [$inst getName]/SI] slack_min]
    puts $rows [format "%s\t%s\t%d\t%.1f\t%d\t%.1f" [$inst getName] [$launch getName] $same $skew $buffers $slack]
    set class [expr {$same ? "inside one leaf group" : "across leaf groups"}]
    set repaired [expr {$buffers > 0 ? "with hold buffers" : "without"}]
    dict lappend classes "$class, $repaired" $skew
    dict lappend classes "all links, $repaired" $skew
    dict lappend buffer_counts "$class, $repaired" $buffers
  }
  close $rows

  # Summarise the skew of each class, and the buffers it holds
  say [format "%-42s %s %8s" "link class" $summary_header buffers]
  foreach class [lsort [dict keys $classes]] {
    set buffers 0
    if {[dict exists $buffer_counts $class]} {
      foreach count [dict get $buffer_counts $class] {
        incr buffers $count
      }
    } else {
      set buffers -
    }
    say [format "%-42s %s %8s" $class [summary [dict get $classes $class]] $buffers]
  }
}

if {$reading eq "correlation"} {
  say "hold slack at the fast corner of every register and register file input, on the final netlist"
  say "each repair stage's wire model against the sign-off parasitics ($::env(READING_SPEF))"

  # List the endpoints: register data and scan inputs, register file inputs
  set endpoints {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set class macro
    } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm CLK] ne ""} {
      set class register
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name [$mterm getName]
      if {$name in {CLK rclk wclk}} {
        continue
      }
      set kind [expr {$class eq "macro" ? "macro" : ($name eq "SI" ? "scan" : "data")}]
      lappend endpoints [list [$inst getName]/$name $kind]
    }
  }
  say "[llength $endpoints] endpoints"

  # Record each endpoint's hold slack under one wire model
  proc record_slacks {model} {
    upvar endpoints endpoints
    set slacks {}
    foreach endpoint $endpoints {
      set slack [get_property [get_pins [lindex $endpoint 0]] slack_min]
      lappend slacks $slack
    }
    puts "readings: $model read"
    return $slacks
  }

  # Read the slack under each model, with the port budgets counted on its wires as the stages do
  estimate_parasitics -placement
  read_sdc $::env(SDC)
  dict set models placement [record_slacks placement]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/readings_extracted.spef
  read_spef $build_dir/readings_extracted.spef
  read_sdc $::env(SDC)
  dict set models extraction [record_slacks extraction]
  read_spef $::env(READING_SPEF)
  read_sdc $::env(SDC)
  dict set models signoff [record_slacks signoff]
  global_route
  estimate_parasitics -global_routing
  read_sdc $::env(SDC)
  dict set models global_route [record_slacks global_route]

  # Write the rows
  set rows [open $report_dir/readings_correlation.tsv w]
  puts $rows "endpoint\tclass\tplacement_ps\tglobal_route_ps\textraction_ps\tsignoff_ps"
  set signoff [dict get $models signoff]
  for {set index 0} {$index < [llength $endpoints]} {incr index} {
    set endpoint [lindex $endpoints $index]
    set values {}
    foreach model {placement global_route extraction signoff} {
      lappend values [format %.1f [lindex [dict get $models $model] $index]]
    }
    puts $rows [join [concat $endpoint $values] "\t"]
  }
  close $rows

  # Summarise the stage's estimate minus sign-off, over all endpoints and over those near the margin
  say "estimate - sign-off (ps); a positive value is an estimate more hopeful than sign-off"
  foreach subset {all near} {
    say [expr {$subset eq "all" ? "all endpoints with a finite slack" : "endpoints under 40 ps at sign-off"}]
    say [format "%-14s %-8s %s" model class $summary_header]
    foreach model {placement global_route extraction} {
      set estimates [dict get $models $model]
      foreach wanted {all scan macro data} {
        set differences {}
        for {set index 0} {$index < [llength $endpoints]} {incr index} {
          set kind [lindex $endpoints $index 1]
          set real [lindex $signoff $index]
          set estimate [lindex $estimates $index]
          if {abs($real) > 1e6 || abs($estimate) > 1e6 || ($wanted ne "all" && $kind ne $wanted)} {
            continue
          }
          if {$subset eq "near" && $real >= 40} {
            continue
          }
          lappend differences [expr {$estimate - $real}]
        }
        say [format "%-14s %-8s %s" $model $wanted [summary $differences]]
      }
    }
  }
}

if {$reading eq "units"} {
  say "unit centroids and stream nets of the final layout, routed lengths from the database"

  # Name an instance's unit by its first hierarchy level
  proc named_unit {inst} {
    if {[regexp {^(u_[a-z0-9_]+)[./]} [$inst getName] -> unit]} {
      return $unit
    }
    return ""
  }

  # Tell whether an instance is a buffer or an inverter
  proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
  }

  # Give cells that synthesis named by number the unit of the cells they feed,
  # as the unit picture does, pass by pass from the named registers
  set unit_of_inst {}
  foreach inst [$block getInsts] {
    set unit [named_unit $inst]
    if {$unit ne ""} {
      dict set unit_of_inst [$inst getName] $unit
    }
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    set added 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $unit_of_inst $name] || [[$inst getMaster] isBlock] || [is_buffer $inst] \
        || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set output [lindex [buffer_pins $inst] 1]
      if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        set load [[$iterm getInst] getName]
        if {[dict exists $unit_of_inst $load]} {
          dict set unit_of_inst $name [dict get $unit_of_inst $load]
          incr added
          break
        }
      }
    }
    if {$added == 0} {
      break
    }
  }
  proc unit_of {inst} {
    set name [$inst getName]
    if {[dict exists $::unit_of_inst $name]} {
      return [dict get $::unit_of_inst $name]
    }
    return ""
  }

  # Give the centroid and cell area of each unit
  set sums {}
  foreach inst [$block getInsts] {
    set unit [unit_of $inst]
    if {$unit eq "" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {![dict exists $sums $unit]} {
      dict set sums $unit {0 0.0 0.0 0.0 1e9 -1e9}
    }
    lassign [dict get $sums $unit] count total_area sum_x sum_y west east
    dict set sums $unit [list [incr count] [expr {$total_area + $area}] [expr {$sum_x + $x * $area}] \
      [expr {$sum_y + $y * $area}] [expr {min($west, $x)}] [expr {max($east, $x)}]]
  }
  say [format "%-16s %7s %10s %10s %10s %10s %10s" unit cells "area um2" "x um" "y um" "west um" "east um"]
  foreach unit [lsort [dict keys $sums]] {
    lassign [dict get $sums $unit] count area sum_x sum_y west east
    say [format "%-16s %7d %10.1f %10.1f %10.1f %10.1f %10.1f" $unit $count $area [expr {$sum_x / $area}] \
      [expr {$sum_y / $area}] $west $east]
  }

  # Give a net's routed length in um
  proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      return 0.0
    }
    return [microns [$wire getLength]]
  }

  # Follow each net out of a unit through buffers outside any unit, to the units and ports it reaches
  set pairs {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set source [net_source $net]
    if {$source eq "" || [is_buffer [$source getInst]]} {
      continue
    }
    set from [unit_of [$source getInst]]
    if {$from eq ""} {
      continue
    }
    set length 0.0
    set reached {}
    set pending [list $net]
    while {[llength $pending] > 0} {
      set pending [lassign $pending current]
      set length [expr {$length + [routed_length $current]}]
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict set reached "east pins" 1
        }
      }
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set load [$iterm getInst]
        set to [unit_of $load]
        if {$to eq "" && [is_buffer $load]} {
          set output [lindex [buffer_pins $load] 1]
          if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
          continue
        }
        if {$to ne "" && $to ne $from} {
          dict set reached $to 1
        }
      }
    }
    foreach to [dict keys $reached] {
      dict lappend pairs "$from -> $to" $length
    }
  }

  # Report the pairs along the stream and any other pair with over 50 nets
  set stream {{u_bin_weight u_inv_fft} {u_inv_fft u_out_select} {u_out_select u_iq_matrix} {u_iq_matrix {east pins}}}
  say [format "%-34s %6s %12s %10s" "from -> to" nets "routed um" "mean um"]
  foreach pair $stream {
    set key "[lindex $pair 0] -> [lindex $pair 1]"
    set lengths [expr {[dict exists $pairs $key] ? [dict get $pairs $key] : {}}]
    set total 0.0
    foreach length $lengths {
      set total [expr {$total + $length}]
    }
    set mean [expr {[llength $lengths] > 0 ? $total / [llength $lengths] : 0.0}]
    say [format "%-34s %6d %12.0f %10.1f" $key [llength $lengths] $total $mean]
  }
  say "other pairs with over 50 nets"
  foreach key [lsort [dict keys $pairs]] {
    set lengths [dict get $pairs $key]
    if {[llength $lengths] <= 50} {
      continue
    }
    set total 0.0
    foreach length $lengths {
      set total [expr {$total + $length}]
    }
    say [format "%-34s %6d %12.0f %10.1f" $key [llength $lengths] $total [expr {$total / [llength $lengths]}]]
  }
}

close $report
puts "readings: wrote $report_file"
