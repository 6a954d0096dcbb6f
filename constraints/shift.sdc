# times in ps and capacitances in fF, as in the kit's Liberty

# speed grade
# CORE_PERIOD_PS is the grade's core_clk period, rounded down: the sign-off configuration gives it as a mode
# variable, the flow from its settings. It bounds the test enables and the resets.
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set to the grade's core_clk period in ps"
}
set core_period $::env(CORE_PERIOD_PS)

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# test_mode selects scan_clk at both root muxes, opens the cfg gate and holds the synchronized resets inactive.
# scan_en sends SI to every scan register and opens every other clock gate. Both stay at 1 throughout shift.
# Their case analysis sits on the first cells past the buffer and inverter trees, and the clock gates' test
# enables get none: held at 1 there, SE makes the kit's gate keep only its conditional falling arc from CLK to
# GCLK, and OpenSTA then passes no rising edge to the registers behind it. A free SE leaves the unconditional arc,
# which passes both edges of scan_clk as a gate held open does, and times the gate's enable against scan_clk.
proc shift_case_pins {port} {
    set pins {0 {} 1 {} gate {}}
    set front [list [get_nets $port] 1]
    while {[llength $front]} {
        set next {}
        foreach {net value} $front {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
                    set output [get_pins -of_objects $cell -filter "direction == output"]
                    lappend next [get_nets -of_objects $output] [expr {$kind in {INV CKINV} ? 1 - $value : $value}]
                } elseif {[string match ICG* $master]} {
                    dict lappend pins gate $pin
                } else {
                    dict lappend pins $value $pin
                }
            }
        }
        set front $next
    }
    return $pins
}
set gate_enables {}
foreach port {test_mode scan_en} {
    set found [shift_case_pins $port]
    foreach value {0 1} {
        if {[llength [dict get $found $value]]} { set_case_analysis $value [dict get $found $value] }
    }
    lappend gate_enables {*}[dict get $found gate]
}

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

# test inputs
# scan_en and test_mode stay at 1 through the whole of shift and change only between modes, with scan_clk
# stopped, so the clock gates' test enables keep the resets' bound of one core_clk period and no hold check.
set test_inputs [get_ports {scan_en test_mode}]
set_max_delay $core_period -ignore_clock_latency -from $test_inputs -to $gate_enables
set_false_path -hold -from $test_inputs

# reset inputs
# The resets stay asynchronous in shift, where test_mode holds the synchronized resets inactive, so they keep the
# bound of one core_clk period and no hold check.
set reset_inputs [get_ports {core_rst_n cfg_rst_n pcie_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
