# fdeq_lane ECO

# Aims of the repair, in ps, and the fill to put back
#
# Sign-off must read hold of at least 5 ps. The extracted wires read no
# register input under 40 ps more than 4.3 ps more hopeful than sign-off
# (readings of r09), so hold under 10 ps on them counts as a miss, and the
# repair aims at 10 ps.
set eco_setup_margin 5
set eco_hold_margin 10
set eco_hold_floor 10

# Hold above the aim, in ps, at which a buffer of an earlier repair is taken out,
# and at which a tree of this stage's repair gives up its first buffer
set eco_hold_surplus 20
set eco_hold_excess 30
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
if {$eco_vt_aim ne ""} {
  lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
set extraction_rules $platform_dir/rcx_patterns.rules

# Read the parasitics of a sign-off run where one is named, else extract the routed wires
#
# ECO_PARASITICS names a folder with one SPEF file a corner, named by the kit's
# process corner (SS.spef, FF.spef), as the sign-off run writes them.
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  foreach corner $timing_corners {
    read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $corner_process $corner].spef
  }
  set parasitics_source "the SPEF files in $::env(ECO_PARASITICS)"
} else {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/5_eco_routed.spef
  read_spef $build_dir/5_eco_routed.spef
  set parasitics_source extraction
}

# Count the port budgets again from the clock arrivals on these wires
read_sdc $::env(SDC)

# Give the instance that drives a net, or nothing
proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# List the misses: setup and hold at each corner, slew, capacitance and fanout
proc eco_misses {} {
  set misses {}
  foreach corner $::timing_corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    if {$setup < 0 || ($::eco_vt_aim ne "" && $setup < $::eco_vt_aim)} {
      lappend misses [format "setup at %s %.1f ps" $corner $setup]
    }
    if {$hold < $::eco_hold_floor} {
      lappend misses [format "hold at %s %.1f ps" $corner $hold]
    }
  }
  foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]] {
    if {$count > 0} {
      lappend misses "$count $kind violations"
    }
  }
  return $misses
}
report_corner_slack routed
set misses [eco_misses]

# Pass the database through unchanged when nothing misses
set eco_changed [expr {[llength $misses] > 0}]
if {!$eco_changed} {
  puts "eco: nothing to repair on $parasitics_source: setup, hold with $eco_hold_floor ps, slew, capacitance and fanout are met; the routed database passes through unchanged"
  return
}
puts "eco: to repair on $parasitics_source: [join $misses {, }]"

# Repair on the extracted wires with the fill taken out, and route the touched nets again
remove_fillers
global_route -start_incremental

# Take out hold buffers of earlier repairs whose ends now keep far more than the aim
#
# The hold repair that follows puts a buffer back wherever one was needed.
set surplus {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/Y] slack_min]
  if {$slack >= $eco_hold_margin + $eco_hold_surplus} {
    lappend surplus [$inst getName]
  }
}
if {[llength $surplus] > 0} {
  remove_buffers {*}$surplus
}
hold_spare_flops
puts "eco: [llength $surplus] hold buffers taken out, each with over [expr {$eco_hold_margin + $eco_hold_surplus}] ps of hold at its output"
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin

# Take the first buffer out of each hold tree that ends far over the aim
#
# The repair steps in whole buffers of 14 to 20 ps at FF, and a tree sized at
# one corner can end 30 ps or more over the aim at both: 576 buffers stood in
# such trees in the first layout with spare cells. A buffer's output keeps its
# tree's slack, and a BUFx2 or BUFx4 of a hold tree delays well under 30 ps at
# SS, so the buffer that the tree's driver feeds comes out and the tree stays
# over the aim. The repair runs again only if an endpoint falls under it.
set excess {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set driver [eco_net_driver [[$inst findITerm A] getNet]]
  if {$driver ne "" && [regexp {^hold[0-9]+$} [$driver getName]]} {
    continue
  }
  if {[get_property [get_pins [$inst getName]/Y] slack_min] >= $eco_hold_margin + $eco_hold_excess} {
    lappend excess [$inst getName]
  }
}
if {[llength $excess] > 0} {
  remove_buffers {*}$excess
}
set hold_after [tcl::mathfunc::min {*}[lmap corner $timing_corners {worst_slack -min -corner $corner}]]
puts [format "eco: %d hold trees over %d ps gave up their first buffer; worst hold %.1f ps after" [llength $excess] \
  [expr {$eco_hold_margin + $eco_hold_excess}] $hold_after]
if {$hold_after < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# Move cells of the paths under the grade's aim to SLVT, and back where the slack allows
#
# The cap keeps room for nothing after this stage but a share held in hand.
if {$eco_vt_aim ne ""} {
  lassign [vt_counts] counts units
  set vt_budget [expr {int(floor([dict get $counts cells] * ($slvt_limit_pct - $eco_vt_room_pct) / 100.0)) \
    - [dict get $counts SL]}]
  puts [format "eco: SLVT budget %d cells, up to %s%% less %s%% in hand" $vt_budget $slvt_limit_pct $eco_vt_room_pct]
  swap_to_slvt $eco_vt_aim $vt_budget
  restore_lvt $eco_vt_aim $eco_vt_restore_margin
  report_corner_slack eco
}
detailed_placement
release_spare_flops
global_route -end_incremental
detailed_route -output_drc $report_dir/5_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "eco: $violations routing violations left after the repair"
}

# Fill the rows again; the final stage times the result
filler_placement $filler_cells
global_connect
check_placement -verbose
puts "eco: repaired and routed again"
