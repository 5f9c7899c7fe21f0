# Lane synthesis script

# Read the options given as name and value pairs
set options [dict create {*}$argv]
set top [dict get $options top]
set out [dict get $options out]

# Read the cell libraries, then the macros, since the first file sets the units
read_liberty [dict get $options libs]
read_liberty [dict get $options macro_libs]

# Bar cells without a scan twin, latches, inferred clock gates and the cells that the flow does not place
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
    DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Keep every register of the source, under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_cfg_n}

# Read the design
set_thread_count [dict get $options threads]
read_rtl -top $top -parameter N=[dict get $options n] [dict get $options rtl]
link_design $top

# Keep the instantiated clock gates
set_dont_touch [get_cells -hierarchical *u_icg]

# Read the constraints, which source the port budget procedures of /opt/signoff
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Synthesize, with the inner stages for the equivalence checker
synthesize -stages $out/stages
report_results
report_checks

# Write the netlist and its cell report
write_netlist $out/$top.v
write_cell_counts -netlist $out/$top.v -top $top $out/cells.txt

# Count all cells, logic cells without buffers and ties, and registers
set report [open $out/cells.txt]
set cells 0
set logic_cells 0
set registers 0
set area 0.0
foreach line [split [read $report] \n] {
    if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count cell_area cell]} {
        continue
    }
    if {$cell eq "cells"} {
        set area $cell_area
        continue
    }
    incr cells $count
    if {![regexp {^(BUF|TIE)} $cell]} {
        incr logic_cells $count
    }
    if {[regexp {^(DFF|SDF)} $cell]} {
        incr registers $count
    }
}
close $report

# Write the summary
set summary [open $out/summary.txt w]
foreach {name value} [list \
        parameter_n [dict get $options n] \
        cells $cells \
        cells_without_buffers_and_ties $logic_cells \
        registers $registers \
        area_um2 $area \
        worst_setup_slack_ps [format %.1f [worst_slack]]] {
    puts $summary "$name $value"
    puts "summary: $name $value"
}
close $summary
