# Checks after global placement

source $::env(FLOW_DIR)/lib/stage.tcl

# Note each pattern in a constraint query that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        set patterns $word
      }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {[llength [::unchecked_COMMAND -quiet {*}$options [list $pattern]]] == 0} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return [uplevel 1 [list ::unchecked_COMMAND {*}$args]]
  }]
}

# Read the global placement
load_stage 2_1_global
set failures {}
foreach query $unmatched {
  puts "check: no match for $query"
}
if {[llength $unmatched] > 0} {
  lappend failures "[llength $unmatched] constraint queries match nothing"
}

# Find endpoints without a constraint
if {![check_setup -verbose -unconstrained_endpoints]} {
  lappend failures "unconstrained endpoints"
}

# Check that each macro is placed, fixed, upright, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros checked"

# Check that every supply pin is on its net and that the grid holds together
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 0} {
  lappend failures "$loose supply pins not connected"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    puts "check: $message"
    lappend failures "$net_name grid is not connected"
  }
}

# Report the verdict
foreach failure $failures {
  puts "check: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "check: constraints, macros and supplies pass after global placement"
exit
