[files]
synth = "build/ibc_lane/synth.v"
def = "build/ibc_lane/final.def"
gds = "build/ibc_lane/final.gds"

# Lane budgets are the lane's own: 364 ps on each side of the channel at both
# grades, 40% of the 1.1 GHz period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains by location after the first placement"

# Shift mode holds every bank write, which the RTL shows but a netlist with
# stitched chains cannot: there scan_en shifts every flop. The run therefore
# counts for coverage and mutants and stays out of the netlist simulations.
[[extra_bench]]
top = "ibc_lane_tb"
files = ["tb/lane/ibc_lane_tb.sv"]
plusargs = ["+test=shift +seed=4"]
