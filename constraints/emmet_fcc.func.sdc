# times in ps, capacitances in fF

set clk_period 909
set reg_clk_period 10000

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# scan_enable is held at 0 because it selects shift mode, which emmet_fcc.shift.sdc
# times. The flow sets SCAN_ENABLE_FREE to leave it free, so that repair also sees
# the scan paths.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    set_case_analysis 0 [get_ports scan_enable]
}

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so their delays and checks carry 10% at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# lookup
set lookup_inputs [get_ports {lookup_valid lookup_flow_id* lookup_handle*}]
set_input_delay {*}$core -max 320 $lookup_inputs
set_input_delay {*}$core -min 0 $lookup_inputs
set_output_delay {*}$core -max 320 [get_ports lookup_ready]
set_output_delay {*}$core -min 0 [get_ports lookup_ready]

# result
set result_outputs [get_ports {result_valid result_hit result_error result_handle* result_flow_id* result_record*}]
set_input_delay {*}$core -max 410 [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]
set_output_delay {*}$core -max 410 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# axi4 read master
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_arlock axi_arcache* axi_arprot* axi_arqos* axi_rready}]
set_input_delay {*}$core -max 500 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 500 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# invalidate
set invalidate_inputs [get_ports {invalidate_valid invalidate_flow_id*}]
set_input_delay {*}$core -max 410 $invalidate_inputs
set_input_delay {*}$core -min 0 $invalidate_inputs
set_output_delay {*}$core -max 410 [get_ports invalidate_ready]
set_output_delay {*}$core -min 0 [get_ports invalidate_ready]

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 5000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan chains: 0 to 6 on clk, 7 on reg_clk, with half the period outside
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {$clk_period / 2.0}] $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max [expr {$clk_period / 2.0}] $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$register -max [expr {$reg_clk_period / 2.0}] [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register -max [expr {$reg_clk_period / 2.0}] [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[7]}]

if {[info exists ::env(SCAN_ENABLE_FREE)]} {
    set_input_delay {*}$core -max [expr {$clk_period / 2.0}] [get_ports scan_enable]
    set_input_delay {*}$core -min 0 [get_ports scan_enable]
}

# crossings between clk and reg_clk
# The clocks are asynchronous. Every crossing ends in a synchronizer (ENABLE, the
# request and acknowledge toggles) or is data that its handshake holds for several
# cycles (the copy of RECORD_BASE taken when ENABLE is set, the request address,
# the read data, which a core reset does not reload). Each path is bounded to
# one functional clk period instead, so held data settles before the toggle that
# releases it.
set crossing_delay 909
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $crossing_delay
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $crossing_delay
# hold has no meaning between unrelated edges, and the bound above stays in force
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
# rst_n and reg_rst_n are asynchronous and reach only the asynchronous clears of
# their reset synchronizers. Their wires are bounded like the crossings, and removal
# is not checked because the synchronizers time the release themselves.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] $crossing_delay
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
