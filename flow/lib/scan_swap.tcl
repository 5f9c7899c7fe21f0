# Scan flop swap

# Swap plain flops for scan flops of the same drive and threshold
#
# The kit's SDFH flops have only QN, like the DFFHQN flops they replace, so the
# function is unchanged and every chain inverts from stage to stage. odb refuses
# swapMaster between cells with different pin counts, so each flop is made anew
# under its own name and takes over its connections.
proc swap_scan_flops {flop_pattern enable_port} {
  set block [ord::get_db_block]
  set enable_net [$block findNet $enable_port]
  if {$enable_net eq "NULL"} {
    error "scan: no net on port $enable_port"
  }
  set swapped 0
  set added_area 0
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp $flop_pattern $master_name -> drive flavour]} {
      if {[$master isSequential] && ![$master isBlock] && ![string match SDF* $master_name] && ![string match ICG* $master_name]} {
        lappend others "[$inst getName] ($master_name)"
      }
      continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "scan: no scan flop for $master_name"
    }

    # Note the flop's place and connections
    set name [$inst getName]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }

    # Make the scan flop in its place
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan_inst setOrient $orientation
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    set added_area [expr {$added_area + ([$scan_master getWidth] - [$master getWidth]) * [$master getHeight]}]
    incr swapped
  }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "scan: %d flops swapped for scan flops, %.1f um2 added, enable on %s" \
    $swapped [expr {double($added_area) / $dbu / $dbu}] $enable_port]
  if {[llength $others] > 0} {
    puts "scan: warning, [llength $others] registers have no scan flop and stay off the chains, such as"
    foreach other [lrange $others 0 9] {
      puts "scan:   $other"
    }
  }
  return $swapped
}
