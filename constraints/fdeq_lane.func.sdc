# Functional mode constraints

# Period of clk_core by grade: 888.89 ps at 1.125 GHz, unless CORE_PERIOD_PS names another, such as 800 at 1.25 GHz
set core_period 888.89
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cfg is clk_core divided by two at the top, so both rise together and are timed as one group
create_clock -name clk_cfg -period [expr {2 * $core_period}] -waveform [list 0 $core_period] [get_ports clk_cfg]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Add the port skew that the top may leave between the two clocks to every crossing, both ways
set port_skew 30
foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {27 + $port_skew}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {8 + $port_skew}]
}

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan enable low: every scan flip-flop takes its data input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file macros have only a typical view, so their delays carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# Sample input from the distributor at the far end of the column
set sample_inputs [get_ports {in_valid in_block_start in_i0 in_q0 in_i1 in_q1}]
set_input_delay {*}$core_clock -max 445 $sample_inputs
set_input_delay {*}$core_clock -min 0 $sample_inputs

# Corrected output into the abutting equalizer
set sample_outputs [get_ports {out_valid out_block_start out_i0 out_q0 out_i1 out_q1}]
set_output_delay {*}$core_clock -max 355 $sample_outputs
set_output_delay {*}$core_clock -min 0 $sample_outputs

# Core reset and scan ports
set core_inputs [get_ports {rst_core_n scan_en scan_in}]
set_input_delay {*}$core_clock -max 445 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 355 [get_ports scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out]

# AXI4-Lite slave and its reset
set axi_inputs [get_ports {rst_cfg_n s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready}]
set_input_delay {*}$cfg_clock -max 800 $axi_inputs
set_input_delay {*}$cfg_clock -min 0 $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp}]
set_output_delay {*}$cfg_clock -max 800 $axi_outputs
set_output_delay {*}$cfg_clock -min 0 $axi_outputs
