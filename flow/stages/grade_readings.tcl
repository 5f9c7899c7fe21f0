# Setup readings of a layout at a grade's period

# READING_STAGE names the database (2_1_global, 6_final, ...) in BUILD, and the
# SDC is read with the grade's period. READING_SPEF_DIR may name a folder with
# SS.spef and FF.spef; a routed layout without it is extracted, a placed one
# estimated. READING_REPAIR=1 adds two trials on a copy in memory: LVT sizing
# alone, then the SLVT moves that bring every path to READING_AIM ps. The
# report is reports/grade_readings_<READING_LABEL>.txt in BUILD.

source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/stage_names.tcl

set stage_name $::env(READING_STAGE)
set label [expr {[info exists ::env(READING_LABEL)] ? $::env(READING_LABEL) : $stage_name}]
set aim [expr {[info exists ::env(READING_AIM)] ? $::env(READING_AIM) : 10.0}]
set repair [expr {[info exists ::env(READING_REPAIR)] && $::env(READING_REPAIR) eq "1"}]
set report_file $report_dir/grade_readings_$label.txt
set report [open $report_file w]

# Write a line to the report and the log
proc say {text} {
  puts $::report $text
  puts "readings: $text"
}

# Read the layout with both corners, and its wires
set stage_number 0
regexp {^(\d+)_} $stage_name -> stage_number
if {$stage_number >= 3} {
  set ::clock_tree_built 1
}
load_stage_corners $stage_name $timing_corners
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(READING_SPEF_DIR)] && $::env(READING_SPEF_DIR) ne ""} {
  foreach corner $timing_corners {
    read_spef -corner $corner $::env(READING_SPEF_DIR)/[dict get $corner_process $corner].spef
  }
  set wires "the SPEF files in $::env(READING_SPEF_DIR)"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}
read_sdc $::env(SDC)
set period [get_property [get_clocks clk_core] period]
say [format "layout %s.odb, %s, clocks %s, clk_core period %.2f ps, aim %.1f ps" $stage_name $wires \
  [expr {$stage_number >= 3 ? "propagated" : "ideal"}] $period $aim]

# Give the unit of a pin or instance name: its first level of hierarchy, or the port
proc unit_of_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return "port $name"
  }
  return other
}

# Give the stage of an endpoint: an arithmetic stage, or control and other registers of its unit
proc stage_of_endpoint {pin_name} {
  set inst_name [string map {\\ {}} [file dirname $pin_name]]
  set stage [stage_of $inst_name]
  if {$stage ne ""} {
    return [lindex $stage 0]
  }
  return "[unit_of_name $pin_name], other registers"
}

# Tabulate the late paths under a slack: count, misses, worst and total negative slack
proc table_paths {title paths key_command} {
  set rows [dict create]
  foreach path_end $paths {
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set key [{*}$key_command $end]
    if {![dict exists $rows $key]} {
      dict set rows $key [list 0 0 1e9 0.0]
    }
    lassign [dict get $rows $key] under failing worst total
    incr under
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
    dict set rows $key [list $under $failing [expr {min($worst, $slack)}] $total]
  }
  say ""
  say $title
  say [format "  %-42s %7s %7s %9s %10s" group "under" failing "worst_ps" "tns_ps"]
  set lines {}
  dict for {key row} $rows {
    lappend lines [list $key {*}$row]
  }
  foreach line [lsort -real -index 3 $lines] {
    lassign $line key under failing worst total
    say [format "  %-42s %7d %7d %9.1f %10.1f" $key $under $failing $worst $total]
  }
}

# Describe the paths: cells against wire, fanout, sizes and flavours
proc describe_paths {title paths} {
  set count 0
  set cell_total 0.0
  set wire_total 0.0
  set stage_count 0
  set fanouts {}
  set sizes [dict create]
  set flavours [dict create]
  foreach path_end $paths {
    incr count
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[catch {get_property $pin instance} inst]} {
        set inst ""
      }
      if {$previous ne ""} {
        lassign $previous previous_inst previous_arrival previous_direction
        set step [expr {$arrival - $previous_arrival}]
        set cell ""
        if {$inst ne "" && [get_property $pin direction] eq "output"} {
          catch {get_name [get_property $inst liberty_cell]} cell
        }
        if {[string match *_ASAP7_75t_* $cell]} {
          set cell_total [expr {$cell_total + $step}]
          incr stage_count
          regexp {x(\d+p?\d*f?)_ASAP7} $cell -> size
          dict incr sizes "x$size"
          dict incr flavours [vt_flavour $cell]
          set net [get_nets -of_objects $pin]
          lappend fanouts [llength [get_pins -of_objects $net -filter "direction==input"]]
        } else {
          set wire_total [expr {$wire_total + $step}]
        }
      }
      set previous [list $inst $arrival [get_property $pin direction]]
    }
  }
  say ""
  say $title
  if {$count == 0} {
    say "  no path"
    return
  }
  set fanouts [lsort -integer $fanouts]
  set delay [expr {$cell_total + $wire_total}]
  say [format "  %d paths, %.1f cells a path, cells %.0f%% and wires %.0f%% of the delay after the clock pin" \
    $count [expr {double($stage_count) / $count}] [expr {100.0 * $cell_total / $delay}] [expr {100.0 * $wire_total / $delay}]]
  say [format "  fanout of the cells' nets: median %d, 95th percentile %d, most %d" \
    [lindex $fanouts [expr {[llength $fanouts] / 2}]] [lindex $fanouts [expr {int(0.95 * ([llength $fanouts] - 1))}]] \
    [lindex $fanouts end]]
  set size_text {}
  foreach size [lsort -dictionary [dict keys $sizes]] {
    lappend size_text "$size [format %.0f%% [expr {100.0 * [dict get $sizes $size] / $stage_count}]]"
  }
  say "  drive strengths: [join $size_text {, }]"
  set flavour_text {}
  foreach flavour [lsort [dict keys $flavours]] {
    lappend flavour_text "[dict get {L LVT R RVT SL SLVT {} none} $flavour] [dict get $flavours $flavour]"
  }
  say "  flavours: [join $flavour_text {, }]"
}

