set_units -time ps -capacitance fF

# scan_clk
# one core period bounds the reset wires, as in func
if {![info exists ::core_period]} {
    set ::core_period 909
}
create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# mode
# test clocking, so the clock mux passes clk to the AXI domain
set_case_analysis 1 [get_ports test_mode]
# shift held on, so every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The hash tables and the current-LCU buffer have typical views only, so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256}]

# drivers and loads
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {test_mode scan_en core_rst_n axi_rst_n clk_phase}} {
        lappend data_inputs $port
    }
}
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# test interface
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 1000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 1000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# clock phase
# clk_phase only loads the divider register beside the clk pin and is timed against clk at that pin.
set_input_delay -clock scan_clk -max 300 [get_ports clk_phase]
set_input_delay -clock scan_clk -min 50 [get_ports clk_phase]

# resets
# The tester holds both resets steady while it shifts. They stay bounded as in
# functional mode, and hold is not checked because the synchronizers absorb
# the release.
set_max_delay -ignore_clock_latency $::core_period -from [get_ports core_rst_n]
# asynchronous release, see above
set_false_path -hold -from [get_ports core_rst_n]
# asynchronous AXI reset, bounded as the core reset
set_max_delay -ignore_clock_latency $::core_period -from [get_ports axi_rst_n]
# asynchronous release, see above
set_false_path -hold -from [get_ports axi_rst_n]
