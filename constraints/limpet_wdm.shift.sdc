# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ctrl_clk -period 50.0 [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# mode
# scan enable stays high for the whole shift
set_case_analysis 1 [get_ports scan_en]
# test mode drives every flop reset straight from its port
set_case_analysis 1 [get_ports test_mode]

# boundary electrical
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ctrl_outside [at_mean_arrival ctrl_clk]
set budget [expr {0.2 * 50.0}]

# despreader
set dsp_inputs [get_ports {dsp_valid dsp_last dsp_chip_i* dsp_chip_q* dsp_user* dsp_finger* dsp_parity}]
set_input_delay {*}$outside -max $budget $dsp_inputs
set_input_delay {*}$outside -min 0.0 $dsp_inputs
set_output_delay {*}$outside -max $budget [get_ports dsp_ready]
set_output_delay {*}$outside -min 0.0 [get_ports dsp_ready]

# soft metrics
set sm_outputs [get_ports {sm_valid sm_user* sm_index* sm_peak* sm_soft*}]
set_output_delay {*}$outside -max $budget $sm_outputs
set_output_delay {*}$outside -min 0.0 $sm_outputs
set_input_delay {*}$outside -max $budget [get_ports sm_ready]
set_input_delay {*}$outside -min 0.0 [get_ports sm_ready]

# axi4-lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$ctrl_outside -max $budget $axi_inputs
set_input_delay {*}$ctrl_outside -min 0.0 $axi_inputs
set_output_delay {*}$ctrl_outside -max $budget $axi_outputs
set_output_delay {*}$ctrl_outside -min 0.0 $axi_outputs

# test
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs

# scan chains
# chains 0 to 14 shift clk flops and chain 15 the ctrl_clk flops, so each chain's
# ports count from the clock of its flops
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max $budget $clk_scan_in
set_input_delay {*}$outside -min 0.0 $clk_scan_in
set_output_delay {*}$outside -max $budget $clk_scan_out
set_output_delay {*}$outside -min 0.0 $clk_scan_out
set_input_delay {*}$ctrl_outside -max $budget [get_ports {scan_in[15]}]
set_input_delay {*}$ctrl_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ctrl_outside -max $budget [get_ports {scan_out[15]}]
set_output_delay {*}$ctrl_outside -min 0.0 [get_ports {scan_out[15]}]

# resets
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$ctrl_outside -max $budget [get_ports ctrl_rst_n]
set_input_delay {*}$ctrl_outside -min 0.0 [get_ports ctrl_rst_n]
# rst_n is asynchronous to clk. with test mode set it also reaches every core flop reset
# through the bypass, so one bound of half a period covers the synchronizer and those pins.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 25.0
# no hold or removal relation exists to a source that is asynchronous to clk
set_false_path -hold -from [get_ports rst_n]
# ctrl_rst_n is asynchronous to ctrl_clk. with test mode set it also reaches every control
# flop reset through the bypass, and it gates the five AXI ready and valid outputs in every
# mode, so one bound of half a period covers them all.
set_max_delay -ignore_clock_latency -from [get_ports ctrl_rst_n] 25.0
# no hold or removal relation exists to a source that is asynchronous to ctrl_clk
set_false_path -hold -from [get_ports ctrl_rst_n]
