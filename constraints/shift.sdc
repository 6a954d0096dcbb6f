# times in ps and capacitances in fF, as in the kit's Liberty

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# test_mode selects scan_clk at both root muxes and opens the cfg gate, and scan_en sends SI to every scan register.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# scan ports
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 1000 [get_ports scan_in[*]]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$scan_outside -max 1000 [get_ports scan_out[*]]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out[*]]

# functional ports
# Every functional register shifts on scan_clk, so the data ports keep a bound against it, the same as the scan ports.
set functional_inputs [get_ports {rp_valid rp_sop rp_eop rp_hdr[*] rp_data[*] xb_ready ptw_req_ready ptw_rsp_valid ptw_rsp[*] axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set functional_outputs [get_ports {rp_ready xb_valid xb_sop xb_eop xb_abort xb_hdr[*] xb_data[*] xb_port[*] ptw_req_valid ptw_req[*] ptw_rsp_ready axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] cfg_phase cfg_irq}]
set_input_delay {*}$scan_outside -max 1000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 1000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# reset inputs
# The resets stay asynchronous in shift, where test_mode holds the synchronized resets inactive, so they keep the
# bound of one core_clk period and no hold check.
set reset_inputs [get_ports {core_rst_n cfg_rst_n pcie_rst_n}]
set_max_delay 909.09 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
