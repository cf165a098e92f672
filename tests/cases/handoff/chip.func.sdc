set_units -time ps -capacitance fF

# clk
# 909 ps unless the grade sets core_period
if {![info exists ::core_period]} {
    set ::core_period 909
}
create_clock -name clk -period $::core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
# The block's timing view carries its own clock tree, which an ideal clock
# would take off again at its clock pin. The chip's registers keep the
# latencies set on their pins.
set_propagated_clock [get_clocks clk]

# the block's outputs carry the load they were timed with
set_load 10 [get_nets from_*]

# register file
# The block's AXI clock rises on every second edge of clk, in phase with the
# chip's through clk_phase, and the timing view relates the AXI ports to clk.
# AXI inputs move at half the rate of clk, see above
set_multicycle_path -setup 2 -from [get_cells launch_axi_*]
# hold stays on the launching edge
set_multicycle_path -hold 1 -from [get_cells launch_axi_*]
# AXI outputs are captured at half the rate of clk
set_multicycle_path -setup 2 -to [get_cells capture_axi_*]
# hold stays on the launching edge
set_multicycle_path -hold 1 -to [get_cells capture_axi_*]

# scan ports
# no functional data on the scan inputs, so only hold is checked
set_false_path -setup -from [get_cells launch_scan_in_*]
# no functional data on the scan outputs
set_false_path -setup -to [get_cells capture_scan_out_*]

# resets
# asynchronous release, which the block's synchronizers absorb
set_false_path -hold -from [get_cells reset_*]
