# fdeq_lane register cloning

# Control registers that may be cloned
#
# These carry the pipelined reset, the block phase and the bin index along the
# lane, and the page select and write fields across the weighting slice. Data
# path registers are left to the timing repair, since their loads are local.
set clone_register_patterns {
  unit_reset_n*
  *.u_phase.phase*
  *.control.swap_line*
  u_bin_store.read_* u_bin_store.low_address* u_bin_store.high_address* u_bin_store.bank_read*
  u_bin_store.word_select* u_bin_store.mirror_select* u_bin_store.self_select*
  u_coef_store.block_page* u_coef_store.read_*
  u_bin_weight.window_*
  u_cfg_core.*
}

# Limits of a clone
#
# A register is cloned when it has more than 32 loads behind its buffers and
# inverters, or loads more than 100 um apart, and a path through it keeps less
# than a third of the period of slack. Each copy then serves at most 64 loads
# within about 80 um, and at least 8 on average, so that two far loads get no
# copy each. The buffer trees that placement sized for timing are kept, and at
# most 16 of their cells are opened to share them out.
set clone_min_loads 32
set clone_min_span 100.0
set clone_slack_share [expr {1.0 / 3.0}]
set clone_loads_per_copy 64
set clone_min_loads_per_copy 8
set clone_span_per_copy 80.0
set clone_max_copies 8
set clone_open_rounds 16
set clone_tree_pattern {^(BUF|HB|INV|CKINV)}
set clone_period [get_property [get_clocks clk_core] period]
set clone_slack_limit [expr {$clone_slack_share * $clone_period}]

# Time the placement
estimate_parasitics -placement
puts [format "clone: worst slack %.1f ps before cloning" [sta::worst_slack -max]]

