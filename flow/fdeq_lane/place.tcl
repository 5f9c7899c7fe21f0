# fdeq_lane placement

# Keep the repairs off the spare flops
hold_spare_flops

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement

# Repair setup on placed wires, so that the clock tree stage starts near closure
repair_timing -setup -setup_margin $place_setup_margin -skip_pin_swap
detailed_placement
check_placement -verbose
release_spare_flops

# Report the scan enable tree level by level
set block [ord::get_db_block]
set level_nets [list [$block findNet $scan_enable_port]]
set level 0
while {[llength $level_nets] > 0} {
  set next_nets {}
  set sinks 0
  set widest 0
  foreach net $level_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next_nets $output
        }
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts [format "place: scan enable level %2d, %3d nets, widest %2d loads, %4d scan pins" $level [llength $level_nets] $widest $sinks]
  set level_nets $next_nets
  incr level
}