# Report the worst late and early path of a group of ports or clocks
proc port_line {title arguments} {
  set setup [find_timing_paths -path_delay max -corner slow {*}$arguments -group_path_count 1]
  set hold [find_timing_paths -path_delay min -corner fast {*}$arguments -group_path_count 1]
  set setup_slack -
  set hold_slack -
  if {[llength $setup] > 0} {
    set setup_slack [format %.1f [get_property [lindex $setup 0] slack]]
  }
  if {[llength $hold] > 0} {
    set hold_slack [format %.1f [get_property [lindex $hold 0] slack]]
  }
  say [format "  %-44s %8s %8s" $title $setup_slack $hold_slack]
}

# Late paths under the aim, and under 0
set paths [vt_late_paths $aim]
set failing {}
foreach path_end $paths {
  if {[get_property $path_end slack] < 0} {
    lappend failing $path_end
  }
}
say [format "setup at SS: worst %.1f ps, total negative %.1f ps, %d endpoints under %.1f ps, %d under 0" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [llength $paths] $aim [llength $failing]]
table_paths "endpoints under the aim by unit" $paths unit_of_name
table_paths "endpoints under the aim by stage" $paths stage_of_endpoint
describe_paths "what the failing paths are made of" $failing
describe_paths "what the paths under the aim are made of" $paths

# Crossings, inputs, resets and outputs at the grade's period
say ""
say "paths at the ports and between the clocks: worst setup at SS and hold at FF, ps"
say [format "  %-44s %8s %8s" group setup hold]
port_line "clk_core to clk_cfg" [list -from [get_clocks clk_core] -to [get_clocks clk_cfg]]
port_line "clk_cfg to clk_core" [list -from [get_clocks clk_cfg] -to [get_clocks clk_core]]
port_line "sample inputs in_*" [list -from [get_ports in_*]]
port_line "core reset rst_core_n" [list -from [get_ports rst_core_n]]
port_line "configuration reset rst_cfg_n" [list -from [get_ports rst_cfg_n]]
port_line "AXI4-Lite inputs s_axi_*" [list -from [get_ports -filter "direction==input" s_axi_*]]
port_line "sample outputs out_*" [list -to [get_ports out_*]]
port_line "AXI4-Lite outputs s_axi_*" [list -to [get_ports -filter "direction==output" s_axi_*]]
port_line "register file inputs" [list -to [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction==input"]]
port_line "register file outputs" [list -from [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction==output"]]

# Leakage at SS, the register files' Liberty figure apart
#
# The design's power groups come as internal, switching, leakage and total for
# the whole design, then sequential, combinational, clock, macro and pad cells.
set groups [sta::design_power [sta::find_scene slow]]
set leakage [lindex $groups 2]
set macro_leakage [lindex $groups 18]
say ""
say [format "leakage at SS: %.3f mW in all, %.3f mW of it in the register files, %.3f mW in the cells" \
  [expr {1000 * $leakage}] [expr {1000 * $macro_leakage}] [expr {1000 * ($leakage - $macro_leakage)}]]

# Trials on the copy in memory: LVT sizing alone, then the SLVT moves on top
if {$repair} {
  say ""
  say "trial 1: LVT sizing alone, no buffers, no cell moves"
  repair_timing -setup -sequence size -setup_margin $aim -skip_cell_moves
  say [format "  setup at SS: worst %.1f ps, total negative %.1f ps, %d endpoints under %.1f ps" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [llength [vt_late_paths $aim]] $aim]
  say ""
  say "trial 2: SLVT moves on the paths under the aim, then moves back where the slack allows"
  set moved [swap_to_slvt $aim 1000000]
  set kept [restore_lvt $aim $eco_vt_restore_margin]
  say [format "  setup at SS: worst %.1f ps, total negative %.1f ps, %d endpoints under %.1f ps" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [llength [vt_late_paths $aim]] $aim]
  lassign [vt_counts] counts units
  say [format "  %d SLVT cells of %d, %.2f%% (limit %s%%)" [dict get $counts SL] [dict get $counts cells] \
    [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}] $slvt_limit_pct]
  foreach key [lsort [dict keys $units *,cells]] {
    set unit [lindex [split $key ,] 0]
    set unit_slvt [expr {[dict exists $units $unit,SL] ? [dict get $units $unit,SL] : 0}]
    say [format "    %-16s %6d SLVT of %6d cells, %5.1f%%" $unit $unit_slvt [dict get $units $key] \
      [expr {100.0 * $unit_slvt / [dict get $units $key]}]]
  }
}
close $report
puts "readings: report in $report_file"
exit
