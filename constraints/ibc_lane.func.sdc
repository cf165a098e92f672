set_units -time ps -capacitance fF

# core_clk
# 909 ps unless the configuration of a faster grade sets core_period
if {![info exists ::core_period]} {
    set ::core_period 909
}
create_clock -name core_clk -period $::core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# mode
# functional clocking, no clock bypass
set_case_analysis 0 [get_ports test_mode]
# scan shift off, so clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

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

# top interface
# Every lane input is launched by a top register beside the 12 um channel and
# every output is captured by one, with at most a wire and a repeater between.
# Each side of the boundary therefore gets 364 ps, 40% of the 1.1 GHz period,
# counted from the mean clock arrival. That wire does not get faster with the
# clock, so the 1.2 GHz grade keeps the same delay and the lane absorbs the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 364 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 364 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan ports
# In this mode scan_en holds every scan input unused, so the scan ports carry
# no functional data. Setup is not checked on them, and hold still is.
set_false_path -setup -from [get_ports scan_in*]
# the chain ends only matter in shift mode, see above
set_false_path -setup -to [get_ports scan_out*]
