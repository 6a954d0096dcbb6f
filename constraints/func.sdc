# times in ps and capacitances in fF, as in the kit's Liberty

# speed grade
# CORE_PERIOD_PS is the grade's core_clk period, rounded down: the sign-off configuration gives it as a mode
# variable, the flow from its settings. Each setup uncertainty is 3% of its clock's period rounded up to 0.1 ps.
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set to the grade's core_clk period in ps"
}
set core_period $::env(CORE_PERIOD_PS)
proc setup_uncertainty {period} { expr {ceil(round($period * 0.3 * 1e6) / 1e6) / 10.0} }

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk, core_clk divided by two at the cfg clock gate
# The gate opens in every second core cycle, so its output is high for the first half of that cycle only.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins *u_cfg_gate*/GCLK]
set_clock_uncertainty -setup [setup_uncertainty [expr {2 * $core_period}]] [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# pcie_clk
create_clock -name pcie_clk -period 1000 [get_ports pcie_clk]
set_clock_uncertainty -setup 30 [get_clocks pcie_clk]
set_clock_uncertainty -hold 8 [get_clocks pcie_clk]

# functional mode
# test_mode and scan_en are held low in func, so the root muxes select core_clk and pcie_clk and every scan register loads D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so they take 10% at every corner.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ingress from the root-port controller
set pcie_outside [at_mean_arrival pcie_clk]
set ingress_inputs [get_ports {rp_valid rp_sop rp_eop rp_hdr[*] rp_data[*]}]
set_input_delay {*}$pcie_outside -max 450 $ingress_inputs
set_input_delay {*}$pcie_outside -min 0 $ingress_inputs
set_output_delay {*}$pcie_outside -max 450 [get_ports rp_ready]
set_output_delay {*}$pcie_outside -min 0 [get_ports rp_ready]

# egress to the crossbar
set core_outside [at_mean_arrival core_clk]
set egress_outputs [get_ports {xb_valid xb_sop xb_eop xb_abort xb_hdr[*] xb_data[*] xb_port[*]}]
set_output_delay {*}$core_outside -max 500 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
set_input_delay {*}$core_outside -max 500 [get_ports xb_ready]
set_input_delay {*}$core_outside -min 0 [get_ports xb_ready]

# walker link
set walker_inputs [get_ports {ptw_req_ready ptw_rsp_valid ptw_rsp[*]}]
set walker_outputs [get_ports {ptw_req_valid ptw_req[*] ptw_rsp_ready}]
set_input_delay {*}$core_outside -max 400 $walker_inputs
set_input_delay {*}$core_outside -min 0 $walker_inputs
set_output_delay {*}$core_outside -max 400 $walker_outputs
set_output_delay {*}$core_outside -min 0 $walker_outputs

# divider phase
# The integrator samples cfg_phase in core_clk to align its AXI master, and gets the walker link's budget for it.
set_output_delay {*}$core_outside -max 400 [get_ports cfg_phase]
set_output_delay {*}$core_outside -min 0 [get_ports cfg_phase]

# axi4-lite and interrupt
set cfg_outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] cfg_irq}]
set_input_delay {*}$cfg_outside -max 730 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 730 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# reset inputs
# The resets are asynchronous and enter through synchronizers, so their paths get one core_clk period and no hold check.
set reset_inputs [get_ports {core_rst_n cfg_rst_n pcie_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# pcie and core crossings
# The ingress FIFO pointers cross in Gray code through synchronizers, and its data is read only after the pointer has
# crossed, so each crossing gets one core_clk period of delay and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pcie_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pcie_clk]
set_false_path -hold -from [get_clocks pcie_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pcie_clk]

# scan ports
# The scan ports move data only in shift. In func they keep a nominal 100 ps outside, so that every port has a
# budget and the paths through SI stay timed.
set scan_inputs [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
set_input_delay {*}$core_outside -max 100 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 100 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
