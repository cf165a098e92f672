set_units -time ps -capacitance fF

# core_clk
# 909 ps unless the configuration of a faster grade sets core_period
if {![info exists ::core_period]} {
    set ::core_period 909
}
create_clock -name core_clk -period $::core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# axi_clk
# Defined on the clock mux output rather than on the divider register, whose
# own output stops the tree builder. With test_mode low only the divided input
# of the mux passes.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_clock_root.u_clock_mux.u_mux/Y]
set_clock_uncertainty -setup 27 [get_clocks axi_clk]
set_clock_uncertainty -hold 10 [get_clocks axi_clk]

# mode
# functional clocking, divided clock selected
set_case_analysis 0 [get_ports test_mode]
# scan shift off, so clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The hash tables and the current-LCU buffer have typical views only, so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256}]

# drivers and loads
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# current pixels
set_input_delay {*}$core_outside -max 364 [get_ports {cur_valid cur_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {cur_valid cur_data*}]
set_output_delay {*}$core_outside -max 364 [get_ports cur_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cur_ready]

# reconstruction
set_input_delay {*}$core_outside -max 500 [get_ports {rec_valid rec_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$core_outside -max 500 [get_ports rec_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rec_ready]

# results
set_input_delay {*}$core_outside -max 409 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 409 [get_ports {res_valid res_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data*}]

# register file
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi_outside -max 909 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 909 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# clock phase
# clk_phase only loads the divider register beside the clk pin, and the chip's
# clock controller times it against clk at that pin. Its window is therefore
# given against the clock at the port, with no insertion delay.
set_input_delay -clock core_clk -max 300 [get_ports clk_phase]
set_input_delay -clock core_clk -min 50 [get_ports clk_phase]

# scan ports
set_input_delay {*}$core_outside -max 364 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 364 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
# In this mode scan_en holds every scan input unused, so the scan ports carry
# no functional data. Setup is not checked on them, and hold still is.
set_false_path -setup -from [get_ports scan_in*]
# the chain ends only matter in shift mode, see above
set_false_path -setup -to [get_ports scan_out*]

# resets
# Both resets are asynchronous at the ports and only reach their two-stage
# synchronizers. A bound of one core cycle keeps the wire short, and hold is
# not checked because the synchronizer absorbs the release.
set_max_delay -ignore_clock_latency $::core_period -from [get_ports core_rst_n]
# asynchronous release, see above
set_false_path -hold -from [get_ports core_rst_n]
# asynchronous AXI reset, bounded as the core reset
set_max_delay -ignore_clock_latency $::core_period -from [get_ports axi_rst_n]
# asynchronous release, see above
set_false_path -hold -from [get_ports axi_rst_n]