# Choose the registers and the number of copies
#
# A register behind a clock gate is never cloned, because it may keep its
# power-up value for many cycles, and copies that start apart would drive its
# loads apart until the gate first opens. Copies on the free clock agree after
# one edge.
set block [ord::get_db_block]
set chosen {}
set kept {}
set gated {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set pattern_found 0
  foreach pattern $clone_register_patterns {
    if {[string match $pattern $name]} {
      set pattern_found 1
      break
    }
  }
  if {!$pattern_found} {
    continue
  }
  set tree [clone_loads [[clone_output $inst] getNet] $clone_tree_pattern]
  if {[llength $tree] == 0} {
    puts "clone: [string map {\\ {}} $name] reaches a port and is left alone"
    continue
  }
  set loads {}
  foreach iterm [lindex $tree 0] {
    if {[[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  set load_count [llength $loads]
  if {$load_count == 0} {
    continue
  }
  set span [clone_span $loads]
  if {$load_count <= $clone_min_loads && $span <= $clone_min_span} {
    continue
  }
  set slack [clone_slack [list $inst]]
  if {[clone_gated $inst]} {
    lappend gated [list [string map {\\ {}} $name] $load_count $span $slack]
    continue
  }
  set count [expr {max(int(ceil(double($load_count) / $clone_loads_per_copy)), int(ceil($span / $clone_span_per_copy)))}]
  set count [expr {min($count, $clone_max_copies, $load_count / $clone_min_loads_per_copy)}]
  if {$slack < $clone_slack_limit && $count >= 2} {
    lappend chosen [list $inst $load_count $span $slack $count]
  } else {
    lappend kept [list [string map {\\ {}} $name] $load_count $span $slack]
  }
}
puts [format "clone: %d registers chosen, with more than %d loads or %.0f um and under %.1f ps of slack, %d kept" \
  [llength $chosen] $clone_min_loads $clone_min_span $clone_slack_limit [llength $kept]]
puts "clone: [llength $gated] control registers with many or far loads are behind clock gates and left alone"

# Clone each register, sharing out the branches of its tree
#
# A branch is a load pin with the buffers and inverters above it. The widest
# branches are opened into their own branches until none holds more than a
# copy's share, so every copy repeats the cells above its branches and each
# load keeps its polarity. Cells that end up with no loads are removed.
set rows {}
set copies {}
foreach choice $chosen {
  lassign $choice inst load_count span slack_before count
  set name [$inst getName]
  set shown [string map {\\ {}} $name]

  # Open the widest branches
  set branches {}
  foreach iterm [clone_net_loads [[clone_output $inst] getNet]] {
    lappend branches [list $iterm {}]
  }
  for {set round 0} {$round < $clone_open_rounds} {incr round} {
    set widest -1
    set widest_leaves 0
    set index 0
    foreach branch $branches {
      set cell [[lindex $branch 0] getInst]
      if {[regexp $clone_tree_pattern [[$cell getMaster] getName]]} {
        set leaves [llength [lindex [clone_loads [[clone_output $cell] getNet] $clone_tree_pattern] 0]]
        if {$leaves > $widest_leaves} {
          set widest $index
          set widest_leaves $leaves
        }
      }
      incr index
    }
    if {$widest < 0 || $widest_leaves <= $load_count / $count} {
      break
    }
    lassign [lindex $branches $widest] iterm path
    set cell [$iterm getInst]
    set branches [lreplace $branches $widest $widest]
    foreach load [clone_net_loads [[clone_output $cell] getNet]] {
      lappend branches [list $load [concat $path [list $cell]]]
    }
  }

  # Place each branch at the centre of the loads behind it
  set points {}
  foreach branch $branches {
    set iterm [lindex $branch 0]
    set cell [$iterm getInst]
    set leaves [list $iterm]
    if {[regexp $clone_tree_pattern [[$cell getMaster] getName]]} {
      set leaves [lindex [clone_loads [[clone_output $cell] getNet] $clone_tree_pattern] 0]
    }
    set sum_x 0
    set sum_y 0
    foreach leaf $leaves {
      lassign [clone_point $leaf] x y
      incr sum_x $x
      incr sum_y $y
    }
    set leaf_count [expr {max([llength $leaves], 1)}]
    lappend points [list [list {*}$branch $leaf_count] [expr {$sum_x / $leaf_count}] [expr {$sum_y / $leaf_count}] $leaf_count]
  }
  set count [expr {min($count, [llength $points])}]
  if {$count < 2} {
    puts "clone: $shown has a single branch and is left alone"
    lappend kept [list $shown $load_count $span $slack_before]
    continue
  }
  set groups [clone_split $points $count]

  # Keep the group nearest the original on it
  lassign [$inst getLocation] origin_x origin_y
  set nearest 0
  set best -1
  set index 0
  foreach group $groups {
    lassign [lindex $group 0] x y
    set distance [expr {abs($x - $origin_x) + abs($y - $origin_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }

  # Give each other group a copy, with copies of the cells above its branches
  set members [list $inst]
  set group_sizes {}
  set opened {}
  set index 0
  foreach group $groups {
    lassign $group centre group_branches
    set leaf_count 0
    foreach branch $group_branches {
      incr leaf_count [lindex $branch 2]
    }
    if {$index == $nearest} {
      set group_sizes [linsert $group_sizes 0 $leaf_count]
      incr index
      continue
    }
    set copy [clone_copy $inst "${name}_clone[llength $members]" $centre]
    set nets [dict create {} [[clone_output $copy] getNet]]
    foreach branch $group_branches {
      lassign $branch iterm path
      set key {}
      foreach cell $path {
        set parent $key
        lappend key [$cell getName]
        if {![dict exists $nets $key]} {
          set cell_name "[$copy getName]_[llength [dict keys $nets]]"
          dict set nets $key [clone_cell_copy $cell [dict get $nets $parent] $cell_name $centre]
        }
        lappend opened $cell
      }
      $iterm disconnect
      $iterm connect [dict get $nets $key]
    }
    lappend members $copy
    lappend copies [list [string map {\\ {}} [$copy getName]] $shown]
    lappend group_sizes $leaf_count
    incr index
  }

  # Remove the opened cells that drive nothing now, from the bottom up
  set remaining [lsort -unique $opened]
  set removed 1
  while {$removed} {
    set removed 0
    foreach cell $remaining {
      set output_net [[clone_output $cell] getNet]
      if {[llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output_net
        set remaining [lsearch -all -inline -not -exact $remaining $cell]
        set removed 1
        break
      }
    }
  }
  lappend rows [list $shown $members $load_count $span $group_sizes $slack_before]
  puts [format "clone: %s, %d loads over %.1f um in %d branches, %d copies with %s loads" \
    $shown $load_count $span [llength $branches] [llength $members] [join $group_sizes /]]
}
global_connect

# Rebuffer the new nets and legalize, with the spare flops kept from the repairs
hold_spare_flops
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup as placement did, without making other cells smaller
repair_timing -setup -setup_margin $place_setup_margin -skip_pin_swap -skip_size_down
detailed_placement
check_placement -verbose
release_spare_flops
estimate_parasitics -placement
puts [format "clone: worst slack %.1f ps after cloning" [sta::worst_slack -max]]

# Write the table of clones
set table_file $report_dir/clones.txt
set table [open $table_file w]
puts $table "# Register clones from placed timing at the slow corner, clk_core period [format %.2f $clone_period] ps"
puts $table "# Slack is the worst setup slack of the paths into and out of the register and its copies, in ps."
puts $table "# Every copy shares the original's data, clock, scan enable and scan input, so it joins no scan chain."
puts $table [format "%-58s %6s %8s %7s %-24s %12s %12s" register loads span_um copies loads_per_copy slack_before slack_after]
set results {}
foreach row $rows {
  lassign $row name members load_count span group_sizes slack_before
  set slack_after [clone_slack $members]
  lappend results [list "``$name``" $load_count [format %.1f $span] [llength $members] [join $group_sizes /] \
    [format %.1f $slack_before] [format %.1f $slack_after]]
  puts $table [format "%-58s %6d %8.1f %7d %-24s %12.1f %12.1f" $name $load_count $span [llength $members] \
    [join $group_sizes /] $slack_before $slack_after]
  puts [format "clone: %s slack %.1f ps before, %.1f ps after" $name $slack_before $slack_after]
}
puts $table ""
puts $table "# Copies off the scan chains, each with its original"
foreach copy $copies {
  puts $table [format "%-66s %s" {*}$copy]
}
puts $table ""
puts $table "# Control registers with many or far loads behind clock gates, never cloned"
puts $table [format "%-58s %6s %8s %12s" register loads span_um slack]
foreach register [lsort -real -index 3 $gated] {
  puts $table [format "%-58s %6d %8.1f %12.1f" {*}$register]
}
puts $table ""
puts $table "# Control registers with many or far loads left alone, for their slack or too few loads per copy"
puts $table [format "%-58s %6s %8s %12s" register loads span_um slack]
foreach register [lsort -real -index 3 $kept] {
  puts $table [format "%-58s %6d %8.1f %12.1f" {*}$register]
}
close $table

# Write the table for the run record
set record [open $report_dir/clones.rst w]
puts $record ".. list-table:: Register clones from placed timing at the slow corner"
puts $record "   :header-rows: 1"
puts $record ""
foreach cells [linsert $results 0 {Register Loads "Span (um)" Copies "Loads per copy" "Slack before (ps)" "Slack after (ps)"}] {
  set marker "*"
  foreach cell $cells {
    puts $record "   $marker - $cell"
    set marker " "
  }
}
close $record
puts "clone: table of [llength $rows] registers and [llength $copies] copies in $table_file and clones.rst"

# Write the cloned registers for the sign-off configuration
#
# The register check against the RTL cannot pair a copy with its original, so
# each cloned register is listed by its RTL name. Sign-off's patterns know '*'
# alone, so '*' stands for each bracket, and a name without a bit index gets a
# '*' at its end, since the RTL may give a one-bit vector its index.
set retimed_file $report_dir/retimed.toml
set retimed [open $retimed_file w]
puts $retimed "# Registers that the layout clones, for signoff/$::grade_name.toml"
puts $retimed "# Generated by flow/fdeq_lane/clone.tcl in the clone stage (reports/retimed.toml);"
puts $retimed "# signoff/$::grade_name.retimed.toml is the committed copy, which sign-off compares with it."
puts $retimed ""
puts $retimed "\[\[retimed\]\]"
puts $retimed "registers = \["
foreach row $rows {
  regsub {\$_.*$} [lindex $row 0] {} rtl_name
  set pattern [string map {[ * ] *} $rtl_name]
  if {![string match {*\]} $rtl_name]} {
    append pattern *
  }
  puts $retimed "    \"$pattern\","
}
puts $retimed "\]"
puts $retimed "reason = \"cloned by the layout from placed timing; each copy takes its original's data, clock, reset and scan inputs\""
close $retimed
puts "clone: [llength $rows] cloned registers listed in $retimed_file"
