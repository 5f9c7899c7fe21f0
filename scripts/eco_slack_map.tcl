#!/usr/bin/env tclsh
# ECO slack map, one corner

# Start again inside the router when called from the shell, as eco_slack_map.tcl CORNER ODB SPEF SDC TABLE
if {[info commands ord::get_db] eq ""} {
  if {![info exists ::env(LAYOUT_ROUTER)]} {
    puts "eco map: LAYOUT_ROUTER is not set; run it from make"
    exit 1
  }
  if {[llength $argv] != 5 || [lindex $argv 0] ni {slow fast}} {
    puts "eco map: usage: eco_slack_map.tcl slow|fast ODB SPEF SDC TABLE"
    exit 2
  }

  # The SDC falls back to the 1.125 GHz period, which would time the 1.25 GHz grade wrongly
  if {![info exists ::env(CORE_PERIOD_PS)]} {
    puts "eco map: CORE_PERIOD_PS is not set; give the grade's clk_core period in ps"
    exit 1
  }
  lassign $argv ::env(ECO_MAP_CORNER) ::env(ECO_MAP_DATABASE) ::env(ECO_MAP_SPEF) ::env(ECO_MAP_SDC) ::env(ECO_MAP_TABLE)
  set ::env(FLOW_DIR) $::env(LAYOUT_FLOW)
  set ::env(DESIGN) $::env(LAYOUT_DESIGN)
  set ::env(SETTINGS_DIR) $::env(LAYOUT_SETTINGS)

  # Unpack the kit's Liberty beside the table, since the layout's folder may be read-only
  set ::env(BUILD) [file dirname [file normalize $::env(ECO_MAP_TABLE)]]
  if {[catch {exec {*}$::env(LAYOUT_ROUTER) [info script] <@ stdin >@ stdout 2>@ stderr} message options]} {
    set status [lindex [dict get $options -errorcode] end]
    exit [expr {[string is integer -strict $status] && $status > 0 ? $status : 1}]
  }
  exit 0
}

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(SETTINGS_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/corners.tcl
source $::env(FLOW_DIR)/lib/stage_names.tcl

set corner $::env(ECO_MAP_CORNER)
set database $::env(ECO_MAP_DATABASE)
set spef $::env(ECO_MAP_SPEF)
set sdc $::env(ECO_MAP_SDC)
set table_file $::env(ECO_MAP_TABLE)
set check [dict get {slow setup fast hold} $corner]
set started [clock milliseconds]

# Check the inputs
foreach input [list $database $spef $sdc] {
  if {![file exists $input]} {
    puts "eco map: FAIL: $input is missing"
    exit 1
  }
}
file mkdir [file dirname $table_file]

# Load one corner alone, since a session with both mixes their delays
puts "eco map: reading $database at the $corner corner"
set ::clock_tree_built 1
read_db $database
read_corner_liberty [list $corner]
read_sdc $sdc
puts "eco map: reading $spef"
read_spef $spef

# Count the port budgets again on the wires just read
read_sdc $sdc
set block [ord::get_db_block]
set period [get_property [get_clocks clk_core] period]

# Group the data pins of registers and the enables of clock gates
#
# Gates such as OR5 have a D input too, so only sequential cells are taken.
set groups [dict create]
set kinds [dict create]
set register_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match spare_* $name] || ![[$inst getMaster] isSequential]} {
    continue
  }
  if {[$inst findITerm D] ne "NULL"} {
    set pin_name D
  } elseif {[$inst findITerm ENA] ne "NULL"} {
    set pin_name ENA
  } else {
    continue
  }
  set stage [stage_of $name]
  if {$stage ne ""} {
    set group [lindex $stage 0]
    dict set kinds $group stage
  } else {
    set group top
    regexp {^(u_[a-z0-9_]+)[./]} $name -> group
    dict set kinds $group control
  }
  dict lappend groups $group [sta::find_pin "[$inst getName]/$pin_name"]
  incr register_count
}
puts "eco map: $register_count register and clock gate pins in [dict size $groups] groups"

# Find the worst slack of each group, counting the pins that are timed
#
# An untimed pin reads as a huge slack, so anything beyond a second is left out.
set property [dict get {setup slack_max hold slack_min} $check]
set rows {}
dict for {group pins} $groups {
  set worst ""
  set timed 0
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e12} {
      continue
    }
    incr timed
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$timed == 0} {
    puts "eco map: FAIL: no timed $check endpoint in $group"
    exit 1
  }
  set line [format "%-40s %-7s %5d of %5d timed, worst %s slack %7.1f ps" \
    $group [dict get $kinds $group] $timed [llength $pins] $check $worst]
  puts "eco map: $line"
  lappend rows [list $group [dict get $kinds $group] $timed $worst]
}

# Write the table, worst group first
set rows [lsort -real -index 3 $rows]
set table [open $table_file w]
puts $table "# corner $corner, $check slack, layout $database, clk_core period [format %.3f $period] ps"
puts $table "group\tkind\tendpoints\tslack_ps"
foreach row $rows {
  lassign $row group kind timed worst
  puts $table [format "%s\t%s\t%d\t%.1f" $group $kind $timed $worst]
}
close $table
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts [format "eco map: worst %s slack %.1f ps in %s" $check [lindex $rows 0 3] [lindex $rows 0 0]]
puts [format "eco map: wrote %s after %.0f s" $table_file $seconds]
exit 0
