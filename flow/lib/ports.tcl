# Port buffers

# Put a buffer behind each input port that meets logic directly, so that every
# switching input has a buffer of its own at its pin; returns the ports buffered
#
# Inputs that a mode holds by case analysis (held) keep their nets, and inverters
# count as buffers. The buffers are kept from later repairs, whose setup step
# takes out buffers that it finds of no use to timing.
proc buffer_bare_inputs {cell held} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$bterm getName] in $held} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax])}]
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -location [list [microns $x] [microns $y]] -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    lappend buffered [$bterm getName]
  }
  puts "ports: [llength $buffered] inputs that met logic directly now have a buffer: [join $buffered {, }]"
  return $buffered
}
