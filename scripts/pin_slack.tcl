#!/usr/bin/env tclsh
# Slack at named pins, one corner

# Start again inside the router when called from the shell, as pin_slack.tcl CORNER ODB SPEF SDC REPORT PIN...
if {[info commands ord::get_db] eq ""} {
  if {![info exists ::env(LAYOUT_ROUTER)]} {
    puts "pin slack: LAYOUT_ROUTER is not set; run it from make"
    exit 1
  }
  if {[llength $argv] < 6 || [lindex $argv 0] ni {slow fast}} {
    puts "pin slack: usage: pin_slack.tcl slow|fast ODB SPEF SDC REPORT PIN..."
    exit 2
  }

  # The SDC falls back to the 1.125 GHz period, which would time the 1.25 GHz grade wrongly
  if {![info exists ::env(CORE_PERIOD_PS)]} {
    puts "pin slack: CORE_PERIOD_PS is not set; give the grade's clk_core period in ps"
    exit 1
  }
  lassign $argv ::env(PIN_SLACK_CORNER) ::env(PIN_SLACK_DATABASE) ::env(PIN_SLACK_SPEF) ::env(PIN_SLACK_SDC) \
    ::env(PIN_SLACK_REPORT)
  set ::env(PIN_SLACK_PINS) [lrange $argv 5 end]
  set ::env(FLOW_DIR) $::env(LAYOUT_FLOW)
  set ::env(DESIGN) $::env(LAYOUT_DESIGN)
  set ::env(SETTINGS_DIR) $::env(LAYOUT_SETTINGS)

  # Unpack the kit's Liberty beside the report
  set ::env(BUILD) [file dirname [file normalize $::env(PIN_SLACK_REPORT)]]
  if {[catch {exec {*}$::env(LAYOUT_ROUTER) [info script] <@ stdin >@ stdout 2>@ stderr} message options]} {
    set status [lindex [dict get $options -errorcode] end]
    exit [expr {[string is integer -strict $status] && $status > 0 ? $status : 1}]
  }
  exit 0
}

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(SETTINGS_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/corners.tcl

set corner $::env(PIN_SLACK_CORNER)
set report_file $::env(PIN_SLACK_REPORT)
set check [dict get {slow setup fast hold} $corner]

# Check the inputs
foreach input [list $::env(PIN_SLACK_DATABASE) $::env(PIN_SLACK_SPEF) $::env(PIN_SLACK_SDC)] {
  if {![file exists $input]} {
    puts "pin slack: FAIL: $input is missing"
    exit 1
  }
}

# Load one corner alone, since a session with both mixes their delays
puts "pin slack: reading $::env(PIN_SLACK_DATABASE) at the $corner corner"
set ::clock_tree_built 1
read_db $::env(PIN_SLACK_DATABASE)
read_corner_liberty [list $corner]
read_sdc $::env(PIN_SLACK_SDC)
read_spef $::env(PIN_SLACK_SPEF)
read_sdc $::env(PIN_SLACK_SDC)

# Read each pin's slack, and write the worst path through it
set property [dict get {setup slack_max hold slack_min} $check]
set delay [dict get {setup max hold min} $check]
set report [open $report_file w]
puts $report "# corner $corner, $check slack in ps, layout $::env(PIN_SLACK_DATABASE)"
close $report
set paths [file rootname $report_file]_paths.txt
file delete $paths
foreach name $::env(PIN_SLACK_PINS) {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "pin slack: FAIL: no pin $name"
    exit 1
  }
  set slack [get_property $pin $property]
  if {![string is double -strict $slack] || abs($slack) > 1e12} {
    puts "pin slack: FAIL: $name is not timed for $check"
    exit 1
  }
  set report [open $report_file a]
  puts $report [format "%s\t%.1f" $name $slack]
  close $report
  puts [format "pin slack: %s %s slack %.1f ps" $name $check $slack]
  report_checks -path_delay $delay -through $pin -fields {slew capacitance} -digits 1 >> $paths
}
puts "pin slack: wrote $report_file and $paths"
exit 0
