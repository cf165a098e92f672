set_units -time ps -capacitance fF

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# mode
# test clocking, which also blocks bank writes
set_case_analysis 1 [get_ports test_mode]
# shift held on, so every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The window banks have a typical view only, so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {test_mode scan_en}} {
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
